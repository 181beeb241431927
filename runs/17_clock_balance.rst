.. ----------------------------------------------------------------------------
.. 17_clock_balance.rst : run 17, registers on branch nets in the clock balance
.. ----------------------------------------------------------------------------

=====================================================
Run 17: a register on a branch net, and the core skew
=====================================================

1. Run
------

Run 17 is `make signoff THREADS=4 BACKEND_THREADS=8` in a clean clone of
commit edfb990. Its build folder took run 16's stages up to placement: the
stage fingerprints are taken over the content of each stage's inputs, and
those inputs are the same in both commits, so make starts at the clock
trees. The only change against run 16 is the clock balance
(flow/clock_balance.tcl).

2. Diagnosis
------------

The clock script on run 16's routed database reads 89.3 ps of core skew at
SS in every mode, over the 80 ps target (run 13: 73.3 ps). Every core sink
was listed with its arrival and the chain of buffers above it (func, SS,
the clock script's extraction):

* The earliest sink is the history register
  `u_core_path.gen_stream[0].u_history.gen_bank[0].u_bank.write_data_q[59]_reg`
  at 285.7 ps. The next are the SRAM clock pins at 315.8 to 319.9 ps, which
  lead their registers by design, and then the registers from 321.5 ps. The
  latest is 374.9 ps, so without this one register the core skew would be
  59.1 ps.
* The register hangs on `clknet_4_1__leaf_core_domain_clk_regs`, a branch
  net one level above the leaves, which drives nine leaf buffers, one dummy
  load of the builder and this register. It is therefore two stages early.
* The same holds at placement: on run 16's tree database the register
  reads 292.3 ps and the next sink 322.8 ps.

The balance measures each net by the latest sink below it and delays a whole
net that is early by at least a stage. The branch net's latest sink sits at
the late edge, so the balance went down into its leaves and never saw the
register beside them. In rounds 2 to 4 of run 16 the core's earliest sink
stayed at 293.3 ps.

3. Fix
------

Each round now also lists the registers that hang on a net which drives
other clock cells as well, and that are early by at least one stage. Each of
them gets one balance buffer a stage between it and its net, placed beside
it. From then on it stands on a leaf net of its own, which the later rounds
measure and delay like any other. A subtree that is early as a whole is
delayed as one, and its registers are not listed.

4. Result at the tree stage
---------------------------

The following table compares the two tree databases with the clock script
(func mode, placement estimate; `CLOCK_DB` set to each run's cts.odb).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - Registers on branch nets given buffers
     - none (no such step)
     - 1 (2 buffers)
   * - Core earliest sink after balance round 4 (balance note)
     - 293.3 ps
     - 335.0 ps
   * - Core skew at SS, all sinks
     - 72.2 ps
     - 41.6 ps
   * - Core skew at SS, registers only
     - 72.2 ps
     - 30.8 ps
   * - Core skew at FF, all sinks
     - 51.3 ps
     - 42.5 ps
   * - Core insertion at SS
     - 364.4 ps
     - 364.4 ps
   * - rx skew at SS
     - 31.2 ps
     - 31.2 ps
   * - Setup and hold after the tree's repair (SS, FF)
     - +7.5 ps, -0.3 ps
     - +7.5 ps, +2.8 ps

The insertion is not changed, since the late edge is not touched.

5. Global route
---------------

The global route stage ends with setup and hold met, as in run 16.

.. list-table::
   :header-rows: 1

   * - Figure (global route stage log)
     - Run 16
     - Run 17
   * - Global route time, overflow
     - 259 s, 0
     - 339 s, 0
   * - Setup at SS before the first repair
     - -164.7 ps
     - -182.0 ps
   * - Setup at SS before the second and third rounds
     - -157.9 ps, -18.2 ps
     - -111.5 ps, +5.0 ps (no third round)
   * - Setup at SS, hold at FF at the end of the stage
     - +5.9 ps, +5.0 ps
     - +5.0 ps, +4.9 ps
   * - Repair time
     - 881 s
     - 800 s

6. Threshold swaps on the routed database
-----------------------------------------

Run 16's repair on the routed database (eco.tcl, run 16) read -21.3 ps of
setup at SS on its extraction before the repair. The repair estimated +1.8 ps
after its sizing and hold buffers, and the full reroute then gave -33.5 ps.
The worst path runs from a history register to the pop record register
through 26 cells, one of them a hold buffer that the repair put in with
10 ps of setup margin.

A full reroute after each repair makes each repair a guess. The three
threshold flavours of an ASAP7 cell share one abstract: the kit's LEFs
differ only in the implant layer of the blockage (RVTN and RVTP against
SLVTN and SLVTP, for instance). A threshold swap therefore leaves every
wire valid, and the extraction of the last reroute still holds after it.
flow/eco_vt.tcl is a stage between the fix stage and finish that repairs
setup by threshold swaps only (`repair_timing -sequence vt_swap`, margin
10 ps), routes nothing, and reads the extraction again for its figures.
It stops, and writes no database, if any change is not a swap within one
footprint.

The following table gives the stage on run 16's repaired database
(eco.odb and its extraction), run by hand in place of the fix stage.

.. list-table::
   :header-rows: 1

   * - Figure (stage log)
     - Before
     - After
   * - Setup at SS
     - -33.5 ps
     - -5.9 ps
   * - Hold at FF
     - -2.6 ps
     - -2.6 ps
   * - Swaps, time
     - 
     - 93 swaps, 63 s
   * - Pins over the slew limit (flow extraction)
     - 1
     - 1

The remaining -5.9 ps ends at a correlator register whose path has no cell
left to swap. `make eco-vt-case` runs the stage with size-ups allowed
(`ECO_VT_SEQUENCE=sizeup,vt_swap`). On the same database, the stage then
stopped on its footprint check (for example, fanout5461 changed from
BUFx3_ASAP7_75t_SL to BUFx4f_ASAP7_75t_SL) and wrote no database.

Run 16's fix stage then ended at -18.4 ps, and the stage took that database
to -10.5 ps with 70 swaps. The path left over runs from a column buffer's
read data register to the projection builder's partial sum, through an
AND4x2 with 233.5 ps of delay behind a pin at 348 ps of slew. Its capture
register was SDFHx1_ASAP7_75t_L, whose setup time is 17.2 ps at SS against
12.9 ps for the SLVT flavour, and the resizer swaps only the cells along a
path. The stage now also gives the capture registers of the endpoints still
inside its margin the SLVT flavour, and undoes those swaps if hold at FF gets
worse below zero. On the same database it then ended at -6.3 ps, with 13
register swaps and hold at FF at +3.9 ps.

7. Fix stage after run 16's sign-off
------------------------------------

Run 16's sign-off found two more misses that the fix stage can reach before
its reroute.

* One pin over the slew limit (_079684_/A, 347.7 ps at SS). The first repair
  leaves each net within 80% of the limit, but its reroute moved this one
  over, and the fix stage did not repair slew. It now repairs slew and
  capacitance with the first repair's 20% margin ahead of its setup repair.
* Clock slew of 66.3 ps at TT on five core controller flops, against 60 ps.
  The controller flops sit on the raw clock, on the net of the core_clk pin
  buffer, which stands at the pin (x = 212.8 um on the north edge) 64.6 um
  from the controller. The fix stage now gives the registers of a pin
  buffer's net a repeater of their own beside them when they stand more
  than 20 um from it. The root gate stays on the pin net, so the insertion
  of the tree does not change.

On run 17's repaired database the repeater step placed one BUFx16f beside
the five core controller flops (trial session on eco.odb) and none on the
rx and APB pin nets.

8. Repair stages and sign-off of run 17
---------------------------------------

The stages after detailed route ran in the clean clone as the commits above
landed: the repair stage on commit edfb990, the fix stage (with the slew
repair and the raw clock repeater) on commit ef35b35, the threshold stage
and finish on commit b1e38a2, and `make signoff SIGNOFF_FLAGS=--record`
from there. The following table gives each stage's own extraction.

.. list-table::
   :header-rows: 1

   * - Stage (stage log)
     - Setup at SS
     - Hold at FF
     - Pins over the slew limit
     - Notes
   * - detailed route
     - -14.8 ps
     - -20.4 ps
     - 
     - 3,591 s, 0 router violations
   * - repair, after its reroute
     - -18.0 ps (estimate +0.2 ps)
     - -2.5 ps
     - 1
     - 77 nets split (152 buffers), 112 nets repaired for slew, 54 hold buffers, 3,006 instances changed, reroute 4,642 s
   * - fix stage, after its reroute
     - -23.5 ps
     - +8.7 ps
     - 2
     - one raw clock repeater, 38 nets repaired for slew (50 buffers), 26 cells sized, 270 hold buffers, reroute 3,997 s
   * - threshold stage
     - +2.1 ps
     - +5.2 ps
     - 2
     - 70 swaps, 4 of them capture registers, no reroute

Each reroute again moved setup by 5 to 18 ps against the repair's estimate,
and the threshold stage, which routes nothing, took the last 25.6 ps back.

The sign-off command on run 17's final database found the following (report
lines):

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail opens: 173 of 72802 nets open: _000061_ (wire7575/A on M1 at 268.038 47.286 um
           does not reach _075867_/A), ...
   FAIL  parasitics   0 of 3 items passed
           fail SS: 173 of 72647 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  electrical   10 of 19 items passed
           fail slew/func/SS: 2 pins over; worst fanout7785/A 0.3756 ns (at most 0.32),
           gen_stream[1].u_col_buffer.commit_reg/D 0.321 ns (at most 0.32)
   PASS  slack        63 of 63 items passed
   FAIL  clocks       24 of 27 items passed
           fail slew/func/TT: 75.765 ps (at most 60),
           u_rx_path.gen_stream[0].u_stream_acc.word_data[14]_reg/CLK; 6 of 11680 pins over

The controller flops are no longer over the clock slew limit. The six
pins that are over sit on clock_split_5_net, a leaf of 15 registers behind
a split buffer that the balance swapped to its slow twin (BUFx16f_ASAP7_75t_L),
and this net keeps its wire in both databases. The balance judges delay
alone and not the slew that a slower twin gives. (Correction: the twin does
not set these pins' slew. The driver's output is at 14.6 ps at TT, and the
branch wire to the six pins, 25 um away on M2 to M4, takes them to 75 ps;
run 18's record, section 2.)

The sign-off run was stopped after power (2,064 s), before macros,
gatesim, routing, DRC, rtl, IR drop and mutants, since its database was
known to be open. Its verdict therefore is not on record.

The 173 open nets are the nets of the cells that the threshold stage
swapped. In the fix-stage database the four nets named first have their
wires, and in the threshold stage's database they have none. The resizer
makes its swaps through its incremental global route, which takes the
detailed wires off every net of a swapped cell. The threshold stage's own
timing had read the last extraction again and so could not see it, and its
footprint check looks at masters, not at wires. The slack item passes
because the sign-off extraction gives those nets no wire at all, so it
says nothing about the routed design.

Fix (commit 3269026): the swaps are chosen in a planning session, which
writes them to a list and exits, and the stage makes them with plain master
swaps on a freshly read fix-stage database, outside the resizer. It now
fails if any net of a swapped cell has lost its wire. On run 17's fix-stage
database (by hand, same build) the corrected stage made the same 70 swaps,
left no net without its wire (the four nets above keep theirs in the new
database), and read +2.1 ps of setup at SS and +5.2 ps of hold at FF, as
before. With size-ups allowed (`ECO_VT_SEQUENCE=sizeup,vt_swap`, the
spoiled case) the corrected stage stopped on 32 faults, for example
_094598_ changed from AND2x2_ASAP7_75t_R to AND2x4_ASAP7_75t_SL, and wrote
no database. Finish, sign-off and the own checks have not run on that database,
so run 17 has no valid sign-off. The two slew pins remain, and the
threshold stage does not repair slew. (Correction: they do not come out of
the fix stage's reroute. fanout7785/A read 348.2 ps and commit_reg/D 317.5
ps on the repair stage's extraction already, and the fix stage's slew
repair left both; run 18's record, section 2, gives the cause.)

The clock script ran on run 17's final database (func figures at SS,
extracted parasitics): core skew 52.5 ps (run 16: 89.3 ps) and 55.2 ps at
FF, core insertion 355.1 ps (run 16: 374.9 ps) and 398.5 ps in shift, rx
insertion 315.0 and 344.8 ps, 11 items over their limits (run 16: 17).
On the corrected threshold stage's database, whose clock leaf nets keep
their wires, the clock script gives the same figures within 0.1 ps (core
398.6 ps in shift, rx 315.1 ps), so the clock figures of the specification
and the integration notes stand for it.
