.. ----------------------------------------------------------------------------
.. 29_release_1_5.rst : run 29, release 1.5 from the fixed RTL
.. ----------------------------------------------------------------------------

==========================================
Run 29: release 1.5
==========================================

1. Run
------

Release 1.5 mends two faults of release 1.4 seen at the ports, and makes two
checks measure what the README claims. Each change touches the RTL or the
flow, so release 1.5 is a new run of the whole flow from rtl/, which now
holds release 1.4's fix as well. Release 1.4's ECO (eco/, the ECO's sign-off
configuration and tests/eco/) is not needed by this layout. It stays in the
tree, outside make and CI, and runs at commit db9f736.

Run 29 is `make signoff SIGNOFF_FLAGS=--record` at commit 6e72828 in a clean
clone with an empty build folder, with the default thread counts (four for
synthesis and placement, eight for the back end and sign-off) on the 15-core
build machine, which it shared with the function group, the reset sweep, a
CI run and test work.

2. Faults and fixes
-------------------

2.1 INCOMPLETE for a frame that an ingress error ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification (section 4.1) has the core raise INCOMPLETE for a frame
that an error ended. The unpacker ended the frame and reported only the
error, so INCOMPLETE came from the core's inference on the stream's next
frame, or never when the error came in line 0 or the stream went quiet. The
unpacker now pulses a per-stream incomplete flag for an early rx_sof, a line
length error or a dropped column-buffer line, which crosses to the apb domain
beside FRAME_ERR and OVERRUN. The next frame after such an end is fresh, so
the core no longer raises INCOMPLETE again when a fresh frame follows one
that it saw in progress. Words after a complete frame still raise FRAME_ERR
alone.

2.2 Status registers right after an APB reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The apb side of each status crossing was cleared by the apb reset and took
the first snapshot that arrived after it, which could have been requested
before the reset. ffd_apb refused rx and core registers only while their
domain was in reset, so reads 3 to 6 pclk cycles after presetn rose
returned 0 or a count up to 3.3 us old without apb_pslverr. The crossing
now notes at the end of the apb reset whether a request is pending, and
counts its copy current only from the capture after that one. ffd_apb
refuses rx and core registers until the copy is current: the first 6 pclk
cycles after presetn rises, and the 7th when a transfer was pending
(interface, section 4.1). A sweep of 600 resets at three pclk phases found
the first cycle without apb_pslverr at 6 or 7 every time, with a fresh
value.

2.3 Tests
~~~~~~~~~

Two bench runs are new: error_incomplete (six errors on stream 1 at an
8 x 2 grid, in line 0 and later, each followed by silence, and words after a
complete frame) and apb_reset_read (reads of STREAMn_FRAMES and STREAMn_RX
on each pclk cycle after short and long APB resets, in still and in busy
traffic, judged against the bench's own history of each counter).
`make bench-release-1.4` builds the bench with release 1.4's RTL, rebuilt
from rtl/ by a generated patch, and requires both runs to fail on their own
fault (in CI):

::

    ERROR 63101.8 ns: short line in line 0 on stream 1: INCOMPLETE not set within 2000 ns of FRAME_ERR
    error_incomplete fails on release 1.4's RTL as expected
    ERROR 119351.8 ns: STREAM2_FRAMES read on cycle 4 after presetn: 00000000 with pslverr 0, expected 00020001 or pslverr
    apb_reset_read fails on release 1.4's RTL as expected
    BENCH 1.4 AS EXPECTED: both new runs fail on release 1.4's RTL

On the current RTL (PATCH none) the same script fails, because both runs
pass:

::

    BENCH 1.4 FAIL: error_incomplete passed on release 1.4's RTL
    BENCH 1.4 FAIL: apb_reset_read passed on release 1.4's RTL

3. Checks made stronger
-----------------------

3.1 SLVT share
~~~~~~~~~~~~~~

flow/count_cells.tcl counted the SLVT share on place.odb, before the clock
tree and the closing stages, and printed it with no limit. It now fails above
28%, and make signoff also runs it on final.odb, the database handed over.
`make count-cases` (in CI) swaps every cell of a copy to its SLVT twin, which
the count must reject:

::

    FIGURE slvt_pct_before_repair 100.00
    FAIL SLVT share 100.00% (61372 of 61372 cells) over 28%

3.2 Stuck-event budget
~~~~~~~~~~~~~~~~~~~~~~

The assertion stuck_within_budget checked only a stuck event that raised
evt_valid, against a last-record pop of any stream in the 8 cycles before.
It now checks every stuck event that leaves the port with evt_ready high
since the last record of its own stream left the FIFO: the event must carry
that record's frame number and leave at most 8 cycles after the pop. `make stuck-budget-case` (in CI) holds
stream 0's last record three cycles at the engines in a copy of the RTL, and
test=stuck must fail first on the assertion:

::

    [824328000] %Error: ffd_core_path.sv:277: Assertion failed in rocroi_ffd_tb.dut.u_core_path.stuck_within_budget: 'assert' failed.
    STUCK BUDGET CASE AS EXPECTED: the late stuck event fails the assertion

The old assertion passes the same copy, because stream 1's last record is
popped 4 cycles after stream 0's.

4. Function
-----------

The function group ran on commit 6e72828 (`signoff run --only
lock,design,bench,coverage,mutants -j 4`) beside run 29:

=====================  ==============================  ==============================
Check                  Release 1.4 (run 28)            Release 1.5 (commit 6e72828)
=====================  ==============================  ==============================
bench                  14 of 14 items                  16 of 16 items (10 runs)
coverage               pass                            pass, 3 of 3 items
mutants, all           28 of 30                        27 of 30 (survivors 15, 19, 30)
mutants, control       20 of 20                        19 of 20 (survivor 100)
four-state reset       pass                            pass (make xcheck)
reset sweep            510 points in 398 s, pass       510 points in 805 s, pass
bench run time         56.0 s                          122 s in all, under load
=====================  ==============================  ==============================

The edits of ffd_core_path.sv and ffd_history.sv moved the draw in those
files, so survivors 15 and 100 are new.
Mutants 19 and 30 are the correlator clock-gate enable and the lane-valid
term cur1_ok at LANES = 4, the survivors of earlier draws. `make formal` on
commit c43e5ee proves both equivalent (lane-valid proof 191 s, correlator
gate proof 129 s). Mutant 15 is the top bit of the tile row in the record
register at the head of the history engines, which shows only on a second,
non-fresh frame of 17 or more tile rows. Mutant 100 drops stream 2's history
abort on an rx reset or a dropped record. The projection builder raises the
same INCOMPLETE on an rx reset, so only a record lost at a full FIFO shows
it. Better tests for both have not landed.

5. Layout
---------

Run 29 reached its final database and GDS. The following table gives the
flow's own figures at each stage (setup at SS, hold at FF, from the stage
logs), beside run 26's.

=========================  ====================  ====================
Stage                      Run 26                Run 29
=========================  ====================  ====================
placed instances           64,384                64,085
global route, SS / FF      +5.5 / +4.2 ps        +5.1 / +5.2 ps
first repair               +1.2 / -3.3 ps        +0.4 / +1.1 ps
fix and closing stages     +10.8 / +6.4 ps       +11.2 / +1.5 ps
router violations          0                     0 in every route
=========================  ====================  ====================

The flow reads its SPEF once for both corners, so its hold at FF is not
sign-off's (runs/27_release_1_4.rst, section 7). On final.odb the count
gives 70,606 cells (fill and decap left out), of which 3,828 are SLVT:

::

    FIGURE slvt_pct_final 5.42
    ok SLVT share 5.42% (3828 of 70606 cells), limit 28%

The run took 3 h 32 min from synthesis to final.odb (21:27 to 00:59 on the
run's day), against 1 h 28 min in run 26, because it shared the machine with
the function group, the reset sweep, a CI run and test work for most of
that time.

6. Sign-off
-----------

The sign-off command started on final.odb at 00:59. When this record was
written it had passed these checks, and mutants and the record had not
ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 400 s
   PASS  bench        16 of 16 items passed, 829 s
   PASS  crossings    15 of 15 items passed, 1119 s
   PASS  electrical   19 of 19 items passed, 1378 s
   PASS  slack        63 of 63 items passed, 1382 s
   PASS  clocks       27 of 27 items passed, 2273 s
   PASS  power        5 of 5 items passed, 2538 s
   PASS  routing      6 of 6 items passed, 2547 s
   PASS  ir           2 of 2 items passed, 3210 s
   PASS  gatesim      20 of 20 items passed, 3658 s
   PASS  drc          3 of 3 items passed, 3667 s
   PASS  rtl          6 of 6 items passed, 3925 s

lock, size, placement, structure, design, grid, coverage, parasitics,
corners, constrained, sdc, exceptions and macros passed too. Setup and hold
are therefore met in every mode and corner, but release 1.5 has no verdict,
and the own checks after the command (floorplan, placement, count, clock
report, scan shift, four-state and pulse checks) had not run.

7. What is open
---------------

* The verdict of the sign-off command and the own checks on run 29's
  database.
* Hand-off views of release 1.5 (`make views`) and `signoff run --release`.
* Better tests for mutants 15 and 100.
* The bench runs take 122 s in all under load (829 s for the bench check in
  run 29's sign-off, beside other work), against the 40 s aim.
