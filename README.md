# Akure-MCE

Akure-MCE is the mirrored write-cache commit engine of one controller in a
dual-controller storage array. It takes 512-bit host writes, checks their T10-DIF
guards, orders overlapping writes in a 42-entry open-write table, mirrors each good
write to the peer controller over a credit-based link while writing it to the local
cache, and returns the host ack once the write and every earlier overlapping write
are persistent on the peer. It also logs the peer's writes and replays them in order
when the peer fails. It is one flat block in ASAP7, 85,766 synthesized standard cells
and 16 SRAMs, at 1.175 GHz (851 ps) at SS 0.63 V 100 C, with staggered-shift scan.

<img src="doc/floorplan.png" alt="placed akure_mce: SRAMs, unit regions, stagger groups and pin sides" height="300">

The picture is the placed design (`make floorplan-picture`): the 16 SRAMs, the
region of each unit by its flops, the four stagger groups and the interface on
each side. The routed layout is `runs/run44-routed.png`.

## Status

The design is that of commit 9574971, and every figure below comes from run
44, made from a clean clone of that commit with an empty `build/`
(`runs/22-reset-reach.rst`). That commit lets the reset pins reach on `aclk`
only the AXI slave's two ready flops, which take its accept decision, and no
flop that they do not reset (review F9), with the reset reach check
`make reset-reach`. The layout was built again from synthesis. Later commits
change records and documents alone. No ECO or metal-change script exists,
for this layout or an earlier one: the repair of the routed design is a
stage of the flow, which `make` runs.

**Sign-off status: not signed off.** Neither configuration ends in SIGNOFF PASS, and each open item is a `tool:` row of `signoff/pending`:

* `akure_mce` (func and capture), run whole: **SIGNOFF OPEN**, 28 checks pass. Open:
  `constrained:held`, because this configuration holds `scan_en` at 0 in both
  its modes, and the mode in which it is 1 is shift, whose audit has not
  ended within any run.
* `akure_mce_shift` (func and shift): **SIGNOFF PARTIAL**, 25 checks pass.
  Run 44 ran every check but the four timing-audit checks (sdc, exceptions,
  constrained, clocks), because the shift audit cannot end within its 4 h
  patience on this machine (see below). They stay open as `tool:` rows.

`signoff run --release` was not run, since it requires that nothing be open.

## Targets and results

| target | specification | measured (run 44 unless named) | status |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 851 ps, slack >= 0 | func +41.4 ps at SS; sign-off slack check 36 of 36 in each configuration | met |
| hold at SS and FF, every mode | slack >= 0 | sign-off worst +8.8 ps over func and capture, +3.9 ps over func and shift, at FF and SS; flow's routed timing: func +17.8, capture +13.0, shift +4.0 ps at FF, func +37.4, capture +21.6, shift +11.8 ps at SS | met |
| size | about 82,000 cells, 16 SRAMs | 85,766 synthesized standard cells and 16 SRAMs; 113,913 placed and routed standard cells | met |
| throughput | 1 beat per cycle, 4 KiB writes | 1.0 beats per cycle (bench run `test=workload`) | met |
| utilization at RTL freeze | 64% | 64.4%: the netlist's cells as scan twins and its SRAMs over the core; 66.4% placed with taps, 69.4% routed | met |
| outline | 1.6:1, taller than wide, frozen | core 188.136 x 301.050 um (1.600:1), die 192.456 x 305.370 um = 58,770 um2 | met |
| SLVT cells | at most 25% | 2.3% of standard cells | met |
| hold buffers | under 7% of cell area | 6.71% (14,880 buffers, 1,203 of 17,935 um2) | met |
| stagger groups | at most a quarter of the scan flops each | 6,497 / 6,497 / 6,497 / 6,494 flops | met |
| stagger steps | at least 250 ps apart | 282.0, 309.8 and 326.6 ps at FF with on-chip variation against the step, 606 ps and more at SS (routed flops); 388, 414 and 410 ps at FF in the sweep of the routed delays | met |
| port registers in group 0 | all | 3,390 of 3,390 | met |
| static IR drop, functional | 2.4% at the workload (3% at 1.25 times) | VDD 1.73%, VSS 1.44% at 123.7 mW, the workload run's activity (maps in `runs/ir/`) | met |
| static IR drop, shift | 3% | VDD 0.75%, VSS 0.74% at 67.0 mW, the scan shift run's activity (maps in `runs/ir/`) | met |
| router violations, DRC | none | 0; sign-off drc passes in both configurations | met |
| scan shift through all 16 chains, routed netlist | every bit | 16 of 16 chains, 3,318 shift cycles (`make scan-shift`) | met |
| stagger selects, routed delays | every pulse clean | 8,584 `scan_en` scenarios a corner at FF and SS, no failure (`make stagger-routed-sweep`) | met |
| `scan_en` in its tester window (3 ns to 4 ns after an edge) | setup and hold met | 26,032 endpoints in shift and capture at FF and SS; worst hold +768.6 ps at SS (`make scan-en-window`) | met |
| test-mode outputs strobed 4 ns after the launching edge | output delay 6 ns against the next edge | set in the shift and capture constraints and the sign-off entries; setup in capture +3,510.8 ps and in shift +3,558.6 ps at SS in the flow's timing of the routed design; sign-off slack passes in both | met |
| equivalence | routed netlist equal to the RTL | 4,182 of 4,182 compare points proved (`make equivalence`) | met |
| LVS, RTL match, crossings | pass | pass in both configurations | met |
| coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (96.7%), 19 of 20 (95.0%) in control | met |
| clock trees, routed design | port registers within 5% of the period (30 ps at least) of the mean arrival in every mode and corner, clock-pin slew at TT at most 60 ps | within 29.3 ps of the mean at SS in every mode; slew 34.3 ps at TT (`make routed-clock-check`) | met |
| hand-off views | built and read back | 49 of 49 read-back checks (`make views`) | met |
| sign-off, functional configuration | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; constrained is open on `held` (a tool row) | open |
| sign-off, shift configuration | SIGNOFF PASS | SIGNOFF PARTIAL: 25 checks pass; sdc, exceptions, constrained and clocks were left out and stay open as tool rows, since the shift audit cannot end within its time-out here | open |

## What is closed and what is open

Closed: the full-size RTL and its testbench (12 runs, passing in both
simulators with the RTL assertions on, and 24 gate-level runs in sign-off),
the reference model and trace checker, the two Murphi models, whose pipeline
model picks releases and aborts as the RTL does, with a directed test for
each counterexample that the ports can place; the six functional faults of
review F1 to F6, each with a test that fails on the RTL before its mend, the
AXI reset's synchronized release after power-up (F7) and the test-mode
output budgets at the tester's strobe (F8); the reset pins' reach, which
`make reset-reach` checks on the RTL and the sign-off crossing entries list
clock by clock (F9); constraints for the func, shift
and capture modes; synthesis, the designed floorplan on the frozen outline,
grid, pins and taps, the scan-flop swap, 16 stitched chains in four stagger
groups with ten-cell steps, the clock trees with the test clock balanced
across the groups, hold repair in every mode, routing and GDS; equivalence
of the routed netlist with every compare point proved; the stagger steps
with on-chip variation at the routed flops, the stagger selects swept on the
routed delays, the `scan_en` window timed on the routed design, the scan
shift simulation through every chain, the four-state runs, the layout
targets, the IR drop of both cases with their maps, the hand-off views with
their read-back, and the integration notes (`doc/integration.rst`).

Open, each with its row in `signoff/pending`:

* `akure_mce:constrained:held` (and its early twin): the functional
  configuration holds `scan_en` at 0 in func and capture. The shift
  configuration times it at both values on the same layout, and
  `make scan-en-window` times every path from it in shift and capture. The
  shift mode joins this configuration once a whole run shows its audit
  ending, so this is a `tool:` row.
* `akure_mce_shift` sdc, exceptions, constrained and clocks: the shift-mode
  audit searches from each of the 1,505 input bits alone, twice. A search
  took about 3 s on run 38's machine, 5 to 7 s on run 39's and 7.5 to 10 s
  on this one beside other runs (run 40; 9.3 s in run 44's probe), so the
  audit needs some 2.7 h to 8 h, against the 4 h of its patience. It stopped
  at its time-out in every whole run that was awaited (runs 27, 28, 32, 37
  and 39), and runs 43 and 44 left these four checks out of the shift
  configuration, whose other checks they ran. Stand-ins: `make routed-setup-check`, `make scan-en-window`,
  `make routed-clock-check`, `make stagger-routed` and the early sign-off of
  both configurations in CI.

Weaknesses known and left: the SRAM views are typical only, so paths and
power through them are estimates; the equivalence step and the sign-off
command's RTL check let an x of the RTL match any value, and the RTL check
leaves 128 compare points (`u_intake.c1_part`) to random cycles, which the
equivalence step proves; two mutant survivors of run 44's draw are taken as equivalent by reasoning, without a proof: the intake's `verdict_valid_q` without its core reset (in the first cycle of a reset it can still pulse, and then writes only `order_q` and `status_q`, which no reset clears and which are read only through the order count and error bits that the same reset clears) and bit 2 of the intake's error-slot search stuck at 1 after one of slots 4 to 7 (which changes the slot only when no slot is bad and no error ack is offered; forced by hand at each slot in turn, slots 0 to 3 fail `test=errors` and both random runs, and 4 to 7 pass); the ACK is told apart from a later
write's in the same entry and epoch by its volume and sequence, so a repeat
owed across 2^24 writes of one volume would still match, which the
integration notes forbid the switch; the first LINK_RESET's zero data after
power-up is shown only by the gate-level runs from random starts, since the
RTL simulator starts its registers at 0; the message model leaves the order
of status-3 host acks to the pipeline model; the pipeline model takes 184 to
210 s of its five-minute bound on 4 threads; the AXI group lies about 17 ps
from group 0 at SS in the test modes, from an unbuffered mux stage (review
L3, within the 500 ps port skew limit). The record figures in
`runs/signoff.csv` come from run 44. `doc/design_review.rst` and the run
records list the rest.

## Outline and RTL

The outline is frozen with the RTL: die 192.456 x 305.370 um (58,770 um2),
core 188.136 x 301.050 um (1.6:1), which the floorplan takes as given. The
present netlist's cells, counted as their scan twins, and its SRAMs fill the
share of the core given in the targets table's row "utilization at RTL freeze".
Four RTL changes followed the freeze, each with its reason:
ten-cell stagger steps (review L5, commit 3505f05), the slow search leaving
out the entries that an abort takes (review M6, from the pipeline model,
commit 306fef1), the mends of review F1 to F7 (commit 8a8dc78), which
added the ACK's volume compare, two synchronizer flops and a few control
flops, and the reset pins' reach (review F9, commit 9574971), which took one
ready flop and a state bit out of the AXI slave.

## Building

`make` rebuilds every result from the committed files into `build/`:

| command | what it does |
|---|---|
| `make test` | the reference model's and the project scripts' tests |
| `make reset-reach` | the flops, SRAM inputs and clock-gate enables that `rst_n` and `por_n` reach in the RTL, each of which they must reset (or be a synchronizer's first stage) |
| `make bench` | the 12 testbench runs in the simulator |
| `make model-check` | the traced bench runs against the reference model |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package `rumur`) |
| `make place`, `make finish` | synthesis through placement; the clock tree, the test-mode hold passes, routing with its repair on the routed wires, and the GDS |
| `make placed-timing`, `make routed-timing`, `make early`, `make check-floorplan`, `make equivalence` | timing at placement and after routing in all three modes, the early sign-off of both configurations, the floorplan targets, equivalence of the routed netlist with the RTL |
| `make check-targets`, `make stagger-routed`, `make scan-shift`, `make fourstate-routed` | the targets that sign-off does not measure, the stagger steps at the routed flops with on-chip variation, the scan shift simulation and the four-state run of the routed netlist |
| `make stagger`, `make stagger-routed-sweep`, `make scan-en-window`, `make routed-setup-check`, `make routed-clock-check` | the stagger selects on the kit's delays and swept on the routed delays, every path from `scan_en` timed in its tester window, the timer's setup check of the test modes on the routed design, and the clock trees of the routed design in every mode at SS, FF and TT |
| `make signoff` | the whole sign-off of both configurations side by side (about 4 h to 5.5 h), the project's own checks on the routed design, the IR maps and the hand-off views |
| `make views`, `make ir-maps` | the hand-off views in `build/views` (GDS, LEF, Liberty per corner, routed and scan-inserted netlists, chain definitions, SPEF, SDC per mode, the scan shift log), each read back by a tool that consumes it, and the IR maps of both sign-off runs |
| `make floorplan-picture`, `make routed-picture` | the pictures of the placed and the routed design |
| `make ci` | what CI runs (`.ci/run`) |

The project needs the sign-off command `signoff` (configurations in `signoff/`;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD and KLayout for pictures and read-back, Verilator, Yosys with
`read_slang` built in, and Python 3 with NumPy and pytest. The synthesis, layout, simulation and equivalence tools,
their versions and the steps each one runs are described in `tools/README.rst`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `akure_mce` |
| `tb/` | self-checking testbench and behavioural SRAM models |
| `model/` | reference model and trace checker |
| `murphi/` | protocol models of the link and the table pipeline |
| `constraints/` | SDC by mode (func, shift, capture), the `scan_en` window and the layout's SDC |
| `flow/` | layout settings and hooks (floorplan, grid, pins, taps, scan, clock tree, repair) |
| `tools/` | synthesis script, the tools' make includes, log excerpts and the port-search probe |
| `signoff/` | sign-off configurations and their shared file, locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes, floorplan picture |
| `runs/` | run table (`runs.csv`), a record of each run that decided something, pictures and IR maps |
| `scripts/` | the project's own checks and generators |
| `tests/` | test inputs: `cases/` written here, `fixtures/` taken from elsewhere |
