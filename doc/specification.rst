==========================
Foxtrot-HMG specification
==========================

Design
======

Foxtrot-HMG merges the time-of-flight histograms of one 16-pixel macropixel
of a stacked SPAD lidar receiver. The receiver's logic tier carries eight of
these blocks, one per macropixel of a 128-pixel line sensor. Sixteen TDC lanes
deliver up to 16 events per core cycle. Each event adds one to a 16-bit bin of
its pixel's 256-bin histogram. After a frame ends, every histogram is read and
cleared, each pixel keeps its K strongest five-bin clusters, and the cluster
bins of all 16 pixels are merged into one list of at most 256 (bin, 20-bit sum)
entries. The top picks the four strongest peaks of that list and hands the
frame to a 32-bit valid/ready readout that runs on its own clock.

The block is built in IHP SG13G2 and signed off at the slow corner (1.08 V,
125 C) at 133.33 MHz. It has two levels. Four identical hardened tiles
(hmg_tile, about 15,000 cells at first synthesis and four 256x16 SRAMs
each) serve four pixels
each, and the top (hmg_top, about 9,000 cells and two 256x32 SRAMs) holds the
clocking, the frame-stream decoder, the merge, the peak picker, the frame
buffer and the readout. Tile t serves lanes 4t to 4t+3.

You find the ports and registers, and the outcome wherever two requests
meet, in the Foxtrot-HMG interface. The function, the pipeline, the clocking
and the floorplan are defined here, with the sizes and margins that follow
from them.

RTL freeze
==========

The RTL of both levels is frozen at commit ``38bbfc6``, after the first full
pass took both levels to GDS and through the sign-off. Its last change made
the readout load its first stage only when a word issues, as the crossing
report of the top asked. A later change to ``rtl/`` needs a reason from a
report, a review or a failing test, and its commit states that reason.

Changes since the freeze:

- ``0cc5abd``: every scan output passes an AND with scan_mode, because the
  four-state run found scan_out unknown after reset at the mixed and netlist
  levels (a tile's chain ends on an unreset register).

Release 1.0 is commit ``ec3a6c4``. Its RTL stays in ``rtl/`` as released, and
make still rebuilds both of its layouts from it. Release 1.1 adds the frame's
range to the header word (see Frame range). Its RTL, reference model and
testbench changes are patches in ``eco/``, which make applies to a copy under
``build/``, and its top layout is a functional ECO on the routed release 1.0
top (see Release 1.1 ECO). Release 1.2 corrects the decoder's busy time after
reset, as one more patch and a second ECO on the routed release 1.1 top (see
Release 1.2 ECO). The tile is the same in every release.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Instance
     - Module
     - Function
   * - u_clk
     - hmg_clk_rst
     - Core clock muxes (range and test), readout test mux, one reset
       synchronizer per domain.
   * - u_range_sync
     - hmg_sync
     - Release 1.1 only. Brings range_sel into the core domain for the
       header word's range bit.
   * - u_dec
     - hmg_frame_decoder
     - Decodes the frame stream, keeps the frame state, the busy time and
       the error and short-frame counters.
   * - u_bcast
     - hmg_bcast_pipe
     - Carries frame, configuration and reset to the four tiles through a
       register pipeline of fixed depth.
   * - u_tile0 to u_tile3
     - hmg_tile
     - Hardened tile, see the tile units below.
   * - u_fifo0 to u_fifo3
     - hmg_list_fifo
     - One list FIFO of LIST_FIFO_DEPTH entries per tile, returns one credit
       per word popped.
   * - u_merge
     - hmg_top_merge
     - Merges the four tile lists by bin and sums equal bins into 20 bits.
   * - u_peak
     - hmg_peak_picker
     - Keeps the four strongest peaks of the merged list.
   * - u_fb
     - hmg_frame_buffer
     - Two banks (u_bank0, u_bank1, hmg_sram_2p256x32), each with its own
       header and peak registers, the number queue and the ownership
       handshake.
   * - u_rd
     - hmg_readout
     - Reads a bank on rd_clk and sends header, counts, peaks and list.
   * - u_ingress
     - hmg_ingress
     - Registers the lanes at the tile pins, adds the offsets, applies the
       frame window and the range check.
   * - u_hist0 to u_hist3
     - hmg_hist_unit
     - One pixel's histogram in a 256x16 SRAM (u_ram, hmg_sram_2p256x16),
       read-modify-write with forwarding, and the sweep.
   * - u_extract0 to u_extract3
     - hmg_cluster_extract
     - One pixel's K strongest clusters from the swept bins.
   * - u_tmerge
     - hmg_tile_merge
     - Merges the four pixel streams by bin into the tile list (18-bit
       counts), sends it under credits.
   * - u_ctrl
     - hmg_tile_ctrl
     - Frame state, offset registers, sequencing of sweep, extraction and
       merge.

The SRAMs, clock gates and synchronizers sit behind wrappers. The SRAM
wrappers tie BIST_EN low, the bit masks high, A_DLY and B_DLY high and the
BIST inputs low. Port A of the 256x16 reads and port B writes, both on the
core clock. Port A of the 256x32 writes on the core clock and port B reads on
the readout clock. The clock gate wrapper (hmg_clk_gate) is built on
sg13g2_slgcp_1 with scan_en as its test enable.

Every signal between the top's logic and a tile is registered on both sides of
the boundary. The exceptions are the clock, tile_id (tied to the instance
number), scan_en and the scan chain pins, and the timestamp lanes, which run
from the top's ports straight to the tile's input registers.

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Name
     - Value
     - Meaning
   * - K_CLUSTERS
     - 4
     - Clusters kept per pixel (2 to 4 accepted).
   * - FRAME_DELAY
     - 8
     - D, core cycles from the frame-stream input register to the frame
       window at the tile's input register.
   * - MIN_FRAME
     - 256
     - Shortest accepted frame in core cycles.
   * - MIN_GAP
     - 272
     - Busy time of the decoder in core cycles.
   * - LIST_FIFO_DEPTH
     - 16
     - Entries of each list FIFO, and credits of each tile.
   * - TILE_CHAINS
     - 2
     - Scan chains per tile.

K is the value from 2 to 4 whose tile cell count at first synthesis comes
nearest the estimate of 14,000 cells. The tile was synthesized alone, with
its four SRAMs and clock gates, before scan and layout:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - K
     - Cells
     - Flops
   * - 2
     - 9,386
     - 2,324
   * - 3
     - 12,263
     - 2,776
   * - 4
     - 15,129
     - 3,228

K = 4 comes nearest and is used. The merged list and the list latency grow
with K (see List latency).

Frames
======

Frame stream
------------

The receiver sends frame boundaries and configuration writes on fs_valid and
fs_data, sampled on the core clock. A word is taken when fs_valid is high, and
its type is fs_data[15:12].

.. list-table::
   :header-rows: 1
   :widths: 10 18 32 40

   * - Type
     - Word
     - Payload
     - Action
   * - 0x1
     - FRAME_START
     - [11:0] frame number
     - Starts a frame.
   * - 0x2
     - FRAME_END
     - [11:0] ignored
     - Ends the frame.
   * - 0x3
     - CFG_ADDR
     - [7:0] register address
     - First word of a configuration write.
   * - 0x4
     - CFG_DATA
     - [7:0] data, [11:8] ignored
     - Second word, the write takes place with it.
   * - other
     -
     -
     - Ignored and counted as an error.

A FRAME_START is accepted outside a frame when the decoder is not busy. A
FRAME_END is accepted in a frame. A CFG_ADDR followed by a CFG_DATA as the
next taken word writes register [7:0] with data [7:0], and is accepted only
outside a frame. Registers 0x00 to 0x0F hold the signed offsets of lanes 0 to
15, and writes to 0x10 to 0xFF are ignored. Every refused word adds one to the
8-bit error counter, which saturates and is cleared only by rst_n. The cases
are listed in the Foxtrot-HMG interface, section Frame stream.

Configuration writes travel to the tiles over the broadcast pipeline in order
with the frame words, so a write takes effect at the ingress D cycles after it
is sampled. Because writes are refused in a frame, the offsets are constant
over every frame window. A tile takes a write when cfg_addr[3:2] equals its
tile_id.

Frame window
------------

Let S be the core cycle at which FRAME_START is sampled at the top's input
register and E the cycle of the accepted FRAME_END. An event sampled by a
tile's input register at cycle n belongs to the frame when

    S + D <= n < E + D,   with D = FRAME_DELAY = 8.

D is the depth of the path from the frame-stream register to the ingress of
the farthest tile (T2), and the three nearer tiles are padded to it. A frame
therefore holds exactly E - S cycles of events on every lane. Events outside
every frame are dropped.

A frame must last at least MIN_FRAME = 256 cycles (E - S >= 256). A shorter
frame is discarded. The decoder sends the frame end with frm_discard set, the
tiles sweep and clear their histograms, and the extractors ignore the swept
bins and keep the previous frame's clusters. No list and no readout frame is
produced, and the 8-bit short-frame counter (saturating, cleared only by
rst_n) adds one.

The limit follows from the tile list. The next frame ends at
E + 272 + 256 = E + 528 at the earliest, and its sweep, which replaces the
kept clusters, starts at E + 538 or later. A tile sends its last list word
before the top merge takes it, which is before the merged list ends at about
E + 535 (see List latency below). At K = 4 this leaves only a few cycles, so
the testbench must check full lists with 256-cycle frames at the minimum
gap.

Busy time
---------

The decoder is busy for MIN_GAP = 272 core cycles after the core logic leaves
reset and after every FRAME_END it accepts, discarded frames included. A
FRAME_START sampled at cycle c is refused while c - c_end < 272, where c_end is
the cycle of that FRAME_END or the first cycle out of reset, whose frame-stream
word is the first one decoded. Releases 1.0 and 1.1 accept a FRAME_START at
c - c_end = 271 after reset (see Release 1.2 ECO).

The busy time covers the sweep. Bin 0 enters the sweep at E + 10, and the
last zero is written at E + 269 at the histogram unit. The next frame's first
event is sampled at the tile pin at E + 272 + 8 at the earliest and reads its
bin two cycles later, at E + 282, which leaves 13 cycles. After a reset the
sweep starts with the first decoded word (c0), the last zero is written at
c0 + 259, and the first event reads its bin at c0 + 282 at the earliest, which
leaves 23 cycles (22 in releases 1.0 and 1.1). The testbench's sweep probe
measures the margin after a reset in every histogram unit, and after a
FRAME_END in unit 0 of each tile.

The receiver keeps its frame gap of at least 280 core cycles. The 8 cycles
above the busy time are left for the clock edges that a range switch in the
gap can take from the tree (see Range switch).

Histograms
==========

Offsets, range and saturation
-----------------------------

The ingress adds the lane's offset (signed 8-bit two's complement, -128 to
127, reset 0) to the 8-bit bin. An event whose corrected bin lies outside 0 to
255 is dropped and counted nowhere. Offsets in use are those written before
the FRAME_START (see Frame stream). Counts are 16 bits and
saturate at 65,535.

Pipeline
--------

Each histogram unit takes at most one event per cycle. For an event e sampled
at the tile pin at cycle n, the stages are:

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Stage
     - Action
   * - n
     - pin
     - ts_valid and ts_bin of the lane registered at the tile pin.
   * - n + 1
     - S1
     - Offset added, range and frame window checked.
   * - n + 2
     - S2
     - Bin registered as the read address of port A (the read).
   * - n + 3
     - S3
     - Read data captured in a register at the macro pins, the three bin
       compares registered.
   * - n + 4
     - S4
     - Count selected, incremented with saturation and registered.
   * - n + 5
     - S5
     - Count written through port B.

Ingress to SRAM write is five cycles, within the limit of six.

Forwarding
----------

Event e reads at edge n + 2. Same-pixel events sampled at n - 1, n - 2 and
n - 3 write at edges n + 4, n + 3 and n + 2, so the read cannot see them and
their results are forwarded. Events at n - 4 or earlier have written by edge
n + 1, and the read sees them. The S4 select takes, in this order:

#. the result of the event at n - 1, if its bin is equal,
#. else the result of the event at n - 2, if its bin is equal,
#. else the result of the event at n - 3, if its bin is equal,
#. else the read data.

The results of n - 2 and n - 3 are held in two registers after their write.
The compares are made in S3 and registered, so S4 holds only the four-way
select and the increment. A read and a write of one address at one edge are
never relied on, and an assertion in the histogram unit flags such a pair
whose read data is then selected.

For example, bins 20, 21, 22 and 20 on one lane at cycles 0 to 3: the fourth
event reads bin 20 at edge 5, the edge at which the first event writes it. The
select takes the first event's result (1) and the fourth writes 2.

Sweep
-----

From cycle E + D the histogram unit feeds bins 0 to 255 in order through the
same pipeline, one per cycle. At S4 the selected count, forwarded or read,
goes to the extractor, and zero is written at S5. Events of the last three
in-frame cycles are therefore counted. After a reset the tile runs the same
sweep on all 256 bins before the first frame, and the extractors ignore it.

Clusters
========

The window sum of bin b is

    W(b) = c(b-2) + c(b-1) + c(b) + c(b+1) + c(b+2),

where c(x) is the count of bin x and 0 outside 0 to 255. W needs 19 bits
(5 x 65,535 = 327,675). Bin b is a candidate when W(b) > 0, W(b) > W(b-1) and
W(b) >= W(b+1), with W(-1) and W(256) taken as 0. In a plateau the leftmost
bin wins. The extractor keeps the K candidates with the largest W, and ties go
to the lower bin.

A kept cluster at b covers bins max(b-2, 0) to min(b+2, 255). Kept clusters
may overlap, and a bin covered twice is output once with its count once. Bins
with count 0 are not output. The pixel stream is the union of the kept
clusters' bins in ascending order, with their counts, so a pixel contributes
at most 5K bins.

Lists and merge
===============

The tile merge merges its four pixel streams by bin and sums equal bins into
18 bits (4 x 65,535 = 262,140). The tile list is the ascending list of
(bin, count) words followed by one end word (lst_end, with bin and count 0).
An empty list is the end word alone. A tile sends one word per cycle at most,
and only with a credit in hand. It starts with LIST_FIFO_DEPTH credits after
reset and gets one back for every word popped from its FIFO at the top.

The top merge is the one-cycle select loop: four-way minimum of the head bins,
match of equal heads, and pop. Equal bins are summed into 20 bits
(16 x 65,535 = 1,048,560) in a pipeline after the loop. It produces one merged
bin per cycle. The merged list holds at most 256 entries, because 16 x 5K
(320 at K = 4) exceeds the number of bins.

Peaks
=====

A peak is a merged-list entry (b, s) with s > s(b-1) and s >= s(b+1), where a
bin absent from the list has sum 0. The four peaks with the largest s are
reported in descending s, and ties go to the lower bin first. Peak words
that are not used carry valid 0 and all other bits 0.

Frame buffer and readout
========================

Banks
-----

The frame buffer has two banks. Each holds one frame's merged list in its
256x32 SRAM, and has its own header and peak registers, which are not reset.
The core takes a free bank when the merged list of a frame starts (its first
word, or its end word for an empty list). It writes the list through port A,
then the peaks and the header, and hands the bank to the readout. Banks are
handed over in frame order. If no bank is free when a list starts, the list is
thrown away and the 8-bit overflow counter (saturating, cleared only by rst_n)
adds one. The readout reads a bank it owns through port B and hands it back
once the frame's last word is in its four-word output queue, when at most five
words of the frame are still to move. The core can give that bank to a list
that starts more than 4 rd_clk cycles plus 7 core cycles after the hand-back.
This bound counts one cycle for each of the three synchronizer flops on the
way that can resolve late, and is 3 rd_clk cycles plus 5 core cycles without
them. The readout has read the whole frame from the SRAM by the hand-back,
so a bank's SRAM is never written and read at once.

Ownership handshake
-------------------

Ownership of each bank crosses between the core and readout domains with a
synchronized request and acknowledgment. The handshake is reset through a link
reset that either domain's reset starts:

#. The reset's assertion sets a request flop in its own domain
   asynchronously, so a pulse of any width is caught.
#. The other domain sees the request through a two-flop synchronizer, resets
   its side of the handshake and raises its acknowledgment.
#. The requester drops its request when it sees the acknowledgment.
#. The other domain drops the acknowledgment when the request has fallen,
   and both sides leave link reset when they see the acknowledgment low.

While in link reset the core offers no bank and the readout reads none, and
both sides leave it with both banks free. Each side acts within four cycles of
its own clock after the other side's request or acknowledgment changes.

Readout words
-------------

A frame is read out as 6 + N words, where N (0 to 256) is the number of list
entries. A word moves when rd_valid and rd_ready are high at a rising edge of
rd_clk. Once rd_valid is high it stays high with rd_data unchanged until the
word moves, except at rd_rst_n.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Word
     - Bits
   * - 0 header
     - [31:28] 0xA, [27:16] frame number, [15:7] N, [6] range, [5] lost list
       (release 2.2), [4:0] 0
   * - 1 counts
     - [31:24] short-frame count, [23:16] overflow count, [15:8] error count,
       [7:0] 0
   * - 2 to 5 peaks
     - [31] valid, [30:28] 0, [27:20] bin, [19:0] sum
   * - 6 to 5 + N list
     - [31:28] 0, [27:20] bin, [19:0] sum, in ascending bin order

The counts word carries the three counters as they stood at the accepted
FRAME_END of the frame (cycle E). The decoder latches them into a snapshot at
E, the snapshot is carried with the frame number, and the frame buffer copies
it into the bank's counts register when the frame's list starts. A frame
dropped for lack of a bank therefore shows in the counts word of a later
frame.

The carrier is the number queue of the frame buffer, two entries deep. An
entry (frame number, counts snapshot and, in release 1.1, range) is pushed on
the edge after E of every frame that is not discarded, and popped at the end
word of each merged list, whether the list is written to a bank or dropped.
The bank takes the popped entry into its header registers at hand-over. The readout sends one word per rd_clk cycle while rd_ready is
high.

Frame range
-----------

A frame leaves the readout long after it was taken, and the range can change
in any frame gap, so the header word carries the range in which the frame was
taken: bit [6] is 0 for short range (bins of hclk_a cycles, 100 per laser
period) and 1 for long range (bins of hclk_b cycles, 200 per laser period).
This bit is new in release 1.1. The Foxtrot-HMG interface gives the header
word of each release.

range_sel is asynchronous to the core clock, so a two-flop synchronizer
(hmg_sync, instance u_range_sync of hmg_top) brings it into the core domain
on the core clock. Its flops are reset by the decoder's reset, which asserts
at once with rst_n (through the reset synchronizer and the delay pipeline,
whose flops all clear asynchronously) and releases with the rest of the top's
core logic. The synchronizer therefore holds 0 while the core is in reset,
also while the core clock is stopped, and follows range_sel within three core
cycles after the release (two flops and one cycle for a first flop that
resolves late).

The decoder registers the synchronizer's output on every edge, beside the
frame number, into its range register. The number queue takes that register
on the same edge as the counts snapshot, the edge after E, so the range of a
frame is range_sel as the synchronizer showed it at E, which is range_sel two
to three core cycles before E. From there the range travels in the number
queue entry into the bank's range register at hand-over. The range register
of each bank is not reset, like the other header registers, so a header that
the readout sends while the core is in reset keeps its bit.

range_sel changes only in the frame gap, and the receiver keeps fs_valid and
every ts_valid low at the last 8 edges of the old clock before a change and
at the first 17 edges of the new clock after it (see Range switch). Events of
a frame are taken up to E + 7 (see Frame window), so a change comes at E + 16
or later, and the next FRAME_START no earlier than the 18th edge after it.
The two-flop synchronizer has settled on the frame's range long before E and
still shows it at E, so the bit is the range of every cycle of the frame
window. A switch in the gap after E does not
change the bit of a frame whose list is still being merged or is waiting in a
bank.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Bit [6] of the header word
   * - Frame taken in short range
     - 0
   * - Frame taken in long range
     - 1
   * - First frame after rst_n (power-up included)
     - The range of that frame. The synchronizer holds 0 during the reset
       and follows range_sel within three core cycles after the core logic
       leaves reset, and a FRAME_START is accepted no earlier than 272
       cycles later.
   * - First frame sent after rd_rst_n alone
     - The range in which that frame was taken. rd_rst_n does not reach the
       synchronizer or the number queue.
   * - Scan mode
     - Carries no meaning. The synchronizer and every new register on the
       range's path are scan flops of chain 0 and shift with it. scan_mode
       changes only with both resets asserted, so the first frame after
       test carries its true range, and the scanned-in header bits are
       written again before a bank is handed over.
   * - range_sel changes inside a frame
     - Undefined, for the whole frame. A receiver must not do this (see
       Range switch).

Resets
======

rst_n resets the core domain, which includes the tiles, and rd_rst_n resets
the readout domain. Both assert asynchronously and release through a
two-flop synchronizer on their own clock. The top sends the tiles a
synchronous reset through the same depth as the broadcast, and the top's own
core logic uses a copy delayed to match, so the top and every tile leave reset
on the same edge. The first frame-stream word after a reset is decoded at
most 24 cycles of the selected clock after rst_n rises. This covers the
restart of the clock muxes, the synchronizer and the reset pipeline. In the
RTL that word is decoded 10 core cycles after the rising edge of rst_n, at
every reset, as the top testbench measures. These cycles are counted as the
Foxtrot-HMG interface, section Resets, gives, so that word is the one sampled
at the 11th edge of the selected clock after the rise.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - State
     - rst_n alone
     - rd_rst_n alone
   * - Frame in progress, or ended and not yet handed over
     - Lost. Frame state, histograms (cleared by the sweep after reset),
       FIFOs, merge and all three counters clear.
     - Not affected until its list starts (see the two rows below).
   * - Readout in progress
     - Words move normally until the readout sees the reset, and a frame
       waiting in the other bank can start in that time. The word then
       offered is completed when rd_ready takes it, then rd_valid stays low.
       The rest of each frame started and any frame still waiting are not
       sent.
     - rd_valid falls at once. The frame being read and any frame waiting
       are lost and not counted.
   * - Core writing a bank
     - Lost with the core state.
     - The frame is thrown away when the core enters link reset, and not
       counted.
   * - Frame list starting during link reset
     - Finds no free bank and counts as overflow. This happens only when the
       receiver still holds the offered word after the core has left reset.
     - Finds no free bank and counts as overflow.
   * - Clocks
     - The core clock stops while rst_n is low. rd_clk keeps running.
     - The readout clock stops while rd_rst_n is low. The core clock keeps
       running.
   * - After the reset
     - Both sides restart with both banks free.
     - Both sides restart with both banks free.

Under rst_n the readout enters link reset only after the offered word has
moved, so the core stays in link reset as long as the receiver holds rd_ready
low on that word. The readout sees a core reset within four
rd_clk cycles, and words that move before then are sent normally.

No port accepts a transfer while the logic behind it is in reset. Frame-stream
words and timestamp events are ignored while the core logic or its reset
pipeline is in reset, and rd_valid is low while the readout is in reset or in
link reset, apart from the offered word above.

Clocks and modes
================

Clock structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 52

   * - Clock
     - Period
     - Source
     - Reaches
   * - hclk_a
     - 7.5 ns
     - pad, short range
     - Core tree through both core muxes.
   * - hclk_b
     - 10 ns
     - pad, long range
     - Core tree through both core muxes.
   * - rd_clk
     - 10 ns
     - pad, readout
     - Readout tree through its test mux.
   * - scan_clk
     - 40 ns
     - pad, test
     - Both trees through the test muxes.

The core clock is gfmux(gfmux(hclk_a, hclk_b, range_sel), scan_clk,
scan_mode), and the readout clock is gfmux(rd_clk, scan_clk, scan_mode). One
tree behind the muxes clocks the top's core registers, the four tiles and port
A of the frame buffer. The clocks are asynchronous to each other, and hclk_a
and hclk_b are exclusive behind the range mux. The constraints define exactly
the four port clocks and no generated clocks.

Each glitch-free mux (hmg_clk_gfmux, instances u_clk/u_mux_range,
u_clk/u_mux_core_test and u_clk/u_mux_rd_test) has per side two flops that
synchronize the request (side 0: not sel and not en1, side 1: sel and not
en0), a latch transparent while that side's clock is low that gives the
enable en0 or en1, an AND gate per side and an OR gate. A case analysis placed
on range_sel or scan_mode would stop at the first synchronizer flop, so each
mode sets it on the latch outputs u_en0/Q and u_en1/Q of each mux instead.
The two core muxes are reset by rst_n and the readout test mux by rd_rst_n, so
a core reset never stops the readout clock. With the enables reset to 0 the
selected side turns on after two edges of its own clock, so scan shift needs
no functional clock.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 12 40

   * - Mode
     - range_sel
     - scan_mode
     - scan_en
     - Core and readout trees
   * - short_range
     - 0
     - 0
     - 0
     - hclk_a at 7.5 ns, rd_clk
   * - long_range
     - 1
     - 0
     - 0
     - hclk_b at 10 ns, rd_clk
   * - scan_shift
     - any
     - 1
     - 1
     - scan_clk at 40 ns on both

scan_mode is a static test select. It changes only with the clocks stopped and
both rst_n and rd_rst_n asserted.

Range switch
------------

range_sel changes only in the frame gap. fs_valid and every ts_valid must be
low from 8 cycles of the old clock before the change until 8 cycles of the new
clock after the new clock reaches the tree. The old clock leaves the tree
within 3.5 of its own cycles after the change, and the new one reaches it within 4 of
its own cycles after that (two synchronizer flops, one cycle for a flop that
resolves late, and the latch). That is at most 9 cycles of the new clock in
either direction (66 ns from hclk_a to hclk_b, 65 ns back), and the tree
stops for at most about 45 ns. A receiver that cannot observe the tree must
therefore keep fs_valid and every ts_valid low at the last 8 edges of the old
clock before the change and at the first 17 edges of the new clock after it
(18 at 6.667 ns). The next edge may carry a word.

The busy time counts the edges that reach the tree, and the gap includes the
switch. Across a switch the tree can see up to 8 fewer edges than the
receiver counts on its own clocks. A receiver gap of 280 cycles therefore
still gives the tree at least 272 edges, the busy time. The switch window
(8 edges before the change and 17 after it) fits in the gap, and a sweep
that is still running only pauses while the tree is stopped.

The muxes never give a clock phase under 3.75 ns at a tile clock pin. This is
checked in the mode-switch simulations without delays. The static duty-cycle
distortion of the tree is reported by timing analysis for every tile clock
pin, and the trunk uses matched inverter pairs to keep it small.

Timing budgets
==============

Every port delay counts from the mean clock arrival at the registers of that
port, so the insertion delay of the tree does not move the input hold window.
Setup uncertainty is 3% of the period and hold uncertainty 50 ps. Timing
uses a 5% derate on cells and nets, early and late.

SRAM read path
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 12 10 18 16 20

   * - Read port
     - Clock
     - Period
     - Clock to output, derated
     - Uncertainty
     - Left
   * - 256x16 port A
     - hclk_a
     - 7.5 ns
     - 5.1 x 1.05 = 5.36 ns
     - 0.225 ns
     - 1.92 ns
   * - 256x16 port A
     - hclk_b
     - 10 ns
     - 5.36 ns
     - 0.30 ns
     - 4.35 ns
   * - 256x32 port B
     - rd_clk
     - 10 ns
     - 5.3 x 1.05 = 5.57 ns
     - 0.30 ns
     - 4.14 ns

At 7.5 ns the 1.92 ns left must cover the capture register's setup time, the
wire from the macro pin and the local skew between macro and register. Every
DOUT is therefore captured in a register placed at the macro pins with no
logic in between.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Ports
     - Mode
     - Delay outside, max
     - Delay outside, min
     - Left inside (period - max - setup uncertainty)
   * - ts_valid, ts_bin
     - short_range
     - 3.4 ns (45%)
     - 0.4 ns
     - 3.875 ns to the tile's input register
   * - ts_valid, ts_bin
     - long_range
     - 4.5 ns (45%)
     - 0.4 ns
     - 5.2 ns
   * - fs_valid, fs_data
     - short_range
     - 3.0 ns (40%)
     - 0.4 ns
     - 4.275 ns
   * - fs_valid, fs_data
     - long_range
     - 4.0 ns (40%)
     - 0.4 ns
     - 5.7 ns
   * - rd_valid, rd_data (output)
     - rd_clk
     - 5.0 ns
     - 0.0 ns
     - 4.7 ns from the register's clock
   * - rd_ready
     - rd_clk
     - 4.5 ns
     - 0.4 ns
     - 5.2 ns

The timestamp lanes of T3 travel farthest, about 1.8 mm from the bottom edge
to T3's pins. Every port is driven by sg13g2_buf_4 and loaded with 10 fF in
the constraints.

Tile ports
----------

Every tile input is registered at the pin and every output comes from a
register, so each tile boundary path is a register-to-register path through
a channel, except the timestamp lanes, which start at the top's ports. The
tile constraints give these budgets (min / max, counted from the tile's mean
clock arrival):

.. list-table::
   :header-rows: 1
   :widths: 34 8 18 18 22

   * - Tile ports
     - Dir
     - short_range
     - long_range
     - scan_shift
   * - ts_valid, ts_bin
     - in
     - 0.05 / 6.0 ns
     - 0.05 / 7.1 ns
     - 0.05 / 12.6 ns
   * - rst_n, tile_id, ``frm_*``, ``cfg_*``, lst_credit
     - in
     - 0.0 / 3.75 ns
     - 0.0 / 5.0 ns
     - 0.0 / 20.0 ns
   * - lst_valid, lst_end, lst_bin, lst_count
     - out
     - 0.0 / 3.75 ns
     - 0.0 / 5.0 ns
     - 0.0 / 20.0 ns
   * - scan_out
     - out
     - 0.0 / 3.75 ns
     - 0.0 / 5.0 ns
     - 0.0 / 12.6 ns
   * - scan_en
     - in
     - held at 0
     - held at 0
     - 0.05 / 12.6 ns
   * - scan_in
     - in
     - not timed
     - not timed
     - 0.05 / 12.6 ns

The timestamp maximum is the top's input budget (3.4 ns, 4.5 ns, or 10 ns at
the top's pins in scan_shift) plus 2.6 ns that the top keeps for its port
buffer, the wire to the farthest tile (about 1.8 mm to T3) and half the
0.7 ns skew limit. The minimum is the top's 0.4 ns less that half skew
(0.35 ns), for a tile clocked late against the top's mean. The scan inputs
and scan_out in scan_shift take the same 10 ns plus 2.6 ns.

Paths between a top register and a tile pin register share the period
evenly, 3.75 ns or 5.0 ns each, and 20.0 ns in scan_shift. Their minimum is
0, and their hold is closed in the top's flat timing. scan_en is held at 0 in
the functional modes.

The 2.6 ns share and the even split are engineering allowances. They are
checked in the top's flat timing with every tile's parasitics, in every mode
and corner.

Clock insertion and skew
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tree
     - Insertion, max
     - Skew, max
     - Modes
   * - Core, port through the muxes to every register and SRAM clock pin
     - 5.1 ns
     - 0.7 ns
     - short_range, long_range
   * - Readout, rd_clk through its mux to every register and SRAM clock pin
     - 3.0 ns
     - 0.5 ns
     - short_range, long_range

The core limit holds across the tiles and the top. As a first estimate it is
split as follows: up to 3.1 ns from the port to a tile clock pin with the four
tile pins within 0.2 ns of each other, up to 2.0 ns and 0.3 ns inside a tile,
and the top's own registers balanced into the same 0.7 ns window against the
tiles' mean internal latency from their timing views. The trunk runs along
the spine to a tap about 0.6 mm from the clock pins of T0, T1 and T3 at J and
of T2 at the north end of channel B.

List latency
------------

A frame's list must be complete in the frame buffer within 560 cycles of
frame end. The steps below give the worst case at K = 4, with the merged
list at its full 256 entries.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycle
     - Status
   * - Frame window closes
     - E + 8
     - fixed
   * - Bin 0 enters the sweep
     - E + 10
     - fixed
   * - 256 sweep cycles, extractor decision and tile merge, first list word
       at the tile pins
     - about E + 276
     - estimate
   * - 256 merged entries at one per cycle, last list word written
     - about E + 540
     - estimate

The top testbench measures the time from FRAME_END at fs_data to the
frame's header on rd_valid as FIGURE list_cycles, which bounds the time to
the last list word from above. It must be at most 560.

A frame is read out in at most 262 rd_clk cycles (2.62 us). The shortest frame
period that the decoder accepts is 256 + 272 = 528 core cycles (3.96 us at
7.5 ns), so the readout is busy at most 66% of the time with rd_ready high, and a frame is dropped only
when the receiver holds rd_ready low.

Floorplan
=========

Tile outline
------------

The tile is sized at 53% utilization, where utilization counts cells, tap
cells and macros over the tile core. These figures are a first estimate and
are redone from the first placed tile. The final tile, without its fill and
decap cells, must come within 3 points of the target (50% to 56%). The
outline is sized from the synthesized netlist before scan, repair, the clock
tree and the hold buffers add their cells, and those land only within a few
points of the allowance made for them, so the target is held to a band and
not to a single figure.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Four 256x16 SRAMs, 420 x 137 um each
     - 230,160 um2
   * - Standard cells after scan and repair, 14,000 cells at about 21 um2
       (first estimate)
     - 300,000 um2
   * - Tile core at 53%
     - 1.0 mm2

The aspect ratio is chosen so that the die's width and height limits below
bind together. With W = 3w + 80 and H = 2h + 100 and W = 2H,
3w + 80 = 4h + 200, and with w x h = 1.0 mm2 this gives h = 851 um and
w = 1,175 um (first estimate).

Note that the first synthesis at K = 4 gives 15,129 cells before scan, about
8% above the 14,000 cells used here. The tile core, and with it the die
outline, is therefore expected to grow when it is redone from the first
placed tile.

In each tile the four SRAMs sit away from the pin edge in two face-to-face
rows, with the four histogram units in the pin channel between them. Ingress,
extractors, tile merge and control lie between the SRAMs and the pin edge.
Every tile pin is on the west edge on Metal3: the timestamp lanes at the south
end and the clock, reset, frame, configuration, list and scan pins at the
north end.

Die outline
-----------

The die is an L: a 2:1 bounding box W x H whose upper-right corner, 0.35 W by
0.45 H, is a notch for the SPAD bias and TDC calibration block. The notch is
blocked for cells, routing and power, and no pin sits on its edges.

.. code-block:: text

    y=1803 +-----------------+--+------------+ . . . . . . . . . . . . . . .
           | top region      |  | T3 (MX)    |
           | FB SRAMs and    |  | x 1168 to  |  notch, blocked
           | readout (NW),   |  | 2343       |  x >= 2343.9, y >= 991.65
           | merge (SE)      |  |            |
     y=931 +-----------------+--+------------+--------------------------------+
           |                  J           spine 40 um      tap                |
     y=891 +------------------+--+----------------+--+------------------------+
           | T0 (MY)          |A | T1 (R0)        |B | T2 (R0)                |
           | x 0 to 1175      |  | x 1215 to 2390 |  | x 2430 to 3605         |
      y=40 +------------------+--+----------------+--+------------------------+
           | port strip 40 um, timestamp pins at the mouths of A and B        |
       y=0 +------------------------------------------------------------------+
          x=0                                                            x=3606

The drawing is not to scale. The top-region channel lies between the top
region and T3 (x 1,128 to 1,168).

Channels A and B, the spine and the top-region channel are plain channels
and must each be at most 40 um wide. They are measured between the placed
tiles: A and B between neighbours in the lower row, the spine from the lower
row's top edge to T3, and the top-region channel from the top region's east
edge to T3. The top region's cells are fenced west of J, on the line of T0's
east edge, so that line is taken as its east edge.

The outline follows from the tile (first estimate, w = 1,175 um,
h = 851 um):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Width, three tiles and channels A and B: 3 x 1,175 + 2 x 40
     - W >= 3,605 um
   * - Height, port strip, two tiles, spine and 20 um at the north edge:
       40 + 2 x 851 + 40 + 20
     - H >= 1,802 um
   * - 2:1 box
     - W = 2H, so H >= 1,802.5 um
   * - Outline, whole micrometres
     - 3,606 x 1,803 um
   * - Notch corner, 0.65 W and 0.55 H
     - x = 2,343.9 um, y = 991.65 um
   * - T3, against the notch
     - x 1,168 to 2,343, y 931 to 1,782, 0.9 um clear of the notch
   * - Top region and its channel
     - x 0 to 1,128 and 1,128 to 1,168, y 931 to 1,803
   * - T2 under the notch
     - top edge at y = 891, 100.65 um below it

At W = 3,604 um (the height alone) the row of three tiles needs 1 um more than
the width, and the notch corner moves to 2,342.6 um, so T3 would cross it by
0.4 um. The estimate leaves no margin between T0 or T2 and the west and east
edges of the die.

The top region (1,128 x 872 um, about 0.98 mm2) holds the two 256x32 SRAMs
(192,622 um2) face to face at its north-west corner next to the readout pins,
and about 190,000 um2 of the top's cells (9,000 cells at about 21 um2, first
estimate), so it runs at about 40%. The list
FIFOs and the top merge sit at its south-east corner next to J, where the
interface pins of T0, T1 and T3 end. T2's list travels about 1.3 mm along the
spine through pipeline registers.

The left edge carries the clock, reset, range, frame-stream, readout and scan
pins (80 pins). The bottom edge carries the 144 timestamp pins at the mouths
of channels A and B. T0 is mirrored (MY) so that its pins face channel A, as
T1's do, T2's pins face channel B, and T3 is mirrored (MX) so that its
interface pins sit at J and its timestamp pins at its north end.

Routing cuts
------------

Every 40 um cut is counted net by net against its tracks and kept under about
60%. The routing pitches are read from the technology LEF of the IHP SG13G2
PDK: Metal2 and Metal4 (vertical) at 0.48 um, Metal3 and Metal5 (horizontal)
at 0.42 um, and TopMetal1 (vertical) at 2.28 um. A 40 um vertical channel
holds 83 tracks on each of Metal2 and Metal4 (166), and the horizontal spine
holds 95 tracks on each of Metal3 and Metal5 (190). TopMetal1 adds 17 tracks
and is not counted. Note that the flow's own track grid swaps the two pitches
(0.42 um vertical, 0.48 um horizontal), which gives 190 and 166. The figures
below use the smaller count, 166, for every cut.

A tile's interface is 52 nets: 22 from the top (clk, rst_n, three ``frm_*``,
13 ``cfg_*``, lst_credit, scan_en, two scan_in) and 30 to the top (lst_valid,
lst_end, 8 lst_bin, 18 lst_count, two scan_out). Its timestamps are 36 nets.
tile_id is tied at the pin and not counted.

.. list-table::
   :header-rows: 1
   :widths: 36 44 10 10

   * - Cut
     - Nets
     - Count
     - Use
   * - Channel A, south end
     - Timestamps of T0, T1 and T3
     - 108
     - 65%
   * - Channel A, north end
     - Interface of T0 and T1, timestamps of T3
     - 140
     - 84%
   * - Top-region channel, south end
     - Timestamps and interface of T3
     - 88
     - 53%
   * - Spine, J to the tap
     - Interface of T2 without its clock, trunk and branch to J
     - 53
     - 32%
   * - Channel B, north end
     - Interface of T2
     - 52
     - 31%
   * - Channel B, south end
     - Timestamps of T2
     - 36
     - 22%

With this pin placement channel A is over the target at both ends. This is
an open item, and it is settled with the top's global route. It is judged by
the net count per cut from scripts/cut_tracks.py, run on the top netlist and
the pin placement, and by the overflow map of the global route. Every cut
must stay under about 60% and channel A must show no overflow. Two changes
are candidates, and together they bring every cut to 54% or less:

* T3's timestamps enter at the mouth of channel B and run north in channel B,
  west along the spine and north in the top-region channel. This adds 36 nets
  to channel B (88 at the north end) and to the spine (89), and lengthens
  T3's lanes from about 1.8 mm to about 3.0 mm, which the 2.6 ns kept by the
  top for the timestamp wire must still cover.
* T0 and T1, whose pins face each other across channel A, share the wires of
  the broadcast and scan_en (18 nets). Channel A's north end then carries
  86 nets (52%) and its south end 72 (43%).

Neither change is in the pin placement yet.

Frozen outline
--------------

The estimates above were redone from the first placed tile, and the outline
was fixed at RTL freeze. It is the outline of the signed-off layouts, and the
specification limits each level's die area to it.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Item
     - Size
     - Area limit
   * - Tile die, at 53% utilization
     - 1,238.88 x 907.20 um
     - 1,124,000 um2
   * - Top bounding box, 2:1
     - 3,923.64 x 1,961.82 um
     - 7,700,000 um2
   * - Notch, 0.35 W x 0.45 H
     - x >= 2,550.37 um, y >= 1,079.01 um
     -
   * - T0 (MY), T1, T2 at y = 60.48 um
     - x = 20.16, 1,298.88 and 2,577.60 um
     -
   * - T3 (MX)
     - x = 1,298.88 um, y = 1,005.48 um
     -

Tile positions are the lower-left corners of their placed boxes. Each tile
position is rounded down to the 0.48 um site grid and the 3.78 um row grid,
so channels A and B and the top-region channel are 39.84 um wide and the
spine 37.80 um. The tables above keep their first estimates for reference.

Power and IR drop
-----------------

Tiles route signals on Metal1 to Metal5 and carry their grid on Metal5 and
TopMetal1, with power pins on TopMetal1. Metal5 straps cross the SRAMs'
Metal4 supply pins. The top routes signals up to TopMetal1 and adds
TopMetal2 straps for power, which drop to the tiles' TopMetal1 pins. The drops
of the two levels add, so the 3% static IR-drop limit per rail is split as
1.5% inside a tile and 1.5% at the top.

Scan
====

The top has two chains, chain 0 for the core domain and chain 1 for the
readout domain, and each tile has TILE_CHAINS = 2, so scan_in and scan_out are
10 bits wide. Tile t's chain c is chain 2 + 2t + c. Every chain that leaves a
partition ends in a lockup latch, so shift hold between a tile and the top
does not depend on clock skew at the fast corner. The registers of the three
glitch-free muxes are not scanned. Clock gates take scan_en as their test
enable.

In scan_shift, scan_mode is high and selects scan_clk on both trees and
bypasses both reset synchronizers, so each reset is its port. To enter scan,
you stop the functional clocks, assert rst_n and rd_rst_n, set scan_mode, start
scan_clk, release both resets, give at least three scan_clk edges with scan_en
low, and then shift with scan_en high. The core test mux is reset by rst_n and
the readout test mux by rd_rst_n, so no scan_clk edge reaches a tree while its
reset is low. After the release each mux passes scan_clk from its third edge,
or its fourth when a synchronizer flop resolves late. Each assertion of rst_n
or rd_rst_n in shift stops the tree that it resets in the same way.

Every scan_out bit passes through an AND with scan_mode, so it is low outside
test and never shows a register's power-up state; the top's own chains 0 and
1 are tied low in the RTL until they are stitched, and the stitching puts the
same AND at their ends.

Release 1.1 ECO
===============

Release 1.1 is built as a functional ECO on the routed and signed-off top of
release 1.0 (top run 13), so the floorplan, the placement of every existing
cell, the clock tree and the pins stay as they are. The tile is not touched,
and the top merges tile run 9's views and GDS as release 1.0 does.

The ECO stage (``make eco-top``) runs these steps:

#. Apply the patches in ``eco/`` to a copy of the sources and synthesize the
   patched top with release 1.0's synthesis settings.
#. Compare the new netlist with the routed database. Registers and macros are
   matched by name. Every new register, and every register or macro pin whose
   fan-in cone reads a new register, is a changed endpoint.
#. Copy the fan-in cones of the changed endpoints from the new netlist into
   the database. A cone stops at a register, a macro, a port, or a net whose
   logic the database already holds, compared by structure through buffers,
   inverter pairs and cell sizes. Cells that then drive nothing are removed.
#. Place each new cell at the mean place of the cells that it connects to,
   moved off any macro, and legalize only the new cells.
#. Route the nets whose pins changed, incrementally, then fill, write the
   GDS and extract.

For this change the plan gives 8 registers, 85 cone cells and 2 buffers, and
removes the 7 readout gates that fed the constant header bit 6 of release
1.0. Only one register of release 1.0 changes its input: the readout's first
stage of rd_data bit 6 (u_rd/s1_word[6]), whose word mux now selects the
bank's range register.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Rule
   * - Clock
     - Each new register joins the nearest leaf net of the core tree whose
       fanout is under 8. No tree cell is added or moved.
   * - Scan
     - The new registers are scan flops of chain 0. Each goes after the
       chain-0 flop nearest to it, so chain 0 grows from 3,027 to 3,035
       flops. Its scan enable comes from the nearest scan-enable net.
   * - Fanout
     - An old net that the new loads would take over 8 loads gets a buffer
       that drives every new load, so its old paths see one pin more.
   * - range_sel
     - The new synchronizer is one more endpoint of range_sel. The existing
       bound of one hclk_a or hclk_b period from range_sel and its hold
       false path cover it, so the constraints do not change.
   * - Crossing
     - The bank range registers cross to rd_clk like the other header
       registers, held while the bank is offered.
   * - Sign-off
     - signoff/hmg_top_eco1.toml includes the locked top limits, has a
       [frozen] table whose start is release 1.0's final top, and carries the
       ECO's own targets from the plan.

Release 1.2 ECO
===============

Releases 1.0 and 1.1 reset the decoder's busy counter to 272. The first edge
out of reset takes the first frame-stream word and steps the counter too, so
that word already sees 271 and a FRAME_START is accepted 271 cycles after it.
After a FRAME_END the counter is loaded with 271 on the edge after the word,
and the busy time ends at 272 as specified. Release 1.2 resets the counter to
MIN_GAP + 1 = 273, and both busy times end with the word 272 cycles later.
The change is ``eco/30-busy-after-reset-rtl.patch``, applied after release
1.1's patches.

The layout is a functional ECO on the routed and signed-off top of release 1.1
(``make eco-top``, ECO_RELEASE 1.2 by default), with the steps of Release 1.1
ECO. Bit 0 of the counter now resets to 1. The library's reset flop with an
inverter at its data input and one at its output is how synthesis builds such a
register, and synthesis names it by its reset value
(``u_dec/busy_count[0]$_DFFE_PN1P_``). The plan therefore swaps the register in
place:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Rule
   * - Cell and place
     - The scan flop of release 1.1 stays, at its place, and takes the new
       name once its nets are routed. Two inverters are added beside it.
   * - Clock
     - Its clock pin stays on its leaf net of the core tree
       (clknet_leaf_106_clk_core_tap). No tree cell is added or moved.
   * - Scan
     - Its scan input and the next flop's scan input stay on the nets they
       had, so chain 0 keeps its order and its 3,035 flops. The chain shifts
       the stored bit, which is the inverse of the counter bit, as for bits 4
       and 8 of the counter since release 1.0.
   * - Nets
     - The data net and the output net are split by the inverters: 4 nets
       change their pins, and the three gates that read the counter bit move
       behind the output inverter.
   * - Sign-off
     - signoff/hmg_top_eco2.toml includes the locked top limits, has a
       [frozen] table whose start is release 1.1's final top with the
       register's old and new names as exceptions, and carries the ECO's own
       targets from the plan.

150 MHz grade
=============

Release 2.0 is a faster speed grade of the same block. The short-range core
clock hclk_a runs at 150 MHz (6.667 ns) at the slow corner (1.08 V, 125 C),
and a short-range laser period becomes 100 cycles of 6.667 ns. The function,
ports, pins, outlines and tier floorplan are those of release 1.2. The grade
is reached by implementation alone, with no RTL, patch or testbench change.

Release 1.2 stays signed off and can still be built from the same checkout.
You build the grade in its own build folder (``build/150mhz``) with
``make GRADE=150mhz`` and the usual target. Its constraints are
``constraints/hmg_tile_150mhz_<mode>.sdc`` and
``constraints/hmg_top_150mhz_<mode>.sdc``, which set the period and source
``constraints/hmg_tile_grade.sdc`` and ``constraints/hmg_top_grade.sdc``,
where every budget is computed from the mode's period. The figures below are
what they give at 6.667 ns, and a figure not given here is that of release 1.2.

Clock periods
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock
     - Period
     - Setup uncertainty (3%)
   * - hclk_a
     - 6.667 ns (7.5 ns)
     - 0.200 ns (0.225 ns)
   * - hclk_b, rd_clk
     - 10 ns
     - 0.30 ns

scan_clk stays at 25 MHz (40 ns, 1.2 ns), and hold uncertainty stays at
0.05 ns on every clock. The bounds on range_sel, rst_n and the crossings to
and from rd_clk are one core period, 6.667 ns in short range.

SRAM read path at 6.667 ns
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Read port
     - Clock
     - Left
   * - 256x16 port A
     - hclk_a
     - 6.667 - 5.36 - 0.200 = 1.107 ns (1.92 ns at 7.5 ns)
   * - 256x16 port A
     - hclk_b
     - 4.35 ns
   * - 256x32 port B
     - rd_clk
     - 4.14 ns

Port A's clock-to-output of 5.1 ns, derated by 1.05 to 5.36 ns, leaves 1.107 ns
on hclk_a for the capture register's setup time, the wire from the macro pin
and the local skew. This is the tightest register-to-register class inside a
tile, and every DOUT capture register must stay at the macro pins with no
logic in between. Only the timestamp pins' share inside the tile (below) is
smaller.

Top ports at 6.667 ns
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Ports, short_range
     - Delay outside, max / min
     - Left inside (period - max - setup uncertainty)
   * - ts_valid, ts_bin
     - 3.0 ns (45%) / 0.4 ns
     - 3.467 ns to the tile's input register
   * - fs_valid, fs_data
     - 2.667 ns (40%) / 0.4 ns
     - 3.8 ns

Outside shift, scan_in keeps the frame stream's budget, 2.667 ns in short
range. The long-range budgets (4.5 ns for the timestamps, 4.0 ns for the frame
stream) and the rd_clk budgets (5.0 ns on rd_valid and rd_data, 4.5 ns on
rd_ready) do not change.

Tile ports at 6.667 ns
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tile ports, min / max
     - short_range
     - long_range
     - scan_shift
   * - ts_valid, ts_bin
     - 0.05 / 5.6 ns
     - 0.05 / 7.1 ns
     - 0.05 / 12.6 ns
   * - From or to a top register
     - 0.0 / 3.333 ns
     - 0.0 / 5.0 ns
     - 0.0 / 20.0 ns

The timestamp maximum is the top's 3.0 ns plus the 2.6 ns that the top keeps.
It leaves 6.667 - 5.6 - 0.200 = 0.867 ns inside the tile from its pin to the
pin register, against 1.275 ns at 7.5 ns. A path between a top register and a
tile pin register gets half the period on each side. scan_out keeps a token
1.0 ns outside shift, because the chains end in lockup latches.

These shares are allowances, and neither level's constraints count the tree's
skew between a top register and a tile register, or the 5% derate on the
clock paths that the two do not share. At 0.7 ns of skew and about 4 ns of
unshared tree, the two together could take about 1.1 ns from a path whose
sides both meet their own budgets exactly. The top's flat timing therefore
judges every path across the tile edge, with every tile's netlist and
parasitics, at the slow corner for setup and the fast corner for hold. The
table gives the margins that it found on the grade (grade top run 1 on grade
tile run 2).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Paths across the tile edge, short_range
     - Setup, slow corner
     - Hold, fast corner
   * - Timestamp ports to the tile pin registers
     - +1.227 ns
     - +0.385 ns
   * - Top registers to tile pin registers
     - +3.503 ns
     - +0.212 ns
   * - Tile list registers to top registers
     - +2.721 ns
     - +0.257 ns

The minimums and the 0.05 ns hold uncertainty do not change. The hold checks
do not depend on the period, but a delay cell added for hold costs about twice
its fast-corner delay in setup at the slow corner, where the faster clock has
left less. The tree must still hold its skew across the L under 0.7 ns.

Insertion and skew at 6.667 ns
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Tree
     - Insertion / skew, max
     - Skew in the period
   * - Core, tiles and top
     - 5.1 ns / 0.7 ns
     - 10.5% (9.3% at 7.5 ns)

These limits and the readout tree's 3.0 ns and 0.5 ns do not change, but the
core skew takes a larger share of the period. A register-to-register path
across the tile edge has 3.333 ns on each side, and the skew between its top
register and its tile register is spent from that budget. The insertion limit
does not shrink with the period, but insertion is not free. The 5% derate
acts on every clock path that two registers do not share, and on the whole
capture path of a port, whose delay counts from the mean arrival at its
registers. Flat timing counts both.

Shortest clock phase
--------------------

The grade's limit on the shortest phase at a tile clock pin is half its
period, 3.333 ns, in place of release 1.2's 3.75 ns, which no 6.667 ns clock
can meet. The glitch-free muxes must never give a phase under 3.333 ns. The
mode-switch simulation checks this without delays under sustained events, from
short to long range and back. Its hclk_a has phases of exactly 3.334 ns (low)
and 3.333 ns (high), because the simulation steps in picoseconds, and it
allows 1 ps below half the period.

The clock report gives the grade's static duty-cycle distortion at each tile
clock pin. With an ideal 50% hclk_a, the static low phase at a tile pin is half
the period less that distortion, and any duty-cycle error of your own clock
comes on top. Note that a static limit of exactly 3.333 ns would be missed by
any tree with nonzero distortion, as release 1.2's 3.75 ns was. The static
figure is therefore reported for every tile pin, mode and corner, and
sign-off checks the minimum pulse width of every register and SRAM.

Range switch at 6.667 ns
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Switch
     - New clock on the tree, at the latest
   * - hclk_a to hclk_b
     - 3.5 x 6.667 + 4 x 10 = 63.3 ns (66 ns at 7.5 ns), 7th hclk_b edge
   * - hclk_b to hclk_a
     - 3.5 x 10 + 4 x 6.667 = 61.7 ns (65 ns at 7.5 ns), 10th hclk_a edge

The old clock leaves the tree within 3.5 of its own cycles and the new one
reaches it within 4 of its own cycles after that. Back to short range this is
up to 9.25 cycles of hclk_a, so the new clock can first reach the tree on the
10th hclk_a edge after the change (the 9th at 7.5 ns). Traffic must stay low
for 8 cycles after that edge. A receiver that cannot observe the tree
therefore keeps fs_valid and every ts_valid low at the last 8 edges of the
old clock before the change and at the first 18 edges of the new clock after
it, one more than in release 1.2. The next edge may carry a word.

The tree loses at most 7 edges across a switch, because at most 9 edges of
the new clock come before it arrives and at least 2 edges of the old clock
still reach the tree after the change, as its synchronizer needs them. This is
within the 8 edges that the 280-cycle gap
keeps above the busy time, and the 26-cycle window fits in the gap.

Readout and list latency in time
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Quantity
     - At 7.5 ns
     - At 6.667 ns
   * - Shortest frame period that the decoder accepts, 256 + 272 = 528 cycles
     - 3.96 us
     - 3.52 us
   * - Readout busy with rd_ready high, at most 2.62 us (262 rd_clk cycles)
       per frame, at that period
     - 66%
     - 74%
   * - Shortest frame period of a receiver that keeps the 280-cycle gap,
       536 cycles
     - 4.02 us
     - 3.57 us
   * - Readout busy at that period
     - 65%
     - 73%
   * - List complete, 560 cycles after frame end at K = 4 (K_CLUSTERS)
     - 4.20 us
     - 3.73 us

A frame is dropped only when the receiver holds rd_ready low. The decoder's
272-cycle busy time bounds the readout's load from above, and the 280-cycle gap
is what a receiver must keep (Range switch). The block still takes at least 16
events per cycle, and the list latency in cycles does not change. It is
measured at the design's K of 4, which also bounds the planned K of 3.

Floorplan limits
----------------

The floorplan limits of release 1.2 stand, and the faster clock must be met
within them. The tile runs at 53% utilization, within 3 points, in the same
1,238.88 x 907.20 um outline (1,124,000 um2). The top's outline is limited to
7,700,000 um2, plain channels are at most 40 um wide, and static IR drop is
limited to 1.5% per rail at each level.

Spare cells
===========

Release 2.1 is the 150 MHz grade laid out again with groups of spare cells in
the tile and the top, so that a later functional change can be made in metal
alone. Its sources, constraints and settings are those of release 2.0, and
its pins, pin order and outlines are release 2.0's. You build it in its own
folder (``build/150mhz_spares``) with ``make GRADE=150mhz SPARES=yes`` and the
usual target. The settings are in ``flow/spares.mk`` and the stage is
``flow/spares.tcl``.

Group mix
---------

A group holds the cells that the design's own changes have needed. Releases
1.1 and 1.2 added scan reset flops (sg13g2_sdfrbpq_1), their enable logic in
a22oi, o21ai and nand2 gates, inverters and buffers that relieve a net at its
fanout limit. Header bit 5 (Release 2.2) needs six flops, each with a 2:1
select in front, and two AND-OR gates. A held register is a flop and a mux,
so a group carries them in pairs.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Cell
     - Count
     - Use
   * - sg13g2_sdfrbpq_1
     - 2
     - Register, with or without its asynchronous reset
   * - sg13g2_mux2_1
     - 2
     - Data select of a held register, bank select
   * - sg13g2_a22oi_1
     - 1
     - Two-source select, as synthesis builds it
   * - sg13g2_a21o_1
     - 1
     - Set and hold term of a flag, OR into an existing input
   * - sg13g2_o21ai_1, sg13g2_nor2_1, sg13g2_xor2_1, sg13g2_buf_2
     - 1 each
     - Enable terms, counter bit, fanout relief
   * - sg13g2_nand2_1, sg13g2_inv_1
     - 2 each
     - Enable terms, polarity
   * - sg13g2_tielo, sg13g2_tiehi
     - 5, 1
     - Hold the inputs, at most 8 loads each

A group inside the top's readout region carries a third flop clocked by
rd_clk, since the readout is the one logic of the top on that clock. A group
is about 296 um2 (252 um2 of spares and 44 um2 of tie cells).

Tying
-----

Every input of a spare is held by a tie cell of its group: RESET_B high and
every other input, D, SCD and SCE included, low. Outputs are left open. A
spare flop's clock pin is joined to the root of its level's tree before the
tree is built (the tile's clk port, the top's core root
u_clk.u_mux_core_test.u_or/X, and for the third flop of a readout-region
group the rd_clk root u_clk.u_mux_rd_test.u_or/X), so the tree builder makes
it a leaf like any register and an ECO never edits a tree. The spare gates
and tie cells are marked dont_touch, so repair leaves them alone. The flops
are not, since a dont_touch flop stops the tree builder.

Spare flops are in no scan chain. Their data is a constant, a chain through
them would test only the flops themselves, and an ECO that uses one would
have to cut and join a chain in metal. A register that an ECO builds from a
spare flop therefore stays out of the chains (see Release 2.2).

Pitch and reach
---------------

The reach is the longest Manhattan distance from any logic cell to every cell
of the nearest whole group. It is set to 200 um at both levels. Clock-tree
cells, fill and antenna cells do not count, since an ECO never edits them.

A spare at the reach is paid for in wire. A hop of 200 um is about 43 fF on
Metal2 to Metal5, and it takes a mux2_1 from 0.22 ns at a short load to about
0.40 ns at the slow corner (its Liberty delay is 0.37 ns at 39 fF), so each
hop costs about 0.2 ns. A cell inserted at the reach costs two hops and its
own delay, about 0.6 ns. The top's paths keep 0.97 ns of setup at 6.667 ns
and can take that. The tile's timestamp pins and merge select loop keep
under 0.1 ns, so a tile ECO on those classes must take its cells from a group
within 50 um of the path, drive its long nets from a buf_2, or be laid out
again. Every ECO's sign-off times its own paths in every mode at both
corners, and hold at the fast corner decides whether a group's inv_1 pairs
or buf_2 must be added in series on a short path, because a metal-only ECO
cannot add a hold buffer or edit the tree.

The groups stand on a square grid of 140 um pitch over the core, one at the
centre of each square that holds at least 90 um of rows. Any point of a
square is within 140 um of its centre, and a group's three rows add about
20 um. Where a centre falls on a macro or a blockage, the group stands at
the nearest free rows, which can add up to 40 um. The spare stage runs just
before detailed placement, after the port buffers are in place. It finds the
squares and rows by query, places each group's cells in three adjacent rows
nearest the centre, and puts a group whose centre lies in a placement region
into that region's group.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Tile
     - Top
     - Limit
   * - Groups
     - 63
     - 174
     - one a square with rows
   * - Spare area of the standard-cell area
     - 5.2%
     - 13.2%
     - reported
   * - Reach, measured
     - 163 um
     - 185 um
     - 200 um
   * - Tile utilization with spares
     - 54.8%
     -
     - 53% +/- 3

``scripts/spare_cells.py`` counts the spares by type, their area share and
the reach from every logic cell, and fails on a reach over the limit, a
group short of its mix, or a name off the pattern spare_g<N>_<name>. It runs
in ``make signoff`` on the final layouts and in CI on the tile's placed
database.

Top channel mouth
-----------------

Both T0's and T1's pins face the top 120 um of the channel between them, just
below the merge region. In release 2.0 the cells placed there took the Metal2
and Metal4 tracks that those pins' nets need, and global routing left 91
tracks overflowed there (grade top run 3). Release 2.1 blocks that stretch
and the junction above it for cells and cuts its rows, so no rail is left
there either, and detailed routing starts with no overflow.

Release 2.2
===========

The overflow counter saturates at 255 and is cleared only by rst_n, so after
255 lost lists a receiver can no longer tell which frames follow a loss.
Release 2.2 reports it in header word 0 bit [5], which is 0 in every earlier
release.

Function
--------

Bit [5] is 1 when at least one list was thrown away for lack of a bank since
the previous snapshot. A throw-away is the event that adds one to the
overflow counter (a list that starts in IDLE without taking a bank), and it
sets the flag also when the count already stands at 255. The snapshot is
taken as the counts word's is, when the frame number is queued at the
accepted FRAME_END (number_push), and it travels with the frame's number
through the two-entry queue to the bank's header.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Bit [5]
   * - Throw-away in a cycle before the snapshot's cycle
     - 1 in that frame's header
   * - Throw-away in the snapshot's cycle
     - 0 for that frame (unless an earlier one set it), 1 for the next,
       as the count
   * - No throw-away between two snapshots
     - 0
   * - Throw-aways with the count at 255
     - 1, while the count stays at 255
   * - rst_n
     - Clears the flag with the counter. The first frame after rst_n shows
       only throw-aways after the reset.
   * - rd_rst_n alone
     - Does not clear the flag. The core is not reset.
   * - Lists that start during the link reset
     - Thrown away and counted, so they set the flag for the next snapshot
   * - List that starts in the first cycle after the link reset ends
     - Takes a bank, is not thrown away and does not set the flag

A list starts 282 cycles after its frame's FRAME_END is taken, and the next
FRAME_END is accepted at least 528 cycles after that one (busy time and
shortest frame), so a throw-away comes at least 246 cycles before the next
snapshot and 280 cycles after the previous one. The same-cycle row cannot be
reached from the ports. It is stated so that the register's order is
defined, and no bench run tests it.

Bit [5] reports only lists thrown away for lack of a bank, as the overflow
count does. A frame lost to rd_rst_n (read, waiting or being written) or to
rst_n sets neither, so a 0 does not prove that no frame was lost, and an
rst_n that comes before a loss is reported clears it unreported.

Cells from spares
-----------------

The change is ``eco/50-lost-list-flag-rtl.patch`` on release 1.2's patched
sources, with the model and testbench in ``eco/60-lost-list-flag-bench.patch``.
The layout is a metal-only ECO on release 2.1's routed top, built from spare
cells alone by the written plan ``flow/eco/lost_flag.toml``:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Register or logic
     - Spares
     - Inputs
   * - u_fb lost flag
     - sdfrbpq_1, a21o_1
     - D = thrown OR (flag AND NOT number_push), RESET_B = core reset
   * - number_first[37]
     - sdfrbpq_1, 2 mux2_1
     - second entry on a pop, the flag on a load of the first entry
   * - number_second[37]
     - sdfrbpq_1, mux2_1
     - the flag on a load of the second entry
   * - list bit
     - sdfrbpq_1, mux2_1
     - number_first[37] on a pop
   * - header bit of bank 0 and 1
     - 2 sdfrbpq_1, 2 mux2_1
     - list bit on the bank's hand-over
   * - u_rd/s1_word[5] input
     - mux2_1, nor2_1, a21o_1
     - old input OR (issue AND word 0 AND the read bank's header bit)

Every other input joins an existing net of the same function, found by
simulating the routed netlist over 65,536 random register and port values,
within the fanout limit of 8 and nearest the spare. The readout's issue and
word-0 terms meet in a nor2_1 of their complements, since no net of the
layout holds their AND. The plan takes 6 flops and 10 gates (7 mux2_1,
2 a21o_1 and 1 nor2_1) from 9 groups, and adds, removes, resizes and moves
no cell. The one existing pin that moves is the D
input of u_rd/s1_word[5]. 44 nets change their pins: 16 new outputs, the
existing nets that gain a load, the tie nets that lose one and the cut data
net. The ECO routes only those nets. The vias onto the spares' pins land on
Metal1, so Metal1 to Metal5 and Via1 to Via4 may change, 9 masks, and
TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer stay as they
are. The new registers keep their spare names in the layout and stay in no
scan chain (Spare cells, Tying), and the two bank header bits cross to
rd_clk like header_range. The targets, set from this plan before the layout
is edited, are 0 cells added, removed, resized and moved and at most 64 nets
routed again, which allows 20 nets beyond the plan's 44 for neighbours that
the router moves.
