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

![Routed layout, run 09](doc/images/route_run09.png)

The picture is the routed block of run 09 (`make finish`), metal 2 to
metal 7: history banks along the north edge, projection RAMs in its
middle, the tile-state and column-partial register files in the middle of
the south edge. The placed view of run 02d is doc/images/place.png.

The design is **not signed off**. Run 08 is the first routed database of
the current RTL, taken from the run-03 placement through the clock trees,
routing, a scripted repair on the routed database, fill and GDS, and
through the whole sign-off command. Its verdict is SIGNOFF FAIL. Routing
and DRC failed because the repair script extracted parasitics before it
wrote the database, which drops the router's patches (35,264 routing and
22,935 DRC markers in sign-off, where the router had reported none).
Gatesim (with the bench of that commit), slack, clocks and electrical are
open on the pending list, and 22 checks pass. Run 09 is the same repair
with the database written first. It went through every layout and timing
check of the command (`--only`, listed in runs/07_first_full_pass.rst):
routing, DRC (80 of 400 windows), LVS, power, IR drop, equivalence,
crossings, exceptions and constraints pass, and slack, clocks and
electrical stay open with the same figures as run 08. The bench, coverage,
mutant and RTL checks do not read the layout and were last run on run 08,
and the bench, coverage and mutants again with the mutant tests.
Sign-off figures below come from run 09 on commit a01e1d9 unless they name
run 08 (commit 522a349), and runs/signoff.csv holds them.

## RTL freeze

The RTL was frozen at commit fe7836a. Its outline, measured on the run-09
layout, is a die of 392.96 x 99.90 um (die_area_um2 39,257, core area
38,197 um2). After freeze an RTL change needs a reason from a report, a
review row or a failing test. The setup misses of run 09 (below) are such a
report, and row T1 of the design-review record answers them without a
change of cycle counts. The column buffers drive their read data only in
the cycle after it arrives, so the projection builder ORs the four buffers
and its stream select no longer runs to the south edge, and the correlator
keeps the comparisons in front of its window's shift enable in registers.
This RTL is placed (core_clk +32.0 ps, 64,263 instances) but not yet
routed, so the results below are still those of run 09. The column
buffers' peer reset remains a candidate for a register stage.

## Targets and results

The following table compares each target of the specification with its
measured value.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Ingress throughput | at least 1.2 Gpixel/s | 1.2005 Gpixel/s | bench run test=workload |
| Stuck event latency (FIFO pop to port) | 8 core cycles | held by an RTL assertion in every bench run; a 4-cycle window fails it | RTL, core path |
| Stuck event latency at the ports | none | 14 core cycles from the last ingress word | bench run test=workload |
| Correlation, four streams | about 1,900 cycles at 8 lanes | 2,610 cycles at 4 lanes on a 30 x 2 grid | bench run test=workload |
| Instances | measured count at LANES = 4, which replaces the first estimate of about 50,000 | 65,629 placed (run 10), 71,480 with clock trees and hold cells (run 12), 71,569 routed with taps (run 09); by unit in the specification, section 7.4 | make count-units |
| Setup at SS, all modes | no negative slack | -107.7 ps, 229 endpoints, TNS -6.0 ns | run 09, sign-off slack |
| Hold at FF, all modes | no negative slack | -2.7 ps in func and shift (10 endpoints), -4.2 ps in capture (13) | run 09, sign-off slack |
| Slew | at most 320 ps | 99 pins over at SS, worst 482 ps | run 09, sign-off electrical |
| Utilization | 52% at start | 52.0% at start, 55.1% placed | run 03 |
| Outline | 4:1, long edges north and south | 392.96 x 99.90 um die | run 09 |
| SLVT share | at most 28% of instances | 7.4% | run 09, own count script |
| Scan chains | at most 700 flops, one domain | 24 chains of 311 to 512 flops, 11,609 flops; shift simulation passes on the final netlist | run 09, make scan-shift |
| Clock pulses per trigger | two, one period apart, no runt | pass on the final netlist | run 09, make pulse-check |
| Clock insertion and skew per domain | 350 ps and 80 ps | core 491 / 173 ps (registers alone 83 ps), rx 519 / 156 ps, apb 267 / 41 ps, func at SS | run 09, make clock-report |
| Insertion split at SS (core, shift) | feed 80, mux and gate 60, tree 210 ps | 152, 53 and 307 ps | run 09, make clock-report |
| Port-register skew, clock slew | sign-off limits | rx port-register skew 104 ps (limit 83 ps); clock slew 296 ps at 29 register clock pins at TT (limit 60 ps) | run 09, sign-off clocks |
| Routing | no violation | 0 in sign-off (run 08 showed 35,264 markers, all from patches dropped by its repair script) | run 09, sign-off routing |
| Power on the workload | none | 125.5 mW at TT on run test=workload | run 09, sign-off power |
| Static IR drop | 3% per rail | 1.26% on VDD and 1.17% on VSS, ideal supplies at the M7 pins | run 09, sign-off ir |
| DRC, LVS | clean | both pass; DRC ran on 80 of the 400 windows | run 09, sign-off lvs and drc |
| Line and branch coverage | 90% | 99.2% and 97.8% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 20 of 20 (function group on commit d04c540); the 2 survivors are proven equivalent | sign-off mutants, make formal |
| Bench run time | under 40 s | 45 s in run 08 (39 to 57 s, depending on the load); 65 s at a load average of 21 with the mutant tests, which add 4.4% of simulated time | sign-off bench |

SRAM timing rests on typical-only Liberty, so every slack that involves an
SRAM is an estimate.

## Status

Closed: the specification and interface documents, the design-review
record, the Python reference model and its tests, the full-size RTL (now
frozen), the self-checking testbench with coverage and mutants over their
bars, the sign-off SDCs of the three modes, the flow from RTL to GDS with
one script per stage (synthesis, floorplan, placement, clock trees, global
route, detailed route, repair on the routed database, finish), the
hand-off views of run 09 (GDS, abstract LEF, Liberty of the functional
mode at SS, TT and FF and of shift and capture at SS and FF, netlists with
and without fill, SPEF and the three mode SDCs, `make views`) with the
integration notes, each view loaded by the tool that reads it, the
floorplan and placement checks, the four-state reset check, the pulse
check and the scan shift simulation on the final netlist, each seen to
reject a spoiled input, and
a routed database (run 09) that is clean in sign-off routing, DRC and
LVS.

Gate simulation of run 08 used the bench of commit 522a349, whose
shift-mode check expected the RTL's behaviour and failed test=config on the
final netlist. The bench now tells the RTL from a stitched netlist by
scan_out, and all seven runs pass as gate simulation on the synthesized and
the final netlist of run 07 (signoff --only gatesim, four starts each). It
has not been run on the netlist of run 09.

Open, each with its figure in signoff/pending: setup at SS (-107.7 ps on
long cross-stream wires in the projection builder and the correlator),
hold at FF (up to 4.2 ps on 10 to 13 endpoints a mode), signal slew on the
same long wires, the clock trees (insertion and skew over budget without
the planned hand-built trunks, rx port-register skew), the instance count
against the plan, and the bench run time.

Known weaknesses: at LANES = 4 the specification's worst-case correlation
bound fails for grids of 8 x 22 to 8 x 24 and 9 x 24 (a frame can then
overrun if one stream sends at the full link rate while all four end their
frames together). Two of the 30 mutants survive the bench in the function group
on commit d04c540: the correlator clock-gate enable and a lane-valid term
that LANES = 4 never reaches. `make formal` proves each equivalent to the
RTL, but the sign-off command still counts them (runs/mutants.rst). An rx
reset that discards the last column line of a frame with tag 1 lets that
frame take the shift of the first frame after the reset. The bench runs
hit 12 stratified offsets of a crossing transfer per run. Every cycle of
five crossing transfers is stepped only by `make reset-sweep`, outside CI,
for one seed, and resets that overlap with different edges are not swept. The
sign-off DRC ran on 80 of the die's 400 windows. The scan shift simulation
has no cell delays, so shift timing rests on STA in shift mode. The repair
at global route reached -39.6 ps of setup on its own estimate, while the
legalized and routed database read -151.5 ps, and the repair on the routed
database may only size cells.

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
| `make cts route eco finish` | clock trees, global and detailed route, repair on the routed database, fill, GDS and picture |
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

The run took 29.4 minutes. The mutant check is the longest path, and the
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
