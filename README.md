# Akure-MCE

Akure-MCE is the mirrored write-cache commit engine of one controller in a
dual-controller storage array. It takes 512-bit host writes, checks their T10-DIF
guards, orders overlapping writes in a 42-entry open-write table, mirrors each good
write to the peer controller over a credit-based link while writing it to the local
cache, and returns the host ack once the write and every earlier overlapping write
are persistent on the peer. It also logs the peer's writes and replays them in order
when the peer fails. It is one flat block in ASAP7, 85,074 synthesized cells (16 of
them SRAMs), at 1.175 GHz (851 ps) at SS 0.63 V 100 C, with staggered-shift scan.

<img src="doc/floorplan.png" alt="placed akure_mce: SRAMs, unit regions, stagger groups and pin sides" height="300">

The picture is the placed design (`make floorplan-picture`): the 16 SRAMs, the
region of each unit by its flops, the four stagger groups and the interface on
each side. The routed layout is `runs/run36-routed.png`, which the release
run rebuilt to the same picture.

## Release 1.0

Release 1.0 is the design of commit a535371 with the records of its release
run, run 37: `make signoff` from a clean checkout of that commit with an empty
`build/`, which rebuilt every level to GDS, ran both sign-off configurations
whole, the project's checks on the routed design and the hand-off views
(`runs/18-release.rst`). Later commits change records and documents alone.
Every figure below is run 37's unless the row names another.

**Sign-off status: not signed off.** Neither configuration ends in SIGNOFF
PASS, and each open item is a `tool:` row of `signoff/pending`:

* `akure_mce` (func and capture): **SIGNOFF OPEN**, 28 checks pass. Open:
  `constrained:held`, because this configuration holds `scan_en` at 0 in both
  its modes. The mode in which it is 1 is shift, and the sign-off command's
  shift-mode audit has not ended within any run so far, while a time-out in
  one mode would leave this configuration's four audit checks with no item
  of any mode. Runs 38 and 39 tried the tool rows again on two new machines
  and gave this configuration's verdict and figures again.
* `akure_mce_shift` (func and shift): **SIGNOFF OPEN**, 25 checks pass.
  Open: its four audit checks (sdc, exceptions, constrained, clocks), because
  the shift-mode audit stopped at its time-out of 180 minutes and then
  reported no item of any mode. The func audit of this configuration ended
  within the run. Run 39 repeated this verdict and its figures, and the
  project's checks after it, to the digit.
* What the shift audit's length follows (run 39,
  `runs/20-shift-audit-length.rst`): it searches from each of the 1,505
  input bits alone, twice, and a search takes about 3 s on run 38's machine
  and 5 to 7 s on run 39's in the sign-off command's timer (searches to
  outputs take milliseconds). So the audit needs about 2.7 h on the first
  machine and some 5 h or more on the second. Run 38's record had put it at
  some 5.5 h by counting table rows as searches; at its pace that audit
  would have ended before its time-out, but the session stopped first, so
  its outcome is not known. The shift
  configuration's patience is now 4 (4 h), which is enough on the faster
  machine and still lets `make signoff` end within a working session on the
  slower one. A trial with shift added to the functional configuration passed
  its early audit, `held` included, but it is not taken up until a whole run
  shows the shift audit ending.

`signoff run --release` was not run, since it requires that nothing be open.

## Targets and results

| target | specification | measured (run 37 unless named) | status |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 851 ps, slack >= 0 | func +15.2 ps at SS (cache_wr_ready to the port clock gate); sign-off slack check 36 of 36 in each configuration | met |
| hold at SS and FF, every mode | slack >= 0 | func +8.1, capture +2.8, shift +2.2 ps at FF; func +22.1, capture +10.1, shift +7.4 ps at SS | met |
| size | about 82,000 cells, 16 SRAMs | 85,058 synthesized standard cells and 16 SRAMs; 111,941 placed and routed standard cells | met |
| throughput | 1 beat per cycle, 4 KiB writes | 1.0 beats per cycle (bench run `test=workload`) | met |
| utilization at RTL freeze | 64% | 64.1%: the netlist's cells as scan twins and its SRAMs over the core; 66.2% placed with taps, 69.1% routed | met |
| outline | 1.6:1, taller than wide, frozen | core 188.136 x 301.050 um (1.600:1), die 192.456 x 305.370 um = 58,770 um2 | met |
| SLVT cells | at most 25% | 2.9% of standard cells | met |
| hold buffers | under 7% of cell area | 6.49% (13,801 buffers, 1,151 of 17,735 um2) | met |
| stagger groups | at most a quarter of the scan flops each | 6,492 / 6,492 / 6,492 / 6,490 flops | met |
| stagger steps | at least 250 ps apart | 282.7, 306.0 and 325.7 ps at FF with on-chip variation against the step, 588 ps and more at SS (routed flops); 386 to 416 ps at FF in the sweep of the routed delays | met |
| port registers in group 0 | all | 3,391 of 3,391 | met |
| static IR drop, functional | 2.4% at the workload (3% at 1.25 times) | VDD 1.72%, VSS 1.46% at 124.1 mW, the workload run's activity (maps in `runs/ir/`) | met |
| static IR drop, shift | 3% | VDD 0.74%, VSS 0.82% at 67.1 mW, the scan shift run's activity (maps in `runs/ir/`) | met |
| router violations, DRC | none | 0; sign-off drc passes in both configurations | met |
| scan shift through all 16 chains, routed netlist | every bit | 16 of 16 chains, 3,314 shift cycles (`make scan-shift`) | met |
| stagger selects, routed delays | every pulse clean | 8,584 `scan_en` scenarios a corner at FF and SS, no failure (`make stagger-routed-sweep`) | met |
| `scan_en` in its tester window (3 ns to 4 ns after an edge) | setup and hold met | 26,013 endpoints in shift and capture at FF and SS; worst hold +649.7 ps at SS (`make scan-en-window`) | met |
| equivalence | routed netlist equal to the RTL | 4,182 of 4,182 compare points proved (`make equivalence` on run 37's database) | met |
| LVS, RTL match, crossings | pass | pass in both configurations | met |
| coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (96.7%), 19 of 20 (95.0%) in control | met |
| clock trees, routed design | port registers within 5% of the period (30 ps at least) of the mean arrival in every mode and corner, clock-pin slew at TT at most 60 ps | within 19.1 ps of the mean at SS in every mode; slew 29.7 ps at TT (`make routed-clock-check`) | met |
| hand-off views | built and read back | 49 of 49 read-back checks (`make views`) | met |
| sign-off, functional configuration | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; constrained is open on `held` (a tool row) | open |
| sign-off, shift configuration | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; sdc, exceptions, constrained and clocks are open as tool rows because the shift audit stops at its time-out | open |

## What is closed and what is open

Closed: the full-size RTL and its testbench (12 runs, passing in both
simulators with the RTL assertions on, and 24 gate-level runs in sign-off),
the reference model and trace checker, the two Murphi models, whose pipeline
model picks releases as the RTL does and found review M6, with a directed
test for each counterexample that the ports can place; constraints for the
func, shift and capture modes; synthesis, the designed floorplan on the frozen
outline, grid, pins and taps, the scan-flop swap, 16 stitched chains in four
stagger groups with ten-cell steps, the clock trees with the test clock
balanced across the groups, hold repair in every mode, routing and GDS;
equivalence of the routed netlist with every compare point proved; the
stagger steps with on-chip variation at the routed flops, the stagger selects
swept on the routed delays, the `scan_en` window timed on the routed design,
the scan shift simulation through every chain, the four-state runs, the
layout targets, the IR drop of both cases with their maps, the hand-off
views with their read-back, and the integration notes
(`doc/integration.rst`).

Open, each with its row in `signoff/pending`:

* `akure_mce:constrained:held` (and its early twin): the functional
  configuration holds `scan_en` at 0 in func and capture. The shift
  configuration times it at both values on the same layout, and
  `make scan-en-window` times every path from it in shift and capture. The
  shift mode joins this configuration once a whole run shows its audit
  ending, so this is a `tool:` row.
* `akure_mce_shift` sdc, exceptions, constrained and clocks: the shift-mode
  audit needs about 2.7 h on run 38's machine and some 5 h or more on run
  39's. It stopped at its 180-minute time-out in every whole run that was
  awaited, so these four checks reported no item of any mode; patience 4
  now gives it 4 h. Stand-ins in CI: `make routed-setup-check`,
  `make scan-en-window`, `make routed-clock-check`, `make stagger-routed`
  and the early sign-off of both configurations.

Weaknesses known and left: the SRAM views are typical only, so paths and
power through them are estimates; the equivalence step and the sign-off
command's RTL check let an x of the RTL match any value, and the RTL check
leaves 127 compare points (`u_intake.c1_part`) to random cycles, which the
equivalence step proves; two mutant survivors remain, one equivalent (a
state label in the AXI slave) and one that changes `host_ack_tag` and
`host_ack_queue` only while `host_ack_valid` is low, where the interface
defines no value; the pipeline model runs close to its five-minute bound (257
to 296 s on 2 threads); the AXI group lies about 17 ps from group 0 at SS in
the test modes, from an unbuffered mux stage (review L3, within the 500 ps
port skew limit). The record figures in `runs/signoff.csv` come from run 37.
`doc/design_review.rst` and the run records list the rest.

## Outline and RTL

The outline is frozen with the RTL: die 192.456 x 305.370 um (58,770 um2),
core 188.136 x 301.050 um (1.6:1), which the floorplan takes as given. The
present netlist's cells, counted as their scan twins, and its SRAMs fill
64.1% of the core. Two RTL changes followed the freeze, each with its reason:
ten-cell stagger steps (review L5, commit 3505f05) and the slow search leaving
out the entries that an abort takes (review M6, from the pipeline model,
commit 306fef1).

## Building

`make` rebuilds every result from the committed files into `build/`:

| command | what it does |
|---|---|
| `make test` | the reference model's and the project scripts' tests |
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
OpenROAD and KLayout for pictures and read-back, Verilator, and Python 3 with
NumPy and pytest. The synthesis, layout, simulation and equivalence tools,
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
