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
* Liberty timing views for the slow, typical and fast corners.

Hand-off views
==============

``make handoff`` gathers everything that you need to place the block in
``build/handoff/``, one folder a level, from the layouts that ``make signoff``
built. It never runs the layout flow. It stops with a message when a built
file is missing, when the tile views in ``build/tile/abstract/`` are not the
ones that the top was laid out with, or when either added result
(``runs/mode_switch.rst``, ``runs/clock_trees.rst``) is missing. On the build
machine it takes about 40 s, and under a second when nothing has changed.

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
   * - LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib
     - Timing models, each written in a session with its corner alone and
       without the port drivers. The tile's are the views that the top was
       laid out with.
   * - LEVEL_short_range.sdc, LEVEL_long_range.sdc, LEVEL_scan_shift.sdc
     - Constraints of each mode, standalone.
   * - results/mode_switch.rst, results/clock_trees.rst
     - The mode-switch simulation and the insertion and skew report.
   * - MANIFEST.txt
     - SHA-256, size in bytes and path of every other file.

The top's timing models are written from the short-range constraints, since
only a mode's case analysis on the clock-mux enables leaves one clock on each
tree. They carry the arcs against hclk_a and rd_clk. The arcs against hclk_b
and scan_clk, and those through scan_en and scan_mode, are not in them. The
model also drops the exceptions between hclk_a and rd_clk, so an arc that
crosses between those clocks can be tighter than the block's own timing. Use
the SDC and SPEF with the netlist where you need long range or shift.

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
   * - Timing models (scripts/check_block_views.py)
     - Clock-to-output falls from slow to typical to fast at both levels,
       with the same arcs at every corner.
   * - GDS (scripts/check_gds_cells.py)
     - Each level has one top cell, and the tiles and SRAMs are placed with
       their geometry.

``make handoff-selftest`` runs the first three checks on damaged copies (a
pin moved onto the notch edge, the Metal3 obstruction removed, an unknown
port, a faster clock, a reason removed, a view given twice) and passes only
when each is rejected for its own fault. The GDS check is covered by the
Python tests.
