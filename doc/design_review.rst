.. ----------------------------------------------------------------------------
.. design_review.rst : design-review findings and their coverage
.. ----------------------------------------------------------------------------

==============================
Rocroi-FFD design review
==============================

1. Design under review
======================

Rocroi-FFD cuts each of four camera streams into 64 x 64-pixel tiles, keeps a
CRC-32 and four 6-bit luma means for every tile, and compares them with the
previous frame to flag a stuck stream. Column and row projections and a
correlator give each stream's global shift, which separates a frozen sensor
from a parked vehicle. The block runs on three asynchronous functional clocks
(rx_clk, core_clk and pclk) plus scan_clk, and is signed off in ASAP7 in the
func, shift and capture modes.

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan. They worked concrete cases through it and
reported only faults that they could show. A second review of the
specification found five more faults, all of them fixed in the
specification. Each fix in the table below is in the specification. Rows
from T1 on record changes to the RTL after its freeze, each with the report
that asked for it. Rows T1a and T1b are faults found when the change of
row T1 was checked (section 3).

2. Findings
===========

The following table lists each finding with its failing case, its severity,
the fix or the reason for none, and the test or run that covers it. Model
tests are the pytest cases of the reference model. "Open" means that no test
or run covers the finding yet, and is followed by the check that is still
needed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 32 x 32 luma sum reaches 18 bits. Kept as sum >> 10 in 6 bits, luma
       16 and luma 80 both store 16, so a large step shows no activity.
     - Serious
     - The mean is sum[17:12], one step per 4 luma levels.
     - Model tests test_r1_step_on_one_sub_block (difference 16, activity
       15) and test_r1_uniform_tile_means (63 at 255, 50 at 200). Bench run test=stuck (luma 16 to 80
       gives activity 15; means 63 and 50 pinned through ACT_THRESH).
   * - R2
     - On a 1-column grid the tile-state prefetch reads an entry before its
       write-back, and on a 1 x 1 grid the history prefetch compares frame
       k+1 with k-1, so A, B, A, B reads as stuck.
     - Serious
     - The grid is at least 8 x 2, so a prefetched entry was written back 224
       stream words earlier. An RTL assertion checks that no prefetch meets a
       pending write-back.
     - Model tests test_r2_alternating_frames_never_stuck,
       test_r2_repeat_is_stuck_on_third_frame,
       test_r2_one_pixel_change_is_not_stuck and
       test_r2_r10_grid_below_minimum_is_refused. RTL assertion
       prefetch_after_write_back in every bench run. Bench run test=stuck
       at 8 x 2 without blanking (one-pixel change, A, B, A, B and A, B, B).
   * - R3
     - A bus passing one camera of a stopped car makes "another stream
       shows a shift" true, and both static cameras are reported frozen.
     - Serious
     - Frozen needs FROZEN_M other streams (default 2) with a run of
       FROZEN_K frames (default 8) of valid shift, all set over APB.
     - Model tests test_r3_one_passing_object_gives_no_frozen and
       test_r3_two_moving_streams_give_frozen_after_k_frames. Bench run
       test=scenes, with K = 2 and 3 + 3 frames to fit the run time.
   * - R4
     - An rx reset alone sends the FIFO write pointer from Gray 00101 to
       00000 in one step. The core pops a stale record and may decide a frame
       that never finished. Line pointers and APB toggles fail alike.
     - Serious
     - Crossing state is cleared only while both of its domains are in
       reset. The other side discards what is in flight and marks frames in
       progress incomplete.
     - Model test test_first_frame_after_a_reset_only_writes_history for the
       frame rule. RTL assertions that each Gray pointer moves one bit at a
       time, in every bench run. Bench runs test=resets (each reset alone
       mid-traffic) and test=reset_phase (12 minimum-length resets at
       stratified offsets: empty FIFO, a record burst, a line end). The
       reset sweep (make reset-sweep, outside CI) steps each reset at its
       minimum length through every cycle of the tile FIFO, configuration
       and status transfers.
   * - R5
     - After a core reset alone the core's grid returns to 30 x 24 while rx
       still cuts 10 x 8 frames, so no frame completes.
     - Serious
     - A domain leaving reset is sent the whole configuration and waits for
       its next frame start. The grid reaches the core in band.
     - Model test test_first_frame_after_a_reset_only_writes_history. Bench
       run test=resets (each domain mid-frame, recovery and APB readback).
       Open: grid writes at 20 offsets around rx_sof.
   * - R6
     - In shift only scan_clk was defined, so the controllers' raw-clock
       flops had no clock. In func the SDFH scan-in arcs made chain heads
       endpoints reached only from an unconstrained scan_in.
     - Serious
     - core_clk and rx_clk are defined in every mode, and scan_in has a
       commented false path to the chain heads in func.
     - signoff run --early on the placed database in CI: sdc, constrained
       and exceptions pass in func, shift and capture at SS and FF. The
       full runs of runs 07 and 08 pass constrained on the routed database.
   * - R7
     - The scan_clk feed from the west edge (80 to 100 ps) plus a 300 ps core
       tree gives 370 to 400 ps of insertion in shift at the east end.
     - Serious
     - SS budget of 80 ps feed on its own M7 trunk, 60 ps of mux and gate,
       210 ps of tree. LVT clock buffers, unit gates one level above the
       leaves.
     - make clock-report on the final database, every mode, SS and FF.
       Run 08: not met (shift feed 152 ps, mux and gate 53 ps, tree 307 ps,
       core, SS). Run 26, release 1.3, with the trunks: met, every domain
       within 350 ps and 80 ps, core 339.0 ps in shift at SS (feed 80.4 ps,
       mux and gate 32.2 ps, tree 226.4 ps), skew at most 65.3 ps.
   * - R8
     - A registered evt_ready sees an acceptance one cycle late, so the next
       event word was already loaded and an event is sent twice.
     - Serious
     - evt_ready drives the output register's load enable directly within
       its 460 ps.
     - Bench run test=stuck (four streams stuck in one frame with evt_ready
       high, then 30% random: every event exactly once), and the RTL
       assertion stuck_within_budget. Model test test_event_word_layout checks the word layout.
   * - R9
     - test_mode = 0 makes the root ICG's enable a constant, and OpenSTA then
       passes no edge through it, so the flow sees no register of the domain.
     - Serious
     - The gate enable comes from a register. The flow's SDC leaves
       test_mode and scan_en free, and only sign-off SDCs apply case
       analysis.
     - make check-place in CI: check_setup finds no unclocked register or
       unconstrained endpoint with the flow's SDC.
   * - R10
     - On a 1-column grid shifts of 4 or more have no overlap, and 0/0 read
       as 0 wins, so a static stream shows a shift of 8.
     - Minor
     - A shift qualifies only when its overlap is at least half the vector.
       A 2-row grid's row vector qualifies -4 to +4 only.
     - Model tests test_r10_static_scene_has_shift_zero_and_is_never_frozen
       (8 x 2 and 30 x 24) and
       test_r10_two_row_grid_qualifies_four_bins_of_shift.
   * - R11
     - At 1 column the 4-line buffer gives 300 core cycles against a
       correlation queue of 640 or more, so lines overrun.
     - Minor
     - The minimum grid of 8 columns gives 2,000 cycles. An overrun is
       flagged and that frame gets no decision.
     - Bench run test=scenes (four streams ending frames together at 8 x 2,
       no overrun, shifts as the bench's own model expects). At LANES = 4 the
       worst-case bound fails for the grids that the specification lists
       (section 7.1).
   * - R12
     - The controllers' raw-clock flops arrive about 300 ps before the
       leaves and would spoil the skew figure.
     - Minor
     - Skew and insertion count the functional registers and macro clock
       pins below the root gate.
     - flow/clock_report.tcl traces registers and macro clock pins below
       each mux and leaves the controllers' flops out; it prints the
       registers' own skew beside the figure, since the SRAM clocks lead.
   * - R13
     - Every fakeram input needs 50 ps of hold at every corner, about five
       buffers for each of 2,000 inputs.
     - Minor
     - Write masks are tied high. Each macro clock pin has a buffer of its
       own fed from the register tree 100 to 180 ps ahead of its leaf, so
       the SRAMs lead their registers, and HB delay cells are counted in
       the instance budget.
     - Run 07: 4,183 hold buffers after the tree (run 06 stopped at its
       6,599 cap) and 326 at global route. Hold at FF in the full sign-off
       of runs 07 and 08 (runs/07_first_full_pass.rst).
   * - N1
     - Shift-mode skew across the core, rx and APB trees under one scan_clk
       exceeds 80 ps.
     - Not taken
     - Skew is a per-domain target, every chain stays in one domain, and
       shift paths between domains are cut by case analysis.
     - Open: the clock script reports the spread for information.
   * - S1
     - A featureless image has equal sums at every shift, and picking one
       of them gives a valid shift, so the good cameras of a parked car are
       reported frozen.
     - Serious
     - A shift is valid only when the largest and smallest NORM differ by at
       least SHIFT_MARGIN, and ties go toward zero.
     - Model tests test_featureless_vectors_give_no_valid_shift,
       test_featureless_noisy_image_has_a_false_minimum_without_margin,
       test_ties_go_to_smaller_then_negative_shift,
       test_margin_decides_validity and
       test_parked_car_featureless_cameras_leave_good_ones_parked.
   * - S2
     - An asynchronous reset assertion reaches a Gray pointer's bits on
       different edges, which corrupts a crossing counter that a lone reset
       must keep.
     - Serious
     - Two plain flops follow each reset synchronizer, so every logic reset
       and stop asserts synchronously.
     - RTL Gray one-step assertions, bench run test=reset_phase and the
       reset sweep (make reset-sweep), which steps every cycle of a
       crossing transfer.
   * - S3
     - A one-bit grid epoch says only that the grid changed. After two
       changes, or a reset of one domain, the core cannot tell which grid a
       stream's records use.
     - Serious
     - Every tile record and line slot carries COLS and ROWS, and the core
       compares them with the stream's previous complete frame.
     - Model tests test_grid_change_frame_only_writes_history,
       test_frame_of_old_grid_after_change_is_an_error and
       test_same_grid_written_again_keeps_decisions. Bench run test=config
       (grid A, B, C between two streams' frame starts). Open: grid writes
       at many offsets around rx_sof.
   * - S4
     - In fog (luma 120 to 127) every 16-pixel partial truncates to 15, so
       all column bins are equal and real motion gives no valid shift.
     - Minor
     - The line number's low seven bits are added to each partial before
       the division by 128.
     - Model test test_fog_motion_survives_column_scaling, which also shows
       that plain truncation loses the shift. Bench run test=scenes (a
       fog-like stream shifting 2 bins).
   * - S5
     - After an APB reset alone the registers read defaults while rx and core
       keep the old grid and thresholds.
     - Serious
     - The apb domain sends the whole configuration to both domains when it
       leaves reset.
     - Model test test_apb_reset_restores_default_configuration_everywhere.
       Bench run test=config (presetn alone: defaults read back, an 8 x 2
       frame gets FRAME_ERR on the default grid, the core uses the default
       ACT_THRESH).
   * - T1
     - Setup at SS on the routed database of run 09 misses by up to
       107.7 ps. The projection builder's stream select register drives the
       select of the four column buffers' read data on the south edge, and
       the selected word returns north to the partial adders, the row sums
       and the line sequencer in the same cycle (132 endpoints). In the
       correlator the vector flag is decoded into the vector length and
       compared with each feed's bin count in front of the shift enable of
       the bin window, about 300 flops (78 endpoints).
     - Serious
     - A column buffer's read data register reads zero except in the cycle
       after a word arrives, and the projection builder ORs the four
       buffers, so its stream select stays on the north side. The
       correlator holds the vector length and each feed's end of vector in
       registers. No cycle count changes.
     - RTL assertions in every bench run: each word that the sequencer
       takes was read three cycles earlier from its own stream alone, and
       the correlator's registers equal the values that they replace from
       PRIME to NORM. Bench 13 of 13 with correlation and stuck latency
       cycles unchanged (2,610 and 14), coverage 99.2% of lines and 97.8%
       of branches, mutants 28 of 30 and 17 of 20. Placement of this RTL:
       core_clk +32.0 ps (run 03: +28.0 ps), worst window path +157.3 ps
       (+50.7 ps). Open: clock trees, routing and sign-off timing of this
       RTL.
   * - T1a
     - On the RTL of row T1, make formal and make formal-cases stop before
       any proof starts. The mutation files name lines that the change
       moved: ffd_correlator.sv line 234 (proof lane_valid, now line 251)
       and line 111 (case lane_valid_reset, now line 120), and
       ffd_rf_2p128.sv line 58 (proof column_read and case
       column_read_early, now line 60). The column_read harness also
       instantiates ffd_rf_2p128 with HOLD_READ_DATA at its default of 1,
       so it no longer models the column buffers. The README's statement
       that the three surviving mutants are proven equivalent rests on the
       RTL before the change, whose mutant draw differs.
     - Minor
     - None in the RTL. Every mutation now names the text it replaces, which
       must occur exactly once. The new draw leaves mutants 19 and 29, which
       the gate and lane-valid proofs settle. Mutant 12 is now caught by the
       bench, and its proof, which fails with HOLD_READ_DATA = 0, was
       withdrawn.
     - make formal and make formal-cases on the RTL of row T1, and the
       mutation check of the function group on commit d04c540 ("Mutants:
       better tests and equivalence proofs", section 5).
   * - T1b
     - Section 7.1 gave the grids at which the worst-case correlation queue
       of four jobs exceeds the four-line slack of 240 x COLS + 60 core
       cycles at LANES = 4 from a bound without overhead and start delay.
       A job takes 17 x (COLS + ROWS) + 87 or 88 cycles, and the first job
       starts about 40 cycles after the frame's last word. At 8 x 16 the
       four jobs end 535, 1,033, 1,527 and 2,025 cycles after the last word
       against 1,980 cycles of slack, and at 9 x 18 the last ends at 2,231
       against 2,220. The next frame of the stream that sends on loses a
       line, OVERRUN is set and that frame gets no decision.
     - Minor
     - None in the RTL, as for R11. Section 7.1 gives the bound with its
       start delay and overhead, and the grids at which it fails.
     - Open: no bench run reaches the worst case at these grids.
   * - T2
     - Section 3.3 says that nothing pushed before a reset reaches a history
       engine or a projection after it. An rx reset 5 to 26 ns after the
       last word of a decided frame lets its tile records through and
       discards its last column line, so the frame waits at the decision
       for a shift that never comes. Tags restart behind the reset, and the
       first frame after it carries tag 1. When the cut frame's tag is also
       1, the new frame's shift is taken for it, and its class event goes
       out with x = -2 in place of 0 (bench test reset_cut, release 1.3's
       RTL).
     - Serious
     - Release 1.4: while the synchronized rx reset is high in the core
       domain, the decision drops every frame that waits for its shift
       (ffd_decision, four await_valid registers). The cut frame's stuck
       event has gone out, and its class event is lost, which section 3.3
       allows. Carried into release 1.3's routed layout by a functional ECO
       of four cells.
     - Bench test reset_cut: rx resets that cut the last column line of
       frames with tags 0 to 3, one that cuts the last tile record, and a
       core reset at the column-line point. On release 1.3's RTL the tag 1
       case fails and the five others pass (make eco-bench-release-1.3). On
       the fixed RTL all six pass. Equivalence of the ECO's layout with the
       fixed RTL's synthesis (sign-off, equiv and rtl).

3. Review of row T1
===================

The change of row T1 (merge d04c540, against the RTL of 8bda7e6) was
checked against the specification and the customer requirements without a
change to the RTL. Besides reading the RTL, the testbench of d04c540 was
compiled twice under Verilator 5.046, once with the RTL before the change
and once with the RTL after it, with a trace module bound into the
testbench. It logged every column-buffer read and release, every word that
the projection builder took, every correlator cycle outside IDLE with its
shift enables, pops and feed counters, each correlator result and each
accepted event word. This A/B comparison ran the seven bench runs of seed 1
once and is not kept as a test. The traces of the two versions are
identical in every run.

The following table gives each check, its method and its result.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Check
     - Method
     - Result
   * - Bench
     - signoff run --only bench on d04c540.
     - 13 of 13 pass. correlation_cycles 2,610 and stuck_latency_cycles 14
       (from the last ingress word), as row T1 states. make xcheck passes
       (200 samples of the control outputs known).
   * - Stuck-event latency, 8 core cycles from the pop of the last tile
       record with evt_ready high
     - Trace of every stuck event, counting core edges from the pop of the
       stream's own last record to the first edge with evt_valid high. RTL
       assertion stuck_within_budget in every run.
     - 6 cycles for each of the 24 stuck events that found the port idle
       with evt_ready high, before and after the change, which matches the
       budget of section 4.8 (event register loaded in cycle 5). The six
       other events waited behind words held by evt_ready low. The change
       touches no unit on this path. Since release 1.5 the assertion times
       every stuck event that leaves with evt_ready high since its own
       stream's last record left the FIFO, against that record's frame
       (make stuck-budget-case shows it failing on a late event).
   * - Correlation budget
     - Cycles of each job from the trace, against COLS and ROWS, and the
       A/B comparison of every correlator cycle.
     - A job takes 17 x (COLS + ROWS) + 87 cycles at LANES = 4 (257 at
       8 x 2, 291 at 10 x 2, 631 at 30 x 2), the same before and after.
       By this count four streams at 30 x 24 take 4,020 cycles (3.6 us)
       against a frame time of 16.7 ms at 60 fps. Against the four-line
       slack of section 7.1 the worst case fails for more grids than that
       section lists (T1b).
   * - Column-partial timing against the read cadence
     - Word schedule of the projection builder, and the A/B comparison of
       every word taken (value and cycle).
     - Reads go out on even WORDS steps and each word is taken three
       cycles later on the odd step into scaled and partial_sum, which the
       column write uses on the next even step. The metadata word is taken
       and registered at META step 2. No logic reads partials or meta in
       any other cycle, so nothing relied on the held value. The 148,910
       words taken in the seven runs agree in value and cycle. A line takes
       2 x COLS + 10 core cycles (up to 2 x COLS + 14 at a row end), 70 to
       74 at 30 columns where section 7.1 gives about 60, against 60 x COLS
       core cycles per line at the full link rate. Setup of the new path
       after routing was not checked.
   * - One reader of the column buffers' read data, HOLD_READ_DATA = 0
     - RTL of the register file, column buffer, top level and builder
       under each reset. The trace counted takes at which another buffer's
       read data was not zero. A copy with HOLD_READ_DATA = 1, and one
       spoiled copy for each new assertion.
     - line_read_data reaches only the builder. line_read is one-hot and a
       buffer's read data is not zero only three cycles after its own
       read, so at a take only the stream's own buffer can show a word.
       Every read is taken except those that a reset cuts. Core reset
       clears read_q and read_pending of every buffer together with the
       builder, and read data is zero from the second reset edge. An rx
       reset alone stops the builder one cycle after rx_reset_in_core
       rises, so a read issued in that cycle arrives untaken, and no read
       follows until two cycles after the reset falls (reset_fall and
       discard hold line_valid low). Grids of 8 to 30 columns read words 0
       to COLS - 1 and word 31. No take met a word of another buffer (0 of
       148,910, against most takes before the change, when data was held).
       With HOLD_READ_DATA = 1 all seven runs fail. read_three_before fails
       when the builder reads two buffers at once, and feeds_exhausted
       fails when its compare uses > in place of >=. read_three_before
       checks the builder's own schedule, not that the other buffers read
       zero.
   * - Registered vector length and end-of-vector flags
     - RTL of the correlator, and the A/B comparison of the pops, shift
       enables and feed counters in every cycle.
     - vector changes only on the edge into SETUP (to 0 in IDLE, to 1 at
       the end of the column vector's NORM), so vector_length loaded in
       SETUP, and words read from its upper five bits, equal the replaced
       expressions in PRIME to NORM, the only states whose results use
       them. The flags are loaded in
       SETUP with the value of 0 >= length and on each shift from the same
       8-bit sum that becomes the counter, so they equal the replaced
       compares whether or not the counter wraps. old_next reaches at most
       10 + 120 = 130 and cur_next 2 + 120 = 122, so neither wraps. Both
       new assertions held in every run.
   * - Mutant equivalence proofs
     - make formal and make formal-cases on d04c540.
     - Both stop in mutate.py before a proof starts (T1a).
   * - Not checked
     -
     - Coverage, mutants and the placement figures of row T1 were not run
       again. Clock trees, routing and sign-off timing of this RTL are
       open, as row T1 states.
