.. ----------------------------------------------------------------------------
.. mutants.rst : surviving mutants of the sign-off mutation check
.. ----------------------------------------------------------------------------

=============================================
Mutants: better tests and equivalence proofs
=============================================

1. Starting point
=================

The sign-off mutation check draws 30 mutants over all modules and 20 more
in control logic, and the bench must catch 26 and 14 of them. On the
frozen RTL the bench caught 26 of 30 and 17 of 20. The draw depends only
on the RTL text, so the unchanged RTL gives the same 50 mutants in every
run. The seven survivors were:

=====  ==================================  =====================================================
No.    Place                               Mutation (sign-off's own wording, shortened)
=====  ==================================  =====================================================
12     ``rtl/ffd_rf_2p128.sv:59``          stream 3's column-buffer file: read_pending stuck at
                                           1 as the enable of ``read_data <= macro_data``
19     ``rtl/ffd_icg.sv:12``               correlator clock gate: ``enable`` stuck at 1 at the
                                           cell's ENA pin (line 14)
29     ``rtl/ffd_correlator.sv:234``       ``cur1_ok`` stuck at 1 in ``cur1_ok &&
                                           window_ok[first_shift + l - 16]`` (lane_ok)
30     ``rtl/ffd_unpack.sv:131``           bit 1 of ``tag[port_stream] + 2'd1`` stuck at 0
                                           (tag_now)
98     ``rtl/ffd_decision.sv:352``         ``frame_done[s] && frame_decided[s]`` inverted as the
                                           enable of stream 2's last_moving
100    ``rtl/ffd_history.sv:80``           ``rx_reset || drop`` stuck at 0 in ``rx_reset || drop
                                           || restart`` (stream 2's abort)
103    ``rtl/ffd_decision.sv:205``         ``picked_valid`` inverted as the enable of
                                           scored_frozen_k
=====  ==================================  =====================================================

2. Better tests
===============

Four survivors change an output that the specification defines, and each
now fails a bench run. The bench changes are checks inside existing runs.

Mutant 98 copies the engine's running count of moving tiles into the mov
field of STREAM2_TILES whenever no decided frame ends, so the field shows a
part count in the middle of a frame. The bench read it only at idle, when the running count
equals the last frame's. test=stuck now reads STREAMn_TILES of every stream
between the tile rows of the third frames. Stream 2 must still read rep 0
and mov 15 of frame 2 (B after A), and the mutant reads mov 0.

Mutant 103 loads FROZEN_K of the classification pipeline one frame late,
so a frame is classified with the FROZEN_K of the frame classified before
it. Every run kept FROZEN_K constant. test=scenes now writes FROZEN_K 15
after its two moving streams have run K frames and sends one more static
frame on stream 3, which must be parked. The mutant classifies it with the
old K of 2 and reports frozen.

Mutant 100 stops an rx reset from aborting the history engine's frame in
progress, so the engine aborts only when tile 0 of the next frame arrives
and raises INCOMPLETE a second time. The bench reset mid-frame only before
the first tile row reached the engine, or read ERROR before it was cleared.
test=resets now resets rx after stream 2's first tile row, clears ERROR and
reads it again after the first tile row of the next frame, which must find
INCOMPLETE clear.

Mutant 30 makes the frame tag count modulo 2. It was listed as changing no
defined output, but an rx reset between a frame's last tile record and the
end of its last column line reaches it. The engine decides the frame and
waits for its correlation, which never comes because the reset discards
the line. Tags restart at 0 after the reset, so the first frame after it
carries tag 1, and with two-bit tags it only matches a waiting frame of
tag 1. test=resets now cuts stream 2's third frame after a reset (tag 3)
9 ns after its last word and then sends a frame shifted by two bins. The
stuck event of the cut frame must arrive, and its class event may be lost,
but the mutant sends it with the shifted frame's x = -2 instead of 0. The
window was found by simulation: resets 4 to 16 ns after the word hit it,
and from about 26 ns the frame is correlated in full. Seeds 1, 2 and 3 all
kill the mutant.

The following table gives each new check and the run that kills the mutant.

======  ==============  ==============================================================
No.     Run             Check
======  ==============  ==============================================================
98      test=stuck      STREAMn_TILES in the middle of a frame
103     test=scenes     FROZEN_K written between two streams' frames
100     test=resets     ERROR after the first tile row of the next frame
30      test=resets     stream 2 frame 3: shift of its class event
======  ==============  ==============================================================

3. Equivalence proofs
=====================

Mutants 19 and 29 change no output, and each is shown equivalent by an SBY
proof in ``tests/formal/<name>/``. Mutant 12 had a third proof until the
register-free cut (section 5). ``tests/formal/mutate.py`` makes the
mutated module from the RTL file by the edit in the proof's ``mutation``
file, renamed with ``_mutant``. The edit names the text that it replaces and
no line number, and mutate.py stops unless that text occurs exactly once in
the file. A proof therefore keeps its place when the RTL around it moves,
and stops when the mutated text itself changes. A miter drives the original
and the mutated design with the same inputs and asserts that every output
agrees in every cycle. Both copies start from zeros with reset high in the
first cycle. ``tests/formal/state.sh`` lists every register of the module
and asserts that both copies hold the same value, which makes equal state
the induction hypothesis. Registers that the proof lists as unequal are
compared only where they are read. Invariants of the original then carry
the argument for the mutated term. The cone holds the correlator's 23-bit
sums and 64-bit RAM data, so the proofs run on smtbmc with z3
(k-induction). The following table gives each proof, its induction depth
and its time on one thread in `make formal` on the RTL of commit d04c540.

==================  ====  ====================================================  =====  =======
Proof               No.   Level and argument                                    Depth  Time
==================  ====  ====================================================  =====  =======
lane_valid          29    correlator at LANES = 4. A lane wraps to bin i + 1    2      140 s
                          only at first_shift 14 to 16, and the invariants
                          tie first_shift to the position modulo 4, so this
                          never happens at the last position, which is
                          3 mod 4 because a vector holds 4 x COLS or 4 x ROWS
                          bins. Then cur1 is always valid there.
correlator_gate     19    the correlator behind its ICG, against one on the     6      189 s
                          free-running clock (multiclock, with a latch model
                          of the ICG). With the gate closed the correlator is
                          idle with its pipelines empty, and the extra edges
                          reload only lane, difference and normalization
                          registers that are read again only after a job has
                          refilled them.
==================  ====  ====================================================  =====  =======

The register-free cut added two checks to the correlator, which tie the
registered vector length and the two end-of-vector flags to the counts they
replace. The gate proof states them again as invariants in every solver
step. Without these invariants its induction failed on the two checks
themselves, and the proof ended undecided after 98 s.

``make formal`` runs the proofs and fails unless each ends in PASS, and an
undecided proof or a time-out fails. ``make formal-cases`` runs each proof
on a mutation from ``tests/cases/formal/`` that does change an output, and
each must end in FAIL with a counterexample. It also gives mutate.py three
edits that it must refuse. The following table gives the cases and their
results on the RTL of commit d04c540.

=============================  ======================================================  ====================
Case                           Mutation or edit                                        Result
=============================  ======================================================  ====================
lane_valid_reset               the correlator's read order starts on the current       FAIL at step 1
                               vector (prefer_old resets to 0)
correlator_gate_closed         the clock gate never opens                              FAIL at step 3
mutate_absent                  the stream select that the register-free cut removed    stopped, 0 matches
                               from the projection builder
mutate_repeated                ``read_data <=``, which both loads of the register      stopped, 2 matches
                               file's read data contain
mutate_line                    the former column-read edit, anchored on line 58        stopped
=============================  ======================================================  ====================

The proofs assume what the design around the module guarantees. The
correlator proofs take COLS 8 to 30 and ROWS 2 to 24 with each job, as the
GRID register allows. An index past the end of a vector reads 0 in both
copies. The ICG model is the project's own latch and AND, written from the
cell's function, and its test enable is tied low (functional mode).

4. Results on the frozen RTL
============================

The following table compares the sign-off mutation check before and after,
with `signoff run signoff/rocroi_ffd.toml --only bench,coverage,mutants -j 2`.

===========================  ================  ================
Figure                       Before            After
===========================  ================  ================
all modules                  26 of 30          27 of 30
control logic                17 of 20          20 of 20
line and branch coverage     99.2% and 97.8%   99.2% and 97.8%
bench simulated time         7.06 ms           7.37 ms
===========================  ================  ================

The sign-off command still counts mutants 12, 19 and 29 as survivors,
because its own proof, which cuts instances and compares the whole block,
does not decide them within its minute. They were settled by the proofs
above and by a third proof, column_read, that section 5 withdraws. The
bench's simulated time grew by 0.31 ms (4.4%), worth about 2 s of the 45 s
that run 08 measured. In this run the seven runs took 65 s
on a machine with a load average of about 21 on 15 cores.

5. Register-free cut (commit d04c540)
=====================================

The register-free cut of the cross-stream paths changed the RTL text, and
with it the mutant draw. The function group of the sign-off command was run
on commit d04c540 with `signoff run signoff/rocroi_ffd.toml --only
design,bench,coverage,mutants -j 3`, and the RTL and bench that it read
match that commit. The mutation check ended as follows.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1767 s
           note: survivor 19 (all): rtl/ffd_icg.sv:12: u_core_path.u_correlator_gate.enable stuck at 1 at pin ENA of u_core_path.u_correlator_gate.u_cell
           note: survivor 29 (all): rtl/ffd_correlator.sv:251: u_core_path.u_correlator.cur1_ok stuck at 1 in 'cur1_ok && window_ok[int'(first_shift) + l - 16]', in the logic of u_core_path.u_correlator.lane_ok

The draw over all modules held 31 mutants. The sign-off command proved
mutant 6 equivalent itself (a constant bit of flight_old's reset value) and
counted the other 30, of which the bench caught 28. The bench caught all 20
mutants in control logic. The following table gives the two survivors and
what settles them.

=====  ==============================  ========================================  ========================================
No.    Place                           Mutation                                  Settled by
=====  ==============================  ========================================  ========================================
19     ``rtl/ffd_icg.sv:12``           ``enable`` stuck at 1 at the ENA pin of   proof correlator_gate, the same edit at
                                       the correlator's clock gate               the pin (line 14)
29     ``rtl/ffd_correlator.sv:251``   ``cur1_ok`` stuck at 1 in lane_ok         proof lane_valid, the same term
=====  ==============================  ========================================  ========================================

Both are the mutants of section 1 at their new places, so no new survivor
remains open. Mutant 12 is drawn again and is now caught by test=resets.
The column buffers now clear their read data between reads
(HOLD_READ_DATA = 0), and the projection builder ORs the four buffers'
words instead of selecting one. With the read enable of stream 3's file
stuck at 1, that file's macro output reaches the OR in every cycle and
spoils the words of the other streams. The column-read proof, rebuilt with
the column buffers' parameter value, fails in its base case at step 5,
where the builder's line register differs between the copies. It was
withdrawn with its case column_read_early. Mutants 98, 100 and 103 are drawn
again and caught by the checks of section 2. The tag mutant (30 of
section 1) is not in this draw, and mutant 30 of this draw
(``'!old_exhausted'`` stuck at 0 in the correlator) is caught by
test=resets.

The following table compares the frozen RTL after section 2 with commit
d04c540.

===========================  ====================  ====================
Figure                       Frozen RTL            Commit d04c540
===========================  ====================  ====================
all modules                  27 of 30              28 of 30
control logic                20 of 20              20 of 20
survivors, all proven        12, 19, 29            19, 29
line coverage                99.2%                 99.2% (1190 of 1200)
branch coverage              97.8%                 97.8% (493 of 504)
bench run time               65 s                  50 s
===========================  ====================  ====================

The bench run times come from different machine loads, and the load of the
run on commit d04c540 was not recorded. `make formal` and `make
formal-cases` pass on the RTL of commit d04c540 (section 3). The proof
times were taken after the sign-off run had ended, with the cases running
beside the proofs for their first 20 s.

6. Release 1.5
==============

Release 1.5 edited ffd_core_path.sv, ffd_history.sv and ffd_unpack.sv, which
moved the draw in those files. On commit 6e72828 the bench caught 27 of 30
and 19 of 20. Mutants 19 and 30 of this draw are the clock-gate enable and
the lane-valid term of section 5 (their proofs pass in `make formal` on
commit c43e5ee). The two new survivors and their checks are given in the
following table.

=====  ==============================  ========================================  ==================================
No.    Place                           Mutation                                  Check that kills it
=====  ==============================  ========================================  ==================================
15     ``rtl/ffd_core_path.sv:71``     top bit of the tile row in the record     test=config: stream 0 sends the
                                       register at the head of stream 0's        8 x 17 frame twice, and the
                                       history engine stuck at 0                 repeat must be decided stuck over
                                                                                 all 136 tiles
100    ``rtl/ffd_history.sv:80``       ``rx_reset || drop`` stuck at 0 in        test=error_incomplete: records
                                       stream 2's abort                          lost at a full FIFO on streams 0,
                                                                                 2 and 3 must each raise INCOMPLETE
                                                                                 without FRAME_ERR
=====  ==============================  ========================================  ==================================

Tile row 16 is the first that needs bit 4, and only a second, non-fresh
frame of that grid compares its tiles with stored history. test=config
sent the 17-row frame once on stream 0, so no tile of row 16 was decided.
With the mutant, the engine finds tile (0, 0) where it expects (0, 16),
and the repeat frame gets no stuck event.

An rx reset raises INCOMPLETE in the unpacker as well, so mutant 100
shows only when a record is lost at a full tile FIFO and the engine meets
a record of the next tile row. At the specified clocks the FIFO never fills
(specification, section 7.1). The new case in test=error_incomplete holds
core_clk low for about one line while three streams send the last line of
tile row 0, so 24 records meet 16 entries. The stopped clock is outside the
interface's clock, and it is the only stimulus found that reaches the
missed-record cause of INCOMPLETE (interface, section 4.1).

The checks were run on the sign-off command's own mutated netlists of this
draw. The mutant bench of mutant 15 fails test=config ("stream 0 frame 3:
stuck event never arrived") and that of mutant 100 fails
test=error_incomplete ("records lost on stream 2: INCOMPLETE not set").
The unmutated bench passes both runs. The sign-off command's result with
these checks is in run 29's record.

7. One-line faults outside the draw
===================================

The sign-off command draws its mutants at random, so a one-line fault that
no draw reached can pass every bench run. Each such fault found is kept as
a patch in tests/cases/faults/ and named by a fault entry of the sign-off
configuration, with the bench run that must fail on it. The sign-off
command's faults check plants each patch in a copy of the project and
requires that run to pass without it and fail with it. CI runs that check
in its function group.

=====================  =============================================  ============================================
Fault                  Edit                                           Check that catches it
=====================  =============================================  ============================================
class_en_from_bit_1    ``rtl/ffd_apb.sv``: ``cfg_core.class_en <=     test=config writes CTRL with every bit but
                       pwdata[0]`` becomes ``pwdata[1]``, so          bit 0 set, then with bit 0 alone; each time
                       CLASS_EN is loaded from a reserved bit         CTRL must read back the value of bit 0, and
                                                                      a stuck repeat on stream 0 must give no
                                                                      class event, then one
=====================  =============================================  ============================================

Before this check, test=config wrote CTRL only with 0 and with 1. A write
of 0 loads 0 from either bit, and the write of 1 was followed at once by an
APB reset, which loads CLASS_EN's default of 1, so neither the read-back
nor the event port could tell bit 0 from bit 1. With the fault the run
prints "CTRL after a write of FFFFFFFE (004) reads 00000001, expected
00000000", an unexpected class event for stream 0's repeat, "CTRL after a
write of 00000001 (004) reads 00000000, expected 00000001" and "stream 0
frame 6: class event never arrived", and ends in BENCH FAIL. Without it
test=config passes with seeds 1 to 4 (17 to 21 s each). These runs were
made on a bench built by hand on a copy of the RTL with the edit, at the
commit that adds the check.

8. Open points
==============

Mutant 30 of section 1 showed a weakness of the RTL that the bench did not
test. A frame whose tag is 1 (the fifth, ninth and so on after an rx reset)
and whose last column line an rx reset discards would take the shift of the
first frame after the reset, because that frame also carries tag 1. The
bench cut a frame of tag 3, where the RTL is right. The RTL was not changed
to kill a mutant, so this was listed. Release 1.4 adds the bench test
reset_cut from the specification, section 3.3, which fails on release 1.3's
RTL in the tag 1 case, and mends the decision by an ECO
(runs/27_release_1_4.rst). On the fixed RTL the draw has the same two
survivors, and its mutant 30 (the correlator's '!old_exhausted') is caught
by every run that was tried with it, test=resets among them.

The proof harnesses restate parts of the design around the mutated module:
the correlator's gate enable as the core path drives it, the parameter
LANES = 4 and the grid limits. Nothing compares them with the RTL, so a
change there must be carried into the harness by hand, as the column
buffers' HOLD_READ_DATA was not.
