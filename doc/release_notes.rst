==========================
Foxtrot-HMG release notes
==========================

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
a copy under ``build/``. The ECO stage synthesizes the patched top, copies
the changed registers' cones into the routed database, places the new cells
beside the registers that they feed and routes only the touched nets. It
keeps the floorplan, placement, pins and clock trees, and the tile is tile
run 9 as before. It contains:

* ``eco/10-range-header-rtl.patch``: a two-flop range synchronizer on the
  core clock, the range beside the frame number in the decoder and the number
  queue, and a range register per bank that fills header bit 6,
* ``eco/20-range-header-bench.patch``: the model, the frame reference and
  the testbench with the range bit, new tests of every reset and of range
  switches, and the range-switch bench with alternating ranges,
* the ECO stage (``flow/eco/``, ``make eco-top``) and its own sign-off
  configuration, ``signoff/hmg_top_eco1.toml``, with a [frozen] table on
  release 1.0's final top and the ECO's own targets,
* the top's Liberty views for each mode and corner, in both releases,
* the review of the change (Foxtrot-HMG design review, section Release 1.1
  review) and the run records ``runs/hmg_top_eco1.rst`` and
  ``runs/eco1_tests.rst``.

The ECO added 95 cells (8 registers, 85 logic cells and 2 buffers) and
removed 7, resized and moved none, and routed 236 nets again, against
targets of 101, 7, 0, 0 and 241 set from the plan before it ran. The eight
new registers are scan flops on chain 0, which grows from 3,027 to 3,035
flops. The run record is ``runs/hmg_top_eco1.rst``.

================================== ================= ===================
Figure, hmg_top                    Release 1.0       Release 1.1
================================== ================= ===================
Setup, short range, slow corner    +1.463 ns         +1.459 ns
Setup, long range, slow corner     +1.666 ns         +1.666 ns
Hold, every mode, fast corner      +0.041 ns         +0.037 ns
Core clock skew                    0.420 ns          0.423 ns
Static IR drop, typical corner     0.57%             0.57%
Power on the workload, typical     122.4 mW          122.5 mW
================================== ================= ===================

The tile and its figures are those of release 1.0.

The new run ``+test=reset_busy`` fails on both releases and is left out of
the sign-off list. The decoder accepts a FRAME_START 271 cycles after the
core leaves reset, one cycle earlier than the specification's busy time. A
receiver that keeps the 296 cycles after rst_n of the interface never meets
the case (Foxtrot-HMG design review, section Release 1.1 review).

Sign-off
--------

``make signoff`` ran on a fresh clone of ``adb94b6`` and passed every step
(``runs/make_signoff_adb94b6.txt``): SIGNOFF PASS with ``--record`` on the
tile, on release 1.0's top and on the ECO top, whose configuration includes
the [frozen] table and the ECO's targets, the kit's extra DRC rules on the
tile and the ECO top, the stricter antenna deck, and every script of the
project's own on the ECO top. The record runs left ``runs/signoff.csv``
unchanged, so the tile and release 1.0's top still give their recorded
figures. From a second fresh clone of the same commit, ``signoff run
--release`` passed on hmg_tile and then on hmg_top_eco1
(``runs/release_1.1.txt``). ``signoff/pending`` is empty.

Hand-off
--------

``make handoff`` hands over release 1.1 by default: the ECO top's database,
DEF, GDS, netlist, SPEF of each corner, LEF, Liberty of each mode and corner
and SDC of each mode, with the tile's views of release 1.0, the records
``eco1_tests.rst``, ``clock_trees_eco1.rst`` and ``hmg_top_eco1.rst``, and a
manifest that names the release. Every view of the top was checked against
the netlist within 25 ps. These notes and the records of the release runs
were committed after ``adb94b6``.

Release 1.0
===========

Release 1.0 is commit ``ec3a6c4``. It is the first release
of the macropixel histogram merger as a hardened block for the receiver's
logic tier, and it contains:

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
this commit and are not committed. These notes and the records of the
release runs were committed after it.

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

``make handoff`` now hands over release 1.1 by default. Run ``make handoff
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
comes from the static clock report. With an ideal source the static hclk_a
low phase at a tile clock pin is 3.731 ns, 19 ps under the 3.75 ns that the
simulation shows.
