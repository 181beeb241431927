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
it. Commit 71f40e2 adds a check for each (runs/mutants.rst, section 6):
test=config sends the 17-row frame twice on stream 0, and
test=error_incomplete loses records at a full tile FIFO by holding core_clk
low for about one line, outside the specified clock. With them the
sign-off command's draw leaves only 19 and 30 (section 6).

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

The session that started run 29 ended while its sign-off command ran the
mutants, which stopped the run. The build folder was kept. The same make,
`make signoff SIGNOFF_FLAGS=--record`, was run again in the clone at commit
71f40e2, whose RTL, constraints and flow equal those of 6e72828 (it adds
the two bench checks of section 4 and documents). Every stage fingerprint
matched, so no stage was rebuilt, and the command and the own checks ran on
run 29's final database from 02:35 to 04:24. The verdict:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 147 s
   PASS  lvs          7 of 7 items passed, 427 s
   PASS  slack        63 of 63 items passed, 586 s
   PASS  bench        16 of 16 items passed, 897 s
           note: the runs took 98 s in all; over 40 s makes gatesim and mutants slow
   PASS  clocks       27 of 27 items passed, 1853 s
   PASS  gatesim      20 of 20 items passed, 4127 s
   PASS  drc          3 of 3 items passed, 4214 s
   PASS  power        5 of 5 items passed, 4223 s
   PASS  rtl          6 of 6 items passed, 4375 s
   PASS  ir           2 of 2 items passed, 4419 s
   PASS  mutants      2 of 2 items passed, 5107 s
           note: survivor 19 (all): rtl/ffd_icg.sv:12: u_core_path.u_correlator_gate.enable stuck at 1 ...
           note: survivor 30 (all): rtl/ffd_correlator.sv:255: u_core_path.u_correlator.cur1_ok stuck at 1 ...
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rocroi_ffd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table gives the main figures beside run 26's (release 1.3).

=============================  ======================  ======================
Figure                         Run 26                  Run 29
=============================  ======================  ======================
cells after synthesis          61,955                  61,639
setup, func and capture at SS  +10.8 ps                +11.2 ps
setup, shift at SS             +369.6 ps               +378.2 ps
hold at FF, TT, SS             +3.3, +13.3, +27.9 ps   +2.1, +11.9, +20.4 ps
worst slew, capacitance        256.4 ps, 18.3 fF       258.5 ps, 13.8 fF
clock slew at TT               46.7 ps                 46.2 ps
port skew at SS, core and rx   9.9 ps, 13.7 ps         8.7 ps, 3.9 ps
wire length                    569,963 um              573,730 um
power at TT on the workload    125.8 mW                125.8 mW
static IR drop                 1.26% VDD               1.26%
line and branch coverage       99.2%, 97.8%            99.2%, 97.9%
mutants, all and control       28 of 30, 20 of 20      28 of 30, 20 of 20
=============================  ======================  ======================

The worst setup path runs from stream 1's column-buffer read data to the
projection builder's partial sum. The worst hold path at FF, +2.1 ps, is
a scan path between the second stages of two read-pointer synchronizers of
stream 2's column buffer (SI pin), in every mode. DRC ran on 80 of the
die's 400 windows, as in every sign-off run, with 37,305 markers in the 17
rules that stock blocks break too.

7. Own checks
-------------

make signoff ran the project's own checks after the command, and each
passed:

=====================  ============================================================
Check                  Result on run 29's database
=====================  ============================================================
floorplan              51.7% at start, 54.9% final, 392.96 x 99.90 um, pins in order
placement              no unconstrained endpoint, 22 macros legal, supplies joined
count, placed          64,085 cells, 4.93% SLVT (3,159)
count, final           70,606 cells, 5.42% SLVT (3,828), see below
four-state check       pass on RTL and on the final netlist
pulse check            pass without delays; narrowest core low pulse 376.0 ps at SS
clock report           every domain within 350 ps and 80 ps in every mode
scan shift             24 chains of 315 to 513 flops, 6,840 bits compared, pass
=====================  ============================================================

The count that make signoff runs on final.odb read place.odb instead. The
recursive make inherited the exported CHECK_DB of place.odb, which the
command line's CHECK_STAGE=final did not replace, so it printed the placed
figures under the final names:

::

    FIGURE slvt_pct_final 4.93
    ok SLVT share 4.93% (3159 of 64085 cells), limit 28%

Commit d55a1e2 names final.odb on that command line, and make count now
prints the database that it read. Run with the environment of make signoff
on run 29's build folder, it reads the final database:

::

    FIGURE placed_instances_final 70606
    FIGURE slvt_pct_final 5.42
    ok SLVT share 5.42% (3828 of 70606 cells), limit 28%

The clock report gives the following figures (extracted parasitics, from
the pin of the clock that drives the domain in that mode to the earliest
and latest sink).

=======  =======  ==================  ==================  ===========
Domain   Mode     Insertion SS (ps)   Insertion FF (ps)   Skew SS/FF
=======  =======  ==================  ==================  ===========
rx       func     258.1 to 308.1      158.4 to 201.9      50.0/43.4
core     func     247.3 to 302.0      156.8 to 204.7      54.6/47.9
apb      func     174.0 to 186.0      108.4 to 121.4      12.0/13.0
rx       shift    262.2 to 312.2      171.8 to 215.3      50.0/43.4
core     shift    272.7 to 327.4      177.6 to 225.5      54.6/47.9
apb      shift    215.8 to 227.8      140.6 to 153.6      12.0/13.0
=======  =======  ==================  ==================  ===========

Core in shift at SS has 22.6 ps of insertion margin (339.0 ps in run 26),
and the core skew at SS is 54.6 ps (65.3 ps in run 26). The rx skew rose
from 33.8 to 50.0 ps at SS, within the 80 ps limit.

8. Views
--------

`make views` at commit 71f40e2 in the same build folder wrote every
hand-off view, and each passed its load check (integration notes, section
8). The models read the block's port slacks within 0.36 ps, and output hold
at the top within 0.36 ps of the block's.

9. Release run
--------------

`signoff run signoff/rocroi_ffd.toml --release --out build/so_release -j 8`
ran on the same build folder at commit fa8fb0b, which holds the figures of
section 6 in runs/signoff.csv, from 04:01 to 05:30, beside the own checks,
the views and a CI run. It passed with nothing open:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 5246 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rocroi_ffd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

10. What is open
----------------

* Mutants 19 and 30 are counted as survivors by the command, and proved
  equivalent by `make formal` (commit c43e5ee).
* Mutant 100's check stops core_clk, outside the specified clock, because
  the specified clocks never fill the tile FIFO.
* The bench runs take 98 s in all in this sign-off run, against the 40 s
  aim.
* Hold at FF has 2.1 ps of margin in sign-off.
* The flow's stages read the SPEF once for both corners, so their hold at
  FF is not sign-off's.
* Run 29 was not built by one uninterrupted make: the stop of the session
  ended its first make in the sign-off command, and the second make found
  every stage up to date.
