======================
Foxtrot-HMG interface
======================

hmg_top takes 16 timestamp lanes and a 16-bit frame stream on the core clock
and sends each finished frame as a sequence of 32-bit words on a valid/ready
readout clocked by rd_clk. The frame stream carries frame boundaries and the
configuration writes. This document gives what you see at the ports and
registers of both levels, and the outcome wherever two requests meet on one
address or resource. Terms such as frame, cluster, peak and busy time are
defined in the Foxtrot-HMG specification.

Ports
=====

hmg_top
-------

Ports are listed in the order of the module header.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - hclk_a
     - in
     - 1
     -
     - Short-range clock, 133.33 MHz (150 MHz in release 2.0).
   * - hclk_b
     - in
     - 1
     -
     - Long-range clock, 100 MHz.
   * - rd_clk
     - in
     - 1
     -
     - Readout clock, 100 MHz.
   * - scan_clk
     - in
     - 1
     -
     - Test clock, 25 MHz.
   * - range_sel
     - in
     - 1
     - async
     - 0 selects hclk_a (short range), 1 selects hclk_b (long range).
       Changes only in the frame gap, with the switch window of the
       Foxtrot-HMG specification, section Range switch (in release 2.0,
       section 150 MHz grade, Range switch at 6.667 ns).
   * - rst_n
     - in
     - 1
     - async
     - Core reset, active low.
   * - rd_rst_n
     - in
     - 1
     - async
     - Readout reset, active low.
   * - scan_mode
     - in
     - 1
     - static
     - 1 selects scan_clk on both trees and bypasses the reset
       synchronizers.
   * - scan_en
     - in
     - 1
     - scan_clk
     - Shift enable.
   * - scan_in
     - in
     - 10
     - scan_clk
     - Chain 0 top core, chain 1 top readout, chain 2 + 2t + c tile t
       chain c.
   * - scan_out
     - out
     - 10
     - scan_clk
     - Same numbering. Low while scan_mode is low; the top's chains 0 and
       1 are tied low in the RTL until they are stitched.
   * - fs_valid
     - in
     - 1
     - core
     - Frame-stream word valid.
   * - fs_data
     - in
     - 16
     - core
     - Frame-stream word.
   * - rd_valid
     - out
     - 1
     - rd_clk
     - Readout word valid.
   * - rd_data
     - out
     - 32
     - rd_clk
     - Readout word.
   * - rd_ready
     - in
     - 1
     - rd_clk
     - Receiver ready.
   * - ts_valid
     - in
     - 16
     - core
     - Bit l is the event valid of lane l.
   * - ts_bin
     - in
     - 128
     - core
     - Lane l bin is ts_bin[8l+7:8l]. Lane l is pixel l mod 4 of tile l/4.

"core" is the core clock, hclk_a in short range and hclk_b in long range.

hmg_tile
--------

The tile is hardened once and placed four times without parameter overrides.
Every input is registered at the pin before any logic, and every output comes
straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 70

   * - Port
     - Dir
     - Width
     - Description
   * - clk
     - in
     - 1
     - Core clock.
   * - rst_n
     - in
     - 1
     - Synchronous reset from the top, active low.
   * - tile_id
     - in
     - 2
     - Tied to the instance number at the top.
   * - ts_valid
     - in
     - 4
     - Bit p is the event valid of pixel p.
   * - ts_bin
     - in
     - 32
     - Pixel p bin is ts_bin[8p+7:8p].
   * - frm_start
     - in
     - 1
     - One-cycle pulse, frame start.
   * - frm_end
     - in
     - 1
     - One-cycle pulse, frame end.
   * - frm_discard
     - in
     - 1
     - Valid with frm_end. The frame is too short, so sweep and clear only.
   * - cfg_valid
     - in
     - 1
     - One-cycle configuration write.
   * - cfg_addr
     - in
     - 4
     - Lane number 0 to 15. The tile takes the write when cfg_addr[3:2]
       equals tile_id.
   * - cfg_data
     - in
     - 8
     - Signed offset.
   * - lst_valid
     - out
     - 1
     - List word valid, at most one word per cycle.
   * - lst_end
     - out
     - 1
     - With lst_valid, the end word of the list (bin and count are 0).
   * - lst_bin
     - out
     - 8
     - Entry bin.
   * - lst_count
     - out
     - 18
     - Entry count, the sum of up to four 16-bit counts.
   * - lst_credit
     - in
     - 1
     - One credit returned per list word popped at the top.
   * - scan_en
     - in
     - 1
     - Shift enable.
   * - scan_in
     - in
     - 2
     - Chain inputs.
   * - scan_out
     - out
     - 2
     - Chain outputs, tied low until the chains are stitched.

A tile starts with 16 credits after reset and sends a list word only with a
credit in hand. Every word popped from the tile's list FIFO returns one
credit, including the words of a list that the top throws away for lack of a
bank. A core reset clears the credits on both sides together.

Configuration registers
=======================

The registers are written through the frame stream and cannot be read back.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 60

   * - Address
     - Width
     - Reset
     - Contents
   * - 0x00 to 0x0F
     - 8
     - 0
     - Offset of lane address[3:0], signed two's complement (-128 to 127).
   * - 0x10 to 0xFF
     -
     -
     - Not implemented. Writes are ignored and not counted as errors.

Frame stream
============

Words
-----

A word is taken at a rising core clock edge with fs_valid high. Its type is
fs_data[15:12].

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Type
     - Word
     - Fields
   * - 0x1
     - FRAME_START
     - [11:0] frame number, returned in the header word.
   * - 0x2
     - FRAME_END
     - [11:0] ignored.
   * - 0x3
     - CFG_ADDR
     - [11:8] ignored, [7:0] register address.
   * - 0x4
     - CFG_DATA
     - [11:8] ignored, [7:0] data.
   * - 0x0, 0x5 to 0xF
     - unknown
     - Ignored and counted.

Decoding
--------

The error counter, the short-frame counter and the overflow counter are 8 bits
wide, saturate at 255 and are cleared only by rst_n.

.. list-table::
   :header-rows: 1
   :widths: 26 30 34 10

   * - Word taken
     - Condition
     - Outcome
     - Error count
   * - FRAME_START
     - Outside a frame, not busy
     - The frame starts at this cycle (S).
     - 0
   * - FRAME_START
     - In a frame
     - Refused. The frame goes on.
     - +1
   * - FRAME_START
     - Busy
     - Refused. No frame starts, and events are dropped.
     - +1
   * - FRAME_END
     - In a frame, E - S >= 256
     - The frame ends at this cycle (E), and the busy time starts.
     - 0
   * - FRAME_END
     - In a frame, E - S < 256
     - The frame is discarded (no list, no readout frame), the short-frame
       count adds one and the busy time starts.
     - 0
   * - FRAME_END
     - Outside a frame
     - Refused.
     - +1
   * - CFG_ADDR, then CFG_DATA as the next word taken
     - Outside a frame
     - Register written at the CFG_DATA.
     - 0
   * - CFG_ADDR, then CFG_DATA as the next word taken
     - In a frame
     - Both refused, the error is counted at the CFG_DATA.
     - +1
   * - CFG_ADDR, then any other word
     - Any
     - The CFG_ADDR is dropped, and the next word is decoded normally.
     - +1
   * - CFG_DATA not right after a CFG_ADDR
     - Any
     - Refused.
     - +1
   * - Unknown type
     - Any
     - Ignored.
     - +1
   * - Any word
     - Core logic in reset
     - Ignored.
     - 0

Cycles in which fs_valid is low do not count as words, so the two words of a
configuration write may be apart.

Timestamps
==========

Lane l carries at most one event per core cycle (ts_valid[l] high with its
bin on ts_bin). An event sampled at cycle n belongs to the frame started at S
and ended at E when S + 8 <= n < E + 8, where S and E are the cycles at which
the frame words were taken. The lane's offset is added, and the event is
dropped when the corrected bin lies outside 0 to 255. Dropped events are not
counted anywhere. Each event that is kept adds one to its bin, and a count
stays at 65,535 once it gets there.

Readout
=======

Words
-----

A word moves at a rising rd_clk edge with rd_valid and rd_ready high. Once
rd_valid is high it stays high with rd_data unchanged until the word moves.
The only exception is rd_rst_n, which drops rd_valid at once. rd_data has no
meaning while rd_valid is low. A frame is sent as 6 + N words with no other
word between them, and frames are sent in the order in which they ended.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Word
     - Bits
   * - 0 header
     - [31:28] 0xA, [27:16] frame number, [15:7] N (0 to 256), [6] range
       (release 1.1), [5] lost list (release 2.2), [4:0] 0
   * - 1 counts
     - [31:24] short-frame count, [23:16] overflow count, [15:8] error count,
       [7:0] 0
   * - 2 to 5 peaks
     - [31] valid, [30:28] 0, [27:20] bin, [19:0] sum
   * - 6 to 5 + N list
     - [31:28] 0, [27:20] bin, [19:0] sum, in ascending bin order

The peak words hold the strongest peak first. Unused peak words are all 0.
The list holds every merged bin whose sum is not 0. The counts word carries
the counters as they stood at the frame's accepted FRAME_END, so a frame
dropped for lack of a bank shows in the counts word of a later frame.
With rd_ready high the readout sends one word per rd_clk cycle.

The header word differs between releases only in bits [6] and [5]:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Release
     - Header word
   * - 1.0
     - [31:28] 0xA, [27:16] frame number, [15:7] N, [6:0] 0 in both ranges.
   * - 1.1, 1.2, 2.0, 2.1
     - [31:28] 0xA, [27:16] frame number, [15:7] N, [6] 0 for a frame taken
       in short range and 1 for one taken in long range, [5:0] 0.
   * - 2.2
     - As release 1.1, with [5] 1 when at least one list was thrown away
       for lack of a bank since the previous frame's snapshot, and [4:0] 0.

In release 1.1 the range is that of the frame window, whatever range_sel
reads while the frame is merged or waits in a bank. A header of release 1.0
and a short-range header of release 1.1 are equal, so bit [6] has meaning
only where the integration knows that the block is release 1.1. The first frame after
rst_n or power-up carries the range in which it was taken, as does the first
frame sent after rd_rst_n alone. The Foxtrot-HMG specification, section Frame
range, gives the point at which the range is taken.

In release 2.2, bit [5] is taken with the counts word, at the frame's
accepted FRAME_END. A list thrown away in an earlier cycle sets it for this
frame, and one thrown away in the same cycle as the snapshot sets it for the
next frame, as the overflow count does. It is set by every throw-away, also
once the overflow count stands at 255, so it still marks the frames that
follow a loss after the count has saturated. A frame with bit [5] at 0 had
no list thrown away since the previous accepted FRAME_END. Frames lost to a
reset are counted by neither bit [5] nor the overflow count (see Resets).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Bit [5]
   * - rst_n
     - Cleared with the overflow count. The first frame after rst_n counts
       only throw-aways after the reset.
   * - rd_rst_n alone
     - Not cleared. Lists that start while the link reset lasts are thrown
       away and counted, so they set bit [5] of the next frame that is sent.
   * - A list that starts in the first cycle after the link reset ends
     - Takes a bank and sets nothing.
   * - Throw-aways with the overflow count at 255
     - Set bit [5] of the next snapshot while the count stays at 255.

Resets
======

After rst_n rises, the first frame-stream word is decoded no later than 24
cycles of the selected clock after the rising edge, and it is decoded
normally. A configuration write is accepted from that word on, and a
FRAME_START is accepted from 272 cycles after it, so a receiver can count on
296 cycles after the rising edge of rst_n, or 304 when range_sel changes in
that time, because a range switch can take 8 edges from the core clock.
Events are dropped until the first frame.

Cycles after the rise of rst_n are whole cycles of the selected clock, so a
word N cycles after the rise is the one sampled at the (N + 1)th edge. In the
RTL the word sampled at the 11th edge after the rise is the first one decoded,
from release 1.2 on a FRAME_START sampled at the 283rd edge is the first
accepted, and the wait of 296 cycles lets the first FRAME_START come at the
297th edge.

Releases 1.0 and 1.1 accept a FRAME_START already 271 cycles after that
first word, and count no error for it. After a FRAME_END every release
refuses it until 272 cycles have passed. A receiver that keeps the 296 or
304 cycles after rst_n sees no difference between the releases.

After rd_rst_n rises, rd_valid stays low until a frame's bank is handed to
the readout. The first frame sent is the first whose list starts after the
link reset has ended. After rd_rst_n alone, a list that starts more than 9
rd_clk cycles plus 4 core cycles after rd_rst_n rises takes a bank. After
rst_n, the same holds from the later of the rise of rst_n and the move of the
offered word, with 4 rd_clk cycles plus 18 core cycles. Both bounds count one
cycle for each synchronizer flop that can resolve late, and hold in both
ranges, because the core period is never longer than the rd_clk period.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome at the ports
   * - rst_n falls mid-frame
     - The frame is lost. The counters read 0 in the next counts word, plus
       whatever happened after the reset.
   * - rst_n falls after an accepted FRAME_END, before the frame's bank is
       handed to the readout
     - That frame is lost too, and is not counted.
   * - rst_n falls mid-readout
     - Up to four more words can move in the next four rd_clk cycles. A
       frame that was waiting can start in those four cycles, and it is then
       cut in the same way. The word offered after that moves when rd_ready
       takes it, then rd_valid stays low. The rest of each frame started and
       any frame still waiting are not sent.
   * - rd_rst_n falls mid-readout
     - rd_valid falls at once. The frame being read and any waiting frame are
       lost and not counted.
   * - rd_rst_n falls while the core writes a bank
     - That frame is lost and not counted.
   * - rd_rst_n falls mid-frame
     - The frame, the histograms and the counters are not affected. A frame
       whose list starts before the link reset ends counts as overflow.
   * - rst_n and rd_rst_n together
     - Both domains reset, both banks are free afterwards.

A reset pulse of any width is caught. rst_n stops the core clock while it is
low, and rd_rst_n stops the readout clock.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Events of one pixel to one bin in consecutive cycles, or any number
       of cycles apart
     - Every event is counted exactly once, up to 65,535.
   * - Events of different pixels to one bin
     - Counted in each pixel's own histogram, then summed in the tile list
       and the merged list.
   * - Events in the last three in-frame cycles
     - Counted in that frame. The sweep reads them through the forwarding.
   * - Events at S + 7, S + 8, E + 7 and E + 8
     - S + 8 and E + 7 are counted, S + 7 and E + 8 are dropped.
   * - Configuration write during a frame
     - Refused and counted as one error. The offset keeps its old value.
   * - Configuration write in the gap, busy or not
     - Accepted. It applies to every later frame.
   * - Two writes to one register before a frame
     - The later write wins.
   * - Configuration write and FRAME_START
     - Stream order holds. A write takes effect at the ingress 8 cycles after
       it is taken, so a write taken before the FRAME_START applies to the
       whole frame window.
   * - FRAME_START within the busy time
     - Refused and counted. The frame's events are dropped, and its FRAME_END
       is refused and counted too.
   * - Short frame (E - S < 256)
     - Discarded and counted in the short-frame count. The previous frame's
       list and readout are not affected, and the next frame is accepted
       272 cycles after the short frame's FRAME_END.
   * - Frame list starts while both banks are owned by the readout (stalled
       receiver)
     - The list is thrown away and the overflow count adds one. The two
       frames in the banks are sent unchanged. The overflow shows in the
       counts word of the next frame whose FRAME_END is accepted after the
       drop.
   * - Counter increment and the counts snapshot at an accepted FRAME_END
     - A CFG_ADDR that the frame's FRAME_END drops is counted in that
       frame's counts word. No other increment meets the snapshot: an
       accepted FRAME_END adds no short frame, and an overflow falls at the
       start of an earlier frame's list, more than 200 cycles before the next
       FRAME_END can be accepted.
   * - Core write and readout read of one bank
     - Never at once. A bank is written only while the core owns it and read
       only while the readout owns it.
   * - rst_n during a range switch
     - The core muxes reset. After rst_n rises the side that range_sel
       selects then turns on.
   * - rd_rst_n pulse of any width while the core clock is stopped (range
       switch)
     - The request is held. The core frees both banks when its clock
       returns, and no bank is offered until the link reset ends.
   * - Range switch with fs_valid or ts_valid high inside the switch window
     - Undefined. The receiver must keep the window (Foxtrot-HMG
       specification, section Range switch).
   * - range_sel change inside a frame (between its FRAME_START and
       FRAME_END)
     - Undefined, for that frame's words and its range bit. range_sel
       changes only in the frame gap.
   * - scan_mode change outside the scan entry sequence
     - Undefined. scan_mode changes only with the clocks stopped and both
       resets asserted.
