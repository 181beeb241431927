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

![Run 32 by unit, with the clock tree](doc/images/units_run32.png)

Standard cells are coloured by unit and the SRAM macros hatched in their
unit's colour; the clock tree's cells are black and its routed wires red,
the two core_clk trunks running east and west under the history banks
(`make unit-image UNIT_IMAGE_DB=build/rocroi_ffd/eco_size.odb` on run 32's
database before fill; run 31's database gives the same file).

Release 1.7 is the current RTL and flow, and is **not signed off**. Its
layout is run 32, built by `make finish THREADS=8 BACKEND_THREADS=12` from
rtl/ in a clean clone with an empty build folder at commit 0193966 (the
RTL and flow of 4d83a6d); run 33 built it again at commit 4a3966b and
repeats it figure for figure. On run 32, `make signoff
SIGNOFF_FLAGS=--record` and then `signoff run --release` each gave SIGNOFF
FAIL on the rtl check alone (27 and 28 checks passed, the release run's
record 18 of 18, and every own check passed). The check's verdict depends
on what its run does beside it: alone on the same database it passes 7 of
7, and beside the sign-off's own bench, mutant and gate-level simulations
it fails, with a patience of 4 and of 12 alike (runs/33_release_1_7.rst,
section 2). Run 33's --record run at `-j 8` failed it the same way
(1,110 registers) and was stopped by the end of a session before its
verdict line. The check stands in signoff/pending with a 'tool:' reason. Release 1.6 (run 30, commit a7f9b35) is the last
signed-off release.

Release 1.4's ECO scripts and patches (eco/, signoff/rocroi_ffd_eco.toml,
tests/eco/) are not used by this layout. They stay in the tree, outside
make and CI, and run at commit db9f736.

## Targets and results

The following table compares each target of the specification with its
measured value in run 32, release 1.7, at commit 0193966, unless a row
names another run. runs/32_release_1_7.rst holds its record. The sign-off
figures come from its --record run, which failed only the rtl check. Run 33
(commit 4a3966b) repeats every stage figure of run 32; its --record
sign-off failed the rtl check and was stopped before its verdict line.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Ingress throughput | at least 1.2 Gpixel/s | 1.2005 Gpixel/s | bench run test=workload |
| Stuck event latency (FIFO pop to port) | 8 core cycles | every stuck event that leaves the port with evt_ready high since its stream's last tile record left the FIFO carries that record's frame and leaves at most 8 cycles after it (RTL assertion stuck_within_budget in every bench run; make stuck-budget-case) | RTL, core path |
| Correlation, four streams | about 1,900 cycles at 8 lanes | 2,610 cycles at 4 lanes on a 30 x 2 grid | bench run test=workload |
| Instances | measured count at LANES = 4 (replaces the estimate of 50,000) | 64,360 placed, 68,648 placed cells in sign-off; 62,090 cells after synthesis | make count, sign-off size |
| Setup, every mode | no negative slack | worst +11.1 ps (func and capture at SS); shift +378.9 ps at SS | sign-off slack |
| Hold, every mode | no negative slack | worst +3.8 ps at FF, +12.2 ps at TT, +26.5 ps at SS | sign-off slack |
| Shift timing of the 1,671 gated registers | no negative slack | clocked and timed by sign-off in shift; within the rows above | sign-off slack |
| Slew, capacitance | 320 ps, 23.04 fF | 0 pins over; worst 256.7 ps and 15.8 fF | sign-off electrical |
| Clock slew, port-register skew | 60 ps at TT; 44.4 ps core, 83.3 ps rx | 49.7 ps; 5.0 ps core, 7.4 ps rx at SS | sign-off clocks |
| Clock skew per domain | 80 ps, every mode, SS and FF | core 62.2 / 56.1 ps, rx 49.8 / 49.1 ps, apb 12.0 / 17.2 ps at SS / FF | make clock-report |
| Clock insertion per domain | 350 ps, every mode, SS and FF | core 310.3 ps in func and capture, 335.2 ps in shift at SS | make clock-report |
| Utilization, outline | 52% at start; 4:1 | 51.9% at start, 55.0% final; 392.96 x 99.90 um | make check-floorplan |
| Pin order | fixed, ingress in bit order on the south edge | every signal pin at a computed position, in its group's order (doc/pin_table.rst) | make check-floorplan |
| SLVT share | at most 28% | 6.49% of the final database (4,620 cells), 6.13% placed | make count CHECK_STAGE=final, make count |
| Scan chains | at most 700 flops, one domain | 24 chains of 315 to 514 flops, 11,657 flops; shift simulation passes on the final netlist | make scan-shift |
| Clock pulses per trigger | two, one period apart, no runt | pass without delays and with SDF delays (narrowest core pulse 372.1 ps low against 355.2 ps) | make pulse-check, pulse-delay-check |
| Four-state reset | no unknown output after reset | pass on RTL and final netlist | make xcheck, xcheck-netlist |
| Static IR drop, power | 3% per rail | 1.26% VDD; 125.8 mW at TT on the workload | sign-off ir, power |
| DRC, LVS, routing | clean | pass (DRC on 80 of 400 windows) | sign-off |
| Coverage, mutants | 90%; 85% and 70% | 99.2% lines, 97.9% branches; 28 of 30, 20 of 20 | sign-off |
| Planted faults | each fails the check it names | class_en_from_bit_1 (CLASS_EN loaded from write-data bit 1) fails bench run test=config (runs/mutants.rst, section 7; `signoff run --only faults` at the commit that adds it, 664 s) | sign-off faults |
| Bench run time | under 40 s | 126 s in run 32's sign-off, 158 s in the CI function group of commit 8894c9d under load (not met) | sign-off bench |
| Views | load as handed over | written and loaded; port slacks within 0.33 ps, output hold within 0.33 ps | make views |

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
  takes about 4 h 20 min on the 15-core build machine (run 32: 2 h 44 min to
  final.odb, 1 h 12 min of sign-off, 21 min of own checks).
- Release 1.6: SIGNOFF PASS on run 30's final database (28 checks passed, none pending),
  with the floorplan, placement, count, four-state, pulse, clock, scan
  shift and delayed pulse checks passing, and the views written and loaded
  (runs/30_release_1_6.rst).
- INCOMPLETE and the error flags around a reset: FRAME_ERR, OVERRUN and
  INCOMPLETE raised just before an rx reset reach ERROR after it, and each
  stream that an rx reset cuts raises INCOMPLETE once for any timing of
  rx_rst_n, also when its frame's first line has not reached the core; a
  frame that an error ended raises INCOMPLETE with its FRAME_ERR and not
  again (specification 3.3, 4.1 and 6.3, interface 4.1). The bench run
  error_rx_reset fails on release 1.6's RTL, and on that RTL with only the
  status crossing mended (make bench-release-1.6), and on release 1.5's
  (make bench-release-1.5); error_incomplete fails on release 1.4's (make
  bench-release-1.4). All three are in CI.
- Status reads after an APB reset: rx and core registers are refused for
  the first 6 or 7 pclk cycles after presetn rises, until their copy is
  fresh (interface 4.1, bench run apb_reset_read).
- Pin order: every signal pin at a position computed from the track grid
  and the free edge spans, in a fixed order per group; the floorplan check
  fails on a pin out of order (tests/cases/swapped_rx_pins.tcl). The pin
  table of the integration notes is generated from the abstract.
- Port budgets: the flow reads its constraints once the parasitics are
  annotated, so its port budgets count from the same arrivals as
  sign-off's.
- Clock insertion and skew: every domain within 350 ps and 80 ps in every
  mode at SS and FF on the routed database. The clock script fails only on
  those limits and prints the split of the insertion delay as figures (make
  clock-report-case shows it failing on a spoiled rx root).
- Hand-off views and their load checks: SDCs with every port budget
  resolved, which source nothing; min models for hold; shift models with
  the gated registers clocked.
- The repair stages take off and route again only the nets that they broke,
  each route in a session of its own, with 0 router violations.
- Shift timing of the registers behind the clock gates: sign-off clocks and
  times them in shift. The smallest case of the flow timer's behaviour is in
  tests/cases/icg_shift, and the clock script counts every sink in shift and
  fails on an unclocked one.
- The SLVT share is checked against 28% on the final database by make
  signoff (make count CHECK_STAGE=final), and make count-cases shows the
  count failing on a copy swapped to SLVT.
- The stuck-event assertion times every stuck event against its own
  stream's last record and frame (make stuck-budget-case shows it failing
  on a late event).
- CI from a clean clone (runs/ci.rst).

## Open

- Release 1.7 is not signed off. The sign-off's rtl check fails in whole
  runs on run 32's final database (the --record run and the release run
  after it, as in run 31's --record run) and passes when it runs alone or
  with equiv on the same database. Run 33 shows that its verdict depends
  on what its run does beside it: on one database it passes alone, also at
  `-j 14`, and fails beside the bench, mutant and gate-level simulations,
  with a patience of 4 and of 12 alike; beside them its solver calls take
  4 to 11 minutes each, against under 4 minutes for the whole series
  alone. Run 33's --record run at `-j 8`, the thread count of the whole
  runs that passed the check up to release 1.6, failed it the same way
  (1,110 of 11,797 registers, the same 114 without a partner), while its
  gatesim check passed 22 of 22 (runs/33_release_1_7.rst). The check stands in
  signoff/pending with a 'tool:' reason; no own check stands in, only the
  same check run alone. A synthesis that keeps the re-encoded and merged
  registers as the RTL has them, and a new layout, were not tried.
- The bench runs take 126 s in all in run 32's sign-off, against the
  40 s that keeps gate simulation and mutants short.
- Mutant 100's check of release 1.5's draw stops core_clk for about one
  line, outside the specified clock, because the specified clocks never
  fill the tile FIFO. It is the only check of a record lost at a full FIFO.
- An rx reset that cuts two frames of one stream, one that rx has taken
  whole and the core still holds and the next one, open at rx, raises
  INCOMPLETE once for both (specification 3.3, read from the RTL, not
  simulated).
- A frame that the core has marked incomplete for missed tile records, and
  that an rx reset then cuts, raises INCOMPLETE again. A probe bench showed
  it on release 1.6's RTL with core_clk stopped, outside the specified
  clock, which is the only way to lose records.
- Hold at FF has 3.8 ps of margin in sign-off (runs 31 and 32).
- Core in shift at SS has 14.8 ps of insertion margin (335.2 ps in run 32), because the
  registers behind the gate copies come out early on the routed database,
  for a reason not traced yet.
- The flow's stages read the SPEF once for both corners, so their hold at
  FF is not sign-off's (+6.3 ps against +3.8 ps in run 32), and their reference register for the
  port budgets is picked on early FF arrivals. A two-corner session still
  picks one reference register for both corners, where sign-off picks one
  per corner (at most 0.47 ps).
- eco_size reroutes the nets left split on a gcell line in a pin even when
  it changes nothing, and has no spoiled case of its own.
- The pin order has not been agreed with the aggregator.

The known weaknesses of the design and its flow are listed one by one in
the integration notes (doc/integration.rst, section 9).

## Releases

| Release | Commit | Command (clean clone) | Verdict | Pending |
|---|---|---|---|---|
| 1.0 | ed719f0 (documents to 494e299) | `make signoff THREADS=4 BACKEND_THREADS=8 SIGNOFF_FLAGS=--record` | SIGNOFF PASS (run 18, on a copy of run 17's build folder) | clock insertion at SS, bench run time |
| 1.1 | a6367b9 | `make signoff ECO_REROUTE=all SIGNOFF_FLAGS=--record` | SIGNOFF PASS (run 19, from an empty build folder to the detailed route at 7edc7f0), and under `signoff run --release` | clock insertion at SS, shift timing of the gated registers (a 'tool:' row, withdrawn since: sign-off times them) |
| 1.2 | 0739840 (flow of 5154242) | `make signoff SIGNOFF_FLAGS=--record` from an empty build folder | SIGNOFF PASS (run 24, one make), and under `signoff run --release` (29 passed, record 18 of 18) | split of the clock insertion budget, bench run time (met in run 24) |
| 1.3 | ea0bb56 (views of 90c071a) | `make signoff SIGNOFF_FLAGS=--record` from an empty build folder, then `make views` | SIGNOFF PASS (run 26, one make, every own check passing), and under `signoff run --release` (29 passed, record 18 of 18) | none |
| 1.4 | 0e47684 (views target and goals of db9f736) (ECO of release 1.3 at ea0bb56) | `make eco-signoff SIGNOFF_FLAGS=--record`, then `make eco-views`, at db9f736 | SIGNOFF PASS rocroi_ffd_eco (run 28, every own check passing); `signoff run --release` not run to its end | none |
| 1.5 | 6e72828 (bench checks and sign-off of 71f40e2) | `make signoff SIGNOFF_FLAGS=--record` from an empty build folder at 6e72828, stopped in sign-off; the same make at 71f40e2, every stage up to date; then `make views` | SIGNOFF PASS (run 29, every own check passing; the final count by d55a1e2's command), and under `signoff run --release` (29 passed, record 18 of 18) | none |
| 1.6 | a7f9b35 | `make signoff SIGNOFF_FLAGS=--record` from an empty build folder, then `make views` | SIGNOFF PASS (run 30, one make, every own check passing); `signoff run --release` not run | none |
| 1.7 | 4d83a6d (RTL and flow; run 32 at 0193966, run 33 at 4a3966b) | `make finish THREADS=8 BACKEND_THREADS=12` from an empty build folder, then `make signoff SIGNOFF_FLAGS=--record BACKEND_THREADS=14`, then `signoff run --release -j 12`; `make views` beside the --record run | not signed off: SIGNOFF FAIL on rtl alone in both runs (27 and 28 passed, record 18 of 18), every own check passing; the rtl check passes alone on the same database (run 32); run 33's `make signoff SIGNOFF_FLAGS=--record` at `-j 8` failed rtl too (25 passed when it was stopped) | rtl check in whole runs ('tool:') |

Each release's record in runs/ tells how its layout was built. Release
1.4's layout is built only by the ECO, whose make rules (eco/eco.mk) are
included by the Makefile at db9f736 and not since.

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
| `make pin-table PIN_TABLE_RUN=N` | the pin table of the integration notes from the abstract of the views |
| `make check-floorplan`, `make check-place`, `make count` | floorplan, scan, constraint, macro, supply and size checks of the placed design |
| `make clock-report` | clock skew and insertion per domain and mode |
| `make scan-shift`, `make xcheck`, `make xcheck-netlist`, `make pulse-check`, `make pulse-delay-check` | scan shift simulation, four-state reset check, clock pulse check without and with delays |
| `make reset-sweep`, `make formal` | minimum-length resets at every cycle of the crossing transfers, equivalence proofs of the surviving mutants |
| `make own-check-cases`, `make check-floorplan-cases`, `make check-place-cases`, `make scan-shift-cases`, `make clock-report-case`, `make eco-vt-case`, `make eco-skew-case`, `make views-cases` | each own check on a spoiled input, which it must reject |
| `make bench-release-1.4`, `make release-1.4-patch` | the runs error_incomplete and apb_reset_read on release 1.4's RTL, which must fail them; the generated patch that rebuilds that RTL from rtl/ |
| `make bench-release-1.5`, `make release-1.5-patch` | the run error_rx_reset on release 1.5's RTL, which must fail it; the generated patch that rebuilds that RTL from rtl/ |
| `make bench-release-1.6`, `make release-1.6-patch` | the run error_rx_reset on release 1.6's RTL and on that RTL with the current status crossing, which must fail it, each on its own fault; the generated patch that rebuilds that RTL from rtl/ |
| `make count-cases`, `make stuck-budget-case` | the count on a copy swapped to SLVT, the bench on a copy with a late stuck event, each of which must fail |
| `python3 -m pytest -q tests` | reference-model tests |
| `bash .ci/run` | the continuous-integration checks (runs/ci.rst) |

## Contents

| Folder | Holds |
|---|---|
| doc/ | specification, interface, design-review record, integration notes |
| rtl/ | SystemVerilog RTL of release 1.7, one module per file |
| eco/ | release 1.4's ECO (run at db9f736, outside make and CI since): the RTL and bench patches, the netlist patch generator, the ECO's stage scripts and make rules |
| sim/ | simulation models of the three SRAM macros |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model |
| constraints/ | sign-off SDCs by mode and the flow's own SDC |
| flow/ | one Tcl script per stage, settings, checks |
| signoff/ | sign-off configurations of the flow and of the ECO, locked limits, pending items |
| runs/ | table of runs, a record of each run that decided something, CI run times |
| tests/ | model tests, the own checks and their spoiled inputs |
