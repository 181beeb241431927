.. ----------------------------------------------------------------------------
.. 31_release_1_7.rst : run 31, release 1.7 from the fixed RTL
.. ----------------------------------------------------------------------------

==========================================
Run 31: release 1.7
==========================================

1. Run
------

Release 1.7 mends three faults of release 1.6 around an rx reset. The fixes
change the RTL, so release 1.7 is a new run of the whole flow from rtl/.

Run 31 is `make finish THREADS=8 BACKEND_THREADS=12` in a clean clone with
an empty build folder at commit 4d83a6d, followed by the sign-off runs of
section 6 in the same build folder at commit 989d44e, whose changes after
4d83a6d touch no stage input (bench, tests, documents). The thread counts
are above the Makefile's defaults (four and eight) to shorten the run on
the 15-core build machine.

2. Faults and fixes
-------------------

Interface section 4.1 has FRAME_ERR raised by every ingress error, and
INCOMPLETE once by every frame that an error, a dropped line or an rx reset
ends. Release 1.6 broke this in three ways.

Flags lost. The status crossing collects the source's error pulses between
snapshots, and cleared that collection while its source was in reset. An
error in the last handshake round trip (up to about 17 rx_clk cycles)
before rx_rst_n took effect was dropped, FRAME_ERR and INCOMPLETE both,
since the core leaves such a frame to rx. The collection is now cleared
only by the peer's reset or a snapshot, so those pulses go with the first
snapshot after the reset. The same module carries OVERRUN, and in the core
crossing EVT_OVERFLOW and the core's INCOMPLETE before a core reset.

Second INCOMPLETE. With the flags kept, an error less than one rx_clk
cycle before rx_rst_n fell could still raise INCOMPLETE twice. The core
read the frame-ended bit from before the reset, but the rx reset cleared
that bit one cycle after rising, and the bit set by the last word could be
missed by the core's delayed copy.

Cut frame unreported. At an rx reset only the core reported frames, from
its own state, which begins at the frame's first line or tile record at the
core. A frame cut before that point raised nothing after a complete frame.

The fix splits the report. rx raises INCOMPLETE in the first cycle of its
reset for each stream with a frame open at rx, from the frame state of the
cycle before. The core raises it for the frames it holds whose latest frame
at rx is finished. The frame-ended bit is replaced by a frame-unfinished
bit, set when rx opens a frame and cleared when rx takes its last word,
which an rx reset leaves as it is. The core delays its reset pulse by two
cycles and leaves out the streams whose bit is set, so the skew between the
bit's synchronizer and the reset's does not matter. A stream that the reset
cuts raises INCOMPLETE once, also when two of its frames are cut (one held
by the core, the next open at rx).

3. Tests
--------

The bench run error_rx_reset gains three groups of cases, written from the
interface's rule. ERROR is read every 3 pclk cycles and written back, for
3 us after the rx reset's release, and every raise of each bit is counted.

* An ingress error (short or long line on line 2, 3 or 4, all four
  streams) with rx_rst_n falling 0.1, 0.5, 0.88, 2.3, 5.5, 9.1 or 13.7
  rx_clk cycles after the error word: FRAME_ERR and INCOMPLETE once each
  (28 trials).
* A frame cut after word 5, 40, 200, 251, 255, 300 or 383, after a complete
  frame, and after word 5, 200, 251 or 300 after an errored frame:
  INCOMPLETE once.
* An idle rx reset after a finished frame: nothing.

The run takes about 18 s (6 s before). The cases also run alone
(+test=error_reset_window, +test=reset_open_frame).

`make bench-release-1.6` (in CI) builds the bench with release 1.6's RTL,
rebuilt from rtl/ by a generated patch, and with that RTL with the current
status crossing, and requires each to fail on its own fault:

::

    ERROR 694541.8 ns: case A, short line in line 2 of stream 0 at word 66, d 0.10 rx_clk cycles (0.167 ns): raises FRAME_ERR 0 0 0 0, OVERRUN 0 0 0 0, INCOMPLETE 0 0 0 0, ...
    error_rx_reset fails on release 1.6's RTL (lost flags) as expected
    ERROR 884361.8 ns: case B1, after a complete frame, stream 2 cut after word 5, d 0.10 rx_clk cycles (0.167 ns): raises FRAME_ERR 0 0 0 0, OVERRUN 0 0 0 0, INCOMPLETE 0 0 0 0, ...
    error_rx_reset fails on release 1.6's RTL (cut frame unreported) as expected
    ERROR 704381.8 ns: case A, short line in line 4 of stream 2 at word 117, d 0.10 rx_clk cycles (0.167 ns): raises FRAME_ERR 0 0 1 0, OVERRUN 0 0 0 0, INCOMPLETE 0 0 2 0, ...
    error_rx_reset fails on release 1.6's RTL with the mended status crossing as expected
    BENCH 1.6 AS EXPECTED: the new cases fail on release 1.6's RTL, each on its own fault

On release 1.6's RTL 21 of the 28 error trials lose both flags (all 12 with
d under one cycle) and five of the seven cut frames after a complete frame
(words 5 to 255) raise nothing. The cases after an errored frame pass on
release 1.6 too, because its core still held the errored frame. With the
current status crossing only, one trial (d = 0.10 cycles) raises INCOMPLETE
twice. On the current RTL (PATCH none) the script fails, because the run
passes. The run passes on the current RTL for seeds 1 to 3, and a probe
bench outside the tree found no miss in about 500 more trials (d from 0.02
to 31 cycles, k from 0 to 515, a second stream cut by the same reset).

The first mutant draw on the new RTL (CI of b7fab32) left two new
survivors, 19 (the unfinished bit of stream 1 stuck at 1 in the core's
synchronizer, so the core never reports a frame of stream 1 that rx took
whole) and 104 (the unfinished bit updated by the word that the reset
drops). Commit 989d44e adds two groups of cases to error_rx_reset: a frame
that rx took whole, cut 2 ns or 12 ns after its last word while the core
still holds its last tile record or column line (every stream, INCOMPLETE
once), and rx_rst_n falling 1.2 to 1.8 rx_clk cycles before the edge that
takes a frame's last word with ingress running through it (INCOMPLETE
once). Each mutant, applied to a copy of rtl/, fails the run only on the
new cases (mutant 19: INCOMPLETE 0 instead of 1 on stream 1; mutant 104:
INCOMPLETE twice on every stream). The run now simulates 1.87 ms, about
20 s of wall time alone.

4. Function
-----------

CI of commit b7fab32 ran beside run 31's closing stages. The reset sweep and
`make formal` ran on the RTL of 4d83a6d.

=====================  ==============================  ==============================
Check                  Release 1.6 (commit a7f9b35)    Release 1.7 (commit b7fab32)
=====================  ==============================  ==============================
bench                  17 of 17 items (11 runs)        17 of 17 items (11 runs)
coverage               99.2% lines, 97.9% branches     99.2% lines, 97.9% branches
mutants, all           28 of 30 (survivors 19, 30)     27 of 30 (survivors 19, 20, 30)
mutants, control       20 of 20                        19 of 20 (survivor 104)
formal, survivors      both proved                     both proved (correlator gate
                                                       121 s)
reset sweep            510 points in 681 s, pass       510 points in 1,110 s, pass
bench run time         84 s in CI, under load          147 s in CI, under load
=====================  ==============================  ==============================

Survivors 20 and 30 of this draw are the correlator clock-gate enable and
the lane-valid term that `make formal` proves equivalent (19 and 30 in
earlier draws). Survivors 19 and 104 are killed by the cases of commit
989d44e, which the sign-off runs of section 6 use.

5. Layout
---------

Run 31 reached its final database and GDS with 0 router violations in every
route. The following table gives the flow's own figures at each stage
(setup at SS, hold at FF, from the stage logs), beside run 30's.

=========================  ====================  ====================
Stage                      Run 30                Run 31
=========================  ====================  ====================
cells after synthesis      61,997                62,112
placed instances           64,194                64,360
SLVT share, placed         5.71%                 6.13%
global route, SS / FF      +6.5 / +5.0 ps        +5.0 / +4.9 ps
first repair               -18.0 / +4.4 ps       -3.1 / -6.5 ps
fix stage                  -4.0 / +5.5 ps        +10.8 / +6.3 ps
closing stages             +10.2 / +5.5 ps       +11.1 / +6.3 ps
router violations          0 in every route      0 in every route
=========================  ====================  ====================

The fix stage mended the first repair's hold miss at FF, and the threshold,
clock-leaf and sizing stages found nothing to change. The flow reads its
SPEF once for both corners, so its hold at FF is not sign-off's. The run
took 3 h 24 min from synthesis to final.odb (04:56 to 08:20), with 12
threads for the back end, beside CI, the reset sweep, the formal proofs and
the bench work for most of that time, so the extra threads gained little
(detailed route 2,507 s against 2,761 s in run 30).

6. Sign-off
-----------

Two sign-off runs started side by side on run 31's final database at
commit 989d44e (08:48), each with 7 jobs, to fit the session: `make signoff
SIGNOFF_FLAGS=--record BACKEND_THREADS=7` in one clone, and `signoff run
--release -j 7` in a second clone of the same commit whose build folder is
the same. Neither gives SIGNOFF PASS.

.. code-block:: text

   --record run (11:20):
   FAIL  rtl          4 of 6 items passed, 7207 s
           fail registers: 1109 of 11797 registers' next states differ from the RTL: u_core_path.cut_q[0], u_core_path.cut_q[2], u_core_path.cut_q[3], u_core_status.flag_collect[0], u_core_status.flag_collect[2] and 1104 more
           fail macros: 16 of 2072 macro inputs differ from the RTL: u_rx_path.u_tile_state.gen_half[1].u_file.u_macro/raddr_in[0], ...
   SIGNOFF FAIL rocroi_ffd (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

   --release run (11:01):
   PASS  equiv        6 of 6 items passed, 1154 s
   PASS  rtl          7 of 7 items passed, 7458 s
   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 20572, recorded as 20568 (within 0.02)
   SIGNOFF FAIL rocroi_ffd (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The release run compared its figures with run 30's record, since the two
runs were side by side. Every figure lies within 2% except the count of
excepted endpoints, which must match exactly: the new RTL has 4 more. The
--record run wrote run 31's figures to runs/signoff.csv, which now holds
20,572. The rtl check of the --record run found 1,109 registers whose next
states differ from the RTL, and the same check on the same netlist and RTL
in the release run passed all 7 items. The cause was not traced: the two
runs differ only in their load, so the comparison's split between proof and
random cycles is the first suspect, but a real difference is not ruled out
until a run passes it again. Every other check passed in both runs.

=============================  ======================  ======================
Figure                         Run 30                  Run 31
=============================  ======================  ======================
cells after synthesis          61,975                  62,090
setup, func and capture at SS  +10.2 ps                +11.1 ps
setup, shift at SS             +396.9 ps               +378.9 ps
hold at FF, TT, SS             +6.2, +14.9, +22.9 ps   +3.8, +12.2, +26.5 ps
clock slew at TT               50.1 ps                 49.7 ps
wire length                    574,321 um              578,037 um
power at TT on the workload    125.6 mW                125.8 mW
static IR drop                 1.26% VDD               1.26% VDD
line and branch coverage       99.2%, 97.9%            99.2%, 97.9%
mutants, all and control       28 of 30, 20 of 20      28 of 30, 20 of 20
bench run time                 106 s                   157 s
=============================  ======================  ======================

The mutant draw of the sign-off is that of CI, and the cases of commit
989d44e kill survivors 19 and 104. Survivors 20 and 30 are the two that
`make formal` proves equivalent.

7. Own checks
-------------

make signoff ran the project's own checks after the command, and each
passed: floorplan, placement, the placed count (6.13% SLVT, 3,946 cells)
and the final count (6.49% SLVT, 4,620 cells), the four-state check on the
RTL and the final netlist, the pulse check, the clock report (every domain
within 350 ps and 80 ps in every mode and corner), the scan shift (24
chains, 11,657 flops, 6,847 bits compared) and the delayed pulse check.

8. Views
--------

`make views` at commit 989d44e in run 31's build folder wrote every view and
passed its load check (09:29). The figures of the integration notes'
sections 3, 7 and 8 are still those of run 30 and were not redrawn from
run 31's reports.

9. Open
-------

* The rtl check failed in the --record run and passed in the release run
  on the same netlist (section 6), cause not traced.
* `signoff run --release` failed only on the record, which the --record run
  has since rewritten. A release run after the --record run, on this build
  folder, is the next step, and one --record run whose rtl check passes.
* Hold at FF is +3.8 ps in sign-off, 2.4 ps less than run 30's.
* The bench takes 157 s in the sign-off, against the 40 s aim.
