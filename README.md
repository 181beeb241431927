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

![Run 23 by unit, with the clock tree](doc/images/units_run23.png)

Standard cells are coloured by unit and the SRAM macros hatched in their
unit's colour; the clock tree's cells are black and its routed wires red,
the two core_clk trunks running east and west under the history banks
(`make unit-image UNIT_IMAGE_DB=build/rocroi_ffd/eco_size.odb` on run 23's
database before fill).

Release 1.2 is signed off: the trunk flow of the specification's clock
structure, built from an empty build folder through the threshold stage
(run 21, commit f52313a) and closed by the two closing stages of commit
5154242 on that database (run 23), ends with **SIGNOFF PASS rocroi_ffd**
(28 checks passed, frozen, antenna, rebuilt, levels, faults and record not
applicable). Setup and hold are met in every mode and corner, and every
domain meets 350 ps of clock insertion and 80 ps of skew in every mode at SS
and FF. Every own check passes but the clock script, which fails only on
the split of the insertion budget at SS (pending). The flow takes about
three hours from synthesis to the verdict and the own checks. Release 1.1
(run 19, commit a6367b9) stays buildable.

## Targets and results

The following table compares each target of the specification with its
measured value in run 23, release 1.2, unless a row names another run.
runs/21_trunk_flow.rst holds the record of runs 21 to 23.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Ingress throughput | at least 1.2 Gpixel/s | 1.2005 Gpixel/s | bench run test=workload |
| Stuck event latency (FIFO pop to port) | 8 core cycles | held by an RTL assertion in every bench run | RTL, core path |
| Correlation, four streams | about 1,900 cycles at 8 lanes | 2,610 cycles at 4 lanes on a 30 x 2 grid | bench run test=workload |
| Instances | measured count at LANES = 4 (replaces the estimate of 50,000) | 64,534 placed, 69,987 placed cells in the final database (fill and taps apart) | make count, sign-off size |
| Setup, every mode | no negative slack | worst +10.1 ps (func and capture at SS); shift +331.1 ps at SS; +137.3 ps at TT, +201.2 ps at FF | sign-off slack |
| Hold, every mode | no negative slack | worst +5.5 ps at FF, +11.1 ps at TT, +18.6 ps at SS | sign-off slack |
| Shift timing of the 1,671 gated registers | no negative slack | clocked and timed by sign-off in shift (every one of the 11,680 registers has a scan_clk arrival at SS, TT and FF); within the rows above | sign-off slack |
| Slew, capacitance | 320 ps, 23.04 fF | 0 pins over; worst 267.1 ps and 17.0 fF | sign-off electrical |
| Clock slew, port-register skew | 60 ps at TT; 44.4 ps core, 83.3 ps rx | 54.2 ps; 4.6 ps core, 9.4 ps rx at SS | sign-off clocks |
| Clock skew per domain | 80 ps, every mode, SS and FF | core 54.5 / 48.2 ps, rx 50.8 / 65.8 ps, apb 22.5 / 14.5 ps at SS / FF | make clock-report |
| Clock insertion per domain | 350 ps, every mode, SS and FF | core 309.6 ps in func and capture, 338.5 ps in shift at SS; rx 330.7 / 344.9 ps, apb 219.4 / 269.0 ps; all within at FF. The script still fails the split of the budget at SS (tree 220.3 and 232.8 ps against 210 ps, feed 85.0 ps against 80 ps) | make clock-report; signoff/pending | make clock-report |
| Utilization, outline | 52% at start; 4:1 | 51.7% at start, 55.1% placed; 392.96 x 99.90 um | make check-floorplan |
| SLVT share | at most 28% | 6.0% placed | make count |
| Scan chains | at most 700 flops, one domain | 24 chains of 311 to 513 flops; shift simulation passes on the final netlist | make scan-shift |
| Clock pulses per trigger | two, one period apart, no runt | pass without delays; with SDF delays narrowest core pulse 373.6 ps low against 355.2 ps | make pulse-check, pulse-delay-check |
| Four-state reset | no unknown output after reset | pass on RTL and final netlist | make xcheck, xcheck-netlist |
| Static IR drop, power | 3% per rail | 1.46% VDD, 1.17% VSS; 126.2 mW at TT on the workload | sign-off ir, power |
| DRC, LVS, routing | clean | pass (DRC on 80 of 400 windows) | sign-off |
| Coverage, mutants | 90%; 85% and 70% | 99.2% lines, 97.8% branches; 28 of 30, 20 of 20 | sign-off |
| Bench run time | under 40 s | 45 s in run 23's sign-off (over; 38.0 s in run 19's, no note in run 21's) | sign-off bench; signoff/pending |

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
  takes about three hours (run 21).
- Clock insertion and skew: the trunks of the specification's clock
  structure bring every domain within 350 ps and 80 ps in every mode at SS
  and FF on the routed database (runs 21 and 23).
- Hand-off views of release 1.2 and their load checks (port slack gap at
  most 0.47 ps); integration notes on release 1.2.
- Release 1.2: SIGNOFF PASS with setup, hold, slew, capacitance, clock slew
  and port skew met, 0 routing and DRC violations, LVS, IR drop and power
  within limits. `signoff run --release` on the same build folder also
  passes, with no open item named.
- The repair stages take off and route again only the nets that they broke,
  each route in a session of its own, with 0 router violations (run 22).
- Shift timing of the registers behind the clock gates: sign-off clocks and
  times them in shift. The smallest case of the flow timer's behaviour is in
  tests/cases/icg_shift, and the clock script counts every sink in shift and
  fails on an unclocked one.
- CI from a clean clone (runs/ci.rst).

## Open

- Release 1.2 was not built by one make from an empty build folder. Run 21
  built everything to the threshold stage from an empty folder at commit
  f52313a, and the closing stages, finish, sign-off and own checks ran at
  commit 5154242 on a copy of that folder. HEAD's repair stages route only
  the broken nets and differ from run 21's, so HEAD's flow has not been run
  from an empty folder to sign-off.
- The clock script lists the split of the insertion budget at SS: the tree
  below the mux over its 210 ps guide and the scan_clk feed over its 80 ps
  guide (signoff/pending, clock_tree).
- Bench run time: 45 s in run 23's sign-off against the 40 s aim
  (signoff/pending, bench_run_time).
- Setup at SS has 10.1 ps of margin. Each reroute of a repair stage costs
  18 to 33 ps against the resizer's estimate, and in run 22 the fix stage's
  estimate was 65 ps optimistic on one path. The closing stages judge their
  changes on the extraction instead.
- The south pin order is the pin placer's, not agreed with the aggregator.

The known weaknesses of the design and its flow are listed one by one in
the integration notes (doc/integration.rst, section 9).

## Releases

| Release | Commit | Command (clean clone) | Verdict | Pending |
|---|---|---|---|---|
| 1.0 | ed719f0 (documents to 494e299) | `make signoff THREADS=4 BACKEND_THREADS=8 SIGNOFF_FLAGS=--record` | SIGNOFF PASS (run 18, on a copy of run 17's build folder) | clock insertion at SS, bench run time |
| 1.1 | a6367b9 | `make signoff ECO_REROUTE=all SIGNOFF_FLAGS=--record` | SIGNOFF PASS (run 19, from an empty build folder to the detailed route at 7edc7f0), and under `signoff run --release` | clock insertion at SS, shift timing of the gated registers (a 'tool:' row, withdrawn since: sign-off times them) |
| 1.2 | 5154242 | `make signoff SIGNOFF_FLAGS=--record` at f52313a from an empty build folder (run 21, to the threshold stage), then at 5154242 on a copy of that folder `make -o build/rocroi_ffd/eco_size.odb signoff SIGNOFF_FLAGS=--record` with the closing stages' outputs (run 23) | SIGNOFF PASS (run 23), and under `signoff run --release` (29 passed, record 18 of 18) | split of the clock insertion budget, bench run time |

Release 1.2's closing stages (`make eco-skew eco-size`) ran by hand on run
21's threshold-stage database (flow/eco_skew.tcl at four threads,
flow/eco_size.tcl at eight), and their outputs were copied into the release
folder, whose make then ran from the finish stage on. The `-o` keeps that
make from rebuilding the repair stages, whose fingerprints changed with
HEAD's routing code, but it does not reach the sub-makes of the own checks:
the clock report's began to rebuild them and was stopped, and the clock
report, scan shift, netlist four-state and delayed pulse checks then ran as
targets of their own (runs/21_trunk_flow.rst, section 6). The views were
written from the same folder.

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
