.. ----------------------------------------------------------------------------
.. spec.rst : Rocroi-FFD block specification
.. ----------------------------------------------------------------------------

=====================================
Rocroi-FFD frozen-frame detector
=====================================

1. Design
=========

Rocroi-FFD watches the four camera streams of a surround-view deserializer
hub and reports a stream whose sensor has stopped. Each stream is a 3-MP,
60 fps camera of 1920 x 1536 pixels in 16-bit YUV 4:2:2, with luma in bits
[7:0] of each pixel. The link aggregator delivers one 32-bit word per rx_clk
cycle, two pixels with stream and frame tags, and cannot be held off.

Every frame is cut into a grid of tiles of 64 x 64 pixels, 30 x 24 at full
size. For every tile the block computes a CRC-32 signature and four 6-bit
luma means of its 32 x 32 sub-blocks, and compares them with the record of
the same tile in the previous frame. For every frame it also builds column
and row projections in 16-pixel bins, and a correlator finds the global shift
of each stream against its previous frame. A stream whose tiles all repeat
exactly is stuck. A stream that is nearly static with no shift is frozen when
enough other streams are moving, and parked otherwise. Results leave on a
64-bit valid/ready event port and are readable over APB.

The block is one flat level, rocroi_ffd, in ASAP7 at a 1.125 GHz core clock,
with 22 SRAM macros and 65,629 instances as placed (section 7.4).

2. Clocks, domains and modes
============================

2.1 Clocks
----------

The four clocks are mutually asynchronous. Their names are the SDC clock
names and the names of the ports that carry them.

========  =============  ========  ===========================  ======================
Clock     Frequency      Period    Source                       Root in the block
========  =============  ========  ===========================  ======================
core_clk  1.125 GHz      888 ps    SoC PLL                      controller A, north
rx_clk    600 MHz        1666 ps   link aggregator              controller B, south
pclk      100 MHz        10 ns     APB                          clock mux, north
scan_clk  100 MHz        10 ns     chip test controller         west edge
========  =============  ========  ===========================  ======================

2.2 Domains
-----------

The following table lists the three functional domains and their resets.

======  ==========  ==========  ================================================
Domain  Clock       Reset       Units
======  ==========  ==========  ================================================
rx      rx_clk      rx_rst_n    unpacker, stream accumulators, tile state, FIFO
                                and column-buffer write sides
core    core_clk    core_rst_n  FIFO and column-buffer read sides, history,
                                projections, correlator, decision, event port
apb     pclk        presetn     registers and the configuration and status
                                crossings
======  ==========  ==========  ================================================

2.3 Modes
---------

Three modes are signed off on one routed database. Each has its own SDC.

=======  ==========================  =====================================================
Mode     Case analysis               Clocking
=======  ==========================  =====================================================
func     test_mode = 0, scan_en = 0  core_clk, rx_clk and pclk drive their domains
shift    test_mode = 1, scan_en = 1  every functional flop on scan_clk through the
                                     controllers' muxes and the APB mux
capture  test_mode = 1, scan_en = 0  two functional pulses of core_clk and rx_clk per
                                     rising test_trigger; the apb domain on scan_clk
=======  ==========================  =====================================================

Cross-domain paths are not captured at speed. Corners are ASAP7 SS (0.63 V,
100 C) for setup and hold and FF for hold, with 5% on-chip variation on cells
and nets and 10% on the SRAMs, whose Liberty is typical only.

In shift the correlator's clock gate and its copies are open, because their
test enable is scan_en. OpenSTA, the timer inside the flow, passes no rising
edge through an ASAP7 clock gate whose test or functional enable is held at 1
by case analysis. The cell's only rising arc from CLK to GCLK has no
condition, and the timer disables it whenever the conditional arc
ENA + !ENA*SE holds, which models the falling edge alone. The smallest case,
one gate and one register, is in tests/cases/icg_shift. The sign-off command
clocks the 1,671 registers below the gates in its shift mode, so their shift
paths are timed at sign-off. The flow repairs with scan_en free and is not
affected. The clock script moves the case analysis of scan_en from the port
to the pins that it reaches (every scan enable and the clock-mux select
logic), so that it counts every core sink in shift (7,731 in run 29).

2.4 Clock controllers
---------------------

Controllers A (core_clk) and B (rx_clk) are the same module. Each holds a
root clock gate behind the ffd_icg wrapper and a clock mux behind the
ffd_clk_mux wrapper that selects scan_clk when test_mode is 1 and scan_en is
1. The gate enable always comes from a register clocked by the raw
functional clock and placed beside the gate, so that the full-rate enable
path stays local and no case analysis makes the enable a constant.

In func mode the enable register holds 1. In capture mode (test_mode = 1,
scan_en = 0) the enable register holds 0 until a rising edge of test_trigger,
synchronized on the raw functional clock by two flops, opens the gate for
exactly two functional cycles. The gate's latch keeps both pulses whole, and
they are one period apart. In shift mode the mux passes scan_clk. The tester
changes scan_en only while scan_clk is low and the gate is closed, so no
runt pulse enters or leaves shift. The controller flops are not scanned and
are not sinks of the domain's tree, so they are left out of its skew and
insertion figures.

The apb domain clock is a mux of pclk and scan_clk selected by test_mode.

3. Reset
========

3.1 Reset structure
-------------------

Every functional flop has a synchronous reset or none, because the ASAP7
scan flops (SDFH) have no asynchronous reset. Each reset port goes to its own
synchronizer of two DFFASRHQN flops, which assert asynchronously and release
on the domain clock. The synchronizer output then passes through two plain
flops of the domain before it stops or resets any logic, so that the reset
also asserts synchronously. A counter that a lone reset must not clear (a
Gray pointer, a handshake toggle) therefore sees the stop condition on one
clock edge for all of its bits. In test mode the synchronizers are bypassed
to the port.

3.2 Minimum length
------------------

A reset port must stay asserted for at least 8 pclk periods (80 ns), with
all three functional clocks running. The figure is set by the slowest
handshake that the reset must clear. The domain's own chain takes 4 of its
cycles, the peer domains see the reset request after 2 synchronizer stages
and 2 more flops (at most 4 pclk cycles for the apb domain), and the
configuration handshake of section 6.3 then takes at most 4 more pclk
cycles to start. 8 pclk periods cover 48 rx_clk and 90 core_clk cycles.

3.3 What each reset does
------------------------

No port accepts a transfer while the logic behind it is in reset. Ingress
words are dropped while the rx domain is in reset, evt_valid is low while
the core domain is in reset, and an APB access to a register of a domain in
reset completes with apb_pslverr (section 7).

Crossing state (tile FIFO pointers, column-buffer line pointers, handshake
toggles) is cleared only while both of its domains are in reset, because a
Gray pointer or toggle must never move more than one step at a time.

=================  ==========================================================
Reset              Effect
=================  ==========================================================
rx_rst_n alone     The rx domain stops, drops ingress words and clears
                   STREAMn_RX. In the first cycle of its reset it raises
                   INCOMPLETE for each stream with a frame open at rx. The
                   core sees the synchronized request, discards every FIFO
                   record and column-buffer line up to the synchronized
                   write pointer, and raises INCOMPLETE for each stream
                   whose frame it holds in progress (from the frame's first
                   line or tile record at the core to its last) and whose
                   latest frame rx has taken whole. A stream whose latest
                   frame at rx is open, or was ended by an error or a
                   dropped line, is left out by the core, because rx
                   reports that frame. Each stream that the reset cuts
                   therefore raises INCOMPLETE once, for any timing of
                   rx_rst_n, and once also when the reset cuts two of its
                   frames. Error flags raised before the reset reach ERROR
                   after it (section 6.3). When rx leaves reset it asks for
                   the configuration again and stays idle until each
                   stream's next rx_sof. Ingress words are taken from the
                   fifth rising rx_clk edge after rx_rst_n rises.
core_rst_n alone   The core domain clears history validity, engines,
                   projections, correlator, decision, event queue and
                   STREAMn_STATE, TILES, FRAMES and EVENTS. evt_valid is
                   low. The rx domain sees the request, ends every frame in
                   progress (no more records or lines for it), and marks its
                   next frames fresh. It drops every ingress word while it
                   sees the core in reset, so a frame that starts then is
                   lost whole and not counted in STREAMn_RX. A frame start
                   up to about 2 rx_clk cycles after core_rst_n rises is
                   lost, and one from about 3 cycles on is taken. When the
                   core leaves reset it discards everything up to the
                   synchronized write pointers, asks for the configuration
                   again, and waits for each stream's next frame start.
presetn alone      The registers return to their reset values, and on leaving
                   reset the apb domain sends the whole configuration to both
                   other domains, effective at each stream's next frame
                   start. An APB reset therefore restores the default
                   configuration everywhere.
all together       Every domain and all crossing state are cleared.
=================  ==========================================================

The first complete frame of a stream after an rx or core reset, a grid
change or a frame error only writes history, and decisions start with the
frame after it. An APB reset alone leaves the history in place. It restores
the default grid, so a stream whose grid was not the default starts a fresh
frame by the grid rule of section 4.1. Nothing pushed before a reset reaches a history engine or a projection
after it.

A frame that the history engine has decided waits at the decision for its
shift. An rx reset discards the column lines of such a frame, and the frame
tags restart behind it, so while the synchronized rx reset is high in the
core domain the decision drops every frame that waits for its shift. The
stuck event of such a frame has already gone out, and its class event is
lost.

4. Data path
============

4.1 Ingress and grid
--------------------

Each ingress word carries pixel 0 in rx_data[15:0] and pixel 1 in
rx_data[31:16], for the stream in rx_stream. rx_sof marks the first word of a
frame and rx_eol the last word of a line. A line of the active grid holds
32 x COLS words and a frame 64 x ROWS lines. COLS is 8 to 30 and ROWS 2 to
24, with 30 x 24 after reset.

The unpacker registers the port and, for each stream, counts the word in
the line and the line in the frame. From these it gives the tile column
(word / 32), the tile row (line / 64), the pixel row in the tile
(line mod 64), the column bin (word / 8), and the sub-block of each pixel.

A frame error ends the stream's frame in progress, which gets no decision.
Its remaining words are dropped until the next rx_sof, and the next frame is
fresh. The rx_sof of an early frame starts that next frame. INCOMPLETE is
raised for a frame that an error ended, together with the error's FRAME_ERR.
The errors are:

================  =============================================================
Error             Condition
================  =============================================================
short line        rx_eol on a word other than the line's last
long line         the line's last word without rx_eol
early frame       rx_sof before the frame's last line has ended
================  =============================================================

Words of a stream outside a frame (before its first rx_sof, after an error,
after its last line, or after a core reset ended its frame) are dropped. Words after the last line of a complete
frame also raise the error flag and make the next frame fresh, but do not
undo the decision on the complete frame.

The grid is applied in the rx domain alone, at each stream's rx_sof. A new
grid that reached the rx domain before a stream's rx_sof applies to that
frame, which is fresh when its COLS or ROWS differ from those of the
stream's previous frame. Writing the same grid again changes nothing. The frame in progress keeps its grid. The grid
travels to the core in band: every tile record and every column-buffer line
carries COLS and ROWS, and the core compares them with those of the stream's
previous complete frame.

4.2 Tile signature and means
----------------------------

The CRC-32 of a tile is the IEEE 802.3 CRC (reflected polynomial 0xEDB88320,
initial value 0xFFFFFFFF, final inversion) over the tile's 4096 pixels in
raster order within the tile, each pixel as two bytes, low byte first. It
equals zlib's crc32 of those 8192 bytes. The hardware takes four bytes per
word in the order rx_data[7:0], [15:8], [23:16], [31:24].

Sub-block 0 is the tile's upper left 32 x 32 pixels, 1 the upper right, 2
the lower left and 3 the lower right. A sub-block sum of 1024 luma values
reaches 261,120 and needs 18 bits. The mean is sum[17:12], one step for
every 4 luma levels, so a uniform sub-block at luma 255 gives 63 and at 200
gives 50.

The per-tile state is 80 bits (CRC 32, the two active sub-block sums of 18
bits, and the two finished means of the upper sub-blocks). It lives in the
two tile-state register files, which form 120 entries of 128 bits, one for
each stream and tile column (address 30 x stream + column). A stream reads
the next tile column's entry when it starts a 32-word segment and writes the
current one back when the segment ends. At least 8 columns means that an
entry a stream prefetches was written back at least 7 segments (224 of the
stream's words) earlier. An RTL assertion checks that no prefetch reads an
entry whose write-back is still pending.

On the segment that ends the tile's last line, the accumulator pushes a tile
record into the crossing FIFO instead of writing the state back.

4.3 Tile record
---------------

The following table lists the fields of a tile record.

=========  =====  =============================================================
Field      Bits   Meaning
=========  =====  =============================================================
crc        32     final CRC-32 of the tile
mean       4 x 6  sub-block means 0 to 3
stream     2      stream number
column     5      tile column
row        5      tile row
last       1      the frame's last tile
fresh      1      the frame follows a reset, grid change or frame error in rx
cols       5      COLS of the frame
rows       5      ROWS of the frame
tag        2      frame tag, counted at each rx_sof of the stream
=========  =====  =============================================================

The FIFO is 16 entries of flops with Gray pointers. Records arrive at most
once every 32 rx cycles per stream, with bursts of 4 when the streams' tile
ends line up.

4.4 Column partials
-------------------

A column partial is the 12-bit sum of the 16 luma values of one column bin
on one line. The four partials of a tile segment form one 64-bit word (bin j
of the segment in bits [16j+15:16j]), so a line has COLS words. Each stream's
two-clock register file holds four line slots of 32 words (address
32 x slot + column). Word 31 of a slot carries the line's metadata.

==========  =====  ============================================================
Field       Bits   Meaning
==========  =====  ============================================================
line        11     line number in the frame
last        1      the frame's last line
fresh       1      as in the tile record
cols        5      COLS of the frame
rows        5      ROWS of the frame
tag         2      frame tag
==========  =====  ============================================================

A line slot is handed to the core by a Gray-coded line pointer once all its
words are written. If no slot is free when a stream starts a line, the line
is dropped, the stream's frame in progress ends (it gets no decision), the
next frame is fresh, and OVERRUN and INCOMPLETE are raised together.

4.5 Projections
---------------

The core adds each line into the frame's column projection and sums the
line into the current 16-line row bin. A column vector has 4 x COLS bins and
a row vector 4 x ROWS bins, each 16 bits. Bins are scaled so that a full
frame cannot overflow. Column bin j is

    sum over lines l of floor((partial(l, j) + (l mod 128)) / 128)

Adding the line number's low 7 bits before the division keeps the full sum
of a constant partial over every 128 lines and rounds other sums without
bias, so low-contrast detail is not lost to truncation. A full frame
reaches at most 48,960. Row bin k is

    floor((sum of all partials of lines 16k to 16k+15) / 128)

which reaches at most 61,200.

Each stream's projection RAM holds two frame banks. Bank b uses addresses
64 x b + w, with column words at w = 0 to 29 and row words at w = 32 to 55,
four bins to a word (bin 4w+j in bits [16j+15:16j]). Frames alternate
between the banks.

4.6 Correlation
---------------

The correlator works on one stream at a time, in the order in which the
streams' last lines reach the core, and compares the frame just finished
(cur) with the stream's previous complete frame of the same grid (old). For
each vector of N bins (columns, then rows) and each shift d from -8 to +8::

    SAD(d)  = sum of |cur(i) - old(i + d)| over 0 <= i < N, 0 <= i + d < N
    C(d)    = N - |d|
    NORM(d) = floor(SAD(d) x floor(65536 / C(d)) / 65536)

A shift qualifies when 2 x C(d) >= N. The reported shift is the qualifying
d with the smallest NORM, ties going to the smallest ``|d|`` and then to the
negative d. It is valid only when the largest and the smallest NORM of the
qualifying shifts differ by at least SHIFT_MARGIN, so that a featureless
image, whose sums are all equal, gives no valid shift. The row vector of a
2-row grid has 8 bins, so only shifts of -4 to +4 qualify there.

The hardware spreads the 17 x N (bin, shift) pairs of a vector over LANES
absolute-difference units. Four streams at 30 x 24 take about 14,700 /
LANES cycles plus overhead, about 1,900 core cycles at 8 lanes. LANES may be
4 to 16 and is 4 in this design, the lowest value, because the block is
over its first size estimate even there (section 7.4). Four streams at
30 x 24 then take about 4,000 cycles.
The correlator has priority over column accumulation on a projection RAM,
and accumulation of a stream's new frame waits until the correlator has read
that stream's old bank.

4.7 History
-----------

Each stream has a history engine with three 256 x 64 banks, which hold 768
words for at most 720 tiles. Tile t = row x COLS + column is in bank t mod 3
at address floor(t / 3). A history word holds the tile's CRC [31:0], the
four means [55:32] (mean i in bits [37+6i:32+6i]), the repeat count [59:56]
and the activity [63:60].

For each record the engine compares with the prefetched word of that tile.
The repeat count increments, saturating at 15, when the CRC is equal, and
clears otherwise. Activity is the sum of the four absolute mean differences,
saturated at 15. A tile repeats when its CRC is equal, and it is moving when
its activity is at least ACT_THRESH. The engine counts repeating and moving
tiles over the frame.

Records of one frame arrive in raster order. A record that is not the
expected next tile, other than tile 0, ends the frame in progress as
incomplete. A frame is decided when it is complete, not fresh, has the same
COLS and ROWS as the stream's previous complete frame, and that frame is in
the history. Otherwise the frame only writes history (repeat count and
activity written as 0).

4.8 Decision
------------

A decided frame is stuck when every tile of its active grid repeats. The
stuck event leaves the port within 8 core cycles of the frame's last record
leaving the FIFO, with evt_ready high. The budget, cycle by cycle, is the pop
(cycle 0), the record registered at the engine (1), the compare with the
prefetched word (2), the result registered at the decision (3), the decision
(4) and the load of the event output register (5), which leaves three cycles
of margin.

At the ports, the stuck event is presented at most 3 rx_clk cycles plus 10
core_clk cycles after the rx_clk edge that takes the frame's last ingress
word (13.9 ns), with evt_ready high and no stuck event waiting ahead of it.
One core_clk cycle of this is the uncertainty of the pointer synchronizer,
and each stuck event waiting ahead adds one core_clk cycle.

When the correlator result for the frame is known, the frame is classified.
A stream shows motion in a frame when either vector has a valid shift with
``|d| >= SHIFT_MIN``. Its run count increments, saturating at 15, on every
classified frame that shows motion and clears on one that does not. A
classified frame is

=======  ==============================================================
Class    Condition, first match
=======  ==============================================================
stuck    every tile repeated
frozen   at most MOVE_MAX moving tiles, no motion, and at least FROZEN_M
         other streams with a run count of at least FROZEN_K
parked   at most MOVE_MAX moving tiles and no motion
live     otherwise
=======  ==============================================================

The other streams' run counts are taken as they stand when the frame is
classified. A frame that is not classified leaves its stream's run count
unchanged, and core reset clears every run count. Frames are classified and
run counts kept whether or not CTRL.CLASS_EN sends class events. A class
event carries the best shift of each vector even when it is not valid. Because the correlator handles one stream at a time, two
classifications never meet.

5. Interfaces
=============

Ports, registers and the event word are specified in the interface
document. The ingress budget is a valid window from 670 ps after rx_clk to
40 ps after the next edge. The event outputs get 445 ps outside the block
and evt_ready arrives 400 ps after core_clk. APB inputs arrive 5.0 ns after
pclk and outputs get 5.5 ns outside. Scan and test ports get half the
scan_clk period. Every port is driven by BUFx2_ASAP7_75t_R and loaded with
4 fF.

6. Crossings
============

6.1 Tile FIFO and column buffers
--------------------------------

Both carry data from rx to core with Gray-coded write pointers synchronized
by two flops. The data is written before the pointer moves, so the read side
sees it stable. The read pointers return the same way.

6.2 Reset requests and unfinished frames
----------------------------------------

Each domain's reset state crosses to the other domains through two-flop
synchronizers. Each stream's unfinished-frame state (section 3.3) crosses
from rx to core the same way, as a level that rises when rx opens a frame
and falls when rx takes the frame's last word. An rx reset leaves the
level as it is, and the core reads it two cycles after its own response to
the reset, which covers the skew between the two synchronizers. The rx side
of a crossing stops writing while the core is in reset, and the core side
discards up to the synchronized pointer while the rx domain is in reset.

6.3 Configuration and status
----------------------------

The registers live in the apb domain. A toggle handshake sends the grid to
the rx domain and the thresholds to the core domain. The data is held stable
from the request toggle to the acknowledge. The rx domain applies a new grid
at each stream's next rx_sof. The core applies new thresholds to a stream's
frame when that frame's first tile record reaches it, at the end of the
frame's first tile row, and the frame keeps them until it is classified. The handshake runs again after
every write, when a domain leaves reset and asks for it, and when the apb
domain leaves reset. Status and counters of the rx and core domains return
by the same kind of handshake and are at most about 20 pclk cycles old when
read. Error pulses are collected between snapshots, and the collection is
kept through a reset of its source domain, so the pulses of the cycles
before that reset go with the first snapshot after it.

7. Budgets
==========

7.1 Throughput
--------------

The following table gives each rate against its capacity.

================  ==========================================  ==================================
Item              Need                                        Capacity
================  ==========================================  ==================================
Ingress           710 Mpixel/s (59% of words)                 1.2 Gpixel/s, one word every cycle
Tile records      at most 1 per 32 rx cycles, bursts of 4     FIFO of 16
History engine    1 tile per 60 core cycles per stream        1 tile per 3 core cycles
Column partials   30 words per line per stream                about 60 core cycles per line
Correlation       about 1,900 cycles at 8 lanes               4-line buffer, 240 x COLS + 60
================  ==========================================  ==================================

The four-line column buffer gives (128 x COLS + 32) rx words of slack, which
is 240 x COLS + 60 core cycles (1,980 at 8 columns). The worst case is that
all four streams end their frames together and one of them then sends at
the full link rate. The queue of four correlation jobs then ends at most
40 + 4 x (17 x (4 x COLS + 4 x ROWS) / LANES + 88) core cycles after the
last word, where 40 cycles are the last line's crossing and accumulation
before the first job starts and 88 are each job's overhead. At 4 lanes
this exceeds the slack for 8 x 16 to 8 x 24, 9 x 18 to 9 x 24, 10 x 21 to
10 x 24 and 11 x 23 to 11 x 24 (COLS x ROWS), where a frame can then lose a
line to an overrun. At 16 lanes every grid holds. At the cameras' own rate
each stream sends about a sixth of the link's words, which gives six times
the slack.

7.2 Timing
----------

Timing closes at SS against 888 ps for core_clk with SRAM reads of 240 ps
after derate. Every macro has registers on its address, data and control
inputs and on its read data, placed at its pins. Two long paths are cut
without a pipeline stage, so no cycle count depends on them. A column
buffer's read data register reads zero except in the cycle after a word
arrives, which is the cycle in which the core takes it, so the core combines
the four buffers by OR and its stream select stays on the north side. The
correlator holds each vector's length, and whether each feed has given its
last bin, in registers, because both gate the shift enable of the whole bin
window. Per domain and mode the tree has at most 80 ps of skew and 350 ps of
insertion delay from pin to flop or macro, at SS and FF. Shift binds, since
scan_clk enters on the west edge about 220 um from the mid-edge muxes, so the
insertion budget is split along the clock path (section 9.6).

7.3 Area and outline
--------------------

Macro area is 11,556 um2. The outline is 4:1 with the long edges north and
south, sized at 52% utilization from the synthesis of RTL freeze (section
8.1). Routing uses M1 to M7. SLVT cells are at most 28% of instances. Static
IR drop is at most 3% per rail with 1.5 mW for each 256 x 64 RAM and 1.0 mW
for each 128 x 64.

7.4 Size
--------

The planned size of the block is its measured count at LANES = 4: 64,539
instances as placed (standard cells after placement and repair, taps
included, fill excluded) and 22 SRAM macros, in the placement of runs 16 to
18 (commit 0a28c22). The clock trees and the repairs on the routed database
bring them to 74,167 in run 19's final database (fill excluded); in run 12
the clock trees and hold repair brought its 63,815 placed instances to
69,091. These counts replace the plan's estimate
of about 50,000 instances as placed, which assumed about 38,000 synthesized
cells. LANES = 4 is the lowest lane count that the design accepts, and a
lane is worth only about 300 placed cells, so the sizing parameter has
nothing left to give. The estimate also did not count the hold cells or the
clock tree cells, and 11,616 of the 11,680 flops of the units are scan flops
in runs 16 to 18. The count is neither padded nor cut to meet a figure.

The synthesis of runs 16 to 18 (one flat netlist) has 61,977 cells, the 22
macros included. The floorplan stage removes the 5,829 buffers that
synthesis inserted, and placement repair buffers the nets again from the
placed loads.

The following table gives the size of each unit. The synthesized column is
from a synthesis that keeps the hierarchy (`make breakdown`, LANES = 4) of
the RTL of freeze (commit fe7836a), before design-review row T1. It
optimizes no logic across unit boundaries and buffers each unit on its own,
so its total of 71,165 cells (macros included) is above the flat netlist's.
The placed columns are from the placement of runs 16 to 18 (commit
0a28c22, `make count-units` on its place.odb).

==================================  ===========  ======  ======  ======  ======
Unit                                Synthesized  Placed  Placed  Placed  Macros
                                          cells   logic   flops   cells
==================================  ===========  ======  ======  ======  ======
Unpacker                                  2,121   1,237     331   1,568       0
Stream accumulators (4)                   9,775   5,314   1,025   6,339       0
Tile state                                1,483     833     105     938       2
Record merge (rx path)                      369     323      83     406       0
Tile FIFO                                 5,946   3,879   1,455   5,334       0
Column buffers (4)                        2,980   1,632     595   2,227       4
History engines (4)                      15,456   9,493   2,846  12,339      12
Bin feed (2)                              1,606   1,013     260   1,273       0
Projection builder                        6,441   4,027     914   4,941       4
Correlator                               10,994   8,553   1,411   9,964       0
Decision                                  4,761   3,830   1,048   4,878       0
Event queues (2)                          1,967     915     374   1,289       0
Configuration and status crossings        4,999   2,609   1,058   3,667       0
APB registers                             1,512   1,146     100   1,246       0
Clock controllers                            42      30      10      40       0
Reset synchronizers                          60      20      23      43       0
Top glue                                    631     116      42     158       0
Total                                    71,143  44,970  11,680  56,650      22
==================================  ===========  ======  ======  ======  ======

The synthesized column counts standard cells only. The SRAM wrappers' pin
registers are counted with the unit that holds the macro. Top glue is the
core path's record head and pending configuration, the few cells of the top
level and the scan-out gates.
Mapped logic loses its unit's name when the netlist is flattened, so the
count script gives such a cell the unit of the net that it drives when that
net kept a unit's name (1,779 cells in the placement of runs 16 to 18), and
otherwise the unit that most of its loads belong to (42,667 cells). A cell
at a unit boundary can therefore be counted with the unit that it feeds, and
a register at a unit's output is counted with the unit that drives it.

The following table gives the cells outside the units, which the count
script reports apart. Fill and decap cells are not counted as instances.

=======================  ===============  ===============
Class                    Runs 16 and 17   Run 12
                         placement        clock tree
=======================  ===============  ===============
Unit cells               56,650           56,552
Taps and end caps        2,558            2,558
Repair buffers           5,331            4,760
Clock tree cells         0                1,143
Hold cells               0                4,078
Placed instances         64,539           69,091
SRAM macros              22               22
Fill and decap           0                0
=======================  ===============  ===============

Repair buffers are those of placement and timing repair (names place,
rebuffer, split, fanout, wire, load_slew, clone) and the port buffers
(input, output). Clock tree cells are the builder's buffers and dummy loads,
the clock pin, root, feed, balance, split and SRAM clock buffers of
section 9. Hold cells are the buffers and HB delay cells of the hold repair
after the tree.

8. Floorplan
============

8.1 Outline
-----------

The die is 392.96 x 99.90 um and the core 390.798 x 97.740 um (38,197 um2),
inset 1.08 um from the die edge on every side. The core is 4:1 with its long
edges north and south. It was sized at RTL freeze (commit fe7836a) for 52%
start utilization of that commit's synthesis, cells and macros together, and
has been fixed since. A later synthesis that would fill more than 53.5% of
the core stops the floorplan stage instead of growing the die, and the check
of the placed database accepts 52% with 1.5 points either side. The
synthesis of runs 16 to 18 (commit 0a28c22) fills 51.8% of the core
(19,769 um2 of cells and macros, by their LEF outlines). On their placed
database the check reads 51.7% at the start, with the cells counted by
their Liberty area, and 55.1% as placed.

The floorplan of the placement of runs 16 to 18 (commit 0a28c22) is shown
below, north at the top. H are the history banks by stream, P the projection
RAMs, X the two-clock column-buffer files and S the tile-state files.

::

    north   H0 H0 H0 H1 H1 H1  P0 P1  [event, APB, core_clk, pclk]  P2 P3  H2 H2 H2 H3 H3 H3
    west    [scan and test]
    south                         S0  X0 X1  [rx]  X2 X3  S1

8.2 Macro placement
-------------------

Data enters at the south edge and leaves at the north edge, so the core
domain memories form the north row and the rx domain memories the south row.
Every macro has its signal pins on its left edge (M4). Macros are therefore
placed in mirrored pairs, MY on the left and R0 on the right, whose pin
edges face a shared channel of 9.99 um (10 um on the site grid, at least
8 um). Neighbouring pairs abut back to back. The north row hangs one M4 pitch
below the core edge, because macro placement snaps the pins onto the M4
tracks.

The following table gives each macro's place in the placement of runs 16
and 17 (commit 0a28c22), which is that of run 10 (x from the die's west
edge).

===========================  ======  ==========  =========================
Macros                       Row     Orient      x (um)
===========================  ======  ==========  =========================
History, streams 0 and 1     north   MY and R0   1.08 to 131.37, 3 pairs
Projection RAMs 0 and 1      north   MY, R0      131.37 to 174.80
North pin gap                north               174.80 to 218.16
Projection RAMs 2 and 3      north   MY, R0      218.16 to 261.59
History, streams 2 and 3     north   MY and R0   261.59 to 391.88, 3 pairs
Tile state 0                 south   MY          155.41 to 163.77
Column buffers 0 and 1       south   R0, MY      173.76 to 190.48
rx pin gap                   south               190.48 to 202.52
Column buffers 2 and 3       south   R0, MY      202.52 to 219.24
Tile state 1                 south   R0          229.23 to 237.59
===========================  ======  ==========  =========================

The history banks of streams 0 and 1 take the west end of the north row and
those of streams 2 and 3 the east end, each stream's three banks side by
side. The projection RAMs stand either side of the north pin gap, in the
middle of the north row and above the column-buffer files from which the
projection builder accumulates. In the south row the tile-state files face
the outer column-buffer files across a channel, and column buffers 1 and 2
face the rx pins across the 12.04 um gap between them. Every macro is fixed
before placement and has a 1.08 um keep-out for rows and taps. The macros
block M1 to M4, so M5 to M7 route over them.

8.3 rx port registers
---------------------

The ingress ports must be captured on one rx_clk edge within the
specification's port-register skew (5% of the period, 83 ps). The 37
registers that the rx data ports reach through logic are therefore held in
one region of 26.0 x 8.0 um, directly above the middle column-buffer files
at y = 35.8 um, spanning the rx pins with 8 um to spare on each side. The
gap between column buffers 1 and 2 is too narrow for rows, so the region
starts above the files. One branch of the rx tree can then clock every port
register.

8.4 Pins
--------

The following table gives the pin sides and their spans in the placement of
runs 16 to 18 (commit 0a28c22).

======  =============================================  =====  ======  ======================
Side    Ports                                          Pins   Layer   Span (um)
======  =============================================  =====  ======  ======================
north   evt_*, apb_*, core_clk, core_rst_n, pclk,      151    M5      x = 175.8 to 217.1
        presetn
south   rx_*                                           39     M5      x = 191.5 to 201.5
west    scan_*, test_*                                 52     M4      y = 15.0 to 43.9
======  =============================================  =====  ======  ======================

North and south pins stay within the free span between the macros nearest
the middle of their edge. The west pins take the middle of the free span
below the history banks, at most 30 um of it, away from the core's corner.
Pins are at least two tracks apart. A first global placement without the
ports lets each pin move to its cells within its region, and the pins are
then placed again.

8.5 Power grid
--------------

The grid is one voltage domain with VDD and VSS. The following table gives
its layers.

=====  ===========================  ==========  ============  ==========
Layer  Use                          Width (um)  Spacing (um)  Pitch (um)
=====  ===========================  ==========  ============  ==========
M1     rails along the rows         0.018
M2     rails along the rows         0.018
M5     straps                       0.120       0.072         5.4
M6     straps                       0.288       0.096         5.4
M7     straps, block supply pins    0.544       0.544         10.8
=====  ===========================  ==========  ============  ==========

Vias connect M1 to M2, M2 to M5, M5 to M6 and M6 to M7. The V6 arrays are
set to a cut pitch of 0.08 um, because the default arrays place their cuts
closer than the DRC deck allows. The macro supply pins are M4 bars across
each macro and are reached from the M5 straps that pass over it. The block's
supply pins are the M7 straps.

8.6 Rows, taps and placement
----------------------------

Rows fill the core outside the macro keep-outs, and rows shorter than 14 um
are removed. TAPCELL_ASAP7_75t_L is placed every 25 um along each row and as
the end cap of every row (1,576 taps and 982 end caps, 2,558 in all, in the
placement of runs 16 to 18). Global placement runs at a target density of
0.62, timing-driven and routability-driven.

9. Clock structure
==================

9.1 Trees
---------

Each functional domain has one clock tree below its controller's mux, and
scan_clk reaches all three muxes. The three muxes stand together in the
middle of the core, where the controllers are moved before the tree. The
sinks of a tree are the domain's functional registers and SRAM clock pins.
The controller flops on the raw clock (section 2.4) are not sinks. The
following table gives the trees of runs 12 and 17, which have the same
sinks.

======  ========  ===============================  ==========
Domain  Pin       Root                             Sinks
======  ========  ===============================  ==========
core    core_clk  controller A mux                 7,727
rx      rx_clk    controller B mux                 3,340
apb     pclk      APB clock mux                    631
======  ========  ===============================  ==========

9.2 Pins, controllers and the scan_clk feed
-------------------------------------------

A BUFx16f buffer stands inside the core at each of the four clock pins, so
that the port's driver does not see the long wire to the controllers. The
controllers' root gates (ICGx2), their muxes and the APB mux (AO22x2) are
SLVT cells, which take over 100 ps off gate and mux at SS compared with the
RVT cells of the wrappers. The tree builder is given only the nets below the
muxes (section 9.3), so the nets from the pin buffers to the controllers keep
no buffer and the controller flops stay on the raw clock beside their gate.
The placer pulls the controllers toward the scan_clk pin on the west edge, so
they are moved to the middle of the core before the tree is built.

scan_clk enters on the west edge level with the controllers, at the core's
middle height (y = 49.02 um in run 20b, 15.612 um in runs 16 to 19), 196 um from the
three muxes. Its feed runs along that row from the pin buffer to the muxes,
cut by repeaters into equal steps of at most 100 um (one repeater), on the
trunk rule of section 9.3. The pin buffer and the repeaters are BUFx12f,
which gave a faster feed than BUFx16f or BUFx24 on run 19's placement.

9.3 Tree
--------

The correlator's clock gate, the one unit clock gate of the design, is
copied once for each group of up to 32 of its registers, and each copy
stands at its group as the leaf driver of its registers. A single gate far
from the mux would start its branch late, and the builder then delays the
whole domain to match. The gate and its copies are ICGx4, which drives a
group of 32 registers without a buffer below it (at most 42.8 ps of slew at
SS on run 26's placement). With a tree of the builder's below each copy,
two more stages, those registers were the latest of the core domain, and
the balancing of section 9.4 delayed every other subtree to them (run 25,
section 9.7). The copies share the gate's enable, which comes from a
register and has a whole cycle to reach them. In the rx and apb domains a
BUFx12f root buffer beside the mux drives the wire, up to 60 um long, to the
root that the builder places at its sinks' centre. BUFx12f passes the clock
faster than BUFx16f or BUFx24 here, whose larger stages are slower.

The core domain is fed by two trunks that run east and west from BUFx12f
drivers beside controller A's mux along the strip under the history banks,
with a BUFx16f at equal steps of at most 100 um up to the farthest tap. The core
registers are cut into six slices of 65 um across the core. Each slice has
one tap for its registers and one for its gate copies, a BUFx16f on the
trunk at the mean x of its sinks, and the builder grows a tree from each
tap. On a tap shared by gates and registers the builder would put the
registers behind a buffer of its own, one stage more for the whole slice.
The builder is given the tap nets and the rx and apb roots only, and their drivers are held in place while it runs, because it
moves the driver of each net that it is given to the middle of its sinks.

The trees are built of SLVT buffers (BUFx4, BUFx8, BUFx12 and BUFx16f, with
a BUFx16f at the root), which are about a quarter faster per stage at SS
than LVT and bring the insertion delay near its budget. Before the tree,
SLVT cells were 4.7% of run 12's placed instances. Sinks are clustered up
to 32 to a leaf within 30 um, buffers are at most 60 um apart, and the
levels are balanced. The builder leaves the sinks that clustering did not take in one
last leaf, wherever they stand. A leaf whose sinks span more than two
cluster widths is therefore cut into strips of 30 um, and every strip except
the driver's own gets a copy of the leaf driver on the leaf's parent net, so
that it stays at the leaf's depth (5 leaves and 9 buffers in run 12).

Nets of the tree that drive only clock cells, the trunks among them, route on
M5 to M7 with double spacing at single width. ASAP7's width tables hold no
double width on M4 to M7 (0.024 then 0.120 um on M4 and M5, 0.032 then
0.160 um on M6 and M7), and wires of double width on M5 gave 18 of run 04's
28 router violations.

9.4 Balancing
-------------

The builder leaves whole subtrees up to 80 ps apart at SS. After the build,
each domain is balanced in func mode against its late edge, the 90th
percentile of its leaf arrivals. A subtree that is early as a whole by at
least one buffer stage (26 ps) is delayed by BUFx16f stages on its own net,
so that no other branch is touched. A leaf that is early by less gets a
slower twin of its driver (LVT about 8 ps, RVT about 17 ps slower than
SLVT). Late leaves are left as they are, so the insertion delay does not
grow. The SRAM clock pins are balanced to 30 ps ahead of the late edge. Up
to four rounds are run (96 buffers and 584 swaps in run 12). The balancing
runs on placement parasitics only: on global routes, inserting a buffer
stopped the tool (run 11).

A register that the builder hangs on a branch net beside its buffers takes
the early arrival of that branch, and no delay on a whole net can reach it.
Each round therefore gives every such register that is early by at least
one stage delay buffers of its own, one a stage and placed beside it, after
which it stands on a leaf net like the other sinks. In run 16, which had no
such step, one history register on a level-4 branch net set the core skew
to 89.3 ps at SS on the routed database. Run 17, with the step, reads
52.5 ps on its final database, and run 18 52.8 ps.

A register clock pin whose routed branch wire gives it more than 58 ps of
slew at SS gets a repeater beside it in the fix stage on the routed
database, which drives it and its neighbours on that net alone. In run 18
one repeater took six rx registers, 25 um from the rest of their leaf, from
76.3 ps at SS to within the 60 ps clock slew limit at TT.

9.5 SRAM clock pins
-------------------

The tree builder would put the 28 SRAM clock pins on a tree of their own,
clocked well ahead of their registers. They are taken off before the build,
and afterwards each gets a BUFx4 buffer of its own beside the pin, fed from
the tree net two levels above the leaf nearest the pin, or three levels
under a core tap, whose trees are shallower. The buffer is needed because an
SRAM clock pin takes 25 fF, which slowed the other branches of a tree net by
up to 90 ps when hung on it directly. The buffer and its pin take about
85 ps at SS.

Every SRAM input needs 50 ps of hold at every corner. The SRAM clock pins
lead their registers by 30 ps, inside the domain's skew window, which adds
30 ps to the hold margin of every macro input. The lead costs the same 30 ps
of setup on the input paths, each of which starts at a register at the
macro's pins, and gives it to the read-data paths. The HB delay cells of the
hold repair after the tree supply the rest. That repair runs at SS and FF
together with a 10 ps margin, and in run 12 it left 4,078 hold buffers over
the whole design, against 4,183 in run 07.

9.6 Budget
----------

The limits of section 7.2 hold per domain, mode and corner at SS and FF:
350 ps of insertion delay and 80 ps of skew, on the domain's functional
registers and SRAM clock pins, from the pin of the clock that drives them in
that mode. The clock script (make clock-report) fails on every figure over
either limit, on a sink without a clock arrival, and on a mode or corner
whose figures it cannot read.

Shift binds, because scan_clk crosses from the west edge. The insertion
delay at SS is allocated along the clock path as the following table shows.
The allocation is a guide for building the trees and not a limit, so a part
may take more where another takes less. The clock script prints each part
beside its allocation for information.

=========================================  ===========  ====================================
Part of the clock path                     Allocation   Measured
                                           at SS (ps)
=========================================  ===========  ====================================
scan_clk feed, pin to mux                  80           pin to the mux's scan_clk input
mux and root gate                          60           gate clock input (func, capture) or
                                                        mux scan_clk input (shift) to the
                                                        mux output
tree below the mux, to the farthest sink   210          mux output to the latest sink
=========================================  ===========  ====================================

9.7 Measured trees
------------------

Release 1.1 (run 19) was built before the trunks of sections 9.2 and 9.3.
Its trees come from the builder alone below a BUFx24 root buffer at each
mux, and scan_clk is fed from its pin at y = 15.612 um by a line of two
BUFx16f repeaters. The following table gives insertion delay and skew per
domain and mode on its final database, with extracted parasitics (the
project's clock script, make clock-report). Insertion is the latest arrival
at a sink from the source pin. Capture gives the same figures as func in the
core and rx domains, and as shift in the apb domain, which capture clocks
with scan_clk. In shift the script moves the case analysis off the clock
gates' test enables (section 2.3), so every sink is counted.

======  =======  ========  =====  ==============  =========  ==============  =========
Domain  Mode     Source    Sinks  Insertion SS    Skew SS    Insertion FF    Skew FF
                                  (ps)            (ps)       (ps)            (ps)
======  =======  ========  =====  ==============  =========  ==============  =========
core    func     core_clk  7,727  354.4           51.7       254.5           55.2
core    shift    scan_clk  7,727  397.6           51.7       287.6           55.2
rx      func     rx_clk    3,340  314.2           47.2       212.9           40.4
rx      shift    scan_clk  3,340  343.9           47.2       244.9           40.4
apb     func     pclk      631    227.1           17.8       160.9           19.4
apb     shift    scan_clk  631    293.2           17.8       211.6           19.4
======  =======  ========  =====  ==============  =========  ==============  =========

The following table splits the insertion delay of run 19 along the clock
path of section 9.6.

======  =======  ==============  ==============  ==============
Domain  Mode     Feed SS / FF    Mux and gate    Tree SS / FF
                 (ps)            SS / FF (ps)    (ps)
======  =======  ==============  ==============  ==============
core    func                     40.7 / 25.5     269.1 / 197.9
core    shift    103.2 / 74.5    25.3 / 15.2     269.1 / 197.9
rx      func                     39.9 / 24.5     215.1 / 155.1
rx      shift    103.2 / 74.6    25.6 / 15.3     215.1 / 155.1
======  =======  ==============  ==============  ==============

Skew is within 80 ps in every domain, mode and corner, the largest being
55.2 ps in core at FF (51.7 ps at SS). The registers alone have 38.8 ps of
skew in core and 37.4 ps in rx at SS. At FF every figure is within its
limit. At SS the rx domain meets the insertion limit in every mode, and the
core domain misses it, with 354.4 ps in func and capture and 397.6 ps in
shift against 350 ps. The clock script lists 11 items over their limits,
all at SS.

The trunks were judged at the tree stage on placement parasitics (run 20c),
where the builder's trees of run 19 give core 364.4 ps in func and 412.7 ps
in shift at SS. With the trunks every domain is within 350 ps and 80 ps in
every mode at SS and FF: core 326.2 ps in func and 349.2 ps in shift, rx
334.3 and 342.5 ps, apb 229.1 and 283.2 ps, skew at most 54.7 ps. The feed
is 92.5 ps and the core tree 224.2 ps at SS. Routed and signed off in
release 1.2 (run 24, from an empty build folder), the trunks give the
following figures on the final database, with the same script.

======  =======  ========  =====  ==============  =========  ==============  =========
Domain  Mode     Source    Sinks  Insertion SS    Skew SS    Insertion FF    Skew FF
                                  (ps)            (ps)       (ps)            (ps)
======  =======  ========  =====  ==============  =========  ==============  =========
core    func     core_clk  7,727  308.8           53.7       211.2           47.6
core    shift    scan_clk  7,727  337.2           53.7       235.6           47.6
rx      func     rx_clk    3,340  329.9           50.4       234.6           65.0
rx      shift    scan_clk  3,340  344.0           50.4       255.6           65.0
apb     func     pclk      631    219.9           23.4       145.1           14.5
apb     shift    scan_clk  631    269.6           23.4       184.5           14.5
======  =======  ========  =====  ==============  =========  ==============  =========

Every domain meets 350 ps and 80 ps in every mode at SS and FF. Along the
path of section 9.6 the scan_clk feed takes 85.1 ps and the trees below the
muxes 218.9 ps (core) and 232.1 ps (rx) at SS, more than their allocation,
while the mux and gate take 33.3 ps of their 60 ps in shift.

Release 1.3 places the pins in a fixed order (rx_clk at the middle of the
ingress group), and its gate copies drive their registers without a tree
of their own (section 9.3). With trees below the copies, run 25 read
358.1 ps for core in shift at SS, over the limit. Run 26, the release,
gives the following figures on its final database, with the same script.

======  =======  ========  =====  ==============  =========  ==============  =========
Domain  Mode     Source    Sinks  Insertion SS    Skew SS    Insertion FF    Skew FF
                                  (ps)            (ps)       (ps)            (ps)
======  =======  ========  =====  ==============  =========  ==============  =========
core    func     core_clk  7,727  312.1           65.3       213.1           56.6
core    shift    scan_clk  7,727  339.0           65.3       235.5           56.6
rx      func     rx_clk    3,340  309.4           33.8       208.9           31.7
rx      shift    scan_clk  3,340  322.3           33.8       227.7           31.7
apb     func     pclk      631    205.8           37.7       136.2           30.0
apb     shift    scan_clk  631    251.2           37.7       171.8           30.0
======  =======  ========  =====  ==============  =========  ==============  =========

Every domain meets 350 ps and 80 ps in every mode at SS and FF, the
tightest being core in shift at SS with 11.0 ps to spare. At SS the feed
takes 80.4 ps, the mux and gate 32.2 ps (core) and 26.6 ps (rx) in shift,
and the trees 226.4 ps (core) and 215.4 ps (rx).
