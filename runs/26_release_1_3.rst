.. ----------------------------------------------------------------------------
.. 26_release_1_3.rst : runs 25 and 26, release 1.3
.. ----------------------------------------------------------------------------

==========================================
Runs 25 and 26: release 1.3
==========================================

1. Runs
-------

Release 1.3 fixes the pin order in the floorplan, lets the flow read its
constraints once the parasitics are loaded, judges the clock trees against
the specification's limits only, and writes hand-off views that load without
the sign-off tool. The RTL is that of release 1.2. Three builds of the full
design went into it, each at the default thread counts (four for synthesis,
placement and the checks, eight for the back end) on the 15-core build
machine.

=========  =======================================  ==========================================
Run        Commit                                   Scope
=========  =======================================  ==========================================
trial      17fc545 without the constraint reading   ordered pins, to global route
25         17fc545, then 3bd998a                     `make signoff SIGNOFF_FLAGS=--record`, empty build folder
26         ea0bb56                                  `make signoff SIGNOFF_FLAGS=--record`, empty build folder
=========  =======================================  ==========================================

Run 25 was taken to 3bd998a during its global placement. That commit
changes only the clock script, its spoiled case and the specification, none
of which is an input of a stage, and run 25's clock report ran with the new
script. Run 25 ended with SIGNOFF PASS, but its clock report failed on the
core domain in shift at SS, 358.1 ps against the limit of 350 ps (section
4). Run 26 changes the clock tree below the correlator's gate copies and is
the release.

2. Pins
-------

2.1 Order and positions
~~~~~~~~~~~~~~~~~~~~~~~

flow/pins.tcl places every signal pin at a computed position: the pins of
a group (flow/pin_order.tcl) are laid in their order on every second track
of the edge's pin layer (0.096 um), centred on the middle of the free span
that the floorplan finds between the macros. Neither placement nor routing
moves a pin, and the floorplan check fails on a pin out of its group's
order. The integration notes (section 2) give the groups and the pin table.
The following table compares the positions with run 24's, whose pins the
pin placer ordered within the same regions.

==========  ==============================  ==============================
Group       Run 24 (pin placer)             Runs 25 and 26 (pin centres)
==========  ==============================  ==============================
ingress     south, 191.5 to 201.5 um, any   south, 194.700 to 198.348 um, bit order
event       north, any order                north, 193.212 to 199.644 um, bus order
apb         north, any order                north, 185.052 to 192.924 um, bus order
test        west, any order                 west, 26.556 to 31.356 um, chain order
scan_clk    west                            west, y = 49.932 um
==========  ==============================  ==============================

2.2 Placement and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins were judged first in a trial of their own: commit 17fc545 without
its constraint reading, so that only the pins differ from run 24, taken to
global route. Runs 25 and 26 place exactly as the trial (the placement
databases are equal byte for byte). The following table gives the figures
from the stage logs. The ingress port-register skew is the largest distance
of an ingress register's clock arrival from the domain's mean arrival, from
the sign-off tool's clock-arrival helper on the global route's parasitics.

=========================================  =============  =============  =============
Figure                                     Run 24         Trial          Run 26
=========================================  =============  =============  =============
placement, core_clk WNS (ps)               +24.8          +31.2          +31.2
placement, rx_clk WNS (ps)                 +327.7         +286.2         +286.2
cells placed                               64,534         64,384         64,384
SLVT share (%)                             6.0            5.6            5.6
core_clk taps                              10             9              9
tree repair, setup SS / hold FF (ps)       +0.5 / +4.9    +9.0 / +2.2    +9.7 / +2.2
global route (s)                           373            69             73
global route overflow                      0              0              0
global route before repair, setup SS (ps)  -168.5         -76.5          -89.9
global route repair (s)                    930            298            296
global route, setup SS / hold FF (ps)      +4.6 / +5.0    +2.0 / +4.7    +5.5 / +4.2
ingress port-register skew, SS / FF (ps)   -11.2 / -11.4  +6.0 / +2.8    +18.8 / +15.4
evt_ready registers' skew, SS / FF (ps)    +5.0 / -9.0    -7.8 / -11.0   -9.2 / -12.7
=========================================  =============  =============  =============

With the ingress pins in bit order at the middle of the south span and the
event pins in bus order at the middle of the north span, the router has
less to untangle: global route took 69 s instead of 373 s, its repair 298 s
instead of 930 s, and setup at SS before the repair read -76.5 ps instead of
-168.5 ps. Setup and hold at the end of global route are those of run 24
within 2.6 ps. In the trial the ingress registers sit closer to the rx
domain's mean arrival and the evt_ready registers a few picoseconds farther
from the core's. Run 26, whose core tree is changed (section 4), takes its
ingress registers 18.8 ps after the rx mean at SS, which favours the
ingress setup and takes from its hold. Every figure is well within the
sign-off's port-register skew limits (44.4 ps core, 83.3 ps rx).

3. Port budgets
---------------

3.1 Reference register
~~~~~~~~~~~~~~~~~~~~~~

The port budgets of the constraints count from the clock arrival at a
reference register, which the sign-off tool's clock-arrival helper picks
when the SDC is read. flow/open_corners.tcl no longer reads the SDC. Each
stage that times calls read_constraints, which annotates the parasitics,
reads the SDC and annotates again, so that the helper picks its register
from the same arrivals as sign-off (cts_repair and global_route on the
placement estimate, the repair and closing stages on their extraction).

The check was made on run 24's final database (eco_size.odb with its last
extraction, SS and FF loaded as in the closing stages). The evt_ready path
of run 24's worst setup now reads +4.70 ps in the flow, against +4.31 ps in
sign-off, where the flow had read +11.55 ps:

.. code-block:: text

   flow       reference core_clk: u_core_path.gen_stream[0].u_history.record[62]_reg/CLK
              286.1555  286.1555   clock network delay (propagated)
                4.7007   slack (MET)
   sign-off   0.2865 ^ u_core_path.gen_stream[3].u_history.bank_read_data[97]_reg/CLK
              0.0043   slack (MET)

The two slacks agree within 0.39 ps, but the reference register is not the
same one. The helper picks the register nearest the mean arrival over every
corner loaded. Sign-off loads one corner a session, whereas the flow's
stages load SS and FF together, so their picks differ (sign-off takes
bank_read_data[97]_reg at SS, frame_cfg[48]_reg at TT and update_repeat_reg
at FF). Both lie within 0.4 ps of the SS mean, so the budgets agree to that
amount. The flow keeps its two corners in one session, and this difference
stays listed.

3.2 Stages
~~~~~~~~~~

The repair stages of run 26 ran on the true budgets. The following table
gives setup at SS and hold at FF on each stage's parasitics, from the stage
logs (placement estimate up to the clock-tree repair, global routes, then
the extraction of each routed database).

===================  ============================================  ============  ===========  =================
Stage                Change                                        Setup SS      Hold FF      Routed
                                                                   (ps)          (ps)
===================  ============================================  ============  ===========  =================
clock-tree repair    repair_timing                                 +9.7          +2.2         -
global route         three repair rounds                           +5.5          +4.2         -
detailed route       -                                             -11.7         -35.0        all, 1,129 s
first repair         135 buffers on 68 slow nets, repair_timing    +1.2          -3.3         5,100 nets, 715 s
fix stage            46 clock leaf repeaters, 3 driver swaps,      +10.8         +6.4         475 nets, 575 s
                     repair_timing
threshold            no swap                                       +10.8         +6.4         nothing
eco_skew             no swap                                       +10.8         +6.4         nothing
eco_size             no swap                                       +10.8         +6.4         166 nets, 544 s
===================  ============================================  ============  ===========  =================

Every route ended in one attempt with 0 router violations. The fix stage
met setup and hold, so the three closing stages found nothing to change.
eco_size still rerouted the 166 nets whose wires the router had left split
on a gcell line inside a pin, which cost 9 minutes for no change (section
9). The 46 clock leaf repeaters of the fix stage each take registers of
the correlator whose routed wire from their gate copy gave them more than
58 ps of clock slew at SS (section 4.3).

The worst port path in sign-off is evt_ready to evt_data[20]_reg, +13.4 ps
at SS, and the flow's timing of eco_size's database and extraction reads
the same path at +13.3 ps (report_checks -to evt_data[20]_reg/D after the
run):

.. code-block:: text

   sign-off   slack  max  setup  0.013370  evt_data[20]_reg/D  evt_ready
   flow       reference core_clk: u_core_path.u_correlator.window[74]_reg/CLK
              13.3172   slack (MET)

The worst hold at a port is apb_pwdata[22] to apb_cfg_core[32]_reg, +13.0
ps at FF in sign-off. The worst setup path of the design is now inside the
correlator (first_shift[1]_reg to window[252]_reg, +10.8 ps at SS), which
the flow's eco_size extraction read at +10.75 ps.

4. Clock trees
--------------

4.1 Run 25 over the insertion limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock script of release 1.3 fails only on the specification's limits
(350 ps of insertion and 80 ps of skew per domain, mode and corner) and
prints the split of the insertion delay beside the plan's allocation as
figures. On run 25's final database it failed once:

.. code-block:: text

   DOMAIN  core     shift   SS  scan_clk    7727      297.3      358.1       60.8     OVER
   SPLIT   core     shift   SS          85.1           33.2        239.8  feed, tree
   FAIL core shift SS: insertion 358.1 ps over 350 ps

The core tree below the mux read 239.8 ps, 20.9 ps more than run 24's, and
the rx tree 206.5 ps, 25.6 ps less. The estimate of the clock-tree stage
already read 353.2 ps, so the cause lies in the tree as built, not in the
routing. Without the balancing step, the core registers behind the
correlator's gate copies were the latest at 231 to 233 ps in func at SS
(estimate), against 188 to 200 ps for every other tap. Each gate copy had a
tree of its own from the builder, a root buffer and a second level, two
stages between the gate and 30 registers. The balancing step then delayed
every other subtree of the domain to that late edge (316.8 ps in its own
count), and once routed the subtree of tap 3, with two balance buffers on
it, became the latest.

4.2 Change
~~~~~~~~~~

The gate copies now drive their registers directly. Each copy is placed at
the centre of its group of at most 32 registers, so an ICGx4 drives the
group without a buffer, with a slew of at most 42.8 ps at the registers
(estimate, SS). The change was judged at the clock-tree stage on run 25's
placement, alongside two others that failed to help.

==========================================  ===============  ===============
Trial on run 25's placement                 core shift SS    core func SS
                                            (ps, estimate)   (ps, estimate)
==========================================  ===============  ===============
run 25 as built                             353.2            322.1
taps 50 um wide instead of 65 um            365.4            334.4
one trunk step east instead of two          363.8            332.8
gate copies ICGx4 without trees             337.3            306.3
gate copies ICGx8DC without trees           337.5            306.5
==========================================  ===============  ===============

Narrower taps and a longer first trunk step both moved the late edge out.
The ICGx4 and ICGx8DC copies gave the same insertion, and ICGx4 keeps the
gate's own family and footprint. The balancing step's late edge fell from
316.8 to 300.3 ps, and run 26's clock-tree stage gives the trial's figures
exactly.

4.3 Run 26
~~~~~~~~~~

The following table gives the clock script's figures on run 26's final
database (make clock-report, extracted parasitics), in ps at SS / FF, beside
run 24's.

======  =======  ================  ================  ===============
Domain  Mode     Run 24            Run 26            Skew run 26
======  =======  ================  ================  ===============
core    func     308.8 / 211.2     312.1 / 213.1     65.3 / 56.6
core    shift    337.2 / 235.6     339.0 / 235.5     65.3 / 56.6
rx      func     329.9 / 234.6     309.4 / 208.9     33.8 / 31.7
rx      shift    344.0 / 255.6     322.3 / 227.7     33.8 / 31.7
apb     func     219.9 / 145.1     205.8 / 136.2     37.7 / 30.0
apb     shift    269.6 / 184.5     251.2 / 171.8     37.7 / 30.0
======  =======  ================  ================  ===============

Every domain meets 350 ps and 80 ps in every mode at SS and FF, and the
script passes:

.. code-block:: text

   DOMAIN  core     shift   SS  scan_clk    7727      273.7      339.0       65.3       ok
   SPLIT   core     shift   SS          80.4           32.2        226.4  feed, tree
   SPLIT   rx       shift   SS          80.3           26.6        215.4  feed, tree
   CLOCK REPORT PASSED

The tightest figure is now core in shift at SS, 339.0 ps, with 11.0 ps of
margin. The core skew grew from 53.7 to 65.3 ps at SS (registers alone 57.0
ps, against 33.3 ps in the clock-tree stage's estimate). The SRAM clock
pins lead by design (246.8 ps at SS), and the earliest registers are now
the correlator's behind the gate copies (255.1 ps, norm_max[9]_reg), which
the balancing step aligned on placement parasitics. Why they come out early
on the routed database was not traced further. The split reads 80.4 ps for the feed and 226.4 ps (core) and 215.4 ps
(rx) for the trees at SS, against the allocation of 80 and 210 ps, for
information only.

4.4 Margin of rx in shift at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 24's tightest figure was rx in shift at SS, 344.0 ps. Its path was
split into the feed (85.1 ps: the port's driver model 10.1 ps, the pin
buffer 19.8 ps, 107 um of wire 12.9 ps, the repeater 22.6 ps, 129 um of
wire 19.7 ps), the mux 27.0 ps and the tree 232.1 ps, in which one
level-3 buffer drove a 180 um net to 33 leaves (1,056 of the 3,340 sinks,
leaf slews of 115 to 180 ps). Splitting that net would have given 20 to
26 ps, and a wide feed on M6 an estimated 15 to 20 ps. Neither was needed:
in runs 25 and 26 rx reads 318.9 and 322.3 ps in shift at SS, with 27.7
ps of margin in run 26. The rx tree of the ordered pins is 206.5 ps (run 25)
and 215.4 ps (run 26) long at SS, against 232.1 ps in run 24.

5. Stage times
--------------

The following table gives each stage's time from the dates of its output
files, from 14:55:46 on the run's day.

========================  ============  ============
Stage                     Run 26 (min)  Run 24 (min)
========================  ============  ============
synthesis                 1.1           1.1
floorplan                 0.2           0.2
global placement          5.5           5.4
placement                 1.8           3.9
clock trees with trunks   2.1           2.0
clock-tree repair         2.6           3.2
global route with repair  7.6           22.9
detailed route            19.1          23.9
first repair              15.8          19.1
fix stage                 13.3          15.5
threshold stage           4.1           4.6
eco_skew                  2.0           2.3
eco_size                  11.0          12.8
finish and GDS            2.3           2.4
sign-off command          36.5          36.4
own checks                8.5           10.5
total                     133.2         166.1
========================  ============  ============

The whole flow took 2 h 13 min on this machine, with the views, the
unit picture and the release run started beside the sign-off command. The
ordered pins cut global route with its repair from 22.9 to 7.6 minutes.
The closing stages found nothing to change and still took 17.1 minutes, 9
of them for eco_size's reroute of the split nets.

6. Sign-off
-----------

The sign-off command ended with SIGNOFF PASS:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 964 s
   PASS  clocks       27 of 27 items passed, 1755 s
   PASS  mutants      2 of 2 items passed, 2188 s
   SIGNOFF PASS rocroi_ffd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record flag wrote its 16 figures to runs/signoff.csv, which now holds
run 26's. The following table gives the main figures of runs 25 and 26
against run 24.

=======================================  ==================  ==================  ==================
Figure                                   Run 24              Run 25              Run 26
=======================================  ==================  ==================  ==================
setup, func and capture SS (ps)          +4.3                +10.1               +10.8
setup, shift SS (ps)                     +341.5              -                   +369.6
setup TT / FF (ps)                       +133.1 / +202.8     -                   +137.4 / +199.0
hold FF / TT / SS (ps)                   +8.9, +17.3, +27.2  +5.9 (worst)        +3.3, +13.3, +27.9
worst slew, capacitance at SS            265.1 ps, 16.5 fF   -                   256.4 ps, 16.5 fF
clock slew TT (ps)                       50.5                -                   46.7
port-register skew SS, core / rx (ps)    6.2 / 8.8           -                   9.9 / 13.7
IR drop VDD / VSS (%)                    1.46 / 1.17         -                   1.26 / 1.17
power TT (mW)                            126.2               126.3               125.8
cell area (um2)                          10,306              10,165              10,073
wire length (um)                         607,203             568,853             569,963
routing, DRC, LVS                        pass                pass                pass, 0 of 69,802 nets open
coverage, lines / branches (%)           99.2 / 97.8         99.2 / 97.8         99.2 / 97.8
mutants, all / control                   28 of 30, 20 of 20  28 of 30, 20 of 20  28 of 30, 20 of 20
bench runs (s)                           36.5                -                   36.8
=======================================  ==================  ==================  ==================

The ordered pins shortened the wires by 6%. Hold at FF has less margin
than in run 24, +3.3 ps inside the correlator (u_old_feed.word[39]_reg to
word[38]_reg), where the flow's extraction of eco_size read +6.4 ps.

`signoff run signoff/rocroi_ffd.toml --release -j 6` on the same build
folder, with its own output folder, started once the make's sign-off had
ended:

It ended with SIGNOFF PASS after 47.6 minutes, beside a CI run, and names
no open item:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 1923 s
   PASS  mutants      2 of 2 items passed, 2852 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rocroi_ffd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bench runs took 36.6 s of simulation in it. The check's own 1,923 s
are the wall time with CI's bench and mutant runs beside it.

7. Own checks
-------------

The own checks ran from `make signoff` itself, in the same build folder.

================================  ========  =================================================
Check                             Result    Figure
================================  ========  =================================================
floorplan                         pass      51.7% at start, 55.0% placed, 24 chains, pins in order
placement                         pass      22 macros, supplies connected
count                             pass      64,384 placed, 5.6% SLVT
four-state reset, RTL             pass      200 samples known
pulse check                       pass      two pulses a trigger, one period apart
clock report                      pass      core 339.0 ps in shift at SS, skew at most 65.3 ps
scan shift, final netlist         pass      24 chains of 311 to 513 flops, 11,616 flops
four-state reset, final netlist   pass      200 samples known
pulse check with delays           pass      narrowest core_clk low pulse 372.3 ps at SS
================================  ========  =================================================

Run 25's own checks gave the same results but the clock report (section
4.1).

8. Views
--------

The views were written from run 26's final database in the same clone,
once the make had written the final database (`make -j2 views
VIEWS_THREADS=2 -o build/rocroi_ffd/final.odb -o build/rocroi_ffd/final.gds
-o build/rocroi_ffd/final.def` at commit 90c071a, whose changes against
ea0bb56 are the view scripts only). It took 9.7 minutes beside the
sign-off command. Every view passes its load check. The following table
gives, for each pair of timing models in its small top, the largest gap of
any compared port slack and the top's output hold less the block's.

==========  ============  ===========  ============
Models      Port slacks   Largest gap  Output hold
            compared      (ps)         gap (ps)
==========  ============  ===========  ============
func SS     336           0.37         -0.36
func TT     336           0.36         -0.33
func FF     336           0.36         -0.36
shift SS    432           0.37         -0.35
shift FF    432           0.36         -0.36
capture SS  336           0.36         -0.35
capture FF  336           0.36         -0.36
==========  ============  ===========  ============

Each of the nine hand-off SDCs sources nothing and sets the same port
delays as the sign-off constraint with the helper on the same database and
corner (368 in func, 466 in shift and 468 in capture). The reference
register differs between the corners for every clock. In shift the 1,671
registers behind the 54 gates are all clocked in the models' sessions.
scan_in[11] to scan_in[14] start their chains at a gated register of the
correlator, and core_rst_n reaches 112 gated registers. The models give the
four scan_in ports the block's slack within 0.01 ps, and core_rst_n, which
its exception bounds, keeps its arc. No scan_out comes from a gated
register.

`make views-cases` rejects every spoiled view for its reason, the new ones
with these lines:

.. code-block:: text

   FAIL sdc: func: line 53 sources /opt/signoff/sdc.tcl
   FAIL sdc: func: Error: rocroi_ffd_func_SS.sdc, 59 invalid command name "at_mean_arrival"
   liberty: output hold at the top less the block's, largest +30.31 ps
   FAIL liberty: 1671 of 1671 registers behind the clock gates have no clock in the model's session, first u_core_path.u_correlator.rows[4]_reg

The third case writes the min model as a copy of the max model, as release
1.2 had, and fails on 112 outputs. The load check of release 1.3 was also
run once on release 1.2's shift SS model (run 24's views, in a build
folder of its own): it failed on 112 outputs, with up to +33.11 ps of
output hold at the top against the block, and on the model's port list,
which does not count the registers behind the gates. That model has no arc
at all at scan_in[11] to scan_in[14], because their registers had no clock
in the session that wrote it.

9. What is open
---------------

* The flow loads SS and FF in one session, so the clock-arrival helper
  picks its reference register from both corners, where sign-off picks one
  per corner. The two agree within 0.4 ps on run 24's database and within
  0.05 ps on run 26's worst port path (section 3).
* Hold at FF has 3.3 ps of margin in sign-off, against +6.4 ps in the flow's
  extraction of the same database.
* The core skew rose to 65.3 ps at SS, 14.7 ps within the limit, because
  the registers behind the gate copies come out early on the routed
  database (section 4.3).
* eco_size reroutes the nets left split on a gcell line in a pin even when
  it changes nothing (9 minutes in run 26).
* The fix stage's resizer estimate was 65 ps optimistic in runs 22 and 24.
  In run 26 its estimate (+10.5 ps) and its extraction (+10.8 ps) agree,
  which shows no cure.
* eco_size has no spoiled case of its own.
* The bench time depends on the machine's load (36.8 s here).
