Runs
====

Every run below was made from this repository's scripts at the commit named in its record. Timing is at the
slow corner (1.08 V, 125 C) in short range unless the column says otherwise, with 5% variation and 3% setup
uncertainty. Tile figures from run 4 on are routed and extracted. Area is cells, taps and macros over the
core (tile) or the flow's design area (top).

Tile (hmg_tile)
---------------

=== ======================== ========= ========= ========= ============== ================= ===== =============
Run Stage reached            WNS (ns)  TNS (ns)  Hold (ns) Overflow       Router DRC        Util. Cells
=== ======================== ========= ========= ========= ============== ================= ===== =============
1   placed                   -0.955    -1.803    +0.149    not routed     not routed        54.5% 14,208
2   routed, extracted        -1.644    -57.19    +0.191    0/1/5          0                 54.6% 18,458
4   final, extracted         +0.506    0         +0.063    0/3/8          0                 54.3% 18,287
5   final, extracted         +0.379    0         +0.069    0/2/6          0                 54.4% 18,360
6   final, extracted         +0.518    0         +0.057    0/2/3          0                 52.7% 18,116
7   final, whole sign-off    +0.370    0         +0.050    0/1/3          0, DRC and LVS    52.9% 18,322
8   whole sign-off PASS      +0.370    0         +0.050    0/1/3          0, DRC and LVS    52.9% 18,322
9   whole sign-off PASS      +0.370    0         +0.050    0/1/3          0, DRC and LVS    52.9% 18,322
=== ======================== ========= ========= ========= ============== ================= ===== =============

Run 8 rebuilt run 7's layout unchanged from a clean folder; its whole sign-off passes (excerpt in
hmg_tile_run8_signoff.txt). Run 9 is the same layout signed off again with the top's RTL of 0cc5abd, which the
tile's bench runs (hmg_tile_run9_signoff.txt). Hold is the worst at the fast corner from run 4 on. Overflow is the global router's first-pass count per
layer group. Runs 1 and 2 failed only at the scan outputs before their budget was set, apart from run 2's
routed inputs (see the record).

Top (hmg_top)
-------------

===== ============================= ================ ========= ========= ================ ========== ===========
Run   Stage reached                 WNS / TNS (ns)   Long WNS  Hold (ns) Overflow         Router DRC Area (um2)
===== ============================= ================ ========= ========= ================ ========== ===========
5p    placed, ideal clocks          -0.013 / -0.018  +1.312    not timed not routed       not routed not given
2     global route failed           +0.028 / 0       not timed +0.100    5,564 (GRT-0116) none       4,899,660
3     detailed route                +0.808 / 0       not timed +0.101    509              51         4,906,426
5     detailed route                +0.720 / 0       not timed +0.103    526              1          4,924,539
6     GDS, own clock trunk          +0.516 / 0       not timed +0.100    654              0          5,036,905
8     GDS, whole sign-off           +0.444 / 0       not timed +0.103    330              0          5,032,449
10    GDS, whole sign-off           +0.346 / 0       +0.496    +0.089    399              1          5,036,502
11    GDS, whole sign-off PASS      +1.203 / 0       +1.831    +0.074    50               0          5,032,565
12    GDS, whole sign-off PASS      +1.194 / 0       +1.835    +0.045    54               0          5,032,037
13    make signoff PASS             +1.463 / 0       +1.666    +0.041    64               0          5,032,852
ECO 1 make signoff PASS, ECO on 13  +1.459 / 0       +1.666    +0.037    not rerun        0          5,034,022
ECO 2 make signoff PASS, on ECO 1   +1.458 / 0       +1.666    +0.037    not rerun        0          5,034,033
===== ============================= ================ ========= ========= ================ ========== ===========

Top figures up to run 8 are the flow's own after global-route repair. Run 10's are the sign-off's (setup and
hold) and the flat timing's (long range), with every tile's netlist and parasitics. Run 11's are the sign-off's;
its flat timing meets too (short range +0.497 ns setup, shift +0.053 ns hold at the fast corner). Excerpt in
hmg_top_run11_signoff.txt. Run 12 adds the gates that hold the scan outputs low outside test (0cc5abd, 132603f);
excerpt in hmg_top_run12_signoff.txt. Run 13 rounds the tile positions down so that every channel is within 40 um
(top_channels.rst), and is the layout of release 1.0 (make_signoff_ec3a6c4.txt, release_1.0.txt).
ECO run 1 is release 1.1's top: the functional ECO that adds the range bit, made by make eco-top on run 13's
database (hmg_top_eco1.rst). Only its 184 touched nets were routed again, so it has no overflow figure of its own.
ECO run 2 is release 1.2's top: the functional ECO that corrects the busy time after reset, made by make eco-top on
ECO run 1's database (hmg_top_eco2.rst). It swapped one register in place, added two inverters and routed five nets
again (make_signoff_b96ee59.txt, release_1.2.txt). Both ECO rows give the same slack of 1.45847 ns, which ECO run
1's record rounds up.

150 MHz grade (release 2.0)
---------------------------

The grade's runs are built with ``make GRADE=150mhz`` in build/150mhz, with hclk_a at 6.667 ns. WNS is the
tile's own routed timing or the top's flat timing with every tile's netlist and parasitics, short range at the
slow corner, and hold is the worst of every mode at the fast corner, from the project's scripts unless the row
says sign-off. Overflow is the global router's last count of tracks over.

============= ========================================== ========= ========= ========= ======== ========== =======
Run           Stage reached                              WNS (ns)  TNS (ns)  Hold (ns) Overflow Router DRC Util.
============= ========================================== ========= ========= ========= ======== ========== =======
Tile 1        final, extracted                           -0.004    -0.004    +0.015    not read 0          52.9%
Tile 2        final, sign-off FAIL (die area +0.03%)     +0.073    0         +0.037    not read 0          52.9%
Tile 3        make signoff and release PASS              +0.094    0         +0.019    3        0          53.0%
Top 1 on 2    sign-off with the tile's run unfinished    +0.553    0         +0.037    not read 0          66%
Top 2 on 3    sign-off FAIL (rd_rst_n without buffer)    +0.271    0         +0.019    not read 0          66%
Top 3 on 3    make signoff and release PASS              +0.271    0         +0.019    91       0          66%
============= ========================================== ========= ========= ========= ======== ========== =======

Tile run 1 kept release 1.2's settings, and run 2 repaired setup to a 0.1 ns margin. Run 2's sign-off failed
only the die area goal, because the outline, sized from the netlist, came out 0.48 um wider than release 1.2's.
Run 3 keeps release 1.2's outline (TILE_DIE_SIZE). Top run 1 was signed off beside tile run 2's sign-off, whose
report did not yet exist, so its drc, lvs, power, ir and levels checks could not read the tile's. Top run 2's
sign-off failed one electrical item, rd_rst_n reaching its synchronizer flops without a port buffer after the
tree's timing repair, and passed every other check. Top run 3 buffers such ports again after that repair
(TOP_REBUFFER_PORTS). Util. is the tile's cells, taps and macros over its core, and the top's design area from
the flow's final report (5,031,845 um2 in run 3). The sign-off's own figures of the runs 3 are +0.094 ns setup
and +0.019 ns hold at the tile, and +0.971 ns setup and +0.068 ns hold at the top, which it times through the
tile's views. The records are runs/grade_150mhz_diagnosis.rst and runs/grade_150mhz_failed_signoffs.txt.

Spare cells and header bit 5 (releases 2.1 and 2.2)
---------------------------------------------------

Release 2.1's runs are built with ``make GRADE=150mhz SPARES=yes`` in build/150mhz_spares, and release 2.2's ECO
runs on its routed top. WNS and hold are the sign-off's unless the row says otherwise, short range at the slow
corner and every mode at the fast corner. Overflow is the global router's last count of tracks over.

================= ============================================ ========= ========= ======== ========== =======
Run               Stage reached                                WNS (ns)  Hold (ns) Overflow Router DRC Util.
================= ============================================ ========= ========= ======== ========== =======
Spare tile 1      final, sign-off FAIL (tie names)             +0.074    +0.049    3        0          54.8%
Spare tile 2      make signoff PASS                            +0.074    +0.049    3        0          54.8%
Spare top 1       detailed route, no channel blockage          +0.98 own not read  104      0          66%
Spare top 2       detailed route, cells kept out of the mouth  +0.77 own not read  48       0          66%
Spare top 3       make signoff PASS, rows cut under the mouth  +1.017    +0.075    0        0          66%
ECO 1 on top 3    plain incremental route, frozen FAIL         +1.140    +0.077    none     0          66%
ECO 2 on top 3    held route, sign-off PASS                    +1.016 +0.076  none     0          66%
================= ============================================ ========= ========= ======== ========== =======

Spare tile 1's sign-off failed its ir check on a tie cell and its net that shared a name, and spare tile 2 is the
same layout with the nets renamed. Spare tops 1 and 2 were made while the spare stage still ran after global
placement (runs/spares_150mhz.rst). ECO run 1 routed the 46 nets of the first plan on a top whose netlist was stale and let
the router move 39 neighbours, TopMetal1 among them. ECO run 2 is release 2.2, the final plan's 44 nets routed
with every other wire held (runs/eco_150mhz.rst); its sign-off figures are those of its release run at 8284646. Hold is the worst of every mode at
the fast corner, and "own" marks the project's routed timing.

Records
-------

Each record is a file under runs/, named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Runs
     - Subject
     - File
   * - Spare tile and top runs
     - Spare stage, channel mouth and the tile's classes before and after
     - runs/spares_150mhz.rst
   * - ECO runs 1 and 2 on spare top 3
     - Plan and routing of release 2.2
     - runs/eco_150mhz.rst
   * - ECO run 2
     - Lost-list runs on releases 2.1 and 2.2
     - runs/eco_150mhz_tests.rst
   * - Tile runs 2 to 4
     - Port budgets on the built tree
     - runs/tile_port_budgets.rst
   * - Tile runs 5 to 7
     - Outline, scan ports and the first whole sign-off
     - runs/tile_final_outline.rst
   * - Tile run 8
     - The first whole sign-off that passes, recorded in signoff.csv
     - runs/hmg_tile_run8_signoff.txt
   * - Tile run 9
     - Sign-off of run 7's layout with the top's RTL of 0cc5abd
     - runs/hmg_tile_run9_signoff.txt
   * - Top runs 1 to 3
     - Fences and the junction
     - runs/top_junction.rst
   * - Top runs 5 to 10
     - Clock trunk and the whole sign-offs
     - runs/top_trunk_signoff.rst
   * - Top runs 11 and 12
     - The readout region's late cells, the readout tree in shift and the scan outputs
     - runs/top_readout_region.rst
   * - Top run 11
     - Sign-off excerpt
     - runs/hmg_top_run11_signoff.txt
   * - Top run 12
     - Sign-off excerpt
     - runs/hmg_top_run12_signoff.txt
   * - Top run 12 and tile run 9
     - The range switch at RTL, mixed and netlist level
     - runs/mode_switch.rst
   * - Top run 12 and tile run 9
     - The stricter antenna deck at the partition edges
     - runs/antenna_partition_edges.rst
   * - Top run 12 and tile run 9
     - The kit's extra DRC rules in drc-only runs
     - runs/extra_drc_rules.txt
   * - Top run 13
     - Channels within 40 um and the spine's true track use
     - runs/top_channels.rst
   * - Top run 13 and tile run 9
     - The whole make signoff runs of release 1.0
     - runs/make_signoff_ec3a6c4.txt
   * - Top run 13 and tile run 9
     - The release runs of release 1.0
     - runs/release_1.0.txt
   * - Top run 13 and tile run 9
     - Insertion and skew of every tree by mode, from make clock-trees
     - runs/clock_trees.rst
   * - ECO top on top run 13 and tile run 9
     - Release 1.1 testbench, the range bit at every level, and the ECO's function checks
     - runs/eco1_tests.rst
   * - ECO top run 1 on top run 13
     - The release 1.1 ECO: plan, cells and nets, timing before and after, and sign-off
     - runs/hmg_top_eco1.rst
   * - ECO top run 1
     - Insertion and skew of every tree by mode, from make eco-clock-trees
     - runs/clock_trees_eco1.rst
   * - ECO top run 1 and tile run 9
     - The whole make signoff run of release 1.1
     - runs/make_signoff_adb94b6.txt
   * - ECO top run 1 and tile run 9
     - The release runs of release 1.1
     - runs/release_1.1.txt
   * - ECO top run 2 on ECO top run 1
     - Release 1.2 testbench, the reset boundaries on releases 1.1 and 1.2, and the erratum of releases 1.0 and 1.1
     - runs/eco2_tests.rst
   * - ECO top run 2 on ECO top run 1
     - The release 1.2 ECO: plan, cells and nets, timing before and after, and sign-off
     - runs/hmg_top_eco2.rst
   * - ECO top run 2
     - Insertion and skew of every tree by mode, from make eco-clock-trees
     - runs/clock_trees_eco2.rst
   * - ECO top run 2 and tile run 9
     - The make signoff run at 1b7d939, which did not finish
     - runs/make_signoff_1b7d939.txt
   * - ECO top run 2 and tile run 9
     - The whole make signoff run of release 1.2
     - runs/make_signoff_b96ee59.txt
   * - ECO top run 2 and tile run 9
     - The release runs of release 1.2
     - runs/release_1.2.txt
   * - Tile run 9 and ECO top run 2 at 6.667 ns, grade runs 1 to 3
     - The 150 MHz grade: release 1.2 timed at 6.667 ns by class, the fixes and the grade's runs
     - runs/grade_150mhz_diagnosis.rst
   * - Grade top run 3 and grade tile run 3
     - The grade's range switch, scan shift, four-state and sweep runs at 6.667 ns
     - runs/grade_150mhz_tests.rst
   * - Grade top run 3
     - Insertion and skew of every tree by mode, from make clock-trees GRADE=150mhz
     - runs/clock_trees_150mhz.rst
   * - Grade tile run 2, grade top runs 1 and 2
     - The failed sign-off runs of the grade, check lines
     - runs/grade_150mhz_failed_signoffs.txt
   * - Grade top run 3 and grade tile run 3
     - The whole make signoff GRADE=150mhz run
     - runs/make_signoff_150mhz_934f319.txt
   * - Grade top run 3 and grade tile run 3
     - The release runs of release 2.0
     - runs/release_2.0.txt
   * - Tile run 9, top run 13 and ECO top runs 1 and 2
     - Release 1.2 rebuilt at 934f319, byte for byte as at b96ee59
     - runs/release_1.2_rebuild_934f319.txt
   * - None (RTL read, one bench not kept)
     - Bounds on the bank hand-back, the link reset, counting after rst_n and scan entry, behind the interface text
     - runs/reset_readout_bounds.rst
