# Rocroi-FFD

Rocroi-FFD is the frozen- and stuck-frame detector of a four-camera
surround-view deserializer hub. It cuts each 1920 x 1536, 60 fps stream into
64 x 64-pixel tiles, keeps a CRC-32 and four luma means of every tile, and
compares them with the previous frame. Column and row projections and a
correlator give each stream's global shift, which tells a frozen sensor from
a parked vehicle. Results leave on a 64-bit valid/ready event port and over
APB. The block is one flat level, `rocroi_ffd`, in ASAP7 at a 1.125 GHz core
clock with 22 SRAM macros and four clocks, signed off in three modes (func,
shift, capture) at SS and FF, and implemented with the project's own Yosys
and OpenROAD scripts.

![Run 24 by unit, with the clock tree](doc/images/units_run24.png)

Standard cells are coloured by unit and the SRAM macros hatched in their
unit's colour; the clock tree's cells are black and its routed wires red,
the two core_clk trunks running east and west under the history banks
(`make unit-image UNIT_IMAGE_DB=build/rocroi_ffd/eco_size.odb` on run 24's
database before fill).

Release 1.2 is signed off from one `make signoff SIGNOFF_FLAGS=--record` in
a clean clone with an empty build folder (run 24, commit 0739840): the trunk
flow of the specification's clock structure, with repair stages that route
only what they broke and two closing stages, ends with **SIGNOFF PASS
rocroi_ffd** (28 checks passed, frozen, antenna, rebuilt, levels, faults
and record not applicable) in 2 h 46 min with the own checks. Setup and
hold are met in every mode and corner, and every domain meets 350 ps of
clock insertion and 80 ps of skew in every mode at SS and FF. Every own
check passes but the clock script, which fails only on the split of the
insertion budget at SS (pending). Releases 1.0 and 1.1 stay buildable.

## Targets and results

The following table compares each target of the specification with its
measured value in run 24, release 1.2, unless a row names another run.
runs/24_release_rebuild.rst holds its record, and runs/21_trunk_flow.rst
that of runs 21 to 23.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Ingress throughput | at least 1.2 Gpixel/s | 1.2005 Gpixel/s | bench run test=workload |
| Stuck event latency (FIFO pop to port) | 8 core cycles | held by an RTL assertion in every bench run | RTL, core path |
| Correlation, four streams | about 1,900 cycles at 8 lanes | 2,610 cycles at 4 lanes on a 30 x 2 grid | bench run test=workload |
| Instances | measured count at LANES = 4 (replaces the estimate of 50,000) | 64,534 placed; 56,124 logic cells in sign-off (buffers and ties apart) | make count, sign-off size |
| Setup, every mode | no negative slack | worst +4.3 ps (func and capture at SS, evt_ready input); shift +341.5 ps at SS; +133.1 ps at TT, +202.8 ps at FF | sign-off slack |
| Hold, every mode | no negative slack | worst +8.9 ps at FF, +17.3 ps at TT, +27.2 ps at SS | sign-off slack |
| Shift timing of the 1,671 gated registers | no negative slack | clocked and timed by sign-off in shift (every one of the 11,680 registers has a scan_clk arrival at SS, TT and FF); within the rows above | sign-off slack |
| Slew, capacitance | 320 ps, 23.04 fF | 0 pins over; worst 265.1 ps and 16.5 fF | sign-off electrical |
| Clock slew, port-register skew | 60 ps at TT; 44.4 ps core, 83.3 ps rx | 50.5 ps; 6.2 ps core, 8.8 ps rx at SS (11.1 ps core at FF) | sign-off clocks |
| Clock skew per domain | 80 ps, every mode, SS and FF | core 53.7 / 47.6 ps, rx 50.4 / 65.0 ps, apb 23.4 / 14.5 ps at SS / FF | make clock-report |
| Clock insertion per domain | 350 ps, every mode, SS and FF | core 308.8 ps in func and capture, 337.2 ps in shift at SS; rx 329.9 / 344.0 ps, apb 219.9 / 269.6 ps; all within at FF. The script still fails the split of the budget at SS (tree 218.9 and 232.1 ps against 210 ps, feed 85.1 ps against 80 ps) | make clock-report; signoff/pending |
| Utilization, outline | 52% at start; 4:1 | 51.7% at start, 55.1% placed; 392.96 x 99.90 um | make check-floorplan |
| SLVT share | at most 28% | 6.0% placed | make count |
| Scan chains | at most 700 flops, one domain | 24 chains of 311 to 513 flops; shift simulation passes on the final netlist | make scan-shift |
| Clock pulses per trigger | two, one period apart, no runt | pass without delays; with SDF delays narrowest core pulse 373.8 ps low against 355.2 ps | make pulse-check, pulse-delay-check |
| Four-state reset | no unknown output after reset | pass on RTL and final netlist | make xcheck, xcheck-netlist |
| Static IR drop, power | 3% per rail | 1.46% VDD, 1.17% VSS; 126.2 mW at TT on the workload | sign-off ir, power |
| DRC, LVS, routing | clean | pass (DRC on 80 of 400 windows) | sign-off |
| Coverage, mutants | 90%; 85% and 70% | 99.2% lines, 97.8% branches; 28 of 30, 20 of 20 | sign-off |
| Bench run time | under 40 s | 36.5 s in run 24's sign-off (45 s in run 23's, on a shared machine) | sign-off bench |

SRAM timing rests on typical-only Liberty, so every slack that involves an
SRAM is an estimate.

## Closed

- Specification, interface, design-review record, reference model and its
  tests; the full-size RTL, frozen at commit fe7836a with reasoned changes
  since; the self-checking testbench with coverage and mutants over their
  bars; the sign-off SDCs of func, shift and capture.
- The flow from RTL to GDS, one script per stage, thread counts pinned
  where make sets them, and each stage rebuilt when its inputs' content
  changes. From an empty build folder to the verdict and the own checks it
  takes 2 h 46 min (run 24).
- Clock insertion and skew: the trunks of the specification's clock
  structure bring every domain within 350 ps and 80 ps in every mode at SS
  and FF on the routed database (runs 21, 23 and 24).
- Hand-off views of release 1.2 written from run 24 and their load checks
  (port slack gap at most 0.47 ps); integration notes on release 1.2.
- Release 1.2: one make from an empty build folder gives SIGNOFF PASS with
  setup, hold, slew, capacitance, clock slew and port skew met, 0 routing
  and DRC violations, LVS, IR drop and power within limits (run 24).
  `signoff run --release` on the same build folder also passes (29 passed,
  record 18 of 18), with no open item named.
- The repair stages take off and route again only the nets that they broke,
  each route in a session of its own, with 0 router violations (runs 22 and
  24).
- The bench runs took 36.5 s in run 24's sign-off, within the 40 s aim.
- Shift timing of the registers behind the clock gates: sign-off clocks and
  times them in shift. The smallest case of the flow timer's behaviour is in
  tests/cases/icg_shift, and the clock script counts every sink in shift and
  fails on an unclocked one.
- CI from a clean clone (runs/ci.rst).

## Open

- The clock script lists the split of the insertion budget at SS: the tree
  below the mux over its 210 ps guide and the scan_clk feed over its 80 ps
  guide (signoff/pending, clock_tree).
- Setup at SS has 4.3 ps of margin in sign-off, on the evt_ready input
  path, which the flow's own timing read at +11.6 ps. The flow reads its SDC
  before any parasitics, so the clock-arrival helper picks another reference
  register for the port budgets, 7.2 ps earlier than sign-off's. Not fixed
  in release 1.2.
- The fix stage's resizer estimate was 65 ps optimistic on one path in runs
  22 and 24. The closing stages judge their changes on the extraction
  instead.
- eco_size has no spoiled case of its own. Its only checks are the repair
  stages' route checks, which `make eco-skew-case` shows failing.
- The bench run time depends on the machine's load (45 s in run 23's
  sign-off on a shared machine).
- The south pin order is the pin placer's, not agreed with the aggregator.

The known weaknesses of the design and its flow are listed one by one in
the integration notes (doc/integration.rst, section 9).

## Releases

| Release | Commit | Command (clean clone) | Verdict | Pending |
|---|---|---|---|---|
| 1.0 | ed719f0 (documents to 494e299) | `make signoff THREADS=4 BACKEND_THREADS=8 SIGNOFF_FLAGS=--record` | SIGNOFF PASS (run 18, on a copy of run 17's build folder) | clock insertion at SS, bench run time |
| 1.1 | a6367b9 | `make signoff ECO_REROUTE=all SIGNOFF_FLAGS=--record` | SIGNOFF PASS (run 19, from an empty build folder to the detailed route at 7edc7f0), and under `signoff run --release` | clock insertion at SS, shift timing of the gated registers (a 'tool:' row, withdrawn since: sign-off times them) |
| 1.2 | 0739840 (flow of 5154242) | `make signoff SIGNOFF_FLAGS=--record` from an empty build folder | SIGNOFF PASS (run 24, one make), and under `signoff run --release` (29 passed, record 18 of 18) | split of the clock insertion budget, bench run time (met in run 24) |

Release 1.2 was first signed off at commit 5154242 on a copy of run 21's
build folder (run 23, runs/21_trunk_flow.rst). Run 24 then built commit
0739840, whose flow files equal 5154242's, with the one make of the table
in a clean clone, and the views were written from its build folder.

## Building

The tools are those installed on the build machine: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
The sign-off command `signoff` is the project's sign-off tool and is not
part of this repository.

`make signoff` builds everything from synthesis to GDS and runs the sign-off
command and the project's own checks. Thread counts are pinned where make
sets them (`THREADS=4` for synthesis, placement and the checks,
`BACKEND_THREADS=8` for the clock trees, routing, repairs and sign-off),
since a stage repeats exactly only at the same count. A stage is rebuilt
when the content of its inputs changes.

| Command | Does |
|---|---|
| `make global_place`, `make place` | synthesis, floorplan, power grid, scan swap, global placement and scan stitching; repair and detailed placement |
| `make cts route eco eco-fix eco-vt eco-skew eco-size finish` | clock trees, global and detailed route, repair on the routed database, the fix stage, threshold swaps without a reroute, clock leaf flavours and buffer sizes for the last setup misses, fill, GDS and picture |
| `make signoff`, `make views` | the whole flow, sign-off and own checks on the final database; hand-off views and their load checks |
| `make check-floorplan`, `make check-place`, `make count` | floorplan, scan, constraint, macro, supply and size checks of the placed design |
| `make clock-report` | clock skew and insertion per domain and mode |
| `make scan-shift`, `make xcheck`, `make xcheck-netlist`, `make pulse-check`, `make pulse-delay-check` | scan shift simulation, four-state reset check, clock pulse check without and with delays |
| `make reset-sweep`, `make formal` | minimum-length resets at every cycle of the crossing transfers, equivalence proofs of the surviving mutants |
| `make own-check-cases`, `make check-floorplan-cases`, `make check-place-cases`, `make scan-shift-cases`, `make clock-report-case`, `make eco-vt-case`, `make eco-skew-case`, `make views-cases` | each own check on a spoiled input, which it must reject |
| `python3 -m pytest -q tests` | reference-model tests |
| `bash .ci/run` | the continuous-integration checks (runs/ci.rst) |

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
| runs/ | table of runs, a record of each run that decided something, CI run times |
| tests/ | model tests, the own checks and their spoiled inputs |
