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

The block is **not signed off**. It has been routed to GDS at full size with no
router violation, and its RTL passes its testbench; scan stitching, the stagger
groups in the layout, RTL freeze and a clean run of the sign-off command are the
next work.

## Targets and results

Figures come from the routed database of run 08 in `runs/` (RTL of commit d576ffd,
flow of commit 5cc7e1d), unless noted. Timing is the project's own report on the
extracted parasitics in the functional mode; the sign-off command's own timing
of all three modes is still to be read.

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 851 ps, slack >= 0 | +15.8 ps, func, routed | met in func |
| hold at SS and FF | slack >= 0 | +9.3 ps SS, +0.8 ps FF, func, routed | met in func |
| shift and capture modes | closed | not yet timed on the routed database | open |
| size | about 82,000 cells, 16 SRAMs | 84,863 synthesized, 107,196 routed (without taps and fill), 16 SRAMs (OWT_ENTRIES = 42, run 05) | met |
| throughput | 1 beat per cycle, 4 KiB writes | 1.0 beats per cycle (bench run `test=workload`) | met |
| utilization at RTL freeze | 64% | 60.6% at the floorplan, 68.0% routed | open (freeze pending) |
| outline | 1.6:1, taller than wide | core 188.14 x 301.05 um (1.600:1) | met |
| SLVT cells | at most 25% | 3.9% of standard cells, routed | met |
| hold buffers | under 7% of cell area | 4.17% (8,594 buffers), routed | met |
| stagger groups | at most a quarter of the scan flops each | all 25,966 flops on group 0 | open |
| router and antenna violations | none | 0 and 0 | met |
| static IR drop, functional | 2.4% at the workload (3% at 1.25 times) | estimate 1.58% VDD, 1.63% VSS at placement, 142 mW planned (run 07) | estimate only |
| static IR drop, shift | 3% | not run | open |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | met |
| equivalence, routed netlist to RTL | proved | proved in 37 s | met |
| sign-off | SIGNOFF PASS in func and shift | not yet passed | open |

## What is closed and what is open

Closed: the full-size RTL and its testbench (12 runs, all passing in both
simulators), the reference model and trace checker, the two Murphi models with a
directed test for each counterexample, constraints for the func, shift and capture
modes, synthesis and the sizing of the table, the designed floorplan, grid, pins,
taps and scan-flop swap, placement within 5% of the period, the clock tree,
routing and GDS with functional timing met, equivalence of the routed netlist, and
the early sign-off of the placed design.

Open, each with its row in `signoff/pending` where a check judges it: scan chain
stitching and the stagger groups in the layout, timing of the shift and capture
modes on the routed database, the whole sign-off run in both configurations, IR
drop at the shift activity, coverage (from RTL freeze on), and RTL freeze itself.
The weaknesses found so far are listed in `doc/design_review.rst` and in the run
records.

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
