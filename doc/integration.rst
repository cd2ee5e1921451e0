==============================
Foxtrot-HMG integration notes
==============================

Foxtrot-HMG is delivered as one hardened, L-shaped block (hmg_top) that
contains four placed tiles (hmg_tile) and two frame-buffer SRAMs. The logic
tier of the receiver carries eight of them, one per 16-pixel macropixel. Each
block takes its 16 timestamp lanes on the bottom edge and has every other
signal on the left edge. The ports are listed in the Foxtrot-HMG interface,
and their behaviour is given there.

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
     - Static. See Resets and scan_mode below before you drive it.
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
     -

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

Supply each clock with a 50% duty cycle. range_sel picks the core clock and is
asynchronous. Change it only in a frame gap and keep the switch window given
in the Foxtrot-HMG specification, section Range switch. In short, keep
fs_valid and every ts_valid low from 8 cycles of the old clock before the
change until 17 cycles of the new clock after it. Keep every frame gap at
280 cycles or more, with or without a switch. The block's busy time is 272
cycles, and the 8 cycles between the two cover the core clock edges that a
switch can take from the tree.

Resets and scan_mode
====================

rst_n and rd_rst_n are asynchronous and active low, and a pulse of any width
is caught. Each resets its own domain, and either one alone leaves the other
domain running, with the outcomes given in the Foxtrot-HMG interface, section
Resets. After rst_n rises, wait 296 cycles of the selected clock before the
first FRAME_START, or 304 if range_sel changes in that time. While rst_n is
low the core clock is stopped, and while rd_rst_n is low the readout clock is
stopped.

scan_mode changes only with the functional clocks stopped and both resets
asserted. To enter scan shift, stop hclk_a, hclk_b and rd_clk, assert rst_n
and rd_rst_n, set scan_mode to 1, start scan_clk and release both resets. To
leave it, stop scan_clk, assert both resets, clear scan_mode, start the
functional clocks and release the resets.

Port budgets
============

Port delays count from the mean clock arrival at the registers of the port,
not from the clock pin of the block. The insertion delay of the block's tree
(up to 5.1 ns for the core clock and 3.0 ns for rd_clk) is therefore already
inside these figures, and you should not add it to the board or tier side.
Hold uncertainty is 50 ps, and setup uncertainty is 3% of the period.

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

The constraints assume a sg13g2_buf_4 driving every input and a 10 fF load on
every output. The block's constraints, one file per mode with a common part,
are in constraints/.

Floorplan
=========

The outline is an L in a 2:1 bounding box. The first estimate is
3,606 x 1,803 um, and the final outline is fixed from the first placed tile
at RTL freeze. The upper-right corner of the box, 0.35 of the width by 0.45
of the height, is a notch for the SPAD bias and TDC calibration block. The
block places nothing in the notch, no cells, wires or power, and no pin sits
on the notch edges.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - Left
     - hclk_a, hclk_b, rd_clk, scan_clk, range_sel, rst_n, rd_rst_n,
       scan_mode, scan_en, scan_in, scan_out, fs_valid, fs_data, rd_valid,
       rd_data and rd_ready (80 pins).
   * - Bottom
     - ts_valid and ts_bin (144 pins), grouped at the mouths of the two
       channels between the bottom tiles.
   * - Top, right and notch edges
     - None.

The block routes signals up to TopMetal1 and brings power in on TopMetal2
straps. The 3% static IR-drop limit per rail is split as 1.5% in the tiles
and 1.5% in the top, and the chip's own grid must stay within its share
outside the block.

Tile abstract
=============

The tile is hardened once and placed four times: T0 mirrored about the
y axis (MY), T1 and T2 unrotated (R0) and T3 mirrored about the x axis (MX).
Its abstract has:

* the outline (first estimate 1,175 x 851 um, redone from the first placed
  tile) and SYMMETRY X Y, so that both mirrored placements are legal,
* every signal pin on the west edge on Metal3, the timestamp lanes at the
  south end and the clock, reset, frame, configuration, list and scan pins at
  the north end,
* obstructions on Metal1 to Metal5 over the whole tile,
* VDD and VSS pins on the TopMetal1 straps, which the top's TopMetal2 straps
  connect to,
* Liberty timing views for the slow and fast corners.

Hand-off views
==============

The Makefile builds the views below from a clean checkout. The paths are
given as folders under build/ and are to be confirmed by the flow.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - hmg_top
     - hmg_tile
   * - GDS
     - build/top/final/
     - build/tile/final/
   * - LEF abstract
     - build/top/final/
     - build/tile/abstract/
   * - Liberty, slow and fast
     - build/top/final/
     - build/tile/abstract/
   * - Netlist
     - build/top/final/
     - build/tile/final/
   * - SPEF, slow and fast
     - build/top/final/
     - build/tile/final/
   * - SDC, one per mode
     - constraints/
     - constraints/

The hand-off also contains the mode-switch simulation results on RTL and
netlist, and the insertion and skew report per mode for each tile and the
top. The README gives the targets against the measured results and states
whether the block is signed off.
