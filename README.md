# Rocroi-FFD

Rocroi-FFD is the frozen- and stuck-frame detector of a four-camera
surround-view deserializer hub. It cuts each 1920 x 1536, 60 fps stream into
64 x 64-pixel tiles, keeps a CRC-32 and four luma means of every tile, and
compares them with the previous frame. Column and row projections and a
correlator give each stream's global shift, which tells a frozen sensor from
a parked vehicle. Results leave on a 64-bit valid/ready event port and over
APB. The block is one flat level, `rocroi_ffd`, in ASAP7 at a 1.125 GHz core
clock with 22 SRAM macros, implemented with the project's own Yosys and
OpenROAD scripts.

![Run 17 by unit, with the clock tree](doc/images/units_run17.png)

The picture is run 17's routed block after its last repair stage, before
fill (`make unit-image` on eco_vt.odb; fill would hide the colours):
standard cells coloured by unit, the SRAM macros hatched in their unit's
colour (history banks along the north edge, projection RAMs in its middle,
the tile-state and column-buffer register files in the middle of the south
edge), the clock tree's cells in black and its routed wires in red. Run
12's picture is doc/images/units_run12.png, its wires alone
doc/images/route_run12.png.

The design is **not signed off**. Release 1.0 stays run 13's database: run
12's routed database (the netlist of design-review row T1) through the
repair, fix and finish stages, and through the whole sign-off command on
commit 613faab (`signoff run --record`, runs/signoff.csv), against the RTL
of commit 467e5d0. Setup and hold are met in every mode and corner there
(worst +5.6 ps of setup at SS, +7.6 ps of hold at FF), no pin is over the
slew or capacitance limit, and every item of sign-off clocks passes. Its
verdict is SIGNOFF FAIL only because the slack row of the pending list had
nothing left under it, and with the row gone `signoff run --only slack` on
the same database passes all 63 items: 27 checks pass, among them rtl,
equiv, crossings, gate simulation, electrical, clocks, routing, DRC, LVS,
IR drop and power. The own clock script finds the insertion delay over 350
ps at SS (signoff/pending). runs/13_routed_repair.rst holds that run's
record. The figures below come from run 13 unless they name another run.

The current flow has been through `make signoff` from a clean checkout
twice, and neither run is signed off. Run 16 (commit 0a28c22) failed on
setup (-18.4 ps at SS), one slew pin and the clock slew of five controller
flops. Run 17 (commit b1e38a2) fixed the clock skew (core 52.5 ps at SS,
run 16: 89.3 ps), the controller clock slew and setup (+2.1 ps in the
flow's extraction), but its last stage left 173 nets without wires, which
sign-off LVS and parasitics caught, two pins are over the slew limit, and
six register clock pins are over the clock slew limit at TT.
That stage is fixed (commit 3269026) and checked on run 17's fix-stage
database, where it leaves every wire in place, but no sign-off has run on
its result. runs/15_placement_and_global_route.rst and
runs/17_clock_balance.rst hold the records of runs 14 to 17.

## RTL freeze

The RTL was frozen at commit fe7836a, and its outline is fixed since: a die
of 392.96 x 99.90 um (die_area_um2 39,257, core 390.798 x 97.740 um). The
floorplan stops, rather than grows, when a synthesis fills more than 53.5%
of the fixed core (run 12: 51.7%). After freeze an RTL change needs a reason
from a report, a review row or a failing test. The setup misses of run 09
were such a report, and row T1 of the design-review record answers them
without a change of cycle counts. The column buffers drive their read data
only in the cycle after it arrives, so the projection builder ORs the four
buffers and its stream select no longer runs to the south edge, and the
correlator keeps the comparisons in front of its window's shift enable in
registers. A review independent of the change found no defect (design-review
section 3). Run 12's rtl check was the next such
report: the correlator's word count is read from the upper bits of its
vector length register (commit 467e5d0), since synthesis had merged the two
registers and left the RTL's copy without a partner.

## Targets and results

The following table compares each target of the specification with its
measured value.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Ingress throughput | at least 1.2 Gpixel/s | 1.2005 Gpixel/s | bench run test=workload |
| Stuck event latency (FIFO pop to port) | 8 core cycles | held by an RTL assertion in every bench run; a 4-cycle window fails it | RTL, core path |
| Stuck event latency at the ports | none | 14 core cycles from the last ingress word | bench run test=workload |
| Correlation, four streams | about 1,900 cycles at 8 lanes | 2,610 cycles at 4 lanes on a 30 x 2 grid | bench run test=workload |
| Instances | measured count at LANES = 4, which replaces the first estimate of about 50,000 | 63,815 placed, 69,091 with the tree and its hold cells, 72,200 routed (taps included, 417,744 fill cells apart; run 12, make count-units); 72,439 in run 13's final database; 64,539 placed in runs 16 and 17 (by unit in the specification, section 7.4) | runs 12, 13, 16 |
| Setup at SS, all modes | no negative slack | met in every mode and corner: worst +5.6 ps in func and capture at SS, +312.0 ps in shift at SS (run 09: -107.7 ps) | run 13, sign-off slack |
| Hold at FF, all modes | no negative slack | met in every mode and corner: worst +7.6 ps at FF in func, capture and shift, +15.5 ps in shift at TT (run 12: -15.7 ps in shift) | run 13, sign-off slack |
| Slew | at most 320 ps | no pin over at any corner: worst 304.3 ps at SS, 291.8 ps at TT, 297.6 ps at FF, at a scan enable pin (run 12: 27 pins over at FF, worst 356 ps) | run 13, sign-off electrical |
| Utilization | 52% at start | 51.7% at start, 54.3% placed | run 12, make check-floorplan |
| Outline | 4:1, long edges north and south, fixed since freeze | 392.96 x 99.90 um die | run 12 |
| SLVT share | at most 28% of instances | 5.1% of the 72,200 routed instances (4.7% placed) | run 12, own count script |
| Scan chains | at most 700 flops, one domain | 24 chains of 311 to 513 flops, 11,616 flops; the shift simulation passes on the final netlist (6,864 bits compared) | run 12, make scan-shift |
| Clock pulses per trigger | two, one period apart, no runt | pass on the final netlist without delays; with SDF delays at SS and FF, narrowest core pulse 406.9 ps high and 357.4 ps low against the 355.2 ps runt limit, spacing one period | run 12, make pulse-check, make pulse-delay-check |
| Four-state reset check | no unknown output after reset | pass on the RTL and on the final netlist | run 12, make xcheck, make xcheck-netlist |
| Clock skew per domain | 80 ps, every mode, SS and FF | core 73.3 ps, rx 53.3 ps, apb 20.4 ps at SS; 61.6, 55.2 and 17.0 ps at FF. Run 17: core 52.5, rx 48.6, apb 18.4 ps at SS; 55.2, 46.7 and 20.0 ps at FF (run 16: core 89.3 ps at SS) | run 13 and run 17, make clock-report |
| Clock insertion per domain | 350 ps, every mode, SS and FF | core 381.2 ps in func and 425.6 ps in shift, rx 354.1 and 376.4 ps, apb 197.4 and 260.7 ps at SS; all within 350 ps at FF (core 303.3 ps in shift). Run 17: core 355.1 and 398.5 ps, rx 315.0 and 344.8 ps, apb 228.0 and 294.0 ps at SS; within 350 ps at FF | run 13 and run 17, make clock-report |
| Insertion split at SS (core, shift) | feed 80, mux and gate 60, tree 210 ps | 100.2, 24.9 and 300.5 ps; the core tree is 216.7 ps at FF. Run 17: 103.1, 25.4 and 270.0 ps; core tree 198.0 ps at FF | run 13 and run 17, make clock-report |
| Port-register skew, clock slew | sign-off limits | rx port-register skew 10.1 ps at SS (limit 83 ps; run 09: 104 ps); clock slew 59.3 ps at TT (limit 60 ps; run 09: 296 ps); every item of sign-off clocks passes | run 13, sign-off clocks |
| Routing | no violation | 0 violations in sign-off | run 13, sign-off routing |
| Power on the workload | none | 126.3 mW at TT on run test=workload | run 13, sign-off power |
| Static IR drop | 3% per rail | 1.26% (8.8 mV), ideal supplies at the M7 pins | run 13, sign-off ir |
| DRC, LVS | clean | both pass; DRC ran on 80 of the 400 windows | run 13, sign-off lvs and drc |
| Equivalence, RTL, crossings, gate simulation | pass | equiv, rtl (against the RTL of commit 467e5d0; 1 of 37,379 compare points rests on 20,000 random cycles), crossings, structure and gatesim (seven runs on the synthesized and the final netlist) pass | run 13, sign-off |
| Line and branch coverage | 90% | 99.2% and 97.8% | run 13, sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 20 of 20; the 2 survivors are proven equivalent | run 13, sign-off mutants, make formal |
| Bench run time | under 40 s | 60 s in run 13's sign-off, 50 s in the function group on commit d04c540; 39 to 65 s in earlier runs, depending on the load | sign-off bench |

SRAM timing rests on typical-only Liberty, so every slack that involves an
SRAM is an estimate.

## Status

Closed: the specification and interface documents, the design-review
record, the Python reference model and its tests, the full-size RTL (frozen,
with the reasoned changes of row T1 and of the correlator's word count), the
self-checking testbench with coverage and mutants over their bars, the
sign-off SDCs of the three modes, and the flow from RTL to GDS with one
script per stage (synthesis, floorplan, global placement, placement, clock
trees, global route, detailed route, repair on the routed database, a last
fix stage on the repaired database, threshold swaps without a reroute,
finish). Run 13 meets setup and hold in
every mode and corner in sign-off, with rtl, electrical and clocks passing
and 0 routing violations. Clock skew is within 80 ps in every domain, mode and corner, the
SRAM clock pins included, and the rx port registers sit in one region over
the south pins. The own checks pass on run 13's final netlist: scan shift
simulation, pulse check and four-state reset check; run 12's netlist passed
the pulse check with SDF delays, and run 12's placement the floorplan,
placement and count checks, each check seen to reject a spoiled input. The
minimum-length reset sweep (`make reset-sweep`, 510 points, 592 s) and the
equivalence proofs of the two surviving mutants (`make formal`) pass. Every
hand-off view of run 12 passes its load check (`make views`), and each
timing model, placed in a small top, reads the block's port slack within
0.40 ps at SS, TT and FF. CI passes from a clean clone.

Open, each with its figure in signoff/pending: the clock trees' insertion
delay at SS (core 381.2 ps in func and 425.6 ps in shift, rx 354.1 and 376.4
ps, against 350 ps; feed and tree over the plan's split, and the core tree
216.7 ps at FF), and the bench run time (60 s in run 13's first sign-off
against 40 s). Run 17 brings the core to 355.1 ps in func and 398.5 ps in
shift and the rx tree within 350 ps in every mode, so the core insertion
at SS is still open.

Open beyond the pending list, from the sign-off runs of the current flow
(runs 16 and 17, records in runs/15_placement_and_global_route.rst and
runs/17_clock_balance.rst):

- No sign-off of the current flow has passed. The corrected threshold stage
  (commit 3269026) has not been through finish and sign-off. The next run
  is `make signoff SIGNOFF_FLAGS=--record` in a clean clone, and it can take
  run 17's build up to the fix stage, whose inputs are unchanged.
- Six register clock pins of run 17 are at 75.8 ps of clock slew at TT
  (limit 60 ps), on a leaf whose split buffer the balance swapped to its
  slow twin; the balance does not judge slew.
- Two pins of run 17 are over the slew limit at SS (fanout7785/A at 375.6
  ps, commit_reg/D of column buffer 1 at 321 ps), both left by the fix
  stage's reroute.
- The delayed pulse check fails on run 16's final netlist: the narrowest
  core_clk low pulse at the latest register is 353.3 ps at SS and 349.2 ps
  at FF against the runt limit of 355.2 ps (run 12: 357.4 ps, a pass). The
  tree's rise and fall delays differ, so the low pulse narrows along the
  tree, and run 16's tree is deeper at its latest register. It has not run
  on run 17.
- The record check compares a run's figures with runs/signoff.csv, which
  holds run 13's. Run 16 failed it (cell area 10,398 against 9,987 um2), so
  every run of the current flow must be recorded with `--record`.

Known weaknesses: every repair on the routed database ends with a full
reroute, which moved setup by 5 to 35 ps against the repair's own estimate
in runs 16 and 17; only the threshold stage, which routes nothing, has no
such loss. The core_clk pin lies 64.6 um from its controller in runs 16 and
17, so the controller flops need the fix stage's repeater for their clock
slew. The clock structure meets skew but not insertion at SS.
The hand-built trunks of the plan (scan_clk on an M7 trunk, a core trunk
under the history banks) are not built: scan_clk is fed by a line of two
repeaters at computed points, and the trees come from the builder with a
balancing of their subtrees on placement parasitics, which could not run on
global routes (runs/11_clock_trees.rst). In shift the timer passes no clock
through the correlator's gate copies, so 1,671 core sinks are not in the
clock script's shift figures. The narrowest core_clk low pulse of the
delayed pulse check is 357.4 ps at SS against its 355.2 ps runt limit. At
LANES = 4 the specification's worst-case correlation bound fails for grids
of 8 x 22 to 8 x 24 and 9 x 24, and with the measured overhead of 87 cycles a
job also for 8 x 17 to 8 x 21, 9 x 19 to 9 x 23, 10 x 22 to 10 x 24 and
11 x 24 (design-review finding T1b). Two of the 30 mutants survive the bench
in the function group on commit d04c540: the correlator clock-gate enable
and a lane-valid term that LANES = 4 never reaches. `make formal` proves
each equivalent to the RTL, but the sign-off command still counts them
(runs/mutants.rst). An rx reset that discards the last column line of a
frame with tag 1 lets that frame take the shift of the first frame after
the reset. Every cycle of five crossing transfers is stepped only by `make
reset-sweep`, outside CI, for one seed, and resets that overlap with
different edges are not swept. The sign-off DRC runs on a sample of the
die's windows. The scan shift simulation has no cell delays, so shift
timing rests on STA in shift mode. The south pin order follows the pin
placer and is not yet agreed with the aggregator. The repair on the routed
database sizes cells and adds hold buffers, and a full reroute follows it.
Its slew repair judges global-route estimates, so nets of many loads are
split only where the extraction shows them slow. The sign-off setup slack
read up to 11 ps below the repair's own extracted figure. Each full reroute
moves the clock wires as well: the core skew at SS grew from 65.1 ps to 73.3
ps over run 13's two reroutes, and the clock slew at TT is 59.3 ps against
60 ps. Keeping the clock nets' wires in a reroute gained only 1 ps, since the
router moves them anyway. At global route, the legalizer's moves after the
first repair and the incremental reroute cost about 150 ps of setup even on
run 16's placement, which two more repair rounds win back.

## Release 1.0

Release 1.0 is the landing commit of this README, with run 13's database.
It is not signed off: the sign-off verdict of run 13 is SIGNOFF FAIL on
the stale slack row, and the clock insertion and bench run time stay
pending. The views (`make views` on run 12's final
database, whose ports, outline and pins run 13 keeps) are
the GDS, the abstract LEF (pins on their edges, M1 to M7 blocked, supplies
on M7), Liberty of the functional mode at SS, TT and FF and of shift and
capture at SS and FF, the netlist with and without fill and taps, SPEF at
SS, TT and FF, and the SDCs of func, shift and capture. The controllers' RTL
(rtl/ffd_clk_ctrl.sv, ffd_clk_mux.sv, ffd_icg.sv, ffd_sync.sv,
ffd_reset_sync.sv) is part of the hand-over. doc/integration.rst gives the
abutment, clocks, resets, test sequence, supplies and views. Every view
loads in its consuming tool.
The pending list of the release is signoff/pending.

Note that the pin tables and clock figures of doc/integration.rst are now
those of the current flow (the placement of runs 16 and 17 and run 17's
final database), which places the pins differently from run 12: the views
and run 13's database carry run 12's pin positions, and their clock figures
are those of run 13 in the table above. A release of the current flow needs
a passing sign-off first (section on status).

## Building

The tools are those installed on the build machine: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The sign-off
command `signoff` is the project's sign-off tool and is not part of this
repository.

| Command | Does |
|---|---|
| `make global_place` | synthesis, floorplan, power grid, scan swap, global placement and scan stitching |
| `make place` | repair and detailed placement, SS timing report |
| `make check-floorplan`, `make check-place` | floorplan, scan, constraint, macro and supply checks of the placed design (of the global placement with `CHECK_STAGE=global_place`) |
| `make check-floorplan-cases`, `make check-place-cases`, `make own-check-cases` | each own check on spoiled inputs from tests/cases, which it must reject |
| `make xcheck`, `make pulse-check` | four-state reset check of the RTL, pulse check of the clock controllers |
| `make count`, `make image` | instance count and SLVT share, picture of the placed layout |
| `make count-units`, `make count-units-cases` | instances by unit, taps, tree, hold and repair cells (`UNITS_DB` names the database), and its spoiled copies |
| `make cts route eco eco-fix eco-vt finish` | clock trees, global and detailed route, repair on the routed database, the fix stage, threshold swaps without a reroute, fill, GDS and picture |
| `make eco-vt-case` | the threshold stage with size-ups allowed, which its footprint check must stop |
| `make signoff`, `make views` | sign-off run and own checks on the final database, hand-off views and their load checks |
| `make views-cases` | each view's load check on a spoiled copy, which it must reject |
| `make clock-report`, `make scan-shift`, `make scan-shift-cases` | clock skew and insertion per domain and mode, scan shift simulation and its spoiled netlists |
| `make reset-sweep`, `make reset-sweep-cases` | minimum-length resets at every cycle of the tile FIFO, configuration and status transfers, and its spoiled RTL |
| `make formal`, `make formal-cases` | equivalence proofs of the surviving mutants, and each proof on a mutation it must reject (with three edits that mutate.py must refuse) |
| `python3 -m pytest -q tests` | reference-model tests |
| `signoff run signoff/rocroi_ffd.toml --only lock,design,bench` | the testbench on the RTL |
| `bash .ci/run` | the continuous-integration checks |

## Continuous integration

Every landing runs `bash .ci/run` in a clean checkout. The script installs
pytest, takes the flow through global placement (`make global_place`),
checks global_place.odb and its netlist, and runs the function checks of the
sign-off command beside the flow. The RTL checks run beside floorplan and
global placement, and the checks of the global placement run together.
Each part writes its own log in build/ci/logs, which is printed when the
part fails. The script fails when any part fails, and a failed flow stage
fails every part that needs its output.

The following table lists the parts with their times in one run from a
clean clone on this machine. That run used `CI_THREADS=6` on six cores
while other jobs loaded the machine (load average 15 to 22 on 15 cores).
CI itself uses eight threads.

| Part | Runs | Time (s) |
|---|---|---|
| function | `signoff run --only lock,design,bench,coverage,mutants` (mutants 1,759 s) | 1,760 |
| model | reference-model tests | 1 |
| xcheck, pulse-check, own-check-cases | four-state reset check, pulse check on synth.v, both checks on their spoiled inputs | 1, 15, 26 |
| synth, floorplan, global_place, netlist | the flow to global_place.odb and its netlist | 126, 32, 606, 2 |
| check-place, check-place-cases | unconstrained endpoints, constraint names that match nothing, illegal macros, unconnected supplies | 104, 188 |
| check-floorplan, check-floorplan-cases | utilization, outline, keep-outs, pin sides, macro orientation, routing layers, scan chains | 53, 169 |
| count | instance count and SLVT share before repair | 4 |
| scan-shift, scan-shift-cases | scan shift simulation of the global-placement netlist and of its two spoiled copies | 366, 368 |
| early | `signoff run --early` on global_place.odb | 469 |

Later runs from clean clones, with an empty HOME, passed all 17 parts: commit
3d9024a in 1,278 s (21.3 minutes) at `CI_THREADS=6` while a detailed route of
12 threads ran beside it, and commit 4da802f in 1,219 s (20.3 minutes) at
`CI_THREADS=4` beside the sign-off run of run 12, and commit ee3ae60 (the
correlator's word count change and single-pass timing-driven placement) in
1,857 s (31 minutes) at `CI_THREADS=3` beside a repair run of 8 threads and a
flow run of 4, and commit 0a28c22 (the placement's density reference) in
1,589 s at `CI_THREADS=4` beside a flow run of 8 threads and a global route
of 4, and commit 25dd364 (the clock balance and the threshold stage) in
1,499 s at `CI_THREADS=4` beside two flow runs of 8 threads. The run of the table took 29.4
minutes. The mutant check is the longest path, and the
flow with its checks ended after 20.6 minutes. Run alone on the same six
cores, the function group took 18.5 minutes, and most of the difference
comes from the flow and the mutant check sharing six cores. The mutant
check repeats the bench runs for each mutant, so its time follows the
bench's run time (44 s for all runs in that run, against a budget of 40 s),
and a shorter bench would bring CI nearer its 20-minute aim.

Detailed placement (`make place`, with the port buffers, repair and
legalization) and every later stage run outside CI, in `make signoff`,
which also repeats check-floorplan, check-place and count on place.odb.
Three checks read the global placement differently, because its movable
cells are not legalized and no repair has run yet:

- Keep-outs are held by the rows, which must stay out of every macro
  keep-out, and by the fixed taps. That no legalized cell lies in a
  keep-out is checked on place.odb alone.
- Every supply pin must be on its supply net, and the power grid must be
  connected without its cells (`check_power_grid -floorplanning`). That
  each cell's rail pins meet the grid is checked on place.odb alone.
- Utilization and instance count are figures before repair
  (utilization_before_repair_pct, placed_instances_before_repair). The
  final utilization and the placed count come from place.odb.

## Contents

| Folder | Holds |
|---|---|
| doc/ | specification, interface, design-review record, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | simulation models of the three SRAM macros |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model |
| constraints/ | sign-off SDCs by mode and the flow's own SDC |
| flow/ | one Tcl script per stage, settings, checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | table of runs and a record of each run that decided something |
| tests/ | model tests, the own checks and their spoiled inputs |
