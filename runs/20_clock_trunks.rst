.. ----------------------------------------------------------------------------
.. 20_clock_trunks.rst : run 20, clock trunks ahead of the tree builder
.. ----------------------------------------------------------------------------

===================================================
Run 20: scan_clk feed and core_clk trunks with taps
===================================================

1. Run
------

Run 20 builds the clock trunks of the floorplan plan as a stage of their own
(flow/clock_trunks.tcl), which cts.tcl sources once the SRAM clock pins are
off the tree and before the tree builder runs. It was judged at the tree
stage and at global route. Detailed routing was not run, so no figure here
rests on extraction. Every figure is at SS with the flow's derates unless it
says otherwise, and the clock figures are those of the clock script
(flow/clock_report.tcl, run on each cts.odb) on placement parasitics. The
script was started directly, because `make clock-report` then depended on
the final database and set CLOCK_DB itself. The target now takes CLOCK_DB
(`CLOCK_DB=build/rocroi_ffd/cts.odb make clock-report`).

Three passes were made with `THREADS=4 BACKEND_THREADS=4`:

* Run 20a takes run 19's stages up to placement (commit 46b197a, whose
  fingerprints up to placement match) through the tree and global route
  stages of commit cfd1b6d. Run 19's own tree and global route stages on the
  same placement are the reference.
* Run 20b is commit cd29d5d from synthesis: the scan_clk pin level with the
  controllers, a feed of BUFx12f and the clock routing range M5 to M7. The
  pin move gives a new placement (core_clk +24.8 ps placed, against
  +29.3 ps in run 19).
* Run 20c is commit bb35e8f on run 20b's placement: BUFx12f for the trunk
  drivers and for the rx and apb root buffers. A master swap on run 20b's
  tree had given rx 343.1 ps in shift with a BUFx12f root against 350.5 ps
  with BUFx24, and the core 349.2 ps with BUFx12f trunk drivers.

2. Structure
------------

The feed runs from the scan_clk pin buffer along the pin's row to the
column of the three muxes, cut by repeaters into equal steps of at most
100 um. Each core_clk trunk starts at a driver of its own beside controller
A's mux and runs east or west along the strip under the history banks, 3 um
below the banks' halo, with a buffer at equal steps of at most 100 um up to
its farthest tap. The core registers are cut into six slices of 65 um. Each
slice has one tap for its registers and one for its copies of the
correlator's gate, each at the mean x of its sinks on the trunk step that
holds it. The builder gets only the tap nets, the gate copies' nets and the
rx and apb roots (`-clk_nets`), so it neither buffers the trunks again nor
touches the controller feeds, which cts.tcl used to strip after the build.
The following table gives the taps of run 20b.

======  ==========  =========  ===========  ===================
Slice   Tap x (um)  Registers  Gate copies  Trunk buffers above
======  ==========  =========  ===========  ===================
0       38.3        520        none         2
1       100.2       648        none         2
2       165.8       827        37           1
3       228.2       2,019      1            1
4       294.3       1,124      14           2
5       351.4       898        4            2
======  ==========  =========  ===========  ===================

The trunk nets take the rule clock_trunk, which cts.tcl also gives the
builder's nets that drive only clock cells. Its width is doubled only where
a layer's width table holds the double width. ASAP7's tables hold 0.024 um
and then 0.120 um on M4 and M5, and 0.032 um and then 0.160 um on M6 and
M7, so the rule is single width with double spacing on every clock layer.
The picture doc/images/clock_trunks_run20.png shows run 20b's tree database
(`make clock-image`).

3. Trials of the trunks
-----------------------

The trials ran cts.tcl alone on run 19's placement and were read with a
trace of each domain's latest sink (func, SS, before the repair). The
following table gives the core domain's earliest and latest sink.

=====  ========================================================  ===============
Trial  Change                                                    core (ps)
=====  ========================================================  ===============
r19    the builder's one tree from a BUFx24 beside the mux       323.5 to 364.3
t1     trunks from the mux's BUFx24, one tap a slice             293.6 to 354.0
t2     a driver for each trunk, tree roots held in place         297.1 to 351.8
t3     gate copies on one tap of their own, BUFx16f trunks       287.3 to 344.6
t4     one gate tap a slice, macros fed three levels up          272.1 to 318.2
t6     as t4, three levels only for the macros under a tap       272.4 to 318.2
=====  ========================================================  ===============

The trials found the following causes.

* The builder treats the driver of every net that it is given like a clock
  gate and moves it to the middle of the net's sinks. In t1 the apb root
  buffer went 95 um from its mux (apb insertion 231.9 to 281.3 ps) and the
  taps left the trunk. The tree roots are now held in place (LOCKED) while
  the builder runs.
* With gate copies and registers on one tap, the builder puts the gates on
  the tap and the registers behind a buffer of its own, one stage (29 ps)
  more for every register of the slice. One tap for all 57 gates (t3) gave
  them a tree of three levels across the core, 344.6 ps. A gate tap for
  each slice (t4) took the core's latest sink to 318.2 ps.
* A macro clock buffer (BUFx4 driving 25 fF) takes about 85 ps. Fed two
  levels above its leaf in the shallower slice trees, a history bank's clock
  came after every register of its slice (351.8 ps in t2). Macros under a
  tap are now fed three levels up, and the rx macros stay at two.
* A single root buffer for both trunks spent 44 ps on its 220 um of wire
  (t1). Each trunk now has a driver of its own.
* Without `-clk_nets` the builder buffers the trunks again. With it, the
  gate copies' nets get a tree only when they are listed, so they are.

4. Feed
-------

The feed of run 19 (two BUFx16f repeaters, 228 um from the pin at
y = 15.6 um) reads 118.6 ps at the mux inputs. The stages of run 20a's feed
(BUFx24 repeaters) in shift:

=================================  ============  ===========
Point                              Arrival (ps)  Slew (ps)
=================================  ============  ===========
pin buffer input                   10.7          26.0
first repeater input (76 um)       45.2          38.9
second repeater input (75 um)      86.4          38.0
mux inputs (77 um)                 127.6         38.5
=================================  ============  ===========

Each step costs about 12 ps of wire and 25 to 30 ps of buffer on the
placement estimate, which models every clock wire as single-width M5
(19 ohm/um). Master swaps on that feed, each estimated again, gave the
following figures.

==================  ====================  ==========
Pin buffer          Repeaters             Feed (ps)
==================  ====================  ==========
BUFx16f             BUFx24 (run 20a)      127.7
BUFx16f             BUFx16f (run 19)      118.5
BUFx16f             BUFx12f               114.1
BUFx12f             BUFx12f               112.4
==================  ====================  ==========

The largest buffers are the slowest here, because their larger internal
stages cost more than their drive saves on 76 um of wire. Run 20b uses
BUFx12f and places the pin level with the controllers (y = 49.02 um), which
shortens the feed from 228 to 196 um, cut into two steps by one repeater.
On run 20b's tree one repeater gives 93.0 ps, two give 102.4 ps.

5. Results
----------

In run 20c every domain meets 350 ps of insertion and 80 ps of skew in
func, shift and capture at SS and FF, the core in shift by 0.8 ps. The
clock script still lists the budget's split at SS: the tree below the mux
at 224.2 ps (core) and 223.5 ps (rx) against 210 ps, and the feed at
92.5 ps against 80 ps. The clock script's lines for the core in shift, run 19 and run 20c:

.. code-block:: text

   DOMAIN  core     shift   SS  scan_clk    7727      371.1      412.7       41.6     OVER
   SPLIT   core     shift   SS         118.6           25.4        268.8     OVER

   DOMAIN  core     shift   SS  scan_clk    7727      294.5      349.2       54.7       ok
   SPLIT   core     shift   SS          92.5           32.5        224.2     OVER

The following table gives insertion delay (latest sink) in ps.

======  =======  ===============  ===============  ===============  ===============
Domain  Mode     Run 19 SS / FF   Run 20a SS / FF  Run 20b SS / FF  Run 20c SS / FF
======  =======  ===============  ===============  ===============  ===============
core    func     364.4 / 257.0    318.5 / 223.2    326.7 / 226.0    326.2 / 225.1
core    shift    412.7 / 291.5    366.9 / 257.7    350.7 / 244.0    349.2 / 242.6
core    capture  364.4 / 257.0    318.5 / 223.2    326.7 / 226.0    326.2 / 225.1
rx      func     319.9 / 213.8    318.8 / 214.8    341.7 / 227.9    334.3 / 222.7
rx      shift    353.4 / 251.6    352.1 / 252.4    350.5 / 248.7    342.5 / 242.8
rx      capture  319.9 / 213.8    318.8 / 214.8    341.7 / 227.9    334.3 / 222.7
apb     func     231.8 / 158.7    231.8 / 158.7    233.8 / 159.6    229.1 / 155.3
apb     shift    310.1 / 218.2    310.0 / 218.1    288.5 / 202.6    283.2 / 197.8
apb     capture  310.1 / 218.2    310.0 / 218.1    288.5 / 202.6    283.2 / 197.8
======  =======  ===============  ===============  ===============  ===============

Skew is the same in every mode of a domain. The following table gives it
over all sinks, in ps.

======  ===============  ===============  ===============  ===============
Domain  Run 19 SS / FF   Run 20a SS / FF  Run 20b SS / FF  Run 20c SS / FF
======  ===============  ===============  ===============  ===============
core    41.6 / 42.5      46.3 / 43.4      53.9 / 46.4      54.7 / 47.1
rx      31.2 / 28.8      30.4 / 29.4      28.1 / 37.8      28.1 / 37.8
apb     13.7 / 12.5      13.7 / 12.5      17.8 / 12.9      17.8 / 12.9
======  ===============  ===============  ===============  ===============

The following table splits the shift insertion into the feed, the mux and
gate, and the tree below the mux, in ps at SS and FF.

======  ========================  ========================  ========================  ========================
Domain  Run 19                    Run 20a                   Run 20b                   Run 20c
======  ========================  ========================  ========================  ========================
core    118.6 / 25.4 / 268.8 SS   118.5 / 31.4 / 217.0 SS   93.0 / 32.5 / 225.2 SS    92.5 / 32.5 / 224.2 SS
        85.4 / 15.1 / 191.0 FF    85.3 / 18.6 / 153.8 FF    68.0 / 19.0 / 157.0 FF    67.6 / 19.0 / 155.9 FF
rx      118.6 / 26.2 / 208.6 SS   118.4 / 25.4 / 208.3 SS   93.0 / 26.7 / 230.8 SS    92.5 / 26.4 / 223.5 SS
        85.4 / 15.5 / 150.7 FF    85.3 / 15.1 / 152.0 FF    68.0 / 15.7 / 165.0 FF    67.6 / 15.5 / 159.7 FF
======  ========================  ========================  ========================  ========================

The stage figures (stage logs) follow, in ps and seconds.

=======================================  ===============  ===============  ===============  ===============
Figure                                   Run 19           Run 20a          Run 20b          Run 20c
=======================================  ===============  ===============  ===============  ===============
setup SS / hold FF after the tree        +7.5 / +2.8      +11.6 / +3.1     +5.2 / +4.4      +0.5 / +4.9
global route overflow                    0                0                0                0
setup SS / hold FF before the repair     -182.0 / -9.1    -209.8 / -33.7   -202.7 / -13.9   -168.5 / -43.5
setup SS / hold FF, end of global route  +5.0 / +4.9      +5.0 / +5.0      +4.2 / +3.0      +4.6 / +5.0
global route and repair time             269, 641         183, 578         987, 1141        434, 1252
=======================================  ===============  ===============  ===============  ===============

Run 19's stages ran at eight threads and run 20's at four, beside other
runs, so the times are not comparable. In run 20b the reroute after the
first repair read -92.8 ps of hold at FF (run 20a: -16.1 ps), which the
second repair mended.

At global route the trunks of run 20a ran along the strip on M4, since the
router's clock range (M4 to M7) holds every net that drives only clock
cells and there is no range for single nets. With the range at M5 to M7
(run 20b) their runs take M6, as the following guide lengths show (um, from
the global route database).

===========================  ====================  ====================
Net                          Run 20a               Run 20b
===========================  ====================  ====================
core_clk_trunk_west_0_net    M4 80, M5 3           M6 70, M4 9, M5 4
core_clk_trunk_east_0_net    M4 77, M5 3           M6 77, M5 6
core_clk_trunk_east_1_net    M4 72, M5 6, M6 5     M6 81, M5 59
scan_clk feed, first step    M4 75                 M6 98, M5 10
===========================  ====================  ====================

6. What limits the trunks
-------------------------

The placement estimate that the clock script and the tree stage read models
every net that drives only clock cells as single-width M5 (19 ohm/um and
0.176 fF/um), so the M6 runs and the trunk rule do not show before
extraction. On that model a stage of 65 to 100 um costs 35 to 45 ps of
buffer and wire, and 196 um of feed take at least 93.0 ps, against the aim
of about 60 ps and the budget of 80 ps. The budget assumed a double-width
M7 trunk, and the width tables of M6 and M7 hold no double width. Their next
width, 0.160 um, was not tried, because only the detailed router can judge
it.

The core tree is set by the number of stages. A far slice sits behind a
driver, a trunk buffer and its tap, about 80 ps from the mux to the tap's
input at 155 um, and the builder adds its root, one or two levels and the
leaf. The middle slice holds about 2,000 registers and needs four levels
below its tap. After the balance every slice ends within a few ps of the
latest sink, so the insertion only falls when every slice gets faster.

The rx tree is the builder's, as before, and it moved with the placement:
208.3 ps below the mux on run 19's placement and 230.8 ps on run 20b's, the
latest sink behind a leaf that the balance had given its slower RVT twin.

The router has no clock range for single nets. The range of M5 to M7 holds
every net that drives only clock cells, and run 20b's global route took
987 s against 183 s for run 20a.

Not checked: detailed routing, extraction, the clock slew limit at TT (the
mux inputs read 58 ps at SS behind the single feed repeater), the shift
timing script and sign-off. The pin move changes the scan_clk position that
the integration notes give (y = 15.612 um there, 49.02 um from run 20b).
