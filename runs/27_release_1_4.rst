.. ----------------------------------------------------------------------------
.. 27_release_1_4.rst : runs 27 and 28, release 1.4, the functional ECO
.. ----------------------------------------------------------------------------

==========================================
Runs 27 and 28: release 1.4
==========================================

1. Runs
-------

Release 1.4 mends a fault of the RTL found after release 1.3 was signed off,
on release 1.3's routed layout and not by a new run from RTL. An rx reset
that discards the last column line of a frame with tag 1 let that frame take
the shift of the first frame after the reset (specification, section 3.3;
design-review finding T2). The fix is a patch of the RTL in eco/, which make
applies to a copy of rtl/, so that rtl/ and the flow stay those of release
1.3. The ECO's stages take release 1.3's final database, rebuilt by release
1.3's own make at commit ea0bb56 in a clone of the repository's history, and
patch it by script. Both runs used the default thread counts (four for
synthesis and placement, eight for the back end and the ECO) on the 15-core
build machine, which they shared with each other and with the checks of the
fixed RTL.

=====  ==============================================  =====================================================
Run    Commit and folder                               Scope
=====  ==============================================  =====================================================
27     0e47684 working tree, development build folder  start, ECO stages one by one, sign-off stopped after
                                                       its layout and timing checks
28     0e47684, clean clone, build folder empty at     start, `make eco-signoff SIGNOFF_FLAGS=--record`
       the start
=====  ==============================================  =====================================================

Run 28's start was built by the commands that make eco-start runs (a clone of
the history, checkout of ea0bb56 and release 1.3's make of its final
database), typed in the empty build folder before eco/eco.mk was committed.
`make eco-signoff SIGNOFF_FLAGS=--record` at commit 0e47684 then found the
start up to date and ran everything after it. The release was therefore not
built by one make command from an empty build folder, although every file of
its build folder came from that folder's own commands.

2. The failing test
-------------------

2.1 Test
~~~~~~~~

The bench's new run test=reset_cut is written from the specification,
section 3.3. It runs on stream 0 with an 8 x 2 grid. Each case sends a
decided stuck frame, resets 11.5 ns after the rx edge that takes its last
word, then sends a frame shifted by two bins and a repeat of it. The first
frame after the reset must give no event, and the second must give a stuck
event and a class event with x = 0. A frame paired with the cut frame shows
in rep, class or x. Short frames, which end at word 1 of line 0, step the
frame tag to each case's value. The cut frame's class event may be lost, and
a stuck event that does not come takes the frame out of the model, which the
register check then holds the hardware to.

=====  =====================================  ==========  ========  ==========================
Case   Cut                                    Reset       Delay     Release 1.3 (seed 1)
=====  =====================================  ==========  ========  ==========================
1      last column line, tag 2                rx_rst_n    11.5 ns   pass
2      last column line, tag 3                rx_rst_n    11.5 ns   pass
3      last column line, tag 0                rx_rst_n    11.5 ns   pass
4      last tile record, tag 1                rx_rst_n    1.0 ns    pass
5      column-line point, tag 1               core_rst_n  11.5 ns   pass
6      last column line, tag 1                rx_rst_n    11.5 ns   FAIL
=====  =====================================  ==========  ========  ==========================

The windows were found by simulation at seed 1: 1.0 to 4.5 ns loses the last
tile record, 5.0 to about 26 ns loses the last column line alone. Seeds 2 to 8
give the same results at these delays. A scratch copy of the RTL with the tag
counted modulo 2 fails case 2, so the other cases can fail too.

2.2 Failing line on release 1.3's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`make eco-bench-release-1.3` builds the fixed bench with rtl/, release 1.3's
RTL, and requires the tag 1 case to fail on its class event and the five
others to pass (tests/eco/bench_release_1_3.sh). It passes, and CI runs it:

::

    ERROR 1234128.1 ns: stream 0 frame 4: shift xv 1 x -2 yv 1 y 0, expected xv 1 x 0 yv 1 y 0
    CHECK reset_cut case rx_rst_n, last column line, tag 1: stuck event sent, class event different from the model, 1 errors
    BENCH FAIL
    BENCH 1.3 AS EXPECTED: the reset-cut test fails on release 1.3's RTL in the tag 1 case alone

The cut frame's class event goes out with x = -2, the shift of the first
frame after the reset, where its own shift is 0.

3. The RTL fix
--------------

The cut frame's state survives the reset in the decision, where a decided
frame waits for its shift (await_valid and its tag). The tile records of the
frame got through before the reset, so the history engine decided it, but its
last column line was discarded, so no shift of its own will come. Tags
restart behind the reset, and the first frame after it also carries tag 1.
Its shift then matched the waiting frame's tag. The fix drops every waiting
frame while the synchronized rx reset is high in the core domain
(eco/decision_rx_reset.patch: an rx_reset input of ffd_decision and one
assignment). The stuck event of such a frame has already gone out, and its
class event is lost, as section 3.3 allows.

The following table gives the checks of the fixed RTL beside release 1.3's.

======================  ==============================  ==============================
Check                   Release 1.3 (run 26)            Fixed RTL (run 27)
======================  ==============================  ==============================
bench                   13 of 13 items                  14 of 14 items, reset_cut passes
coverage, lines         99.2% (1,190 of 1,200)          99.17% (1,191 of 1,201)
coverage, branches      97.8% (493 of 504)              97.8% (493 of 504)
mutants, all            28 of 30                        28 of 30 (survivors 19 and 29)
mutants, control        20 of 20                        20 of 20
four-state reset        pass                            pass (make xcheck on the copy)
reset sweep             510 points, pass                510 points in 398 s, pass
bench run time          36.8 s                          66.4 s in run 27, under load
======================  ==============================  ==============================

Mutant 30 of this draw, the correlator's '!old_exhausted' stuck at 0, is
caught first by test=reset_phase. Run alone with the mutant, test=workload,
test=stuck, test=resets and test=reset_cut each fail it too, so it does not
need test=resets. The two survivors are those of release 1.3, both proven
equivalent by make formal.

4. The start
------------

Release 1.3's final database was rebuilt twice from ea0bb56, in run 27's
folder and in run 28's, side by side. The two final DEFs and netlists are
identical (md5 993ca27c of the DEF, 016bdcfb of the netlist), and every stage
figure equals run 26's:

=========================  ================  ================
Figure                     Run 26            Runs 27 and 28
=========================  ================  ================
placed instances           64,384            64,384
global route, SS / FF      +5.5 / +4.2 ps    +5.5 / +4.2 ps
first repair               +1.2 / -3.3 ps    +1.2 / -3.3 ps
fix and closing stages     +10.8 / +6.4 ps   +10.8 / +6.4 ps
router violations          0                 0
=========================  ================  ================

Each rebuild took 107 to 110 minutes with the other one beside it, against
88 minutes for the same stages in run 26.

5. The patch
------------

eco/netlist_patch.py compares release 1.3's synthesis with the fixed RTL's.
ABC restructures the whole flat netlist after any change, so nets are matched
by value, not by structure: both netlists and the start's final netlist are
simulated on 4,096 patterns of random register outputs, macro outputs and
ports, in eight groups of one to seven ones in eight. Of the 25,576 register
inputs, macro inputs and outputs, four differ, and each of their new cones is
copied gate by gate until it reaches a net whose values the start layout
already has. The patch is four cells, each driving one D pin:

================  ===============  =====================================  ==============================
Cell              Master           Inputs (start nets)                    Drives
================  ===============  =====================================  ==============================
eco_fix_cell_0    AOI21x1 (R)      _031797_, _035840_, _041923_           await_valid[0]_reg/D
eco_fix_cell_1    AOI21x1 (R)      _031913_, _035838_, _041923_           await_valid[1]_reg/D
eco_fix_cell_2    AOI21x1 (R)      _031932_, _035836_, _041923_           await_valid[2]_reg/D
eco_fix_cell_3    AND2x2 (R)       _041937_, _059239_                     await_valid[3]_reg/D
================  ===============  =====================================  ==============================

The four start cells that drove those pins (_077420_, _077417_, _077414_ and
_109376_) now drive nothing. They stay, so that no start cell is removed.

Matching by value is a sampling, not a proof. The proof is sign-off's
equivalence check, run on the patched database before any routing
(`make eco-equiv`):

=====================================  =========================================================
Database against the fixed synthesis   Result
=====================================  =========================================================
patched, before routing                PASS, 6 of 6 items, 54 s
start (release 1.3)                    FAIL: 4 of 11,682 registers' next states differ
                                       (await_valid[0] to [3])
=====================================  =========================================================

6. Placement, route and repair
------------------------------

.. image:: ../doc/images/route_run28.png

The picture shows the ECO's final layout (M2 to M7), which differs from run
26's only in the four cells and their wires.

eco/patch.tcl places each new cell at the middle of the cells that it joins,
lifts the fill, locks every start cell and legalizes, then puts back under
its own name every fill cell that no new cell overlaps. 19 fill cells were
removed, and flow/finish.tcl filled the gaps left beside the new cells with
7 new ones (415,461 fill cells against 415,473). No start cell moved. The
guides come from an incremental global route around the edits, and only the
17 nets whose pins changed lost their wires (4 new nets, 4 D-pin nets that
lost their load and 9 input nets that gained one).

eco/route.tcl routes them by the flow's own repair route: one attempt,
834 s, 0 router violations. The detailed router's run over the whole block
is most of the ECO's time.

eco/repair.tcl extracts the routed database and times it with the SPEF read
once for each corner (section 7). It reports every path through a new cell
at SS and FF and stops if one is under its margin (5 ps of setup or hold) or
a pin over 80% of the slew limit. None was:

=====================================  =============
Figure                                 Run 28
=====================================  =============
worst setup, SS (whole block)          +10.8 ps
worst hold, FF (whole block)           +3.3 ps
touched paths, worst setup             +89.0 ps
touched paths, worst hold              +57.9 ps
touched pins over 256 ps of slew       0
=====================================  =============

So no repair was made, and the repair stage wrote the routed database as it
stood.

7. Hold correlation
-------------------

Run 26's worst hold at FF was +3.3 ps in sign-off and +6.4 ps in the flow's
extraction of the same database. The flow's extraction is the same file as
sign-off's (byte for byte but the date), and the SDC, the Liberty that
sign-off mends, the uncertainty (8 ps), the derates and two corners in one
session each account for 0.0 ps. The whole gap comes from reading the SPEF
once, without -corner, with SS and FF loaded: OpenSTA then gives both corners
one parasitic network, built with the SS pin loads, so at FF the wires keep
SS loads and some clock wires time with no delay. On sign-off's worst hold
path (u_old_feed.word[39]_reg to word[38]_reg, ending at SI) the launch clock
came out 7.95 ps early and the capture clock 13.35 ps early:

======================================  ==========  ===========  ============
Item (FF hold, ps)                      SPEF once   per corner   Difference
======================================  ==========  ===========  ============
launch clock at word[39]/CLK            147.088     155.038      -7.950
data CLK to QN to SI                    31.976      33.184       -1.208
capture clock at word[38]/CLK           180.196     193.544      +13.348
clock reconvergence                     -24.603     -23.581      +1.022
library hold                            6.988       6.943        +0.045
slack                                   +8.483      +3.315       -5.168
======================================  ==========  ===========  ============

Read once, the worst FF hold of the block is another path
(norm_qualifies[3]_reg to norm_qualifies[4]_reg, +6.375 ps). Read per corner,
the worst is +3.315 ps on sign-off's path, equal to sign-off's, and setup at
SS stays +10.75 ps. The ECO's repair stage reads the SPEF per corner, and its
figures equal run 28's sign-off (section 8).

The same read explains most of the difference in the port budgets' reference
register. Read once, the FF mean arrivals come out 8.7 ps early for core_clk,
9.3 ps for rx_clk and 4.5 ps for pclk, and the helper picks
u_correlator.window[74]_reg, as in run 26. Read per corner, it picks a
register within 0.07 ps of the SS mean and 0.02 ps of the FF mean. What stays
is that sign-off picks one register per corner and a two-corner session one
for both, which is worth at most 0.10 ps for core_clk and rx_clk and 0.47 ps
for pclk. The flow's stages of release 1.3 still read the SPEF once, since
they are frozen with it.

8. Sign-off
-----------

Run 28's `make eco-signoff SIGNOFF_FLAGS=--record` ran the sign-off command on
signoff/rocroi_ffd_eco.toml, which includes the same locked limits as the
flow's configuration, names the fixed RTL's copy as its design and its
synthesis as files.synth, and holds release 1.3's final database as the
start of its [frozen] table (pins, pin order, outline, placement and clock
tree kept). It ended with:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 221 s
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed, 3226 s
   PASS  gatesim      16 of 16 items passed, 3112 s
   PASS  mutants      2 of 2 items passed, 3429 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rocroi_ffd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The command took 59 minutes, most of it in gate simulation and mutants,
which run the longer bench many times. The bench runs took 56 s of
simulation in it.

The frozen check gives the ECO's figures against the start:

==============================  ==========  =================================
Figure                          Run 28      ECO target (goal)
==============================  ==========  =================================
cells added                     4           at most 4
cells removed                   0           at most 0
cells resized                   0           at most 0
cells moved                     0           at most 0
nets rerouted                   22          at most 25
pins, pin order, outline        unchanged   kept
placement, clock tree           unchanged   kept
==============================  ==========  =================================

The frozen check does not count fill, so the 19 fill cells removed and the 7
added are in none of these figures. 17 nets lost their wires in the patch
stage, and the router moved the wires of 5 more beside them. The goals on
cells added, cells removed and nets rerouted were set after run 28 from
these figures and judged by `signoff run --only frozen,goals` on its build
folder: the five goals on the frozen figures passed, and the two locked
goals (ingress throughput and die area) could not be judged in that run,
which measures neither, so the run ends with SIGNOFF FAIL on them. Run 28's
full sign-off passed the locked goals with the first two ECO goals only.

The following table gives the main figures of run 28 against run 26.

=======================================  ==================  ==================
Figure                                   Run 26              Run 28
=======================================  ==================  ==================
setup, func and capture SS (ps)          +10.8               +10.8
setup, shift SS (ps)                     +369.6              +370.3
setup TT / FF (ps)                       +137.4 / +199.0     +137.4 / +199.2
hold FF / TT / SS (ps)                   +3.3, +13.3, +27.9  +3.3, +13.3, +27.9
clock slew TT (ps)                       46.7                46.7
IR drop VDD (%)                          1.26                1.26
power TT (mW)                            125.8               125.8
cell area (um2)                          10,073              10,073
wire length (um)                         569,963             570,268
routing, DRC, LVS                        pass                pass, 0 router violations
coverage, lines / branches (%)           99.2 / 97.8         99.17 / 97.8
mutants, all / control                   28 of 30, 20 of 20  28 of 30, 20 of 20
synthesis cells                          61,955              61,984
bench runs (s)                           36.8                56.0
=======================================  ==================  ==================

Hold at FF is +3.3 ps, equal to the ECO repair stage's figure, on the path
of run 26 (u_old_feed.word[39]_reg to word[38]_reg). The ECO's paths lie far
from the limits (section 6).

9. Own checks
-------------

The own checks ran from the same make, on the ECO's final database and
netlist, and on the fixed RTL's copy.

================================  ========  =================================================
Check                             Result    Figure
================================  ========  =================================================
four-state reset, fixed RTL       pass      200 samples known
pulse check                       pass      two pulses a trigger, one period apart
clock report                      pass      core 339.0 ps in shift at SS, skew at most 65.3 ps
scan shift, final netlist         pass      24 chains, 11,616 flops, 6,864 bits compared
four-state reset, final netlist   pass      200 samples known
pulse check with delays           pass      narrowest core_clk low pulse 372.3 ps at SS
================================  ========  =================================================

The clock figures equal run 26's in every domain, mode and corner (rx skew
33.9 ps at SS against 33.8 ps). The reset sweep (510 points in 398 s) and the
fixed bench on release 1.3's RTL ran in run 27 (sections 2 and 3).
`make eco-signoff` took 67 minutes after the start, 59 of them in the
sign-off command.

10. Stage times
---------------

The following table gives the time of each ECO stage of run 28 from the
dates of its output files, apart from the start's build.

=============================  ===========
Stage                          Run 28 (min)
=============================  ===========
copy and patch of the RTL      0.0
synthesis of the fixed RTL     1.3
netlist patch                  1.4
patch, placement, guides       0.5
detailed route of 17 nets      14.1
extraction and timing check    3.2
finish (fill)                  1.6
GDS and picture                0.5
total, start to GDS            22.6
=============================  ===========

The ECO aims at under an hour from the start database to its GDS, and took
23 minutes with run 27's sign-off running beside it. Its sign-off command took far longer (section 8), most of
it in the bench's gate simulation and mutants, which the longer bench
slows.

11. Views
---------

`make eco-views` wrote the hand-off views from the ECO's final database of
run 27, whose DEF is identical to run 28's (md5 f960352c), at commit
0e47684 with the views target added, in 23.6 minutes beside run 28's
sign-off. Every view passes its load check. The following table gives, for
each pair of timing models in its small top, the largest gap of any compared
port slack and the top's output hold less the block's.

==========  ============  ===========  ============
Models      Port slacks   Largest gap  Output hold
            compared      (ps)         gap (ps)
==========  ============  ===========  ============
func SS     336           0.37         -0.35
func TT     336           0.36         -0.33
func FF     336           0.36         -0.36
shift SS    432           0.37         -0.35
shift FF    432           0.36         -0.36
capture SS  336           0.36         -0.35
capture FF  336           0.36         -0.36
==========  ============  ===========  ============

The SDCs set 368 port delays in func and 466 in shift, equal to the
helper's, and source nothing. In shift the 1,671 registers behind the 54
gates are all clocked.

12. What is open
----------------

* Release 1.4 was not built by one make command from an empty build folder
  (section 1). Its start equals two independent rebuilds, and the ECO's
  stages, sign-off and own checks ran from make eco-signoff.
* The bench takes 54 to 66 s with the reset-cut test under load, over the
  40 s that keeps gate simulation and mutants short.
* `signoff run --release` on run 28's build folder has not been run to its
  end. A first `make eco-signoff` of run 28 was stopped 22 minutes into its
  sign-off by a stop of run 27's sign-off, which shared its process group,
  and the release run started beside the second one was stopped to leave
  it the machine. The goals were judged with `--only frozen,goals`.
* The full flow from the fixed RTL has not been run, and has no sign-off
  configuration of its own.
* The flow's stages of release 1.3 still read the SPEF once for both
  corners (section 7); they stay as they are, frozen with release 1.3.
* Hold at FF has 3.3 ps of margin in sign-off, as in run 26.
