.. ----------------------------------------------------------------------------
.. 30_release_1_6.rst : run 30, release 1.6 from the fixed RTL
.. ----------------------------------------------------------------------------

==========================================
Run 30: release 1.6
==========================================

1. Run
------

Release 1.6 mends one fault of release 1.5 at the ports. The fix changes
the RTL, so release 1.6 is a new run of the whole flow from rtl/.

Run 30 is `make signoff SIGNOFF_FLAGS=--record` in a clean clone with an
empty build folder at commit a7f9b35, with the default thread counts (four
for synthesis and placement, eight for the back end and sign-off) on the
15-core build machine. A first start at commit 2cba168, whose RTL lacked
only a corrected comment and whose bench lacked the new run, was stopped
during global placement, and the build folder was emptied before the make
started again.

2. Fault and fix
----------------

Interface section 4.1 has every frame that an error, a dropped line, a
missed record or line, or an rx reset ends raise INCOMPLETE once. Release
1.5 raised INCOMPLETE with the FRAME_ERR or OVERRUN of a frame that rx
ended, but the core still held that frame in progress: the projection
builder's frame_active from the frame's line 0, and the history engine's
in_frame from its first tile record. An rx reset then raised INCOMPLETE for
the same frame a second time, the projection builder when the error came in
the first tile row, both units when it came later. Release 1.5 suppressed
the core's report only when a fresh frame followed.

The unpacker now keeps a frame-ended bit per stream. An early rx_sof, a line
length error or a dropped column-buffer line sets it (the same condition as
rx's INCOMPLETE pulse), and the opening of the stream's next frame clears
it. The bit crosses to the core through a two-flop synchronizer per stream
and two more core flops. At an rx reset the projection builder and the
history engine leave out each stream whose bit is set. The two extra flops
hold the value from before the reset: the bit falls one rx_clk cycle after
the rx reset rises, and its synchronizer can resolve one core cycle before
the reset's. Frames in progress at rx, and frames that rx completed whose
lines or records the core still holds, are reported at an rx reset as
before.

Derived from the RTL, the core reads the state from before the reset when
rx_rst_n falls at least one rx_clk cycle after the edge that takes the word
that ends or opens the frame (specification, section 3.3). No bench run
reaches that window.

3. Tests
--------

The bench run error_rx_reset is new. Stream 0 sends a clean frame at
8 x 2 and then one that an error ends: a short line, a long line or an early
rx_sof, once in tile row 0 (lines 1, 63 and 40) and once after it (lines
100, 64 and 126). Once FRAME_ERR and INCOMPLETE are read and cleared,
rx_rst_n is held low for 80 to 120 ns with every stream idle, and ERROR must
read 0 for 2 us. Three controls cut a frame in progress with an rx reset (a
clean frame at line 90, the frame that an early rx_sof opened at its line
30, and the frame after a short line at its line 70), and each must raise
INCOMPLETE once and nothing after it is cleared. The run takes about 6 s.

`make bench-release-1.5` builds the bench with release 1.5's RTL, rebuilt
from rtl/ by a generated patch, and requires the run to fail on its fault
(in CI). From CI of commit a7f9b35:

::

    ERROR 62541.8 ns: rx reset after short line in line 1 on stream 0: ERROR reads 00000100, INCOMPLETE raised a second time
    ERROR 150571.8 ns: rx reset after long line in line 63 on stream 0: ERROR reads 00000100, INCOMPLETE raised a second time
    ERROR 228631.8 ns: rx reset after early rx_sof in line 40 on stream 0: ERROR reads 00000100, INCOMPLETE raised a second time
    error_rx_reset fails on release 1.5's RTL as expected
    BENCH 1.5 AS EXPECTED: the new run fails on release 1.5's RTL

All six error cases fail on release 1.5's RTL, for seeds 1 to 5, and the
three controls pass on both RTLs. On the current RTL (PATCH none) the
script fails, because the run passes:

::

    BENCH 1.5 FAIL: error_rx_reset passed on release 1.5's RTL

4. Function
-----------

CI of commit a7f9b35 ran the function group (`signoff run --only
lock,design,bench,coverage,mutants -j 4`) beside run 30's flow. The reset
sweep and `make formal` ran on the same RTL (the sweep on a84551e, whose
RTL differs from a7f9b35 by one comment).

=====================  ==============================  ==============================
Check                  Release 1.5 (run 29)            Release 1.6 (commit a7f9b35)
=====================  ==============================  ==============================
bench                  16 of 16 items (10 runs)        17 of 17 items (11 runs)
coverage               99.2% lines, 97.9% branches     99.2% lines, 97.9% branches
mutants, all           28 of 30 (survivors 19, 30)     28 of 30 (survivors 19, 30)
mutants, control       20 of 20                        20 of 20
formal, survivors      both proved (c43e5ee)           both proved (lane-valid 179 s,
                                                       correlator gate 103 s)
reset sweep            510 points, pass                510 points in 681 s, pass
bench run time         98 s in run 29's sign-off       84 s in CI, under load
=====================  ==============================  ==============================

5. Layout
---------

Run 30 reached its final database and GDS with 0 router violations in every
route. The following table gives the flow's own figures at each stage
(setup at SS, hold at FF, from the stage logs), beside run 29's.

=========================  ====================  ====================
Stage                      Run 29                Run 30
=========================  ====================  ====================
cells after synthesis      61,639                61,997
placed instances           64,085                64,194
global route, SS / FF      +5.1 / +5.2 ps        +6.5 / +5.0 ps
first repair               +0.4 / +1.1 ps        -18.0 / +4.4 ps
fix stage                  +11.2 / +1.5 ps       -4.0 / +5.5 ps
closing stages             +11.2 / +1.5 ps       +10.2 / +5.5 ps
router violations          0 in every route      0 in every route
=========================  ====================  ====================

The first repair's reroute left the setup at -18.0 ps and the fix stage at
-4.0 ps, against +0.4 and +11.2 ps in run 29. The threshold stage then
swapped five cells on the failing paths (eco_vt_swaps 5), which brought
setup to +10.2 ps; the clock-leaf and sizing stages found nothing to change.
The flow reads its SPEF once for both corners, so its hold at FF is not
sign-off's. The run took 3 h 19 min from synthesis to final.odb (20:09 to
23:28), beside CI, the reset sweep and the formal proofs for part of that
time.

6. Sign-off
-----------

The sign-off command ran on run 30's final database from 23:29 to 01:08,
after the flow, in the same make. The verdict:

.. code-block:: text

   PASS  crossings    15 of 15 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 462 s
   PASS  lvs          7 of 7 items passed, 487 s
   PASS  slack        63 of 63 items passed, 1092 s
   PASS  bench        17 of 17 items passed, 1265 s
   PASS  clocks       27 of 27 items passed, 1952 s
   PASS  routing      6 of 6 items passed, 3781 s
   PASS  drc          3 of 3 items passed, 4570 s
   PASS  gatesim      22 of 22 items passed, 4591 s
   PASS  rtl          6 of 6 items passed, 4922 s
   PASS  power        5 of 5 items passed, 5130 s
   PASS  ir           2 of 2 items passed, 5351 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rocroi_ffd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants gave 28 of 30 (survivors 19 and 30, which `make formal` proves
equivalent on the same RTL) and 20 of 20. The bench runs took 106 s in all.
The following table gives the main figures beside run 29's (release 1.5).

=============================  ======================  ======================
Figure                         Run 29                  Run 30
=============================  ======================  ======================
cells after synthesis          61,639                  61,975
setup, func and capture at SS  +11.2 ps                +10.2 ps
setup, shift at SS             +378.2 ps               +396.9 ps
hold at FF, TT, SS             +2.1, +11.9, +20.4 ps   +6.2, +14.9, +22.9 ps
worst slew, capacitance        258.5 ps, 13.8 fF       255.7 ps, 16.6 fF
clock slew at TT               46.2 ps                 50.1 ps
port skew at SS, core and rx   8.7 ps, 3.9 ps          9.4 ps, 3.1 ps
wire length                    573,730 um              574,321 um
power at TT on the workload    125.8 mW                125.6 mW
static IR drop                 1.26% VDD               1.26% VDD
line and branch coverage       99.2%, 97.9%            99.2%, 97.9%
mutants, all and control       28 of 30, 20 of 20      28 of 30, 20 of 20
=============================  ======================  ======================

DRC ran on 80 of the die's 400 windows, as in every sign-off run, with
37,185 markers in the 17 rules that stock blocks break too. `signoff run
--release` was not run on this build folder.

7. Own checks
-------------

make signoff ran the project's own checks after the command, and each
passed:

=====================  ============================================================
Check                  Result on run 30's database
=====================  ============================================================
floorplan              51.8% at start, 54.9% final, 392.96 x 99.90 um, pins in order
count, placed          64,194 cells, 5.71% SLVT (3,667)
count, final           70,574 cells, 6.18% SLVT (4,358), limit 28%
pulse check            pass without delays
clock report           every domain within 350 ps and 80 ps in every mode; core
                       335.4 ps in shift at SS, skew at most 57.3 ps
scan shift             24 chains of 315 to 514 flops, 6,848 bits compared, pass
four-state check       pass on RTL and on the final netlist
pulse check, delays    pass; narrowest core low pulse 374.9 ps at SS (limit 355.2 ps)
=====================  ============================================================

8. Views
--------

`make views` at commit a7f9b35 in run 30's build folder wrote every view
and each passed its load check: port slacks of the models within 0.38 ps of
the block and output hold within 0.38 ps (integration notes, section 8).
The unit picture of the README is `make unit-image` on eco_size.odb. The
unit count left 14 cells unclassified on the first try (the new
synchronizers and two gates of the frame-ended logic), and commit 7bd4c3d
counts them with the unpacker.

9. Open
-------

* Core shift insertion at SS is 335.4 ps, 14.6 ps under the limit (327.4 ps
  in run 29).
* The first repair's reroute left setup 18.4 ps below run 29's, which the
  fix and threshold stages won back; the cause was not traced.
* The rx_rst_n window of section 2, the frame cut in its line 0 and the
  repeat after missed records are listed in the README and the integration
  notes (section 9).
