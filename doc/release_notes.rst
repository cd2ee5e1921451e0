==========================
Foxtrot-HMG release notes
==========================

Releases 2.1 and 2.2
====================

Release 2.1 is the 150 MHz grade of release 2.0 laid out again with groups
of spare cells in the tile and the top, so that later changes can be made in
metal alone. Release 2.2 is the first such change: a metal-only ECO on
release 2.1's routed top that reports lost lists in header word 0 bit [5].
Both are commit ``8284646``. Their ports, pins, pin order and outlines are
release 2.0's, which their sign-off proves against release 2.0's final
layouts, and their constraints and settings are the grade's.

Release 2.1 contains:

* the spare stage (``flow/spares.tcl``, settings in ``flow/spares.mk``), run
  just before detailed placement: a group of 14 tied cells, two scan reset
  flops, two mux2, an a22oi, an a21o, an o21ai, two nand2, a nor2, an xor2,
  two inverters and a buf_2, at the centre of each 140 um square that holds
  rows, with a third flop on rd_clk in the top's readout region (63 groups
  in the tile, 174 in the top),
* the top of the channel between T0 and T1 kept free of cells and rows,
  which takes the 91 tracks that global routing left overflowed there in
  release 2.0 to none,
* ``scripts/spare_cells.py``, which counts the spares, their area share and
  the reach from every logic cell to a whole group,
* the sign-off configurations ``signoff/hmg_tile_150mhz_spares.toml`` and
  ``signoff/hmg_top_150mhz_spares.toml``, frozen to release 2.0's footprint.

Release 2.2 contains:

* ``eco/50-lost-list-flag-rtl.patch`` (the flag, the queue and header bits)
  and ``eco/60-lost-list-flag-bench.patch`` (model, reference and five
  runs), applied after release 1.2's patches,
* the ECO's written plan (``flow/eco/lost_flag.toml``), planned by
  ``flow/eco/plan_spares.py``, which joins 6 spare flops and 10 spare gates
  from 9 groups to nets of the routed top found by function, and a route of
  the 44 touched nets with every other wire held (``flow/eco/hold_nets.py``,
  ``route_held.tcl`` and ``import_layout.tcl``),
* ``signoff/hmg_top_150mhz_eco1.toml``, frozen to release 2.1's pins,
  placement, clock tree, base layers and TopMetal layers, with the plan's
  targets of no cell added, removed, resized or moved and at most 64 nets
  routed again.

The specification's sections Spare cells and Release 2.2 give the plan, and
the design review's section Release 2.1 and 2.2 review its five faults.

.. image:: images/hmg_top_150mhz_spares.png
   :width: 100%

Routed top of release 2.1 (``make top-routed-picture GRADE=150mhz
SPARES=yes``, at ``3c39833``). The spare groups and release 2.2's wires are
not visible at this scale.

Figures
-------

================================== ================ ================ ================
Figure                             Release 2.0      Release 2.1      Release 2.2
================================== ================ ================ ================
Tile setup, short range, slow      +0.094 ns        +0.074 ns        as 2.1
Tile hold, fast                    +0.019 ns        +0.049 ns        as 2.1
Top setup, short range, slow       +0.971 ns        +1.017 ns        +1.016
Top hold, every mode, fast         +0.068 ns        +0.075 ns        +0.076
Flat setup, short range, slow      +0.271 ns        +0.403 ns        +0.403 ns
Flat hold, every mode, fast        +0.019 ns        +0.075 ns        +0.075 ns
Core insertion, short range, slow  3.76 to 3.98 ns  3.69 to 3.95 ns  3.69 to 3.95 ns
Core skew, short range, slow       0.223 ns         0.263 ns         0.263 ns
Tile utilization                   53.0%            54.8%            54.8%
Static IR drop, tile / top         0.072% / 0.66%   0.034% / 0.69%   0.034% / 0.69%
Power on the workload, tile        25.6 mW          27.4 mW          27.4 mW
Power on the workload, block       136.6 mW         148.4 mW         148.4 mW
Spare groups, tile / top           none             63 / 174         63 / 165 whole
Spare reach, tile / top            none             163 / 185 um     163 / 232 um
================================== ================ ================ ================

The power figures are the sign-off's at the typical corner on the workload,
as estimates. The tile's spares and their clock add 1.8 mW a tile (5.2% of
its cell area), and the block's 11.8 mW are four tiles' 7.3 mW and the
top's spares and longer tree.

Sign-off
--------

``make signoff GRADE=150mhz`` with ``EARLIER_TOPS=yes`` and
``SIGNOFF_FLAGS=--record`` ran on a fresh clone of ``3c39833``
(``runs/make_signoff_150mhz_3c39833.txt``). It built releases 2.0, 2.1 and
2.2 and gave SIGNOFF PASS on release 2.1's tile (29 checks) and top (30
checks). Every script of the project's own passed on release 2.2's layout:
flat timing, the clock trees, the range switch at RTL, mixed and netlist
level, the power-up shift through every chain, the four-state run, the
stricter antenna deck, the spare groups, the lost-list runs on the netlist,
utilization, channels, cut tracks and the floorplan check, and on release
2.1's top the same at mixed and netlist level. The kit's extra DRC rules
passed on the tile and on both tops. Three sign-off runs did not finish
there: release 2.0's tile and top, whose C++ builds of the testbench were
killed when a CI run beside them took the machine out of memory, and release
2.2's top, stopped after 58 minutes in that build, which then led to the
testbench change of ``ef94c3a``. Release 2.2's top was then recorded on its
own with ``--record`` in the working tree at ``5e8d76e``, where every check
passed but lvs and levels, which found the tile's report of another clone
whose GDS differs from the working tree's only in its time stamps. Its power
was recorded again with ``--only power,ir,levels`` in the release clone,
whose tile run had judged the same GDS (148.4 mW, against 38.8 mW without
the tiles). Release 2.0's sign-off of ``934f319`` stands, since its layouts
rebuild byte for byte. ``signoff run --release`` then passed on all three
configurations on a fresh clone under the project's parent folder
(``runs/release_2.1_2.2.txt``): the tile at ``5e8d76e``, release 2.1's top
at ``c2c9425`` and release 2.2's top at ``8284646``, which differ only in
records and documents.
``signoff/pending`` is empty.

Build and CI times
------------------

``make signoff GRADE=150mhz EARLIER_TOPS=yes`` took 130 minutes at
``3c39833``. The release runs took 39 minutes for the tile, and 34 and
41 minutes for the two tops, which overlapped. ``make ci`` on a fresh clone of
``2736b27`` with an empty HOME (``.ci/run``) passed all 20 steps in 554 s,
its first minutes beside the end of release 2.2's release run. Release 2.2's
testbench check took 532 s there. Before its tests ran in processes of
their own, that check had not ended after 50 minutes.

Tests
-----

The five lost-list runs fail on release 2.1's RTL and netlist and pass on
release 2.2's RTL and final netlist (``runs/eco_150mhz_tests.rst``).
lost_saturate takes over 20 minutes on the netlists in the project's
simulator, so make runs it there only on request. Release 2.1's netlist run
was made once that way, and on release 2.2's final netlist the sign-off's
own netlist runs carry it.

Not run and open
----------------

* The six registers that release 2.2 builds from spare flops are on no scan
  chain, so scan does not test them (design review S5).
* The same-cycle order of a throw-away and a snapshot cannot be reached from
  the ports and is not tested.
* The timestamp pins of the tile keep +0.074 ns against +0.094 ns in release
  2.0, because the tree's 126 spare flops moved its mean insertion 0.10 ns
  later.
* A static shortest phase of 3.333 ns at the tile clock pins, as in release
  2.0 (3.312 to 3.314 ns with an ideal source).
* A ``make signoff GRADE=150mhz`` that passes every step at the release
  commit. The run at ``3c39833`` lost three sign-off runs, and the release
  runs stand in for them.
* Dynamic IR drop and electromigration, and timing and IR drop inside the
  tier, as for release 2.0.

Release 2.0
===========

Release 2.0 is commit ``5aa7dcd``, a 150 MHz grade of release 1.2. Its design, flow and sign-off
configurations are those of ``934f319``, and the later commits add the sign-off figures, the hand-off's
constraint writer fixes and the records. The
short-range core clock hclk_a runs at 6.667 ns at the slow corner (1.08 V,
125 C), and hclk_b, rd_clk and scan_clk keep their periods. The function,
ports, pins, outlines and tier floorplan are release 1.2's, and no RTL,
patch or testbench changed. The grade was reached by layout alone, from the
same scripts, with the period as a setting:

* constraints by mode computed from the period (``constraints/hmg_tile_grade.sdc``,
  ``constraints/hmg_top_grade.sdc``, and a three-line file per mode that sets
  6.667 ns),
* one settings file per grade (``flow/grades/150mhz.mk``): a 0.1 ns setup
  margin in the tile's repairs, release 1.2's tile outline, and the top's
  ports buffered again after the tree's timing repair,
* a build folder of its own (``make GRADE=150mhz``, in ``build/150mhz``), so
  that release 1.2's stages are untouched, and the top built from release
  1.2's patched sources,
* the sign-off configurations ``signoff/hmg_tile_150mhz.toml`` and
  ``signoff/hmg_top_150mhz.toml``, which include the specification's limits
  of the grade and run release 1.2's whole bench list at 6.667 ns,
* the project's own benches with the period as a setting, and a quiet time
  of 18 cycles after a range change at 6.667 ns,
* the specification's section 150 MHz grade and its review (Foxtrot-HMG
  design review, section Release 2.0 review).

Before any layout, release 1.2's databases were timed at 6.667 ns by class
(``runs/grade_150mhz_diagnosis.rst``). Only the tile failed, in its merge
select loop (-0.311 ns) and at its timestamp pins against their new budget
(-0.038 ns). Synthesis and repair for the new period closed both, and the
top needed no change of its own. The floorplan, macro and pin placement,
power grid and clock tree are release 1.2's.

.. image:: images/hmg_top_150mhz_run3.png
   :width: 100%

Routed top of the grade, grade top run 3 (``make top-routed-picture
GRADE=150mhz``).

Figures
-------

================================== ================= ===================
Figure                             Release 1.2       Release 2.0
================================== ================= ===================
hclk_a period                      7.5 ns            6.667 ns
Tile setup, short range, slow      +0.370 ns         +0.094 ns
Tile hold, fast                    +0.050 ns         +0.019 ns
Top setup, short range, slow       +1.458 ns         +0.971 ns
Top hold, every mode, fast         +0.037 ns         +0.068 ns
Flat setup, short range, slow      +0.497 ns         +0.271 ns
Flat hold, every mode, fast        +0.040 ns         +0.019 ns
Core skew, short range, slow       0.423 ns          0.223 ns
Tile utilization                   52.9%             53.0%
Static IR drop, tile / top         0.024% / 0.57%    0.072% / 0.66%
Power on the workload, typical     122.5 mW          136.6 mW
Cells synthesized, tile / top      14,772 / 13,732   14,776 / 13,645
================================== ================= ===================

Sign-off
--------

The grade is signed off at ``934f319``. ``make signoff GRADE=150mhz`` on a
fresh clone with ``SIGNOFF_FLAGS=--record``
(``runs/make_signoff_150mhz_934f319.txt``) built the grade's tile and top,
gave SIGNOFF PASS on hmg_tile_150mhz (29 checks passed) and on
hmg_top_150mhz (30 checks passed, its levels check reading the tile's run),
passed the kit's extra DRC rules on both layouts, the stricter antenna
deck on both, and every script of the project's own, and ended with MAKE
SIGNOFF PASS, 26 of 26 steps. ``signoff run --release`` then passed on both
grade configurations on another fresh clone (``runs/release_2.0.txt``).
``signoff/pending`` is empty.

Three earlier sign-off runs of the grade failed
(``runs/grade_150mhz_failed_signoffs.txt``): the tile's die area goal, 0.03%
over, before the tile kept release 1.2's outline, a top run beside the
tile's whose report did not yet exist, and a top whose rd_rst_n reached its
synchronizer flops without a port buffer after the tree's repair.

With this release the following are closed:

* every target of the grade in the specification's limits, at both levels
  and in every mode, by sign-off, and flat timing in every mode and corner
  (+0.271 ns setup, +0.019 ns hold),
* the range switch from short to long range and back at 6.667 ns under
  sustained events at the RTL, mixed and netlist levels, with all 37 frames
  matching the model and no phase under 3.333 ns in simulation,
* the power-up scan shift through all ten chains, the tile's chains with
  capture, the four-state reset runs and the sweep probe at 6.667 ns
  (``runs/grade_150mhz_tests.rst``),
* the clock trees by mode (``runs/clock_trees_150mhz.rst``), utilization,
  channels, cut tracks and the floorplan check,
* release 1.2, rebuilt at ``934f319`` byte for byte as at ``b96ee59``
  (``runs/release_1.2_rebuild_934f319.txt``), so its sign-off stands. Its
  ``make signoff`` was not run again for this release.

Build and CI times
------------------

``make signoff GRADE=150mhz`` took 93 minutes on a fresh clone of
``934f319`` (15 cores, 47 GB): 2.5 minutes of builds, the tile's sign-off
(2,270 s) and then the top's (2,308 s), with the tile's extra-rules DRC
(1,238 s at ``-j 2``), the antenna decks, the benches and the project's
scripts beside them, and last the top's extra-rules DRC (877 s at
``-j 4``). A CI run and the tile's release run shared the machine for part
of that time.

``make ci`` on a fresh clone of ``934f319`` with an empty HOME
(``.ci/run``) took 603 s and passed all 16 steps, beside the first part of
that ``make signoff`` (the machine's memory peaked at 29.7 GB). The function
checks now run beside the flow steps: release 1.0's top and tile (412 s and
343 s), release 1.2's (592 s) and the grade's lock, design and testbench
(578 s), while the flow steps, the grade's tile through global placement
and its early sign-off (36 s) among them, took 176 s in all. On a fresh clone
of ``0253efd``, with nothing else running, it took 589 s and passed all 16
steps, the grade's function check (578 s) the longest.

Hand-off
--------

``make handoff HANDOFF_RELEASE=2.0``, after ``make signoff GRADE=150mhz``,
hands over the grade's tile and top with the records
``grade_150mhz_tests.rst``, ``clock_trees_150mhz.rst`` and
``grade_150mhz_diagnosis.rst``. In the working folder at ``ad6d0e9``, on
layouts byte for byte those of the signed-off clone, it gathered 37 files
of release 2.0 with their manifest, and its self-test rejected all eight
damaged copies, as it does for release 1.2.

Not run
-------

* A static shortest phase of 3.333 ns at the tile clock pins. With an ideal
  50% hclk_a the tree's distortion leaves 3.306 to 3.313 ns at the slow
  corner, and the simulation, which has no delays, shows 3.333 ns.
* Dynamic IR drop and electromigration, and timing and IR drop inside the
  tier, as for release 1.2.

Release 1.2
===========

Release 1.2 is commit ``b96ee59``. It corrects the frame decoder's busy time
after reset. Releases 1.0 and 1.1 accept a FRAME_START 271 core cycles after
the first frame-stream word decoded out of reset, where the Foxtrot-HMG
specification, section Busy time, refuses it until 272, as after every
FRAME_END. Release 1.2 refuses it in that cycle and counts it in the error
counter. Nothing else changes at the ports, and the header word is release
1.1's.

The change is a second functional ECO, on the routed and signed-off top of
release 1.1. The RTL of release 1.0 and the patches of release 1.1 stay as
released, and ``make eco-top`` (ECO_RELEASE 1.2, the default) applies the
patches of both releases to a copy under ``build/`` and starts from release
1.1's final top database. It contains:

* ``eco/30-busy-after-reset-rtl.patch``: the decoder's busy counter resets to
  273, because the first edge out of reset both steps the count and takes
  the first word,
* ``eco/40-reset-boundary-bench.patch``: the boundary runs ``busy_edges``,
  ``readout_edges`` and ``reset_sweep``, the sweep probe run ``early_start``,
  two bench checks at rst_n and one model case (``runs/eco2_tests.rst``),
* the sign-off configuration ``signoff/hmg_top_eco2.toml``, with release
  1.1's final top as its frozen start and the ECO's targets from its plan,
* the specification's section Release 1.2 ECO, the interface's reset wait
  with a range switch, and the integration notes' busy time after reset.

Only bit 0 of the busy counter changes its reset value. The ECO swaps that
register in place: the scan flop keeps its cell, place, clock leaf and scan
connections, and an inverter at its D pin and another at its output give it
the new reset value. Three cells were added and one removed by name, and
five nets were routed again (``runs/hmg_top_eco2.rst``). No new placement,
clock tree or tile was made.

Erratum of releases 1.0 and 1.1
-------------------------------

Releases 1.0 and 1.1 accept a FRAME_START taken 271 core cycles after the
first frame-stream word decoded out of reset, one cycle before the busy time
ends. You meet this only if your receiver sends FRAME_START in exactly that
cycle, 281 core cycles after rst_n rises (whole cycles, counted as the
Foxtrot-HMG interface, section Resets, gives). The frame is then taken like any
other, and no error is counted. In simulation of release 1.1 with events on
every lane from the first cycle that the frame allows, the clearing sweep
after the reset had ended in every histogram unit 22 cycles before the
frame's first event read its bin, and that frame and the frames after it
matched the model with exact counts (``runs/eco2_tests.rst``, section Erratum
of releases 1.0 and 1.1). The interface asks you to wait 296 cycles after
rst_n before the first FRAME_START, and with that wait you never meet the
case.

Figures
-------

The table compares release 1.1's top (ECO top run 1) with release 1.2's (ECO
top run 2). Release 1.1's figures are those of its own release, and release
1.2's come from the sign-off run and the flat timing of ``make signoff`` at
``b96ee59``.

================================== ================= ===================
Figure, hmg_top                    Release 1.1       Release 1.2
================================== ================= ===================
Setup, short range, slow corner    +1.458 ns         +1.458 ns
Setup, long range, slow corner     +1.666 ns         +1.666 ns
Hold, every mode, fast corner      +0.037 ns         +0.037 ns
Flat setup, short range, slow      +0.497 ns         +0.497 ns
Flat hold, every mode, fast        +0.040 ns         +0.040 ns
Static IR drop, typical corner     0.57%             0.57%
Power on the workload, typical     122.5 mW          122.5 mW
Cells synthesized                  13,676            13,732
================================== ================= ===================

Synthesis of the patched top gives 56 more cells than release 1.1's, because
its logic optimization also restructures unchanged modules when one register
changes. The layout does not take that netlist's other modules, and the
sign-off's equivalence check proves the layout equal to it.

Sign-off
--------

Release 1.2 is signed off at ``b96ee59``, whose design, flow and sign-off
configurations are those of ``1b7d939``. ``make signoff`` on a fresh clone
with ``SIGNOFF_FLAGS=--record`` (``runs/make_signoff_b96ee59.txt``) built
the tile, the release 1.0 top and both ECOs, gave SIGNOFF PASS on hmg_tile
(29 checks passed) and on hmg_top_eco2 (31 checks passed), passed the kit's
extra DRC rules on both layouts, the stricter antenna deck, the sweep probe
runs and every script of the project's own on the release 1.2 top, and
ended with MAKE SIGNOFF PASS, 28 of 28 steps. The record runs left
``runs/signoff.csv`` unchanged. ``signoff run --release`` then passed on
hmg_tile and on hmg_top_eco2 on the same clone (``runs/release_1.2.txt``).
``signoff/pending`` is empty.

At ``1b7d939`` the same runs did not finish: the top's sign-off, its release
run and its extra-rules DRC were ended by the out-of-memory killer while
several sign-off runs, the DRC and CI went side by side
(``runs/make_signoff_1b7d939.txt``). ``b96ee59`` changes ``make signoff`` to
run the top's extra-rules DRC after the sign-off runs instead of beside
them, because that DRC and the top's netlist-simulation build each take 7 to
10 GB at their peak.

The first make signoff of release 1.2, at ``3c47597``, failed the top's
coverage check only, because the C++ compiler stopped on the line-coverage
build of the testbench. ``1b7d939`` changes only the testbench patch
(``runs/eco2_tests.rst``, section Coverage build).

With this release the following are closed:

* the busy time after reset, with ``reset_busy`` failing on release 1.1's
  RTL and netlists and passing on release 1.2's,
* the boundary runs of every reset and port, each of which fails on release
  1.1 where it offers the busy time after reset, and which join the sign-off
  bench list,
* the mode-switch, four-state and power-up shift runs at the RTL, mixed and
  netlist levels of the release 1.2 top, and the mutants of the patched top
  (28 of 30, the two survivors of release 1.0),
* the kit's extra DRC rules and the stricter antenna deck on the release 1.2
  top, flat timing in every mode and corner, the clock trees, channels, cut
  tracks and the floorplan check,
* the review of the change (Foxtrot-HMG design review, section Release 1.2
  review).

Build and CI times
------------------

``make ci`` on a fresh clone of ``b96ee59`` with an empty HOME
(``.ci/run``), with nothing else running, took 1,455 s and passed all 13
steps. Its longest step was release 1.2's function sign-off (lock, design
and testbench of ``signoff/hmg_top_eco2.toml``, 1,098 s), beside release
1.0's top and tile function sign-offs (767 s and 663 s). At ``1b7d939`` it
had taken 1,197 s and failed that step, whose bench build was ended by the
out-of-memory killer while three sign-off runs went beside it.

``make signoff`` with ``SIGNOFF_FLAGS=--record`` took 125 minutes on a fresh
clone of ``b96ee59`` (15 cores, 47 GB): 7 minutes of builds, the tile's
sign-off (1,057 s) and then the top's (4,260 s), with the tile's extra-rules
DRC (2,612 s at ``-j 2``), the antenna decks and the project's scripts
beside them, and last the top's extra-rules DRC (1,798 s at ``-j 4``).

Hand-off
--------

``make handoff`` hands over release 1.2 by default, with the records
``eco2_tests.rst``, ``clock_trees_eco2.rst`` and ``hmg_top_eco2.rst``.
``HANDOFF_RELEASE=1.1`` and ``HANDOFF_RELEASE=1.0`` hand over the earlier
releases. Every release uses the tile of release 1.0. On the clone of
``b96ee59`` on which ``make signoff`` passed, ``make handoff`` gathered 37
files of release 1.2 with their manifest.

Not run
-------

* The first frame whose list starts exactly as the link reset after rd_rst_n
  ends, because the documents give only a bound for that cycle.
* The new boundary runs at netlist level, except through the sign-off's
  gate-level runs of the bench list, and ``early_start``, whose probe names
  RTL instances, at netlist level at all.
* Dynamic IR drop, and timing and IR drop inside the tier, as for the
  earlier releases.

Release 1.1
===========

Release 1.1 is commit ``adb94b6``. It adds the range in which a frame
was taken to bit 6 of the header word (0 short range, 1 long range), so that
the receiver can tell whether a frame's bins are hclk_a or hclk_b cycles. The
Foxtrot-HMG specification, section Frame range, defines the bit, and the
interface gives the header word of each release. Nothing else changes at the
ports.

The change is a functional ECO on the routed and signed-off top of release
1.0 (top run 13). The RTL, testbench and model of release 1.0 stay as
released, and the changes are the patches in ``eco/``, which make applies to
a copy under ``build/``. The ECO stage (``make eco-top ECO_RELEASE=1.1``
since release 1.2) synthesizes the patched top, copies the changed
registers' cones into top run 13's database, places the new cells beside the
registers that they feed and routes only the touched nets. It keeps the
floorplan, placement, pins and clock trees, and the tile is tile run 9 as
before. It contains:

* ``eco/10-range-header-rtl.patch``: a two-flop range synchronizer on the
  core clock, the range beside the frame number in the decoder and the number
  queue, and a range register per bank that fills header bit 6,
* ``eco/20-range-header-bench.patch``: the model, the frame reference and
  the testbench with the range bit, new tests of every reset and of range
  switches, and the range-switch bench with alternating ranges,
* the ECO stage (``flow/eco/``, ``make eco-top``) and its own sign-off
  configuration, ``signoff/hmg_top_eco1.toml``, which takes the top's
  limits unchanged and adds a [frozen] table on release 1.0's final top and
  the ECO's own targets,
* the top's Liberty views for each mode and corner, in both releases,
* the review of the change (Foxtrot-HMG design review, section Release 1.1
  review) and the run records ``runs/hmg_top_eco1.rst`` and
  ``runs/eco1_tests.rst``.

The ECO added 95 cells (8 registers, 85 logic cells and 2 buffers) and
removed 7, resized and moved none, and routed 236 nets again, against
targets of 101, 7, 0, 0 and 241 set from the patch's plan before it ran.
The targets are the planned cells plus six antenna diodes and the planned
nets plus 50 neighbours that the router may move. The eight new registers
are scan flops on chain 0, which grows from 3,027 to 3,035 flops. The run
record is ``runs/hmg_top_eco1.rst``.

The long-range setup of the ECO top is still set by the readout's output
ports (+1.666 ns), as in release 1.0. Its worst internal long-range path,
from ``u_rd/read_bank``, lost 0.25 ns to the new word-mux gates (+2.140 ns,
from +2.388 ns).

The table compares release 1.0's top (top run 13) with release 1.1's (ECO
top run 1). Flat timing reads every tile's netlist and parasitics.

================================== ================= ===================
Figure, hmg_top                    Release 1.0       Release 1.1
================================== ================= ===================
Setup, short range, slow corner    +1.463 ns         +1.459 ns
Setup, long range, slow corner     +1.666 ns         +1.666 ns
Hold, every mode, fast corner      +0.041 ns         +0.037 ns
Flat setup, short range, slow      +0.497 ns         +0.497 ns
Flat hold, every mode, fast        +0.045 ns         +0.040 ns
Core clock skew                    0.420 ns          0.423 ns
Static IR drop, typical corner     0.57%             0.57%
Power on the workload, typical     122.4 mW          122.5 mW
Cells synthesized                  13,597            13,676
================================== ================= ===================

The tile and its figures are those of release 1.0. The block's power counts
each tile by its own run, and like the IR drop it is an estimate at the
typical corner.

The ECO has no placed stage of its own, so its cut-track check reads the
final DEF, where routing and repair cells count too. The spine uses at most
34.4% of its tracks there, against 21.2% on release 1.0's placed DEF and a
limit of 60%.

The ECO keeps release 1.0's clock trees. Its range-switch runs again show
no phase under 3.750 ns at a tile clock pin, and the static low phase there
stays 3.731 ns (see Not run, under Release 1.0).

The new run ``+test=reset_busy`` fails on both releases and is left out of
the sign-off list. The decoder accepts a FRAME_START 271 cycles after the
core leaves reset, one cycle earlier than the specification's busy time. A
receiver that keeps the 296 cycles after rst_n of the interface never meets
the case (Foxtrot-HMG design review, section Release 1.1 review). Release
1.2 corrects it, and its notes give the erratum of releases 1.0 and 1.1.

Sign-off
--------

``make signoff`` ran on a fresh clone of ``adb94b6`` and passed all 27
steps (``runs/make_signoff_adb94b6.txt``). The sign-off command gave
SIGNOFF PASS with ``--record`` on hmg_tile (tile run 9, 29 checks), on
release 1.0's hmg_top (top run 13, 30 checks) and on hmg_top_eco1 (31
checks, the [frozen] table and the ECO's targets among them). The kit's
extra DRC rules passed on the tile and the ECO top, and so did the stricter
antenna deck and every script of the project's own on the ECO top. The
record runs left ``runs/signoff.csv`` unchanged, so the tile and release
1.0's top still give their recorded figures. From a second fresh clone of
the same commit, ``signoff run --release`` passed on hmg_tile and then on
hmg_top_eco1 (``runs/release_1.1.txt``). ``signoff/pending`` is empty.

With this release the following are closed:

* the specification, the reference model and its tests, the RTL of both
  levels and the release 1.1 patch,
* the testbench, with 99.4% of lines and 97.4% of branches covered at the
  top in both releases and 100% at the tile, and 28 of 30 mutants caught at
  each level and 20 of 20 control mutants (the top's two survivors were
  proved and the tile's two argued equal to the design, Foxtrot-HMG design
  review, section Mutant survivors),
* the gate-level runs, and the range-switch simulation, the power-up scan
  shift and the four-state run at the RTL, mixed and netlist levels of the
  ECO top,
* the scan shift of the tile's chains, flat timing in every mode and
  corner, the clock trees against their limits, utilization, channels and
  cut tracks,
* the kit's extra DRC rules and the stricter antenna deck on the tile and
  the ECO top, and the whole sign-off of the tile, the release 1.0 top and
  the ECO top.

Every new check of release 1.1 was seen to fail on release 1.0's RTL
(``runs/eco1_tests.rst``).

Build and CI times
------------------

``make ci`` runs the Python tests, the function sign-off of both levels with
mutants, the release 1.1 patches with the patched model's tests and the ECO
configuration's lock, design and testbench checks, the tile through global
placement with its constraint, macro and supply checks, the equivalence
proof and its self-test, the early sign-off of both levels, the top through
global placement and the floorplan check. The function sign-offs of the
tile, the top and the ECO top run side by side. On a fresh clone with an
empty HOME (``.ci/run``) on an idle machine, ``make ci`` took 10.8 minutes at
``a28922e``, a commit after the release, and its longest step was the top's
function sign-off (497 s). With the three function sign-offs one after
another it had taken 24 minutes at ``bd484ed``.

``make signoff`` builds the tile to GDS with its views and routed timing,
the release 1.0 top to GDS with the four tiles merged and extracted, and the
release 1.1 ECO on that top with its GDS and parasitics. It runs the
sign-off command in full on ``signoff/hmg_tile.toml``, then on
``signoff/hmg_top.toml`` and ``signoff/hmg_top_eco1.toml`` side by side,
and the kit's extra DRC rules on the tile and the ECO top. On the ECO top
it then runs the project's own scripts:

* flat timing in every mode and corner,
* the clock-tree limits and the per-mode table
  (``runs/clock_trees_eco1.rst``),
* the range switch, the four-state run and the power-up shift at the RTL,
  mixed and netlist levels,
* the scan shift of the tile's chains and the stricter antenna deck,
* tile utilization, channel widths, cut tracks and the floorplan check.

It prints one verdict line for each step. At ``adb94b6`` it took 103
minutes, 100 of them in the ECO top's extra-rules DRC, which ran at ``-j 6``
beside other jobs. The same DRC alone at ``-j 4`` had taken 946 s.

Hand-off
--------

``make handoff HANDOFF_RELEASE=1.1`` hands over release 1.1 (it was the
default until release 1.2): the ECO top's database,
DEF, GDS, netlist, SPEF of each corner, LEF, Liberty of each mode and corner
and SDC of each mode, with the tile's views of release 1.0, the records
``eco1_tests.rst``, ``clock_trees_eco1.rst`` and ``hmg_top_eco1.rst``, and a
manifest that names the release. Every view of the top was checked against
the netlist within 25 ps. These notes and the records of the release runs
were committed after ``adb94b6``.

Release 1.0
===========

Release 1.0 is commit ``ec3a6c4``, and every later release is also named
by its commit. It is the first release of the macropixel histogram merger as
a hardened block for the receiver's logic tier, and it contains:

* the RTL of the tile (hmg_tile) and the top (hmg_top), frozen at
  ``38bbfc6`` with the one later change that the specification lists,
* the reference model, the testbench and the gate-level, scan, four-state
  and range-switch benches,
* the constraints of the three modes, and the synthesis, floorplan, power
  grid, placement, clock tree, routing and hand-off scripts,
* the sign-off configurations of both levels and the run records,
* the specification, the interface, the design review and the integration
  notes.

The layouts are tile run 9 and top run 13. They are rebuilt by make from
this commit and are not committed, and ``make signoff`` at later commits
still rebuilds and signs off this release's top. These notes and the records
of the release runs were committed after it. No timing ECO was needed on the
tile, so its ECO stage (``make eco-tile``) is not part of the build.

The tile keeps the four strongest clusters of each pixel (K = 4). At its
first synthesis the tile came to 9,386 cells at K = 2, 12,263 at K = 3 and
15,129 at K = 4, and K = 4 is nearest the 14,000-cell estimate. The outline,
fixed at RTL freeze, is 1238.88 x 907.20 um for the tile and 3923.64 x
1961.82 um for the die, with the notch at the upper right (0.35 of the width
by 0.45 of the height).

Sign-off
--------

``make signoff`` ran on a fresh clone of ``ec3a6c4`` and passed every step
(``runs/make_signoff_ec3a6c4.txt``): SIGNOFF PASS on both levels with
``--record``, the kit's extra DRC rules on both layouts, the stricter antenna
deck and every script of the project's own. From a second fresh clone of the
same commit, ``signoff run --release`` passed on hmg_tile and then on hmg_top
(``runs/release_1.0.txt``).

================================== ================= ===================
Figure                             hmg_tile          hmg_top
================================== ================= ===================
Setup, short range, slow corner    +0.370 ns         +1.463 ns
Setup, long range, slow corner     +1.695 ns         +1.666 ns
Hold, every mode, fast corner      +0.050 ns         +0.041 ns
Static IR drop, typical corner     0.024%            0.57%
Power on the workload, typical     23.0 mW           122.4 mW
Die area                           1,123,912 um2     7,697,475 um2
================================== ================= ===================

Hand-off
--------

Run ``make handoff`` after ``make signoff``. It gathers both levels'
databases, DEF, GDS, netlists, LEF, Liberty and SPEF for each corner, the
standalone constraints of each mode, the mode-switch and clock-tree records
and a manifest in ``build/handoff/``. The integration notes describe each
file and how to place the block.

``make handoff`` now hands over release 1.2 by default. Run ``make handoff
HANDOFF_RELEASE=1.0`` for the top of this release, with the top's timing
models of every mode.

Not run
-------

* Dynamic IR drop and electromigration under switching.
* Timing and IR drop of the block inside the tier, which are the
  integrator's.
* A formal proof of the tile's two surviving mutants, which the design
  review argues to be equal to the design.

The power and IR-drop figures are estimates at the typical corner, and the
top's IR drop reads the tiles through their abstracts. The range-switch
simulation runs without delays, so the duty-cycle distortion of the tree
comes from the static clock report. The routed tree adds 17 to 19 ps of
duty-cycle distortion at the tile clock pins at the slow corner. With an
ideal 50% hclk_a the static low phase at a tile clock pin is therefore
3.731 ns, 19 ps under the 3.75 ns that the simulation shows. Read as a
static limit, 3.75 ns would be missed by any tree that distorts the duty
cycle at all.
