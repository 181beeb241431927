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

![Run 18 by unit, with the clock tree](doc/images/units_run18.png)

The picture is run 18's routed block after its last repair stage, before
fill (`make unit-image` on eco_vt.odb; fill would hide the colours):
standard cells coloured by unit, the SRAM macros hatched in their unit's
colour (history banks along the north edge, projection RAMs in its middle,
the tile-state and column-buffer register files in the middle of the south
edge), the clock tree's cells in black and its routed wires in red. Run
12's picture is doc/images/units_run12.png, its wires alone
doc/images/route_run12.png.

Run 18 is signed off: `make signoff SIGNOFF_FLAGS=--record` in a clean clone
of commit ed719f0 ends with **SIGNOFF PASS rocroi_ffd** (28 checks passed;
frozen, antenna, rebuilt, levels, faults and record not applicable, the last
because `--record` wrote runs/signoff.csv). Setup and hold are met in every
mode and corner (worst +1.7 ps of setup at SS, +5.1 ps of hold at FF), no
pin is over the slew or capacitance limit, and every item of sign-off
clocks passes (clock slew at most 50.6 ps at TT). The build folder of that
run was a copy of run 17's, and make took over every stage up to the repair
on the routed database, whose inputs have the same content in both commits
(runs 16 to 18 each ran in a clean clone; run 16 built its stages from
synthesis). A run from an empty build folder takes longer than a working
session and has not been made for this commit.

One of the project's own checks misses on run 18, and it is listed: the
clock script finds the core insertion delay over 350 ps at SS (355.1 ps in
func, signoff/pending). The others pass, the delayed pulse check with 3.1
ps to spare on the narrowest core_clk low pulse. runs/18_slew_repair.rst holds the run's record, and
runs/15_placement_and_global_route.rst and runs/17_clock_balance.rst those of
runs 14 to 17. The figures below come from run 18 unless they name another
run.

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
measured value. Run 18's figures come from its sign-off and own checks in a
clean clone of commit ed719f0 (the bench figures from the same sign-off),
run 16's from commit 0a28c22 and run 12's from the records in runs/.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Ingress throughput | at least 1.2 Gpixel/s | 1.2005 Gpixel/s | bench run test=workload |
| Stuck event latency (FIFO pop to port) | 8 core cycles | held by an RTL assertion in every bench run; a 4-cycle window fails it | RTL, core path |
| Stuck event latency at the ports | none | 14 core cycles from the last ingress word | bench run test=workload |
| Correlation, four streams | about 1,900 cycles at 8 lanes | 2,610 cycles at 4 lanes on a 30 x 2 grid | bench run test=workload |
| Instances | measured count at LANES = 4, which replaces the first estimate of about 50,000 | 64,539 placed (taps included), 74,170 in the final database with the tree, hold and repair cells (404,316 fill cells apart), 56,124 cells in sign-off size (buffers and ties aside); run 12: 63,815 placed, 72,200 routed (by unit in the specification, section 7.4) | run 18, make count; runs 12 and 16 |
| Setup at SS, all modes | no negative slack | met in every mode and corner: worst +1.7 ps in func and capture at SS, +264.2 ps in shift at SS, +136.9 ps at TT, +206.8 ps at FF (run 09: -107.7 ps) | run 18, sign-off slack |
| Hold at FF, all modes | no negative slack | met in every mode and corner: worst +5.1 ps at FF in func, capture and shift, +11.8 ps at TT, +19.2 ps at SS (run 12: -15.7 ps in shift) | run 18, sign-off slack |
| Slew | at most 320 ps | no pin over at any corner: worst 266.9 ps at SS, 250.6 ps at TT, 257.0 ps at FF; capacitance at most 16.1 fF of 23.0 fF (run 17: 2 pins over, worst 375.6 ps) | run 18, sign-off electrical |
| Utilization | 52% at start | 51.7% at start, 55.1% placed | run 18, make check-floorplan |
| Outline | 4:1, long edges north and south, fixed since freeze | 392.96 x 99.90 um die | run 18, sign-off goals |
| SLVT share | at most 28% of instances | 6.5% of the 74,170 instances of the final database (6.0% placed) | run 18, own count script |
| Scan chains | at most 700 flops, one domain | 24 chains of 311 to 513 flops, 11,616 flops; the shift simulation passes on the final netlist (6,864 bits compared) | run 18, make scan-shift |
| Clock pulses per trigger | two, one period apart, no runt | pass on the final netlist without delays; with SDF delays at SS and FF, narrowest core pulse 408.1 ps high and 358.3 ps low against the 355.2 ps runt limit, spacing one period (run 16: 353.3 ps low, a fail) | run 18, make pulse-check, make pulse-delay-check |
| Four-state reset check | no unknown output after reset | pass on the RTL and on the final netlist | run 18, make xcheck, make xcheck-netlist |
| Clock skew per domain | 80 ps, every mode, SS and FF | core 52.8 ps, rx 45.5 ps, apb 17.2 ps at SS; 57.3, 39.5 and 20.6 ps at FF (run 16: core 89.3 ps at SS) | run 18, make clock-report |
| Clock insertion per domain | 350 ps, every mode, SS and FF | core 355.1 ps in func and capture and 398.3 ps in shift (over), rx 312.2 and 341.8 ps, apb 227.4 and 293.2 ps at SS; all within 350 ps at FF (core 289.3 ps in shift); run 13: core 381.2 and 425.6 ps | run 18, make clock-report; signoff/pending |
| Insertion split at SS (core, shift) | feed 80, mux and gate 60, tree 210 ps | 103.1, 25.4 and 269.8 ps (rx tree 213.0 ps); the core tree is 199.7 ps at FF | run 18, make clock-report |
| Port-register skew, clock slew | sign-off limits | port-register skew 2.3 ps in rx (limit 83 ps; run 09: 104 ps) and 14.7 ps in core (limit 44 ps) at SS; clock slew at most 50.6 ps at TT (limit 60 ps; run 17: 75.8 ps); every item of sign-off clocks passes | run 18, sign-off clocks |
| Routing | no violation | 0 violations, 0 opens and 0 shorts in sign-off | run 18, sign-off routing |
| Power on the workload | none | 126.3 mW at TT on run test=workload | run 18, sign-off power |
| Static IR drop | 3% per rail | 1.26% on VDD (8.8 mV) and 1.17% on VSS, ideal supplies at the M7 pins | run 18, sign-off ir |
| DRC, LVS | clean | both pass; DRC ran on 80 of the 400 windows | run 18, sign-off lvs and drc |
| Equivalence, RTL, crossings, gate simulation | pass | equiv and rtl (every output, register, clock, reset and macro input proved equal, with scan_en at 0), crossings, structure and gatesim (seven runs on the synthesized and the final netlist) pass | run 18, sign-off |
| Line and branch coverage | 90% | 99.2% and 97.8% | run 18, sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 20 of 20; the 2 survivors are proven equivalent | run 18, sign-off mutants, make formal |
| Bench run time | under 40 s | 68 s in run 18's sign-off (60 s in run 13's); 39 to 65 s in earlier runs, depending on the load | sign-off bench; signoff/pending |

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
finish). Run 18 passes the whole sign-off command (SIGNOFF PASS), with
setup and hold met in every mode and corner, no pin over the slew,
capacitance or clock slew limits, 0 routing violations and DRC, LVS, IR
drop, power, equivalence, rtl, crossings and gate simulation passing. Clock
skew is within 80 ps in every domain, mode and corner, the SRAM clock pins
included, and the rx port registers sit in one region over the south pins.
The own checks pass on run 18 but for the clock script: floorplan,
placement and count checks, scan shift simulation, pulse check with and
without delays, and four-state reset check on the RTL and the final
netlist. Each of them was seen to reject a spoiled input in an earlier run
(their records are in runs/). On the frozen RTL, the minimum-length reset
sweep (`make reset-sweep`, 510 points, 592 s) and the equivalence proofs of
the two surviving mutants (`make formal`) pass. Every hand-off
view of run 18 passes its load check (`make views`), and each timing model,
placed in a small top, reads the block's port slack within 0.42 ps at SS,
TT and FF. CI passes from a clean clone.

Open, each with its figure in signoff/pending: the clock trees' insertion
delay at SS (core 355.1 ps in func and capture and 398.3 ps in shift
against 350 ps; core tree 269.8 ps and rx tree 213.0 ps against the plan's
210 ps, scan_clk feed 103.1 ps against 80 ps), which the clock script
(`make clock-report`, 11 items over at SS) fails, and the bench run time
(68 s in run 18's sign-off against 40 s).

Open beyond the pending list:

- The sign-off run of run 18 started from a copy of run 17's build folder,
  and make took over the stages up to the repair on the routed database,
  whose inputs have the same content; run 16 built them from synthesis in
  its own clean clone. No sign-off has run from an empty build folder on
  commit ed719f0, since synthesis to sign-off takes longer than a working
  session. The copied folder lacked synthesis's statistics file, which the
  floorplan check reads, and it was taken from run 16's build, whose
  netlist and placement are byte for byte those of run 18
  (runs/18_slew_repair.rst).
- The setup margin at SS is thin: +1.7 ps at the worst path, after the
  threshold stage took back the 24.0 ps that the fix stage's reroute lost.

Known weaknesses: every repair on the routed database ends with a full
reroute, which moved setup by 5 to 35 ps against the repair's own estimate
in runs 16 to 18; only the threshold stage, which routes nothing, has no
such loss. The core_clk pin lies 64.6 um from its controller in runs 16 to
18, so the controller flops need the fix stage's repeater for their clock
slew. The resizer judges slew on a routed database by wire load models, so
the fix stage mends pins over 80% of the limit on the extraction by its own
splits, repeaters and swaps before its reroute; a pin whose wire the
reroute lengthens can still come out over, and only a driver-limited one
is then mended by the threshold stage. The clock structure meets skew but not insertion at SS.
The hand-built trunks of the plan (scan_clk on an M7 trunk, a core trunk
under the history banks) are not built: scan_clk is fed by a line of two
repeaters at computed points, and the trees come from the builder with a
balancing of their subtrees on placement parasitics, which could not run on
global routes (runs/11_clock_trees.rst). In shift the timer passes no clock
through the correlator's gate copies, so 1,671 core sinks are not in the
clock script's shift figures. The narrowest core_clk low pulse of the
delayed pulse check is 358.3 ps at SS against its 355.2 ps runt limit in
run 18, and run 16's deeper tree failed it at 353.3 ps. At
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
Its slew repair judges wire load models, so nets of many loads are split
only where the extraction shows them slow. The sign-off setup slack
read up to 11 ps below the repair's own extracted figure in run 13, and
equal to it in runs 16 and 18. Each full reroute
moves the clock wires as well: the core skew at SS grew from 65.1 ps to 73.3
ps over run 13's two reroutes, and the clock slew at TT is 59.3 ps against
60 ps. Keeping the clock nets' wires in a reroute gained only 1 ps, since the
router moves them anyway. At global route, the legalizer's moves after the
first repair and the incremental reroute cost about 150 ps of setup even on
run 16's placement, which two more repair rounds win back.

## Release 1.0

Release 1.0 is the landing commit of this README, with run 18's database.
Its sign-off is `make signoff SIGNOFF_FLAGS=--record` in a clean clone of
commit ed719f0, whose flow, RTL, constraints and configuration the release
commit keeps unchanged (the later commits change documents, the records of
runs, runs/signoff.csv and the floorplan check's error output): **SIGNOFF
PASS rocroi_ffd**. The build folder of that run reused run 17's stages up
to the repair on the routed database (section on status). `signoff run
--release` has not been run. The pending list of the release is
signoff/pending: the clock insertion delay at SS and the bench run time,
both project rows that the sign-off command does not judge. The delayed
pulse check is listed in the section on status.

The views (`make views` on run 18's final database, in the same clone) are
the GDS, the abstract LEF (242 signal pins on their edges, M1 to M7 blocked,
36 VDD and 36 VSS straps on M7), Liberty of the functional mode at SS, TT
and FF and of shift and capture at SS and FF, the netlist with and without
fill and taps, SPEF at SS, TT and FF, and the SDCs of func, shift and
capture. Every view loads in its consuming tool. The controllers' RTL
(rtl/ffd_clk_ctrl.sv, ffd_clk_mux.sv, ffd_icg.sv, ffd_sync.sv,
ffd_reset_sync.sv) is part of the hand-over. doc/integration.rst gives the
abutment, clocks, resets, test sequence, supplies and views of run 18.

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
1,499 s at `CI_THREADS=4` beside two flow runs of 8 threads, and commit
ed719f0 (run 18's flow) in 1,745 s at `CI_THREADS=4` beside run 18's fix
stage of 8 threads, and commit 5a9cb70 (the floorplan check's error output)
in 1,007 s (16.8 minutes) at the default eight threads with no other job on
the machine, within the 20-minute aim. The run of the table took 29.4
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
