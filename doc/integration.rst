==============================
Foxtrot-HMG integration notes
==============================

Foxtrot-HMG is delivered as one hardened, L-shaped block (hmg_top) that
contains four placed tiles (hmg_tile) and two frame-buffer SRAMs. The logic
tier of the receiver carries eight of them, one per 16-pixel macropixel. Each
block takes its 16 timestamp lanes on the bottom edge and has every other
signal on the left edge. The ports are listed in the Foxtrot-HMG interface,
and their behaviour is given there.

The figures below come from top run 13 and tile run 9, the layouts of the
whole sign-off run of the release (see the README).

Instantiation
=============

Instantiate hmg_top once per macropixel and connect lane l of the block to
pixel l of its macropixel. The tiles and their tile_id tie-offs are inside
the block. There are no parameters to override.

In functional use, tie the test inputs as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Port
     - Value
     - Note
   * - scan_mode
     - 0
     - Static. See Resets and scan below before you drive it.
   * - scan_en
     - 0
     -
   * - scan_in[9:0]
     - 0
     -
   * - scan_clk
     - 0
     - Can be left running, the test muxes do not select it.
   * - scan_out[9:0]
     - open
     - Held low while scan_mode is low.

Outline and notch
=================

The block is an L in a bounding box of 3923.64 x 1961.82 um (7,697,475 um2).
The upper-right corner of the box, 1373.27 x 882.81 um (0.35 of the width by
0.45 of the height, from x = 2550.37 um and y = 1079.01 um to the corner), is
the notch for the SPAD bias and TDC calibration block. The L itself covers
6,485,139 um2.

The notch is a keep-out of the block on every layer. Its final DEF carries
blockages over the whole notch for placement and for Metal1 to TopMetal2, and
the block places no cell, wire, power strap or pin there. No pin sits on the
top edge, the right edge or either notch edge. The block's own TopMetal2
straps stop at x = 2548.37 um above the notch's lower edge.

Inside the block, the tiles are placed as below (lower-left corners in um).

.. list-table::
   :header-rows: 1
   :widths: 20 25 20 35

   * - Instance
     - Origin
     - Orientation
     - Position
   * - u_tile0 (T0)
     - (20.16, 60.48)
     - MY
     - bottom row, west
   * - u_tile1 (T1)
     - (1299.36, 60.48)
     - R0
     - bottom row, middle
   * - u_tile2 (T2)
     - (2578.56, 60.48)
     - R0
     - bottom row, east, under the notch
   * - u_tile3 (T3)
     - (1299.36, 1009.26)
     - MX
     - over T1, west of the notch
   * - u_fb banks 0 and 1
     - (120.08, 1803.06), (120.08, 1583.82)
     - R0, MX
     - north-west, beside the readout

Pins
====

Every signal pin is a 1.0 x 0.3 um rectangle on the outline. The left-edge
pins are on Metal3 at a pitch of 6.72 um, and the bottom-edge pins on Metal2
at a pitch of 0.96 um. The table gives the groups in order, from the top of
the left edge down and from west to east on the bottom edge, with the pin
centres of the final DEF.

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 10 30

   * - Group
     - Pins, in order
     - Side
     - Layer
     - Span (um)
   * - Readout
     - rd_clk, rd_rst_n, rd_ready, rd_valid, rd_data[0] to rd_data[31]
       (36 pins)
     - left
     - Metal3
     - y = 1921.50 to 1686.30
   * - Scan
     - scan_clk, scan_mode, scan_en, scan_in[0] to scan_in[9],
       scan_out[0] to scan_out[9] (23 pins)
     - left
     - Metal3
     - y = 1652.70 to 1504.86
   * - Core clocks and control
     - hclk_a, hclk_b, range_sel, rst_n (4 pins, pitch 13.44 um)
     - left
     - Metal3
     - y = 1471.26 to 1430.94
   * - Frame stream
     - fs_valid, fs_data[0] to fs_data[15] (17 pins)
     - left
     - Metal3
     - y = 1390.62 to 1283.10
   * - Timestamps, channel A
     - lanes 0, 1, 2, 3, 12, 13, 14, 15, 4, 5, 6, 7, each as ts_valid[l]
       then ts_bin[8l] to ts_bin[8l+7] (108 pins)
     - bottom
     - Metal2
     - x = 1234.08 to 1336.80
   * - Timestamps, channel B
     - lanes 8, 9, 10, 11, in the same form (36 pins)
     - bottom
     - Metal2
     - x = 2543.04 to 2576.64

The two timestamp groups sit at the mouths of the channels between the
bottom tiles. The LEF abstract in the hand-off carries the same pins, and the
DEF (hmg_top.def) gives every coordinate.

Supply
======

The block's supply pins are its TopMetal2 straps: 27 for VDD and 27 for VSS,
horizontal, 5 um wide and 75.6 um apart on each net, from x = 10.08 um to the
notch edge (above y = 1079 um) or to x = 3913.44 um (below it). Connect the
tier's grid to every strap. Under them, TopMetal2 drops to the tiles' own
TopMetal1 straps (4 um wide, 50 um apart, upright) and to the top's grid.

The specification allows 3% static IR drop per rail for the block, shared as
1.5% inside a tile and 1.5% in the top, because the drops of the two levels
add.

.. list-table::
   :header-rows: 1
   :widths: 24 14 20 42

   * - Level
     - Limit
     - Measured
     - Run
   * - Tile
     - 1.5%
     - 0.0245%
     - tile run 7, sign-off (the layout of runs 8 and 9)
   * - Top
     - 1.5%
     - 0.57% (VDD)
     - top run 13, sign-off
   * - Block, both levels
     - 3%
     - 0.59%, estimate
     - the sum of the two

The block uses about 0.59% of its 3% and leaves about 2.4%. These are
estimates. Each figure comes from the typical-corner power on the workload,
the top's analysis draws the tiles' current through their abstracts, and it
feeds every TopMetal2 strap along its whole length. The drop in the tier's
grid up to the straps is in neither figure. The block takes 122.4 mW on the
workload at the typical corner (top run 13, each tile counted by its own
run), so eight blocks take about 980 mW, also an estimate.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Relation
   * - hclk_a
     - 7.5 ns
     - Short range. Exclusive with hclk_b behind the range mux.
   * - hclk_b
     - 10 ns
     - Long range. Asynchronous to hclk_a.
   * - rd_clk
     - 10 ns
     - Asynchronous to both core clocks.
   * - scan_clk
     - 40 ns
     - Test only. Replaces the core clock and rd_clk in scan_shift.

Supply each clock with a 50% duty cycle. The block's tree adds 17 to 19 ps of
duty-cycle distortion at the tile clock pins at the slow corner and 8 to 11 ps
at the fast corner, so the shortest static hclk_a phase at a tile is 3.731 ns
with an ideal source. Any distortion of your own clock comes on top.

Clock insertion
---------------

Use the insertion below to balance the tier's trees against the eight
blocks. It runs from the block's clock port through the glitch-free muxes to
the clock pins of the registers and SRAMs, taken midway between early and
late arrival, from the flat timing of top run 13 with every tile's netlist
and parasitics. The per-tile and per-mode figures are in the hand-off
results, clock_trees.rst for release 1.0 and clock_trees_eco1.rst for
release 1.1, whose trees differ only by the ECO's eight new leaves (skew
0.423 ns against 0.420 ns).

.. list-table::
   :header-rows: 1
   :widths: 13 14 10 18 18 13 14

   * - Port
     - Mode
     - Corner
     - Insertion min / max (ns)
     - Mean (ns)
     - Skew (ns)
     - Limit (ns)
   * - hclk_a
     - short_range
     - slow
     - 3.589 / 4.009
     - 3.698
     - 0.420
     - 5.1 / 0.7
   * - hclk_a
     - short_range
     - fast
     - 1.536 / 1.726
     - 1.594
     - 0.190
     - 5.1 / 0.7
   * - hclk_b
     - long_range
     - slow
     - 3.577 / 3.998
     - 3.686
     - 0.420
     - 5.1 / 0.7
   * - hclk_b
     - long_range
     - fast
     - 1.531 / 1.722
     - 1.589
     - 0.190
     - 5.1 / 0.7
   * - rd_clk
     - both functional
     - slow
     - 1.446 / 1.580
     - 1.498
     - 0.134
     - 3.0 / 0.5
   * - rd_clk
     - both functional
     - fast
     - 0.600 / 0.657
     - 0.623
     - 0.058
     - 3.0 / 0.5
   * - scan_clk
     - scan_shift, core tree
     - slow
     - 3.419 / 3.839
     - 3.528
     - 0.420
     - none
   * - scan_clk
     - scan_shift, core tree
     - fast
     - 1.455 / 1.645
     - 1.513
     - 0.190
     - none
   * - scan_clk
     - scan_shift, readout tree
     - slow
     - 2.590 / 2.724
     - 2.642
     - 0.134
     - none
   * - scan_clk
     - scan_shift, readout tree
     - fast
     - 1.086 / 1.143
     - 1.109
     - 0.058
     - none

In scan_shift both trees run on scan_clk, and each is given alone.

Range switch
------------

range_sel picks the core clock and is asynchronous. Change it only in a frame
gap, and keep fs_valid and every ts_valid low at the last 8 edges of the old
clock before the change and at the first 17 edges of the new clock after it
(the Foxtrot-HMG specification, section Range switch). The next edge may carry
a word. Keep every frame gap at 280 cycles or more, with or without a switch.
The block's busy time is 272 cycles, and the 8 cycles between the two cover
the core clock edges that a switch can take from the tree. The tree stops for at most about 45 ns during a switch.

The mode-switch simulation goes from short range to long range and back 34
times under 16 events per cycle, on the RTL and on the netlists. No phase
under 3.75 ns reached a tile clock pin or a frame-buffer clock pin. In
release 1.1 all 37 frames matched the model and carried the range bit of the
range in which they were taken (eco1_tests.rst in the hand-off results), and
in release 1.0 all 36 frames matched (mode_switch.rst). It runs without
delays, so the tree's duty-cycle distortion above is not in it.

Frame range in the header
-------------------------

From release 1.1, bit 6 of a frame's header word tells you the range in
which the frame was taken: 0 for short range (bins of hclk_a cycles, 100 per
laser period) and 1 for long range (bins of hclk_b cycles, 200 per laser
period). Bits [5:0] stay 0. Release 1.0 reads 0 in bit 6 in both ranges, so
read the bit only where your integration knows that it has release 1.1 (the
Foxtrot-HMG interface, section Readout, Words).

The bit is range_sel as the block sees it two to three core cycles before the
frame's FRAME_END, so with the range-switch rules above it is the range of the
whole frame window. A frame that is still merging or waiting in a bank keeps
its bit when range_sel switches in the gap after it. The first frame after
rst_n, and after power-up, carries its own range. A change of range_sel
inside a frame leaves that frame's bit undefined, as the frame itself is.

range_sel now also feeds a two-flop synchronizer on the core clock, which
adds one flop input to its load. Ports, pins, outline, power grid, placement
and clock trees are those of release 1.0: the change is a functional ECO on
the routed top, described in the Foxtrot-HMG specification, section Release
1.1 ECO, and in the ECO's run record (``runs/hmg_top_eco1.rst``). The eight
new registers are scan flops on chain 0, which grows from 3,027 to 3,035
flops, so a scan pattern set for release 1.0 does not fit release 1.1.

Resets and scan
===============

rst_n and rd_rst_n are asynchronous and active low, and a pulse of any width
is caught.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Action
   * - rst_n
     - Resets the core domain, the tiles included. The core clock is stopped
       while it is low, and rd_clk keeps running. A frame in progress or not
       yet handed to the readout is lost, and the histograms, FIFOs, merge
       and all three counters clear. A frame being read stops once the
       readout has seen the reset and the word then offered has moved. A
       waiting frame can start before the readout sees the reset, and is then
       cut in the same way.
   * - rd_rst_n
     - Resets the readout domain. The readout clock is stopped while it is
       low, and the core clock keeps running. rd_valid falls at once, and the
       frame being read and any waiting frame are lost and not counted. A
       frame in progress is not affected until its list starts.

The outcome of each case is given in the Foxtrot-HMG interface, section
Resets. After rst_n rises, wait 296 cycles of the selected clock before the
first FRAME_START, or 304 if range_sel changes in that time. Configuration
writes are accepted from 24 cycles after rst_n rises. Both resets release
through a two-flop synchronizer on their own clock, and no port accepts a
transfer while the logic behind it is in reset.

The decoder refuses a FRAME_START for 272 core cycles after the first
frame-stream word that it decodes out of reset, as it does after a FRAME_END.
That word is decoded 10 core cycles after rst_n rises, so the first FRAME_START
accepted after a reset is the one 282 cycles after the rising edge. These
figures count whole cycles of the selected clock, as the Foxtrot-HMG
interface, section Resets, gives. The 296-cycle wait leaves 14 cycles above
that, and the clock edges that a range switch in the wait can take from the
tree are covered by the 304 cycles.

scan_mode changes only with the functional clocks stopped and both resets
asserted. In scan_shift the reset synchronizers are bypassed, so each reset
acts at once from its port. To enter scan shift:

#. Stop hclk_a, hclk_b and rd_clk.
#. Assert rst_n and rd_rst_n.
#. Set scan_mode to 1.
#. Start scan_clk. No edge reaches either tree while the resets are low.
#. Release both resets, give at least three scan_clk edges with scan_en low,
   then shift with scan_en high.

Each assertion of rst_n or rd_rst_n in shift stops the tree that it resets,
and the tree passes scan_clk again from the third edge after the release, or
the fourth when a synchronizer flop resolves late.

To leave it, stop scan_clk, assert both resets, clear scan_mode, start the
functional clocks and release the resets. Tile t's chain c is scan chain
2 + 2t + c. Chain 0 is the top's core chain and chain 1 its readout chain.

Erratum of releases 1.0 and 1.1
-------------------------------

Releases 1.0 and 1.1 also accept a FRAME_START 271 cycles after the first
decoded word, which is 281 core cycles after rst_n rises and one cycle before
the busy time ends. You meet this only if your receiver sends FRAME_START in
exactly that cycle. The frame is then taken like any other and no error is
counted. The clearing sweep after the reset has ended in every histogram unit
22 cycles before the frame's first event reads its bin, and that frame and the
frames after it carry the right counts. If you keep the 296-cycle wait after
rst_n, you never meet the case. Release 1.2 refuses the FRAME_START in that
cycle and counts it in the error counter, as for any FRAME_START in the busy
time.

Port budgets
============

Port delays count from the mean clock arrival at the registers of the port,
not from the clock pin of the block. The insertion delay of the block's tree
is therefore already inside these figures, and you should not add it to the
tier's side. Hold uncertainty is 50 ps, and setup uncertainty is 3% of the
period.

.. list-table::
   :header-rows: 1
   :widths: 26 18 16 14 26

   * - Ports
     - Clock
     - Max
     - Min
     - Type
   * - ts_valid, ts_bin
     - hclk_a / hclk_b
     - 3.4 / 4.5 ns
     - 0.4 ns
     - input delay
   * - fs_valid, fs_data
     - hclk_a / hclk_b
     - 3.0 / 4.0 ns
     - 0.4 ns
     - input delay
   * - rd_ready
     - rd_clk
     - 4.5 ns
     - 0.4 ns
     - input delay
   * - rd_valid, rd_data
     - rd_clk
     - 5.0 ns
     - 0.0 ns
     - output delay
   * - scan_en, scan_in, functional inputs
     - scan_clk
     - 10.0 ns
     - 0.4 ns
     - input delay, scan_shift
   * - scan_out, rd_valid, rd_data
     - scan_clk
     - 10.0 ns
     - 0.0 ns
     - output delay, scan_shift

The constraints assume a sg13g2_buf_4 driving every input and a 10 fF load on
every output. In the functional modes range_sel and rst_n are bounded to
7.5 ns and rd_rst_n to 10 ns from their ports, with no hold check.

Constraints and abstracts
=========================

There is one SDC per mode for each level. Each selects its clocks by case
analysis on the enable latches of the glitch-free muxes.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Use
   * - NAME_short_range.sdc
     - hclk_a on the core tree, rd_clk on the readout tree, scan_mode and
       scan_en held low.
   * - NAME_long_range.sdc
     - hclk_b on the core tree, otherwise as short range.
   * - NAME_scan_shift.sdc
     - scan_clk on both trees, scan_mode held high, tester strobes at a
       quarter of the scan period.

In the repository each mode file sources a common part
(constraints/NAME_common.sdc, clocks, uncertainty, 5% OCV, drive and load)
and the sign-off command's procedures that set the port budgets against the
mean clock arrival. The delivered files in the hand-off folder are written
out resolved and source nothing, so read those outside this repository.

To place the block, read hmg_top.lef. To time the tier, read the block's
Liberty view of the mode and corner that you time (hmg_top_MODE_CORNER.lib,
for example hmg_top_long_range_fast.lib), and use the block's netlist, the
SPEF of each corner and the mode SDCs where you time it flat. Hand-off views
below says why the top has a view for each mode.

The tile's views are written from the short_range constraints, one session
per corner, without the port drivers (which would count into every arc) and
without case analysis, so that the scan arcs stay in the views. The tile has
a single clock port (clk), which carries the mode's clock, so one view a
corner serves every mode. The top was
laid out and signed off with these views, and flat timing with every tile's
netlist and parasitics meets in every mode and corner (short range at the
slow corner +0.497 ns setup, +0.053 ns hold at the fast corner in every
mode).

.. figure:: images/hmg_tile_run9.png
   :alt: Routed hmg_tile of tile run 9

   Routed tile of tile run 9, the tile of release 1.0 (commit ``ec3a6c4``),
   drawn from ``build/tile/final.def`` by ``make tile-routed-picture``. The
   four histogram SRAMs sit in two rows in the east part, and the two groups
   of signal pins are on the west edge.

The tile abstract (hmg_tile.lef) has:

* the outline 1238.88 x 907.20 um and SYMMETRY X Y, so that both mirrored
  placements are legal,
* all 90 signal pins on the west edge on Metal3, at a pitch of 0.84 um: the
  timestamp lanes from y = 51.56 to 80.96 um, and the frame, configuration,
  clock, reset, list and scan pins from y = 795.80 to 840.32 um,
* obstructions on Metal1 to Metal5 over the whole tile,
* VDD and VSS pins on its TopMetal1 straps (24 and 25),
* antenna values on every signal pin (gate area 0.18 um2 on most inputs,
  1.93 um2 on clk, diffusion area 0.71 um2 on every output).

Antennas at the partition edges
===============================

The kit's antenna deck, the router's antenna check and the sign-off all pass
on both levels. The kit's deck counts any diffusion on a net as a diode,
including a driver that only a higher metal joins, so a gate inside a tile
can be charged by the top's wire before the driver is connected. A stricter
copy of the deck, written at run time from the kit's, counts a diffusion only
from the layer that joins it (``make antenna-strict``, with its self-test
``make antenna-strict-selftest``).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Layout
     - Markers
     - Run
   * - hmg_tile GDS
     - 0
     - tile run 9, 219 s on 4 threads
   * - hmg_top GDS, tiles and SRAMs merged
     - 0
     - top run 12, 547 s on 4 threads

No net at a tile edge is marked. The top places 360 sg13g2_antennanp diodes
before global routing, one beside each tile input and one beside each top
gate that a tile output drives. Read with the threshold lowered to 100, the
worst ratio is 195.7 in the merged top (a net inside the tiles) and 199.9 in
the tile alone. The record is in the runs of the repository
(antenna_partition_edges.rst).

If you reuse the tile abstract in a top of your own, its antenna values let
the router's check pass at the tile pins where the merged GDS can still fail.
The tile's inputs carry no diode inside the tile, and its rst_n input alone
already reaches 199.9 there (the pin's ANTENNAMAXAREACAR in the abstract), so
any wire of yours before a diode takes it over the limit. Place a diode beside
each tile input and beside each gate that a tile output drives before global
routing, and run the stricter deck on the merged GDS. A ratio up to 220
against the limit of 200 may stand on that deck, and anything above must be
repaired.

150 MHz grade
=============

Release 2.0 is a faster speed grade of the same block, with hclk_a at
150 MHz (6.667 ns) at the slow corner. Its ports, pins, outline, notch,
supplies and function are those of release 1.2, and its tiles and top were
laid out again from the same scripts (Foxtrot-HMG specification, section
150 MHz grade). The table lists what changes for you in short range. Long
range, the readout and scan shift do not change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.2
     - Release 2.0
   * - hclk_a period, setup uncertainty
     - 7.5 ns, 0.225 ns
     - 6.667 ns, 0.200 ns
   * - ts_valid, ts_bin input delay, max / min
     - 3.4 / 0.4 ns
     - 3.0 / 0.4 ns
   * - fs_valid, fs_data input delay, max / min
     - 3.0 / 0.4 ns
     - 2.667 / 0.4 ns
   * - range_sel and rst_n bound in short range
     - 7.5 ns
     - 6.667 ns
   * - Quiet edges of the new clock after a range change
     - 17
     - 18
   * - Core insertion, short range, slow / fast (mean)
     - 3.698 / 1.594 ns
     - 3.839 / 1.631 ns
   * - Core skew, short range, slow / fast
     - 0.420 / 0.190 ns
     - 0.223 / 0.078 ns
   * - rd_clk insertion, slow / fast (mean)
     - 1.498 / 0.623 ns
     - 1.388 / 0.569 ns
   * - Duty-cycle distortion at the tile clock pins, slow / fast
     - 17 to 19 / 8 to 11 ps
     - 20 to 27 / 13 to 17 ps
   * - Power on the workload, typical corner, tile / block
     - 23.0 / 122.5 mW
     - 25.6 / 136.6 mW

The quiet time grows by one cycle, because hclk_a can reach the tree on the
10th edge after a switch back to short range. Keep fs_valid and every
ts_valid low at the last 8 edges of the old clock before the change and at
the first 18 edges of the new clock after it. The next edge may carry a word.
The frame gap stays 280 cycles.

With an ideal 50% hclk_a, the static low phase at a tile clock pin is 3.306
to 3.313 ns at the slow corner, under half the period by the tree's
distortion. The mode-switch simulation shows no phase under 3.333 ns. The
insertion figures come from the flat timing of grade top run 3
(clock_trees_150mhz.rst in the hand-off results), and the power figures
from its sign-off at the typical corner, as estimates. Hand the grade over
with ``make handoff HANDOFF_RELEASE=2.0`` after ``make signoff GRADE=150mhz``.

Spare cells and header bit 5
============================

Release 2.1 is the 150 MHz grade laid out again with groups of spare cells
in the tile and the top, and release 2.2 is a metal-only ECO on release
2.1's routed top that reports lost lists in header word 0 bit [5]. Their
ports, pins, pin order and outlines are release 2.0's, which their sign-off
proves against release 2.0's final layouts, so the tier floorplan does not
change. The constraints, budgets and quiet times are the grade's.

Bit [5] of release 2.2 is 1 when at least one list was thrown away for lack
of a bank since the previous frame's snapshot (Foxtrot-HMG interface,
section Readout). A receiver that counts losses should take bit [5] as the
loss marker and the overflow count only up to 255. rd_rst_n does not clear
it, and rst_n does.

The spare groups hold the tile's and the top's cells for later changes in
metal alone. Each group holds 14 tied cells (two scan reset flops, two
mux2, an a22oi, an a21o, an o21ai, two nand2, a nor2, an xor2, two
inverters and a buf_2), with a third flop on rd_clk inside the top's readout
region, and every logic cell lies within 200 um of a whole group. Release
2.2 uses 16 of the top's spares from 9 groups, and the tile's spares are all
free. A later metal ECO changes Metal1 to Metal5 and Via1 to Via4 at most,
and the TopMetal layers and the base layers stay. Release 2.2's six new
registers are not on a scan chain, so scan does not test the new flag.

The layouts' power on the workload, the insertion and skew and the static
drop are in the release notes, section Releases 2.1 and 2.2. Hand them over
with ``make handoff HANDOFF_RELEASE=2.1`` or ``2.2`` after ``make signoff
GRADE=150mhz EARLIER_TOPS=yes``.

Hand-off views
==============

``make handoff`` gathers everything that you need to place the block in
``build/handoff/``, one folder a level, from the built layouts of one
release. It never runs the layout flow. It stops with a message when a built
file is missing, when the tile views in ``build/tile/abstract/`` are not the
ones that the top was laid out with, or when a record of the release is
missing. On the build
machine it takes about 3.5 minutes from an empty folder, most of it in the
timing sessions of the view check, and under a second when nothing has
changed.

The make variable HANDOFF_RELEASE selects the release. Releases 1.0 to 1.2
use the same tile, tile run 9, release 2.0 uses the grade's own tile, and
releases 2.1 and 2.2 use the grade's tile with spare cells.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - HANDOFF_RELEASE
     - Top layout
     - Files read
   * - 1.2 (default)
     - The functional ECO that corrects the busy time after reset, on the
       routed top of release 1.1
     - build/eco2/final.odb, hmg_top_eco2.def, hmg_top_eco2.gds and
       hmg_top_eco2.spef in the same folder
   * - 1.1
     - The functional ECO that adds the range bit to the readout header,
       on the routed top of release 1.0
     - build/eco1/final.odb, hmg_top_eco1.def, hmg_top_eco1.gds and
       hmg_top_eco1.spef in the same folder
   * - 1.0
     - Top run 13
     - build/top/results/ihp-sg13g2/hmg_top/base/6_final.odb,
       build/top/hmg_top_6_final.def, hmg_top.gds and hmg_top.spef
   * - 2.0
     - The 150 MHz grade, grade top run 2 on grade tile run 3
     - build/150mhz/top/results/ihp-sg13g2/hmg_top/base/6_final.odb,
       build/150mhz/top/hmg_top_6_final.def, hmg_top.gds and hmg_top.spef,
       with the grade's tile from build/150mhz/tile
   * - 2.1
     - The 150 MHz grade with spare cells
     - the same files under build/150mhz_spares/top, with the tile from
       build/150mhz_spares/tile
   * - 2.2
     - The metal-only ECO that adds header bit 5, on the routed top of
       release 2.1
     - build/150mhz_spares/eco1/final.odb, hmg_top_eco1.def,
       hmg_top_eco1.gds and hmg_top_eco1.spef in the same folder, with
       release 2.1's tile

For example, ``make handoff HANDOFF_RELEASE=1.0`` hands over release 1.0.
If the release's top is not built, make handoff stops on the first missing
file and names the variable. The netlist is written from the
database of the release, the file names in the hand-off are the same for
every release, and the first lines of MANIFEST.txt name the release and the layouts that it was
made from. A change of release rewrites every file that depends on the top.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File (LEVEL is hmg_tile or hmg_top)
     - Contents
   * - LEVEL.odb
     - Final database, in the place-and-route tool's own format, which
       OpenROAD cannot read. Use the DEF elsewhere.
   * - LEVEL.def, LEVEL.gds
     - Final layout. hmg_top.gds is merged with the four tiles and the two
       frame-buffer SRAMs.
   * - LEVEL.v
     - Netlist of the final database, antenna diodes included. Fill, decap
       and tap cells are left out.
   * - LEVEL_slow.spef, LEVEL_typ.spef, LEVEL_fast.spef
     - Nominal extraction with the capacitance unit scaled by 1.12, 1.0 and
       0.88.
   * - LEVEL.lef
     - Abstract. The top's has its signal pins on the west and south edges,
       obstructions over the whole box (notch included) on Metal1 to TopMetal2,
       VDD and VSS on its TopMetal2 straps, and SYMMETRY X Y.
   * - hmg_tile_slow.lib, hmg_tile_typ.lib, hmg_tile_fast.lib
     - The tile's timing models, the views that the top was laid out with.
   * - hmg_top_MODE_CORNER.lib
     - The top's timing models, one for each of the three modes and three
       corners (nine files), for example hmg_top_scan_shift_fast.lib.
   * - LEVEL_short_range.sdc, LEVEL_long_range.sdc, LEVEL_scan_shift.sdc
     - Constraints of each mode, standalone.
   * - results/\*.rst
     - The release's records. Release 1.2: eco2_tests.rst (reset boundary
       runs, range switch, four-state and power-up shift at every level),
       clock_trees_eco2.rst and hmg_top_eco2.rst (the ECO run). Release 1.1:
       eco1_tests.rst (range switch, four-state and power-up shift at every
       level), clock_trees_eco1.rst (insertion and skew) and hmg_top_eco1.rst
       (the ECO run). Release 1.0: mode_switch.rst and clock_trees.rst.
       Release 2.0: grade_150mhz_tests.rst (range switch, four-state and
       power-up shift at every level at 6.667 ns), clock_trees_150mhz.rst and
       grade_150mhz_diagnosis.rst (the grade's timing by class).
   * - MANIFEST.txt
     - The release and its layouts on lines that begin with ``#``, then the
       SHA-256, size in bytes and path of every other file.

Every timing model is written in a session with its corner alone and
without the port drivers. The top needs a model for each mode, because its
clocks meet at glitch-free muxes and only a mode's case analysis on the mux
enables leaves one clock on each tree. The arcs therefore follow the mode, as
the slow views show:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - View
     - hclk_a
     - hclk_b
     - scan_clk
   * - short_range
     - 683 arcs, 172 ports
     - 1 arc, 1 port
     - 2 arcs, 2 ports
   * - long_range
     - 1 arc, 1 port
     - 683 arcs, 172 ports
     - 2 arcs, 2 ports
   * - scan_shift
     - 3 arcs, 2 ports
     - 1 arc, 1 port
     - 866 arcs, 218 ports

An arc here is one setup, hold or clock-to-output value for a rising or a
falling port. The functional views have 141 more against rd_clk, on
36 ports, and the shift view has one. The few arcs against the other mode's
clocks start at rst_n, rd_rst_n and range_sel, which reach the muxes' own
synchronizers. A view written without the case analysis would put every
clock on both trees, so no single view serves all three modes.

The model drops exceptions with -to, here the bounds and hold waivers between
the core clock and rd_clk, so an arc that crosses between those clocks can be
tighter than the block's own timing. Use the SDC and SPEF with the netlist
where that matters.

Each SDC is the source constraints of its mode with the common file inlined.
Every port delay names its clock and a reference pin, the register clock pin
nearest the mean clock arrival at the slow corner. The clocks are
propagated, and every exception keeps the reason that stood above it. The
functional modes hold scan_en and scan_mode at 0 by case analysis, and scan
shift holds scan_mode at 1.

Checks
------

``make handoff`` checks every view before it lists it in the manifest:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Passes when
   * - Constraints (scripts/check_mode_sdc.py)
     - The SDC, read alone into OpenSTA on the netlist with the slow views
       and parasitics, matches nothing that is missing and gives the same
       setup and hold slack and the same worst endpoints as the source SDC.
       It sources no file and calls no helper.
   * - Top abstract (scripts/check_block_lef.py)
     - Every signal pin lies on the west or south edge and none on a notch
       edge, no supply shape enters the notch, and obstructions cover the
       notch on every routing layer. The notch is read from the DEF.
   * - Top timing models against the netlist (scripts/view_timing.tcl,
       scripts/check_block_view.py)
     - The netlist with the corner's views and parasitics, timed in OpenSTA
       with the mode's SDC less its port delays and loads, has exactly the
       arcs of the model, and each of them is within 25 ps of the model's
       first table entry (zero slew, no external load). Setup and hold carry
       the mode's 5% derating and clock-to-output carries none, as the
       models do.
   * - Corner order (scripts/check_block_views.py)
     - Clock-to-output falls from slow to typical to fast for the tile and
       for each mode of the top, with the same arcs at every corner.
   * - GDS (scripts/check_gds_cells.py)
     - Each level has one top cell, and the tiles and SRAMs are placed with
       their geometry.

The place-and-route tool, which writes the models, and OpenSTA differ by up
to 20 ps on the slowest nets, the scan outputs behind the lockup latches in
shift. A view of another corner or
of another parasitic scale is off by more than 100 ps, and a view of another
mode lacks arcs. The view check of release 1.0 gave these worst differences:

.. list-table::
   :header-rows: 1
   :widths: 20 14 18 48

   * - Mode
     - Corner
     - Worst (ps)
     - Arc
   * - short_range
     - slow
     - +3.8
     - rd_data[31] clock-to-output, late
   * - short_range
     - typ
     - +3.2
     - rd_data[20] clock-to-output, late
   * - short_range
     - fast
     - +2.4
     - rd_data[25] clock-to-output, late
   * - long_range
     - slow
     - +3.8
     - rd_data[31] clock-to-output, late
   * - long_range
     - typ
     - +3.2
     - rd_data[20] clock-to-output, late
   * - long_range
     - fast
     - +2.4
     - rd_data[25] clock-to-output, late
   * - scan_shift
     - slow
     - +19.5
     - scan_out[1] from the falling scan_clk edge, early
   * - scan_shift
     - typ
     - +10.4
     - scan_out[1] from the falling scan_clk edge, early
   * - scan_shift
     - fast
     - +4.9
     - scan_out[1] from the falling scan_clk edge, early

Each view had all of its arcs on the netlist and no other (827 values in
each functional view, 871 in each shift view).

``make handoff-selftest`` runs the checks on damaged copies (a pin moved onto
the notch edge, the Metal3 obstruction removed, an unknown port, a faster
clock, a reason removed, a view given twice, the fast short-range view
checked against the slow timing, the short-range view checked against
long-range timing) and passes only when each is rejected for its own fault.
It checks the hand-off of the release that HANDOFF_RELEASE names, as
``make handoff`` does. The GDS check and the view check on hand-written views are covered by the
Python tests.

What was not run
================

* The kit's extra DRC rules are left out of both sign-off configurations.
  make signoff runs them alone on both final layouts, and they pass there.
* Timing and IR drop of the block inside the tier are yours to run.
* Dynamic IR drop and electromigration under switching were not analysed.
* The IR-drop and power figures above are estimates at the typical corner,
  and the top's IR drop reads the tiles through their abstracts.
* The top's sign-off times the tiles through their Liberty views. Flat timing
  with every tile's netlist and parasitics confirms it, but was run by the
  project's own script, not by the sign-off command.
* The mode-switch simulation has no delays. The tree's duty-cycle distortion
  comes from static timing alone.
