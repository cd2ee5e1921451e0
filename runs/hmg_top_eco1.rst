Top ECO run 1: the range bit of release 1.1
===========================================

Release 1.1 adds the frame's range to bit 6 of the header word (specification, sections Frame range and
Release 1.1 ECO). The layout is a functional ECO on the routed top of release 1.0 (top run 13, tile run 9),
made by ``make eco-top`` from the patches in ``eco/``. The figures below come from that stage and from the
sign-off command on ``signoff/hmg_top_eco1.toml``, against a sign-off run of top run 13 on the same build
(``--only slack,electrical``).

Plan
----

The plan (``build/eco1/plan/plan.tsv``) compared the synthesized patched top with the routed database before
any edit. It found 8 new registers and 25 changed endpoints, of which one belongs to a register of release 1.0,
the readout's first stage of rd_data bit 6 (``u_rd/s1_word[6]``). 923 nets of the new netlist matched the
database's logic by structure and were reused. What the cones still needed was copied::

    plan: wrote build/eco1/plan/edits.tcl: 95 cells to add (8 registers, 85 cone cells, 0 ties, 2 buffers),
    7 to remove, 8 to stitch, 191 nets touched

The 7 removed cells are the readout gates that gave the constant header bit 6 of release 1.0. The two buffers
take the new loads of ``u_rd/read_bank`` and ``u_rd/word_index[4]``, which would otherwise have gone over the
fanout limit of 8. The eight registers joined the core tree's nearest leaf nets that had room and were put on
chain 0 after the nearest chain-0 flop, so chain 0 grew from 3,027 to 3,035 flops.

Layout
------

Only the new cells were legalized, every cell of release 1.0 locked; the largest move from a planned place was
34.4 um. 184 nets were routed again, with no router violation and no antenna violation after one jumper.

============================ ============== ==============
Figure                       Target (plan)  Sign-off
============================ ============== ==============
cells_added                  at most 101    95
cells_removed                at most 7      7
cells_resized                0              0
cells_moved                  0              0
nets_rerouted                at most 241    236
============================ ============== ==============

The targets allow six antenna diodes and 50 neighbour nets beyond the plan. The router moved 45 nets that the
ECO did not touch, as it does around any rerouted net.

Timing
------

Sign-off slack in ns, release 1.0 top (run 13) against the ECO top, on the same build:

=========== ======= ================ ================ ================ ================
Mode        Corner  Setup, 1.0       Setup, 1.1       Hold, 1.0        Hold, 1.1
=========== ======= ================ ================ ================ ================
short_range slow    +1.463           +1.459           +0.157           +0.152
short_range typ     +2.446           +2.445           +0.144           +0.145
short_range fast    +2.971           +2.971           +0.041           +0.037
long_range  slow    +2.388           +2.140           +0.157           +0.152
long_range  typ     +3.329           +3.329           +0.144           +0.145
long_range  fast    +3.396           +3.396           +0.041           +0.037
scan_shift  slow    +3.151           +3.151           +0.157           +0.152
scan_shift  typ     +3.293           +3.293           +0.144           +0.145
scan_shift  fast    +3.368           +3.368           +0.041           +0.037
=========== ======= ================ ================ ================ ================

Two changes are the ECO's own. The readout's worst long-range path now starts at ``u_rd/read_bank``, whose
net carries one buffer more for the new word-mux gates: 2.388 to 2.140 ns on a 10 ns rd_clk. The fast-corner
hold of the frame-buffer data pins falls by 4.7 ps, because the new registers add load to the core tree's
leaves near bank 1, whose clock now arrives 4.8 ps later (1.7737 to 1.7785 ns), while its data arrive as
before.

Flat timing with every tile's parasitics (``make eco-flat-timing``) meets in every mode and corner: setup
+0.497 ns in short range at the slow corner and hold +0.040 ns at the fast corner, against +0.497 and +0.045 ns
for release 1.0. The clock trees (``runs/clock_trees_eco1.rst``) hold 16,019 core sinks, 8 more than release
1.0, with a skew of 0.423 ns (0.420 before) and insertion of 3.59 to 4.01 ns.

Trials before this run
----------------------

A first trial of the stage started from a top left in the build folder by an earlier run, not from top run 13.
Its sign-off of the ECO gave +1.165 ns of setup, and a sign-off of its start gave +1.194 ns where the record of
release 1.0 has +1.463 ns. The top was rebuilt from this repository (``make gds-top``), and its sign-off then
gave +1.463 and +0.041 ns, the figures of ``runs/signoff.csv``. That trial also showed three faults of the
plan, which were mended before this run:

- Cells planned over a frame-buffer bank were moved up to 160 um by legalization. The plan now starts such a
  cell at the nearest side of the macro.
- ``u_rd/word_index[4]`` took 10 loads and a scan-enable buffer 9, over the limit of 8 (sign-off's electrical
  check). The plan now buffers the new loads of a full net.
- With only the overflow behind the buffer, ``u_rd/read_bank`` still carried seven new loads, and the
  long-range setup fell to +1.713 ns. All new loads of a full net now go behind the buffer.

Sign-off
--------

The whole sign-off of the ECO configuration (``signoff run signoff/hmg_top_eco1.toml -j 8 --record``, at commit
``a2472b8`` with the testbench patch in place) passed in 16 minutes and wrote the ECO top's row to
``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  lvs          11 of 11 items passed, 439 s
    PASS  slack        69 of 69 items passed, 706 s
    PASS  bench        18 of 18 items passed, 715 s
    PASS  gatesim      24 of 24 items passed, 834 s
    PASS  drc          3 of 3 items passed, 861 s
    PASS  mutants      2 of 2 items passed, 936 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS hmg_top_eco1: 31 passed; not applicable: rebuilt, faults, record

The frozen check found no change to ports, pins, pin order, outline, placement or clock tree beyond the listed
exceptions, and none of those exceptions went unused. The readout's output ports still set the long-range setup
(+1.666 ns, the same as release 1.0). The kit's extra DRC rules passed on the ECO layout in a drc-only copy of
the configuration (3 of 3 items, 946 s), and the stricter antenna deck found no marker over a ratio of 220.

What failed or was not checked
------------------------------

- A first whole sign-off of this layout, before the testbench patch, failed bench, coverage, mutants and gatesim,
  since release 1.0's testbench rejects header bit 6 in long range (``ERROR word a80055c0 is not a header``), and
  record, since ``runs/signoff.csv`` had no row for the ECO yet. Every other check passed.
- The floorplan check traced chain 0 of the final DEF only to ``u_merge/out_valid`` (2,231 flops, in release 1.0's
  final DEF too), where timing repair had put more buffers on the chain than the check followed. It now follows
  seven, and finds 3,035 flops on chain 0 and 370 on chain 1, as the ECO's stitch log gives. The gate-level shift
  of every chain passes (``runs/eco1_tests.rst``).
- The ECO has no placed stage of its own, so the cut-track check reads its final DEF, where routing and repair
  cells count too: at most 34.4% (spine) against 21.2% on release 1.0's placed DEF, with a limit of 60%.
- Flat timing in long range at the slow corner is +1.621 ns. Release 1.0's flat timing was not rerun for this
  record, so only its short-range setup and hold figures are compared above.
- Dynamic IR drop and timing inside the tier were not run, as for release 1.0.
