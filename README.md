# Akure-MCE

Akure-MCE is the mirrored write-cache commit engine of one controller in a
dual-controller storage array. It takes 512-bit host writes, checks their T10-DIF
guards, orders overlapping writes in a 42-entry open-write table, mirrors each good
write to the peer controller over a credit-based link while writing it to the local
cache, and returns the host ack once the write and every earlier overlapping write
are persistent on the peer. It also logs the peer's writes and replays them in order
when the peer fails. It is one flat block in ASAP7, about 85,000 cells and 16 SRAMs,
at 1.175 GHz (851 ps) at SS 0.63 V 100 C.

<img src="runs/r18-routed.png" alt="routed akure_mce" height="300">

The block is **not signed off**. It has been routed to GDS at full size with its
scan chains and stagger groups, with no router violation, and its RTL passes its
testbench; the misses of the first whole sign-off run, RTL freeze and the shift
configuration are the next work.

## Targets and results

Figures come from the routed, stitched database of run 09 and the first whole
sign-off run on it (run 10), unless noted; `runs/` holds both records. That
database was built at commit ea73270; the later commits up to 05310d3 only added
resets to the host-ack status and the AXI response codes and gated the scan
outputs with scan_mode, for the four-state check. The picture is the routed
design of run 08, before the chains were stitched.

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 851 ps, slack >= 0 | met in func and shift at every corner (sign-off, run 10); the rebuild at commit 05310d3 misses by 2.1 ps on two u_tx ends (flow report) | open |
| hold at SS and FF | slack >= 0 | met in func and shift (sign-off, run 10); capture misses -245 ps at SS on 2,711 port-register ends; the rebuild at 05310d3 misses -8.5 ps at FF on pass_in | open |
| size | about 82,000 cells, 16 SRAMs | 84,950 synthesized at commit 05310d3, 16 SRAMs (OWT_ENTRIES = 42, run 05) | met |
| throughput | 1 beat per cycle, 4 KiB writes | 1.0 beats per cycle (bench run `test=workload`) | met |
| utilization at RTL freeze | 64% | 60.6% at the floorplan, 69.4% routed | open (freeze pending) |
| outline | 1.6:1, taller than wide | core 188.14 x 301.05 um (1.600:1), die 58,770 um2 | met |
| SLVT cells | at most 25% | 3.8% of standard cells, routed | met |
| hold buffers | under 7% of cell area | 8.98% (19,542 buffers), routed | open |
| stagger groups | at most a quarter of the scan flops each, steps of 250 ps at FF | 6,492 / 6,492 / 6,492 / 6,490 flops; steps 283 to 313 ps at FF, 582 to 651 ps at SS (`make stagger`) | met |
| port registers in group 0 | all | 3,076 of 3,393 (pass-through stage registers off group 0) | open |
| router and antenna violations | none | 0 and 0 | met |
| LVS, equivalence, RTL match, crossings | pass | pass (sign-off) | met |
| static IR drop, functional | 2.4% at the workload (3% at 1.25 times) | estimate 1.58% VDD, 1.63% VSS at placement, 142 mW planned (run 07) | estimate only |
| static IR drop, shift | 3% | not run | open |
| coverage | 90% of lines and branches | pass (sign-off) | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | met |
| sign-off | SIGNOFF PASS in func and shift | not yet passed: capture hold, seven unbuffered pass_in bits, the project's target checks | open |

## What is closed and what is open

Closed: the full-size RTL and its testbench (12 runs, all passing in both
simulators with the RTL assertions on), the reference model and trace checker,
the two Murphi models with a directed test for each counterexample, constraints
for the func, shift and capture modes, synthesis and the sizing of the table,
the designed floorplan, grid, pins and taps, the scan-flop swap, 16 stitched
chains in four stagger groups, the clock tree, routing and GDS, equivalence of
the routed netlist, the stagger simulation, and the four-state runs of the
synthesized and routed netlists.

Open, each with its row in `signoff/pending`: the small setup and hold misses
of the latest rebuild (the flow has no repair after detailed routing), hold in
capture mode at the port registers, the port buffers of seven pass-through inputs, the hold-buffer share
and the pass-through registers outside group 0, the shift-configuration sign-off
run with its IR drop, the scan shift simulation through every chain, and RTL
freeze on the 64% outline. The weaknesses found so far are listed in
`doc/design_review.rst` and in the run records.

## Building

`make` rebuilds every result from the committed files into `build/`:

| command | what it does |
|---|---|
| `make test` | the reference model's and the project scripts' tests |
| `make bench` | the 12 testbench runs in the simulator |
| `make model-check` | the traced bench runs against the reference model |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package `rumur`) |
| `make place`, `make finish` | synthesis through placement; the clock tree, routing and the GDS |
| `make placed-timing`, `make routed-timing`, `make early`, `make check-floorplan`, `make eqcheck` | timing at placement and after routing, the early sign-off, the floorplan targets, equivalence |
| `make check-targets`, `make views` | the targets that sign-off does not measure; the hand-off views in `build/views` |
| `make signoff` | the whole sign-off of both configurations, the target checks and the views |
| `make signoff-quick` | the sign-off command's lock, design and bench checks on both configurations |
| `make ci` | what CI runs (`.ci/run`) |

The project needs the sign-off command `signoff` (configurations in `signoff/`;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform,
KLayout, Verilator and Python 3 with pytest. The synthesis, layout, simulation and
equivalence tools, their versions and the steps each one runs are described in
`tools/README.rst`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `akure_mce` |
| `tb/` | self-checking testbench and behavioural SRAM models |
| `model/` | reference model and trace checker |
| `murphi/` | protocol models of the link and the table pipeline |
| `constraints/` | SDC by mode (func, shift, capture) and the flow's SDC |
| `flow/` | layout settings and hooks (floorplan, grid, pins, taps, scan swap) |
| `tools/` | synthesis script and the tools' make includes |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table (`runs.csv`) and a record of each run that decided something |
| `scripts/` | the project's own checks (floorplan targets, placed slack, bump feed points) |
| `tests/` | test inputs: `cases/` written here, `fixtures/` taken from elsewhere |
