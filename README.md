# Akure-MCE

Akure-MCE is the mirrored write-cache commit engine of one controller in a
dual-controller storage array. It takes 512-bit host writes, checks their T10-DIF
guards, orders overlapping writes in a 42-entry open-write table, mirrors each good
write to the peer controller over a credit-based link while writing it to the local
cache, and returns the host ack once the write and every earlier overlapping write
are persistent on the peer. It also logs the peer's writes and replays them in order
when the peer fails. It is one flat block in ASAP7, 84,950 synthesized cells (84,934 standard
cells and 16 SRAMs), at 1.175 GHz (851 ps) at SS 0.63 V 100 C, with staggered-shift scan.

<img src="runs/run22-routed.png" alt="routed akure_mce, run 22" height="300">

The RTL is frozen. The block is routed to GDS at full size, with 16 scan chains
in four stagger groups. Both configurations' whole runs end in SIGNOFF
OPEN (runs 27 and 28): 24 checks pass in each, and the four timing-audit checks stay
open because the audit of shift mode cannot end within a run. The sign-off
command searches from each of the block's 3,390 port bits alone, twice, at
about 7 s a search in that mode, some 13 hours. It is **not signed off**.

## Targets and results

Layout figures come from run 22, the database that `make` rebuilds from
commit 51003d0, that CI rebuilt with the same slacks, and that `make finish`
rebuilt on a new machine for runs 27 and 28 with the same sign-off figures. The sign-off figures
come from the runs on it: run 23, run 24, and runs 27 and 28 with `--record` (`runs/` holds the
records and `runs/signoff.csv`). The picture is run 22's routed layout.

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 851 ps, slack >= 0 | func +20.6 ps at SS (sign-off, runs 23, 24 and 27) | met |
| hold at SS and FF, every mode | slack >= 0 | func +13.1 ps, shift +4.8 ps, capture +6.9 ps, all at FF (sign-off, runs 23, 24 and 27) | met |
| size | about 82,000 cells, 16 SRAMs | 84,934 synthesized standard cells and 16 SRAMs, 110,163 placed and routed standard cells, 16 SRAMs (OWT_ENTRIES = 42, run 05) | met |
| throughput | 1 beat per cycle, 4 KiB writes | 1.0 beats per cycle (bench run `test=workload`) | met |
| utilization at RTL freeze | 64% | 65.9% placed (cells, taps and SRAMs over the core), 68.5% routed | met (64 +/- 2) |
| outline | 1.6:1, taller than wide | core 188.14 x 301.05 um (1.600:1), die 192.456 x 305.370 um = 58,770 um2 | met |
| SLVT cells | at most 25% | 2.8% of standard cells | met |
| hold buffers | under 7% of cell area | 5.71% (12,457 buffers) | met |
| stagger groups | at most a quarter of the scan flops each, edges at least 250 ps apart | 6,492 / 6,492 / 6,492 / 6,490 flops; at the flops of the routed design 277, 301 and 312 ps apart at FF (607, 607, 627 at SS); delay lines alone 283 to 313 ps at FF | met |
| port registers in group 0 | all | 3,391 of 3,391 | met |
| static IR drop, functional | 2.4% at the workload (3% at 1.25 times) | VDD 1.77%, VSS 1.37% at 123.4 mW (sign-off, runs 24 and 27; maps in `runs/ir/`) | met |
| static IR drop, shift | 3% | VDD 0.80%, VSS 0.70% at 66.9 mW, the scan shift run's activity (sign-off, runs 24 and 28; maps in `runs/ir/`) | met |
| router violations | none | 0 | met |
| scan shift through all 16 chains, routed netlist | every bit | 16 of 16 chains, 3,314 shift cycles (`make scan-shift`) | met |
| stagger selects, routed delays | every pulse clean, steps at least 250 ps | 8,584 `scan_en` scenarios a corner, no failure; steps 265/292/288 ps at FF, 539/607/596 at SS (`make stagger-routed-sweep`) | met |
| `scan_en` in its tester window (3 ns to 4 ns after an edge) | setup and hold met | 26,013 endpoints in shift and capture at FF and SS; worst hold +1,446.5 ps (`make scan-en-window`) | met |
| LVS, equivalence, RTL match, crossings | pass | pass (sign-off, runs 23, 24 and 27) | met |
| coverage | 90% of lines and branches | pass (sign-off, in CI) | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (96.7%), 19 of 20 (95.0%) in control (sign-off, runs 24, 27 and 28) | met |
| clock trees, routed design | port registers within 5% of the period (30 ps at least) of the mean arrival in every mode and corner, clock-pin slew at TT at most 60 ps | func 18.3 ps (SS), shift 39.4 ps (SS), capture 29.9 ps (SS); slew 31.0 ps (`make routed-clock-check` on run 22, standing in for the sign-off clocks check) | met |
| sign-off | SIGNOFF PASS in func and shift | func: SIGNOFF OPEN, 24 checks pass, and sdc, exceptions, clocks and constrained are open because the shift-mode audit cannot end (run 27, whole); shift: SIGNOFF OPEN, 24 checks pass, and the same four checks are open (run 28, whole) | open |

## What is closed and what is open

Closed: the full-size RTL, frozen, and its testbench (12 runs, passing in both
simulators with the RTL assertions on, and 24 gate-level runs in sign-off), the
reference model and trace checker, the two Murphi models with a directed test
for each counterexample, constraints for the func, shift and capture modes,
synthesis, the designed floorplan, grid, pins and taps, the scan-flop swap, 16
stitched chains in four stagger groups, the clock trees with the test clock
balanced across the groups, hold repair in every mode after the tree and on
the routed wires, routing and GDS, equivalence of the routed netlist, the
stagger steps at the routed flops, the stagger selects swept on the routed
delays, the `scan_en` window timed on the routed design, the scan shift
simulation through every chain, the four-state runs, the layout targets, the
IR drop of both cases with their maps, and the hand-off views (`make views`,
with self-contained mode SDCs).

Open, each with its row in `signoff/pending`: the four timing-audit checks
(sdc, exceptions, clocks, constrained) of both configurations. In a whole run
the sign-off command searches from each port bit alone, once with the SDC as
written and once with its exceptions held back. In shift mode, where no input
reaches a timed check, one search takes about 7 s on this design in the
command's timer (under 3 ms in the flow's, on the same layout and SDC, run
26), so the shift audit needs about 13 hours and stops at its time-out; the
four checks then report no item of any mode. This is a limit of the command
on this design (`tool:` rows, tried again with version 1.6d in runs 27 and
28). Stand-ins on the routed design, all in CI: `make routed-clock-check`
(port-register arrivals against each clock's mean and clock-pin slew, every
mode and corner), `make routed-setup-check` (the timer's setup check of shift
and capture, no unconstrained endpoint or port) and `make scan-en-window`;
the early sign-off in CI runs sdc, exceptions and constrained in all three
modes on the placed design and passes. In run 27 the func audit ended and
the capture audit did not; their findings were not judged, since the checks
report nothing once one mode is out of time.

Weaknesses found and left: the AXI group lies 37 to 40 ps from group 0 at SS
in the test modes (review L3; run 25 showed that keeping the delay buffers
from repair does not remove it); with the early delays of the routed SDF the
first stagger step at FF is 245 ps (L5); the SRAM views are typical only, so
paths and power through them are estimates; eqcheck and the RTL check take
the RTL's x values as free, and 128 compare points rest on random cycles; two
mutant survivors remain, one equivalent and one that changes `host_ack_tag`
and `host_ack_queue` only while `host_ack_valid` is low, where the interface
defines no value; the pipeline model picks the entry to release from the
present state, while the RTL searches a cycle behind. `doc/design_review.rst`
and the run records list the rest.

## RTL freeze

The RTL is frozen as it stands at commit 05310d3; the freeze was declared with
commit f0d5c76, and no RTL file has changed since. The outline is derived from the frozen
netlist at a 64% target and is die 192.456 x 305.370 um (core 188.14 x 301.05
um, 1.6:1), which gives 65.9% utilization on the placed design. Any later RTL
change needs a reason from a report, a review finding or a failing test.

## Building

`make` rebuilds every result from the committed files into `build/`:

| command | what it does |
|---|---|
| `make test` | the reference model's and the project scripts' tests |
| `make bench` | the 12 testbench runs in the simulator |
| `make model-check` | the traced bench runs against the reference model |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package `rumur`) |
| `make place`, `make finish` | synthesis through placement; the clock tree, the test-mode hold passes, routing with its repair on the routed wires, and the GDS |
| `make placed-timing`, `make routed-timing`, `make early`, `make check-floorplan`, `make eqcheck` | timing at placement and after routing in all three modes, the early sign-off, the floorplan targets, equivalence |
| `make check-targets`, `make stagger-routed`, `make scan-shift`, `make fourstate-routed` | the targets that sign-off does not measure, the stagger steps at the routed flops, the scan shift simulation and the four-state run of the routed netlist |
| `make stagger-routed-sweep`, `make scan-en-window`, `make routed-setup-check`, `make routed-clock-check` | the stagger selects swept on the routed delays, every path from `scan_en` timed in its tester window, the timer's setup check of the test modes on the routed design, and the clock trees of the routed design in every mode at SS, FF and TT |
| `make signoff` | the whole sign-off of both configurations, the project's own checks on the routed design, the IR maps and the hand-off views |
| `make ir-maps`, `make views` | IR-drop pictures from the sign-off runs' voltage files; the hand-off views in `build/views` (GDS, LEF, Liberty per corner, routed and scan-inserted netlists, chain definitions, SPEF, SDC per mode) |
| `make ci` | what CI runs (`.ci/run`) |

The project needs the sign-off command `signoff` (configurations in `signoff/`;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD and KLayout for pictures, Verilator and Python 3 with NumPy and pytest.
The synthesis, layout, simulation and equivalence tools, their versions and the
steps each one runs are described in `tools/README.rst`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `akure_mce` |
| `tb/` | self-checking testbench and behavioural SRAM models |
| `model/` | reference model and trace checker |
| `murphi/` | protocol models of the link and the table pipeline |
| `constraints/` | SDC by mode (func, shift, capture) and the layout's SDC |
| `flow/` | layout settings and hooks (floorplan, grid, pins, taps, scan, clock tree, repair) |
| `tools/` | synthesis script and the tools' make includes |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table (`runs.csv`), a record of each run that decided something, pictures and IR maps |
| `scripts/` | the project's own checks and generators |
| `tests/` | test inputs: `cases/` written here, `fixtures/` taken from elsewhere |
