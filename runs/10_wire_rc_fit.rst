.. ----------------------------------------------------------------------------
.. 10_wire_rc_fit.rst : wire RC fitted to the extraction of run 09
.. ----------------------------------------------------------------------------

==================================================
Run 10: wire RC fitted to the extraction of run 09
==================================================

Placement and global route time the design with the platform's wire RC
(per-layer values, one signal value and M5 for clocks). On the run-09
database, setup at SS read -39.6 ps at global route inside the flow and
-151.5 ps after routing and extraction, placement read better still, and
99 signal pins exceed the 320 ps slew limit after routing. This run fits
the per-layer resistance and capacitance to the SS extraction of that
routed database and measures how the flow's estimates compare with the
extraction on long nets. It is an analysis of run 09 and builds no new
database. The flow does not source the result yet.

1 Inputs and method
===================

The fit reads the run-09 routed database (final.odb of commit a01e1d9) and
its SS extraction from sign-off, made with the platform's extraction rules.
The TT and FF files of that extraction are byte for byte the same as SS,
because the rules hold one corner, so one fit serves all three.

For every signal net (not clock, not supply) the routed length per layer is
summed between the points of the wire paths, and the vias are counted per
cut layer. The SPEF is written without pin capacitance, so its net total is
the wire capacitance, coupling included. Its resistance is the sum of the
net's resistors, vias included at the cut values that the platform gives.
All 69,642 routed signal nets match a SPEF net. Nets under 5 um are left
out, which leaves 15,737 nets. The fit is a non-negative least squares over
the nets, with the via resistance fixed at the platform's values. A second
fit with every cut free gives 17.7, 17.7, 17.7, 12.3, 12.2 and 8.6 ohm for
V1 to V6 against 17.2, 17.2, 17.2, 11.8, 11.8 and 8.2 ohm, so the fixed
values hold to within 5%.

The command that made the table is `make wire-rc`, which writes
flow/wire_rc.tcl. `make wire-rc-cases` shows the fit refusing a copy of the
SPEF with every net renamed (0 of 69,642 nets match) and a copy cut to its
first fifth (14,064 nets, 20.2%). It needs 95% of the database's nets.

2 Per-layer values
==================

The fitted values are compared with the platform's in the following table
(resistance in kohm/um, capacitance in fF/um, lengths over the fitted
nets). M1 carries no signal wire and keeps the platform's values. The
signal row is the average over the routed layer mix, with the via
resistance per um of routed wire (0.838 vias per um, 0.0139 kohm/um) added.

======  ======  ==========  ===========  ===========  ===========  ===========
Layer   Nets    Length um   R platform   R fitted     C platform   C fitted
======  ======  ==========  ===========  ===========  ===========  ===========
M2      14,370  67,927      0.04623      0.03084      0.1845       0.1685
M3      15,737  122,606     0.03633      0.03196      0.1540       0.1510
M4      13,442  159,983     0.02031      0.01826      0.1894       0.2009
M5      6,418   71,961      0.01930      0.01900      0.1716       0.1762
M6      4,183   110,971     0.01186      0.01194      0.1761       0.1967
M7      1,124   15,431      0.01253      0.01261      0.1470       0.1853
signal  15,737  548,879     0.03232      0.03544      0.1733       0.1812
======  ======  ==========  ===========  ===========  ===========  ===========

The per-net ratio of the model to the extraction is given in the following
table, over the 15,737 fitted nets and over the 500 longest of them.

=====================================  ======  =====  =====
Ratio, model over extraction           Median  10%    90%
=====================================  ======  =====  =====
C, platform values, all nets           0.977   0.843  1.218
C, fitted values, all nets             0.984   0.863  1.226
C, platform values, 500 longest        0.913   0.825  1.062
C, fitted values, 500 longest          0.971   0.889  1.116
R, platform values, all nets           1.095   1.017  1.163
R, fitted values, all nets             0.998   0.992  1.008
=====================================  ======  =====  =====

Resistance is linear in the routed length per layer, so the fit is exact
to within 1%. The platform's M2 and M3 values are 50% and 14% high. The
capacitance keeps a spread of about 20% either way that no per-layer value
removes, because it depends on the neighbours. A fit that weighted each
net's relative error left the longest nets 10% low, so the fit weighs each
net by its size.

3 Estimates against extraction on long nets
===========================================

The estimates were written as SPEF from the final database, by
flow/wire_estimate.tcl, with the platform's values and then with
flow/wire_rc.tcl sourced after them. The global-route estimate routes the
database again with the stage's own layer adjustments. The sample is the
500 longest routed nets (126.8 to 262.2 um). The delay is the largest
Elmore delay from the driver to a load over the wire alone, pin loads left
out. The ratios of estimate to extraction are given in the following table.

=============================  ==============  ==============  ==============
Estimate                       C median, 10%   R median, 10%   Delay median,
                               to 90%          to 90%          10% to 90%
=============================  ==============  ==============  ==============
placement, platform            0.621, 0.47     0.941, 0.61     0.822, 0.38
                               to 0.85         to 1.55         to 1.94
placement, fitted layer mix    0.649, 0.49     1.031, 0.67     0.942, 0.44
                               to 0.89         to 1.70         to 2.23
placement, fitted M3 alone     0.541, 0.41     0.954, 0.63     0.721, 0.33
                               to 0.74         to 1.56         to 1.70
global route, platform         0.929, 0.83     1.027, 0.96     not computed
                               to 1.08         to 1.10
global route, fitted           0.986, 0.90     0.962, 0.88     not computed
                               to 1.12         to 1.03
=============================  ==============  ==============  ==============

The placement estimate misses a third of the capacitance of long nets, and
that comes from length, not from the values per um. Taking the estimate's
own length as its capacitance over 0.1733 fF/um, the 500 longest nets are
routed at a median of 1.49 times their Steiner length (0.670, 10% at 0.519),
while the median net of 5 um or more is routed at 1.03 times (0.967). One
signal value cannot serve both. A value fitted to the Steiner length
(0.2136 fF/um) puts the median net 14% high and still leaves the 500
longest 23% low. The flow's placement figures are therefore optimistic on
exactly the nets that carry the long wire delays. The fitted layer mix
(flow/wire_rc.tcl) lifts the delay ratio on these nets from 0.82 to 0.94.
`set_wire_rc -signal -layer M3` does worse than both.

The global-route estimate follows the guides and is within 7% of the
extraction in capacitance with the platform's values and within 2% with
the fitted ones. Its resistance is within 4% either way.

4 Layer mix of the router and of the guides
============================================

The routed length per layer of all signal nets is compared in the following
table with the guides of the flow's own global route (route.guide, the
long side less the short side of each guide).

=====  ===========  ======  ===========  ======
Layer  Routed um    Share   Guides um    Share
=====  ===========  ======  ===========  ======
M2     97,522       15.8%   107,594      17.6%
M3     157,246      25.5%   150,685      24.6%
M4     163,388      26.5%   152,652      24.9%
M5     72,134       11.7%   74,827       12.2%
M6     110,979      18.0%   110,069      18.0%
M7     15,431       2.5%    16,857       2.8%
=====  ===========  ======  ===========  ======

The guides and the routes put the same share on each layer to within 2
points, so the global-route estimate assumes the router's layer mix. The
change from -39.6 ps to -151.5 ps is therefore not explained by the layer
mix, and only in part by the per-layer values (about 6% of capacitance on
long nets).

5 Not covered
=============

- No database was timed with flow/wire_rc.tcl, so its effect on slack and
  slew at placement and global route is not measured.
- The global-route SPEF writes each via as a resistor from a node to
  itself, so its networks fall apart and no Elmore delay was computed from
  it (10 of 500 nets were connected).
- Clock nets were left out of the fit and keep M5 (`set_wire_rc -clock
  -layer M5`).
- The delays are over the wire alone. Coupling capacitance counts as
  grounded, as in the sign-off timing, and no crosstalk is estimated.
- The guides are those of the flow's global route before the repair on the
  routed database, while the estimates route the final database again.
- Only M3 was tried as the single layer of `set_wire_rc -signal -layer`.
