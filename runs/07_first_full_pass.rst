.. ----------------------------------------------------------------------------
.. 07_first_full_pass.rst : first routed pass of the current RTL and its sign-off
.. ----------------------------------------------------------------------------

=====================================================
Runs 07 to 09: first full pass, its repair and rerun
=====================================================

Run 07 took the run-03 placement of the committed RTL (LANES = 4) through
the clock trees, global and detailed routing, fill and GDS, and through the
whole sign-off command. Run 08 is run 07's routed database after the
scripted repair of eco.tcl, filled, streamed and signed off again. Run 09
repeats that repair with the database written before its extraction. Detailed
routing ran at 14 threads in run 07, at 4 in run 08's repair and at 12 in
run 09's, and the other stages at 4 to 8. Routes repeat only at the same
thread count, so run 09 is rebuilt with `make route BACKEND_THREADS=14`
and then `make finish BACKEND_THREADS=12`.

Clock trees
===========

Run 06 had stopped at its cap of 6,599 hold buffers, most of them at SRAM
inputs, which need 50 ps of hold. In run 07 each SRAM clock pin gets a
BUFx4 of its own beside it, fed from the tree net whose buffer stands
nearest among those that lead the pin's leaf by 100 to 180 ps at SS, below
the same clock gate or mux. Two earlier trials failed in instructive ways.
Hanging the macro pin directly on an ancestor of its leaf put 311 ps of
wire on the pin (the ancestor stood 127 um away), and the macro pin's
25 fF slowed the other branches of that net by up to 90 ps, so that
neighbouring scan flops missed hold by 256 ps.

The following table compares the tree step of run 06 with run 07 and with
a trial tree of BUFx12 and BUFx16f only, without level balancing, in
clusters of 30 within 50 um.

=========================  ==============  ==============  ==============
After the tree             Run 06          Run 07          Trial tree
=========================  ==============  ==============  ==============
hold buffers               6,599 (cap)     4,183           3,895
setup WNS at SS            not read        +3.1 ps         +2.8 ps
hold WNS at SS / FF        -59.6 ps        +9.5 / +6.4 ps  +11.2 / +7.4 ps
core insertion / skew, SS  not read        488 / 157 ps    510 / 125 ps
rx insertion / skew, SS    not read        456 / 93 ps     451 / 139 ps
=========================  ==============  ==============  ==============

Insertion and skew come from the clock script on placement parasitics, in
func mode, with the SRAM clock pins counted. The trial tree was not better
on the whole and was dropped. The registers' own skew is printed beside
the figure, since the SRAMs lead them by design.

Global and detailed route
=========================

Global route took 421 s and left no overflow. On its parasitics setup at
SS read -317.3 ps and hold at FF -68.9 ps before repair. The repair added
326 hold buffers, and after the legalizer's incremental route setup read
-158.3 ps (TNS -10,487 ps) and hold at FF -87.8 ps, beyond the script's
floor of 10% of the period. The database was routed anyway as the measured
first pass, which is what `ROUTE_SETUP_FLOOR_PS = -200` now sets in
backend.mk. Detailed route took 963 s and ended with no violation. Fill
added 416,909 filler cells.

Two other readings of the same global route are worth keeping. Timing
estimated from the written guide file, in a session of its own, read only
-10.7 ps, and the extracted routed database -151.5 ps, so the guide file
does not stand in for the in-session routes. A trial that opened the
incremental router ahead of the repair, in two rounds, read -299.0 and
then -273.5 ps, and was dropped.

Sign-off of run 07
==================

The full run took 54 minutes at six jobs. The following table gives its
result by check.

==============  ======  ====================================================
Check           Result  Figure
==============  ======  ====================================================
lock, size      pass
structure       pass    the listed constant outputs and unread inputs only
placement       pass
design, bench   pass    13 of 13 runs, 44 s of simulation
crossings       pass    15 items
equiv           pass    compared with scan_en = 0
grid, ir        pass    static drop within 3% per rail, ideal supplies on
                        the M7 pins
lvs             pass    ASAP7 has no LVS deck, so the metal was traced to
                        the cells' pins
parasitics      pass
electrical      fail    249 pins over 320 ps of slew at SS, worst 592 ps
slack           open    setup -151.5 ps at SS (275 endpoints); hold -45.1 ps
                        in func and -78.3 ps in shift at FF; scan_out
                        -4.57 ns in capture
corners         pass
coverage        pass
macros, power   pass    125.5 mW on the workload
routing         pass    the pending row for routing was stale
clocks          fail    rx_clk port-register skew 105 ps (limit 83 ps);
                        clock slew 293 ps at 29 register clock pins at TT
constrained     pass
exceptions      fail    not valid: capture.sdc was edited while the run
                        read it
sdc, rtl, drc   pass    DRC on 80 of 400 windows, stock-block rules only
gatesim         fail    test=config on the final netlist
mutants         pass    26 of 30 and 17 of 20
record          error   no runs/signoff.csv yet
==============  ======  ====================================================

The setup misses lie in the projection builder (143 endpoints) and the
correlator (78). The worst path runs from the stream select register
through 200 um of wire to the four column buffers' read data and an adder.
Its SDFHx1 driver carries 29 fF at 282 ps of slew, and two wire stages
take 133 and 128 ps. The scan swap leaves every flop at SDFHx1, and the
flow's repair may not size scan flops. The scan_out miss in capture was a
fault of the capture constraints, which bounded the chain tails by one core
period against the port's 5 ns output delay. The test=config failure
comes from the bench's shift-mode check, which expects the core domain to
keep running on scan_clk, as the RTL does, while the netlist's chains
shift instead.

Repair on the routed database
=============================

eco.tcl extracts the routed database and adds the shift-mode port budgets
to the flow's constraints, which time the functional ports only against
their own clocks. It repairs slew, then setup by sizing and threshold
swaps (scan flops may now grow past SDFHx1), then hold with delay cells,
legalizes only the new and resized cells, and routes every signal net
again from the updated guides. Two shortcuts failed first: routing only
the changed nets stopped the router on a broken connection of an untouched
net (apb_psel), and rebuffering on the routed database stopped with
RSZ-0074. The repair changed 1,018 instances. Detailed routing took 55
minutes at four threads and ended with no violation. On its own
extraction setup at SS went from -151.5 to -107.7 ps, and hold at FF from
-74.2 to -1.9 ps.

Sign-off of run 08
==================

The full run took 60 minutes at six jobs on commit 522a349, with
`--record`. The following table gives the checks that changed from run 07.

==============  ======  ====================================================
Check           Result  Figure
==============  ======  ====================================================
slack           open    setup -107.7 ps at SS (229 endpoints, TNS -6.0 ns);
                        hold -2.7 ps in func and shift, -4.2 ps in capture,
                        at FF; scan_out in capture met
electrical      open    99 pins over 320 ps of slew at SS, worst 482 ps
clocks          open    rx_clk port-register skew 104 ps; clock slew 296 ps
                        at 29 register clock pins at TT
exceptions      pass
gatesim         open    test=config on the final netlist, bench of run 07
routing         fail    35,264 markers in 20 rules, mostly corner spacing
drc             fail    22,935 markers in 5 rules, mostly V1 enclosure by M2
lvs             pass    after the GDS stream dropped 9 sub-half-width stubs
record          n/a     16 figures written to runs/signoff.csv
==============  ======  ====================================================

The routing and DRC markers are not the router's: eco.tcl extracted
parasitics before it wrote the database, and extraction drops the
router's patches. The script now writes the database first. The first
stream of run 08 lost 9 M2 wire ends, where KLayout's DEF reader joins a
path that ends in a 3-unit stub without extension. def_for_stream.py drops
those stubs, which lie inside the previous segment's extension, and LVS
then passed.

The own checks on run 08 give the following results. The scan shift
simulation passes on the final netlist (24 chains, 11,609 flops, 6,847 bits
compared), and so does the pulse check (two core and two rx pulses per
trigger, one period apart, also in capture after shift). The clock script
fails with 40 items over their limits: core_clk has 491 ps of insertion
and 173 ps of skew at SS in func, 83 ps among the registers alone, and
rx_clk 519 ps and 156 ps. The shift feed takes 152 ps, mux and gate 53 ps,
and the tree 307 ps, against 80, 60 and 210 ps. The count script gives
71,569 instances with 2,558 taps and an SLVT share of 7.4%. The hand-off
views (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the
three mode SDCs) were written from the run-08 database.

Run 09
======

Run 09 repeats run 08's repair with eco.tcl writing the database before
the extraction (detailed route at 12 threads), then fill, GDS and picture
through make. Its own extraction reads the same slack as run 08's, -107.7
ps of setup at SS and -1.9 ps of hold at FF. The first stream of run 09
lost 3 wires, because the stub filter also emptied 3-unit patches that the
router had written as paths of their own. The filter now keeps those, and
KLayout reads them without joining.

Every check that reads the layout then ran on commit a01e1d9 with
`--only size,structure,placement,equiv,crossings,grid,lvs,parasitics,
electrical,slack,corners,macros,power,routing,ir,clocks,constrained,
exceptions,sdc,drc` and `--record`. Routing (0 violations, 0 opens in
70,473 nets), DRC (80 of 400 windows), LVS, power (125.5 mW), IR drop
(1.26% on VDD, 1.17% on VSS) and the other 12 checks pass. Slack, clocks
and electrical stay open with run 08's figures. The scan shift simulation,
the pulse check, the clock script and the hand-off views gave the same
results on run 09 as on run 08.
