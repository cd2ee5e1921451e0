==========================
Foxtrot-HMG release notes
==========================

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
