.. ----------------------------------------------------------------------------
.. 19_release_1_1.rst : run 19, release 1.1 from an empty build folder
.. ----------------------------------------------------------------------------

======================================================
Run 19: release 1.1 from an empty build folder
======================================================

1. Run
------

Run 19 is the first run since release 1.0 to start from an empty build
folder. `make route` ran in a clean clone of commit 7edc7f0 (the pinned
thread counts: four threads for synthesis and placement, eight for the
back end) from synthesis to the first detailed route. The clone then moved
to the later commits, whose changes lie in the repair stages, the own checks
and the documents. make's fingerprints, which hash the content of every
stage's inputs, showed every stage up to the detailed route unchanged, and
it ran none of them again.

The repair stages first ran with only the broken routes taken off
(section 3). They failed, so the release run took a copy of the build
folder at route.odb and ran `make signoff ECO_REROUTE=all
SIGNOFF_FLAGS=--record` at commit a6367b9, which routes the whole block
again in each repair stage as release 1.0 did. That make was started
without `SIGNOFF_FLAGS`, and was stopped and started again with it as it
reached the sign-off command, with every stage up to date. Release 1.1 is
commit a6367b9 with that command and this run's database.

2. Shift timing through the clock gates
---------------------------------------

In run 18's sign-off the 1,671 core registers below the correlator's clock
gate and its 56 copies had no clock in shift, so neither sign-off nor the
clock script timed them there. The smallest case (tests/cases/icg_shift: one
launch register, one ICGx1 whose test enable is scan_en, one SDFHx1 behind
it) gives the following rising clock arrival at the gated register and hold
slack of the path into it, in OpenSTA with the kit's SS and FF Liberty.

=======================================  =============  ==============  =============  ==============
Setting                                  Arrival SS     Hold SS (ps)    Arrival FF     Hold FF (ps)
                                         (ps)                           (ps)
=======================================  =============  ==============  =============  ==============
test enable held at 1 (shift SDC)        none           none            none           none
functional enable held at 1              none           none            none           none
both enables free                        15.5           33.2            7.9            15.5
test enable held at 0                    15.5           33.2            7.9            15.5
scan_en held at 1 on the register and    15.5           33.2            7.9            15.5
the mux logic, gate's test enable free
=======================================  =============  ==============  =============  ==============

`report_edges -from u_gate/CLK -to u_gate/GCLK` with the test enable held
at 1 shows why. The cell has three arcs from CLK to GCLK: an unconditional
one with a rising and a falling edge, and two conditional ones, for
`ENA + !ENA*SE` and `!ENA*!SE`, with a falling edge only. When case analysis
makes one condition true, the timer takes that arc and disables the
unconditional one ("Disabled by constant"), so only the falling edge passes
and a rising-edge register behind the gate is unclocked. The constraints and
the netlist are as the design needs them (the gate must be open in shift),
so the cause is the timer's treatment of the cell's conditional arcs. It is
listed in signoff/pending under shift_timing, with a reason that starts
with 'tool:'.

The project's stand-in is `make shift-timing` (flow/shift_timing.tcl), which
`make signoff` runs after the sign-off command. For SS and FF in turn it
reads the final database, sign-off's extraction of that corner and
constraints/shift.sdc, counts the register and macro clock pins without a
rising clock arrival, then moves the case analysis of scan_en from the port
to the pins that it reaches through buffers and inverters
(constraints/shift_gate_enables.tcl: every scan enable and the clock-mux
select logic, 11,617 pins), leaves the 57 gates' test enables free, and
times every path. It fails on a register without a clock, a negative
setup or hold slack, or a missing input. `make shift-timing-case` keeps the
case analysis on the gates and must fail. The clock script now measures
shift in the same way, counts all 7,727 core sinks there, and fails on a
sink without a clock (`make clock-report-case` keeps the case on the gates
and must fail; on run 19's tree database it reported 1,671 core sinks
without a clock at SS and at FF).

@@SHIFT_RESULTS@@

3. Routing only what a repair changed
-------------------------------------

Up to run 18 each repair stage on the routed database took off every
signal wire and routed the block again, because routing only the changed
nets had stopped the router in run 07 on a broken connection of apb_psel,
whose pins were unchanged. A route breaks without a change of the net's pins
when one of its instances moves, turns or takes a master of another
footprint: the wire stays where the old pin was. Taking off only the nets
whose pins changed leaves those routes broken. Run 07's database is not
kept, so the instance on apb_psel that changed then cannot be shown. In
run 19 apb_psel's only load, the port buffer input5222, was not changed by
the repair, and its guides after the incremental global route are those of
the first route.

flow/eco_routes.tcl now compares the block before and after each repair and
takes off the routes of new nets, of nets whose pins changed, and of nets on
an instance that is new, moved, turned or resized. A threshold swap keeps its
footprint, and its nets keep their routes. On run 19's first repair
(3,006 changed instances) that is 5,864 of 72,326 nets: 2,961 new, 2,788 with
changed pins, 83 on a changed instance and 32 that the repair had left
without a wire. The incremental global route left the guides of 292 of them
as they were (74 on a changed instance, 186 with changed pins, 32 without a
wire), since it reroutes a net only where a pin moves to another gcell.
Those nets need their wires taken off as much as the others.

The detailed router then failed twice on the kept routes:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Router
     - Cause
   * - extraction in the stage's session, all guides kept (8 threads)
     - 856,464 violations at 30% of the first pass, then a crash (signal 11)
     - the extraction drops the router's patches from every wire in memory
   * - extraction apart, kept nets' guides cleared (8 threads)
     - 24,351 vertical track wires (328,235 when every net has guides), 9,797
       violations after the first pass and 737 after the second, then DRT-1231
     - a kept net that the router rips up in a repair pass has no guides:
       DRT-1231 at apb_core_status[25]_reg/D and
       gen_stream[2].u_col_buffer.read_data[42]_reg/D
   * - extraction apart, all guides kept (4 threads)
     - every net in track assignment, 8,540 violations after the first pass
       and 689 after the second, then DRT-1231 after 1,448 s
     - the same two pins

The first repair stage now extracts its input in a session of its own
(flow/extract.tcl), and every net keeps its guides. A route that stops on
DRT-1231 has that net's wire taken off and runs again, up to three times.
That retry is untested: in the third attempt the script found no pin in the
router's message, so it stopped, and its pattern now reads the message in
any form.
With every net in track assignment, the incremental route took as long as
a full one. The release run therefore routed the whole block again in both
repair stages (ECO_REROUTE=all, now the default). The following table gives
its figures, with the repair's own estimate before the reroute (extracted
parasitics on the nets that it left, its estimates on the rest).

=====================  ========  ========  ========  ========  =========  =========
Stage                  Nets      Router    Setup SS  Setup SS  Setup SS   Hold FF
                       rerouted  (s)       input     repaired  after      after
                                           (ps)      (ps)      (ps)       (ps)
=====================  ========  ========  ========  ========  =========  =========
first repair (eco)     72,326    1,513     -14.8     +0.2      -20.5      -1.9
fix stage (eco_fix)    72,640    1,503     -20.5     +10.5     -12.0      +5.4
threshold stage        none      none      -12.0     +10.3     +10.3      +3.1
=====================  ========  ========  ========  ========  =========  =========

Both reroutes ended with no router violation and no net without a wire. As
in runs 16 to 18, each moved setup at SS by about 21 ps against the
repair's estimate (-20.7 and -22.5 ps), and the threshold stage won it
back with 74 swaps (6 of them registers).

4. Stage times
--------------

@@STAGE_TIMES@@

5. Sign-off
-----------

@@SIGNOFF@@

6. Own checks
-------------

@@OWN@@

7. What is open
---------------

@@OPEN@@
