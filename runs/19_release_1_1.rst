.. ----------------------------------------------------------------------------
.. 19_release_1_1.rst : run 19, release 1.1 from an empty build folder
.. ----------------------------------------------------------------------------

======================================================
Run 19: release 1.1 from an empty build folder
======================================================

1. Run
------

@@RUN@@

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

@@INCREMENTAL@@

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
