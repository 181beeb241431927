.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and event word of Rocroi-FFD
.. ----------------------------------------------------------------------------

==============================
Rocroi-FFD interface
==============================

1. Ports
========

The following table lists every port of rocroi_ffd. SCAN_CHAINS is 24.

===================  =====  ===  ========  =====  ===============================================
Port                 Width  Dir  Clock     Edge   Function
===================  =====  ===  ========  =====  ===============================================
rx_clk               1      in   -         south  ingress clock, 600 MHz
rx_rst_n             1      in   async     south  rx domain reset, active low
rx_valid             1      in   rx_clk    south  word valid
rx_data              32     in   rx_clk    south  pixel 1 in [31:16], pixel 0 in [15:0]
rx_stream            2      in   rx_clk    south  stream of the word
rx_sof               1      in   rx_clk    south  first word of a frame
rx_eol               1      in   rx_clk    south  last word of a line
core_clk             1      in   -         north  core clock, 1.125 GHz
core_rst_n           1      in   async     north  core domain reset, active low
evt_valid            1      out  core_clk  north  event word valid
evt_data             64     out  core_clk  north  event word
evt_ready            1      in   core_clk  north  event accepted when high with evt_valid
pclk                 1      in   -         north  APB clock, 100 MHz
presetn              1      in   async     north  apb domain reset, active low
apb_psel             1      in   pclk      north  APB select
apb_penable          1      in   pclk      north  APB enable
apb_pwrite           1      in   pclk      north  APB write
apb_paddr            12     in   pclk      north  byte address
apb_pwdata           32     in   pclk      north  write data
apb_prdata           32     out  pclk      north  read data
apb_pready           1      out  pclk      north  transfer done
apb_pslverr          1      out  pclk      north  transfer error
scan_clk             1      in   -         west   scan clock, 100 MHz
scan_en              1      in   scan_clk  west   scan shift enable
test_mode            1      in   static    west   test mode select
test_trigger         1      in   async     west   capture trigger, rising edge
scan_in              24     in   scan_clk  west   scan chain inputs
scan_out             24     out  scan_clk  west   scan chain outputs, low when test_mode is 0
===================  =====  ===  ========  =====  ===============================================

The resets and test_trigger are asynchronous. The ingress has no
back-pressure. Words of a domain in reset are dropped.

2. Ingress protocol
===================

A word is taken on a rising rx_clk edge with rx_valid high. Words of the four
streams may interleave in any order, one word per cycle in total. The words
of one stream form lines of 32 x COLS words, the last one marked by rx_eol,
and frames of 64 x ROWS lines, the first word marked by rx_sof. The errors
and the handling of words outside a frame are given in the specification,
section 4.1.

3. Event port
=============

An event is presented with evt_valid high and evt_data stable, and is
accepted on a rising core_clk edge with evt_ready high. evt_valid stays high
until the event is accepted. evt_ready is not registered: it drives the load
enable of the event output register directly, and the register loads when
evt_valid is low or evt_ready is high. Each event is presented exactly once.

3.1 Event word
--------------

===========  =====  ======================================================
Bits         Name   Meaning
===========  =====  ======================================================
[63:60]      type   1 stuck, 2 class
[59:58]      -      0
[57:56]      strm   stream
[55:54]      class  0 live, 1 stuck, 2 frozen, 3 parked (stuck events: 1)
[53:48]      -      0
[47:32]      frame  complete frames of the stream since the core reset,
                    counting this one, modulo 65536
[31:22]      rep    repeating tiles of the frame
[21:12]      mov    moving tiles of the frame
[11]         xv     column shift valid (stuck events: 0)
[10:6]       x      best column shift, two's complement, also when not
                    valid (stuck events: 0)
[5]          yv     row shift valid (stuck events: 0)
[4:0]        y      best row shift, as x (stuck events: 0)
===========  =====  ======================================================

A stuck event is sent for every decided frame whose tiles all repeat. A
class event is sent for every decided frame when CTRL.CLASS_EN is 1, once
the correlator result for it is known. Both events of one frame carry the
same frame number. A frame that is not decided sends no event.

3.2 Event queue
---------------

Stuck events and class events wait in two queues of four entries. The event
output register holds one event besides the two queues. A stuck event
leaves ahead of any class event. Within a queue events leave in the
order they were made. An event that finds its queue full is dropped and
counted in EVENTS.DROPPED, and ERROR.EVT_OVERFLOW is set.

4. APB
======

The APB slave follows AMBA APB with 32-bit registers. apb_pready is high in
every access phase, so there are no wait states. apb_paddr[1:0] are ignored.
An address without a register reads 0, ignores writes and does not raise
apb_pslverr. A write to a read-only register is ignored and completes
without apb_pslverr. Reserved bits read 0 and ignore writes.

Each register belongs to a domain. An access to a register of the rx or
core domain while that domain is in reset (RESET_STATUS) completes with
apb_pslverr high, reads 0 and writes nothing. A write of a field value
outside its range also completes with apb_pslverr high and writes nothing.

4.1 Register map
----------------

The following table lists the registers. Offsets are byte addresses.
Configuration written to GRID applies at each stream's next rx_sof, and
configuration written to CTRL, STATIC, SHIFT and FROZEN to each stream's
frame whose first tile record reaches the core after the write (the
specification, section 6.3). An access to an rx or core register whose
setup phase falls in the first 6 pclk cycles after presetn rises (counted
from the first rising edge of pclk after it) also completes with
apb_pslverr, as does one in the 7th cycle when a status transfer was
pending at the reset. These figures hold while four periods of rx_clk and
of core_clk fit in one pclk period.

=======  ==============  =====  ======  ================================================
Offset   Register        Type   Domain  Fields
=======  ==============  =====  ======  ================================================
0x000    ID              RO     apb     [31:0] 0x4646_4401
0x004    CTRL            RW     core    [0] CLASS_EN, reset 1
0x008    GRID            RW     rx      [4:0] COLS 8 to 30, reset 30;
                                        [12:8] ROWS 2 to 24, reset 24
0x00C    STATIC          RW     core    [3:0] ACT_THRESH, reset 2;
                                        [25:16] MOVE_MAX, reset 8
0x010    SHIFT           RW     core    [3:0] SHIFT_MIN 1 to 8, reset 1;
                                        [31:16] SHIFT_MARGIN, reset 32
0x014    FROZEN          RW     core    [1:0] FROZEN_M 1 to 3, reset 2;
                                        [11:8] FROZEN_K 1 to 15, reset 8
0x018    RESET_STATUS    RO     apb     [0] rx domain in reset; [1] core domain in reset
0x01C    ERROR           W1C    apb     [3:0] FRAME_ERR per stream; [7:4] OVERRUN per
                                        stream; [11:8] INCOMPLETE per stream;
                                        [12] EVT_OVERFLOW
0x020    STREAM0_STATE   RO     core    [1:0] class of the last classified frame;
                                        [2] last decided frame stuck; [8:4] x;
                                        [9] xv; [15:11] y; [16] yv; [23:20] run count
0x024    STREAM0_TILES   RO     core    [9:0] rep; [25:16] mov, of the last decided frame
0x028    STREAM0_FRAMES  RO     core    [15:0] decided frames; [31:16] complete frames
0x02C    STREAM0_RX      RO     rx      [15:0] frames started; [31:16] frame errors,
                                        a run of words after a complete frame
                                        counting one frame error
0x030    STREAM1_STATE   ...            stream 1 at 0x030 to 0x03C, stream 2 at 0x040
                                        to 0x04C, stream 3 at 0x050 to 0x05C
0x060    EVENTS          RO     core    [15:0] SENT events accepted; [31:16] DROPPED
=======  ==============  =====  ======  ================================================

ACT_THRESH, MOVE_MAX and SHIFT_MARGIN take any value of their fields. An
ACT_THRESH of 0 makes every tile moving.

ERROR bits are set by their causes in the rx and core domains and cleared by
writing 1. A cause and a clearing write in the same cycle leave the bit set.
FRAME_ERR is raised by the errors of the specification's section 4.1,
OVERRUN by a dropped column-buffer line, INCOMPLETE by a frame that an error
or a dropped line ended (with its FRAME_ERR or OVERRUN), that missed a record
or line, or that an rx reset cut. Each such frame raises INCOMPLETE once,
and a core reset raises none. Counters wrap. Status registers of the rx and
core domains are copies that are at most about 20 pclk cycles old.

5. Shared resources
===================

The following table gives the outcome wherever requests can meet.

=====================================  ===============================================================
Resource                               Outcome
=====================================  ===============================================================
tile-state register files              one read and one write port, shared by four streams. One
                                       ingress word arrives per cycle, so at most one stream starts
                                       or ends a segment in a cycle, requests never meet, and each
                                       is served in the cycle it is made. A read never meets a
                                       pending write to the same entry while COLS is at least 8,
                                       and an assertion checks it.
projection RAM                         the correlator wins over column accumulation in the same
                                       cycle. Accumulation of a stream's new frame waits until the
                                       correlator has read that stream's old bank.
tile FIFO pop                          records leave in FIFO order. A record waits at the head until
                                       its stream's engine can take it.
correlator                             streams are served in the order their last lines reach the
                                       core. A stream that ends another frame before its previous
                                       one was correlated loses the older frame's class event.
event queue                            stuck before class, then age order. Two events made in the
                                       same cycle enter in stream order, lower first.
APB and a domain in reset              apb_pslverr, no effect
APB write in a configuration transfer  the latest written value is sent. A domain never applies a
                                       mix of two writes, because it takes the whole configuration
                                       at one frame start.
grid change mid-frame                  the frame in progress keeps its grid. The new grid applies at
                                       the stream's next rx_sof, and that frame only writes history.
two streams' classification            cannot meet (one correlation at a time)
=====================================  ===============================================================
