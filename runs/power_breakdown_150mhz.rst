Power breakdown of the 150 MHz releases
=======================================

The workload power of the 150 MHz grade's release sign-off runs is broken down here into groups of cells and
into the design's units by scripts/power_breakdown.py. For each run the script reads the sign-off's own power
table (power/instances.tsv, one row per leaf instance at the typical corner with extracted parasitics, on the
workload's activity), the activity file that the table was computed with (activity/activity.tcl), the run's
report.json and the layout that the run exported (layout/final.def). Every figure therefore rests on the same
activity and corner as the sign-off's power check, and the script judges nothing. It fails when a file is
missing or a line cannot be read, and when the instance total is more than 0.5% away from the report's
power_mw. All five runs read cleanly and passed that test.

======= ===== ================================================= ======= =================
Release Level Run folder                                        Commit  Sign-off power_mw
======= ===== ================================================= ======= =================
2.0     tile  /var/cache/rel20/signoff/hmg_tile_150mhz          68cd09e            25.645
2.0     top   /var/cache/rel20/signoff/hmg_top_150mhz           5aa7dcd           136.610
2.1     tile  /var/cache/hmg_rel/signoff/hmg_tile_150mhz_spares 5e8d76e            27.416
2.1     top   /var/cache/hmg_rel/signoff/hmg_top_150mhz_spares  c2c9425           148.417
2.2     top   /var/cache/hmg_rel/signoff/hmg_top_150mhz_eco1    8284646           148.425
======= ===== ================================================= ======= =================

The commits are those of the release records (release_2.0.txt and release_2.1_2.2.txt in this folder). Release
2.2 has no tile of its own and uses release 2.1's. The power check's items and notes in the runs' report.json
read, for example:

.. code-block:: text

   hmg_tile_150mhz        total      25.64 mW on the run test=workload, mode short_range, corner typ_1p20V_25C
   hmg_top_150mhz_spares  total      148.4 mW on the run test=workload, mode short_range, corner typ_1p20V_25C
   hmg_top_150mhz_spares  annotated  100 % (at least 95), of 70712 pins
   hmg_top_150mhz_spares  note       each hmg_tile counts with the 27.42 mW of its own run
   every run              note       activity comes from a run without cell delays, so glitch power is left out

Making the tables
-----------------

The tables were made in the working tree at 9239198, with FLOW_HOME=/opt/orfs/flow, by these two commands, and
are their --rst output:

.. code-block:: sh

   python3 scripts/power_breakdown.py /var/cache/rel20/signoff/hmg_tile_150mhz \
       /var/cache/hmg_rel/signoff/hmg_tile_150mhz_spares \
       --label "release 2.0" --label "release 2.1" --rst /tmp/power_tile.rst
   python3 scripts/power_breakdown.py /var/cache/rel20/signoff/hmg_top_150mhz \
       /var/cache/hmg_rel/signoff/hmg_top_150mhz_spares /var/cache/hmg_rel/signoff/hmg_top_150mhz_eco1 \
       --label "release 2.0" --label "release 2.1" --label "release 2.2" --rst /tmp/power_top.rst

Each run folder gives one column, in the order given, and one table takes one level. Both commands took under
six seconds. Release 2.3 will be added as one more column when its sign-off runs exist. You add it by giving
its run folder and a label after the others (``--label "release 2.3"``), and the earlier columns come out as
they are here.

Groups and units
----------------

A cell belongs to the clock network when it is a clock gate or when it passes a clock on. These are the drivers
of the DEF's clock nets (USE CLOCK) and the gates that a clock passes through on its way to them, such as the
inputs of a glitch-free mux. The group matches the report's clock_power_mw to 0.001 mW in all five runs.
Registers are flip-flops and latches. Their clock-pin share is an estimate. It is the clock pin's internal
energy in the typical Liberty (sg13g2_stdcell_typ_1p20V_25C), looked up at 0.05 ns input slew and averaged over
the pin's conditions, times the pin's transitions per second. Spare cells (spare_g*) have their own group and unit
whatever their type. At the top, the hardened tiles are the top's power_mw less its own instances, since the
table lists each hmg_tile at zero. The script holds that figure to four times the tile's figure in the report's
note within 0.5% of power_mw (102.580 mW against 102.560 mW in release 2.0, 109.664 mW against 109.680 mW in
2.1 and 2.2).

Units follow the instance names. The tile is flat, so most of its logic gates have no unit in their names.
Such a cell is given the unit that its loads reach through other unnamed cells, or else the unit that its
drivers come from, when exactly one unit is reached. Cells that reach none or more than one, and every cell of a
name that is no unit (u_range_sync at the top), go to other. Fill, decap and antenna cells, and the hardened
tiles, are never counted as reached. Unnamed clock-network cells make up the clock tree (tile) and belong to the
clock structure with u_clk (top).

A register is quiet when its output changes in fewer than 1% of its clock's cycles. It sits behind a clock gate
when its clock pin sees less than 99% of the transitions at its clock's source. The source is the port or the
last gate on the clock's path that is neither a repeater nor a clock gate.

Tile
----

=================================== =========== ===========
Groups (mW)                         release 2.0 release 2.1
=================================== =========== ===========
clock network                             3.913       4.885
clock network, to spare cells alone       0.000       0.100
registers                                 7.268       7.249
registers, clock pins (estimate)          3.104       3.104
combinational logic                       0.635       0.643
memories                                 13.829      13.829
spare cells                               0.000       0.810
total                                    25.645      27.416
leakage, in the rows above                0.004       0.005
sign-off power_mw                        25.645      27.416
=================================== =========== ===========

================================ ============== ==============
Units (mW, cells)                release 2.0    release 2.1
================================ ============== ==============
ingress                             1.204 (481)    1.208 (481)
histogram                        17.767 (2,153) 17.763 (2,161)
cluster extractor                 1.316 (9,261)  1.313 (9,284)
merge                             1.408 (5,070)  1.401 (5,084)
control                              0.071 (52)     0.071 (53)
clock tree                          3.854 (844)  4.825 (1,048)
spare cells                           0.000 (0)  0.810 (1,260)
other                               0.026 (267)    0.024 (306)
fill, decap and antenna cells    0.000 (40,470) 0.000 (39,379)
cells given a unit by connection         12,716         12,762
================================ ============== ==============

============================================= ===================== =====================
Registers (all / quiet / behind a clock gate) release 2.0           release 2.1
============================================= ===================== =====================
ingress                                               132 / 60 / 32         132 / 60 / 32
histogram                                             488 / 188 / 0         488 / 188 / 0
cluster extractor                             2,384 / 2,298 / 2,376 2,384 / 2,298 / 2,376
merge                                                 219 / 204 / 0         219 / 204 / 0
control                                                  11 / 6 / 0            11 / 6 / 0
spare cells                                               0 / 0 / 0         126 / 126 / 0
other                                                     2 / 1 / 1             2 / 1 / 1
============================================= ===================== =====================

Top
---

=================================== =========== =========== ===========
Groups (mW)                         release 2.0 release 2.1 release 2.2
=================================== =========== =========== ===========
clock network                            12.731      15.095      15.102
clock network, to spare cells alone       0.000       1.388       1.388
registers                                20.382      20.369      20.369
registers, clock pins (estimate)         10.369      10.369      10.369
combinational logic                       0.736       0.790       0.790
memories                                  0.182       0.182       0.182
hardened tiles                          102.580     109.664     109.664
spare cells                               0.000       2.318       2.318
total                                   136.610     148.417     148.425
leakage, in the rows above                0.005       0.005       0.005
sign-off power_mw                       136.610     148.417     148.425
=================================== =========== =========== ===========

================================ ============== ============== ==============
Units (mW, cells)                release 2.0    release 2.1    release 2.2
================================ ============== ============== ==============
frame decoder                       0.825 (321)    0.823 (318)    0.823 (318)
broadcast                           1.560 (316)    1.566 (315)    1.566 (315)
list FIFOs                       11.109 (8,800) 11.126 (8,846) 11.126 (8,846)
top merge                           1.059 (674)    1.057 (664)    1.057 (664)
peak picker                       1.308 (1,203)  1.306 (1,190)  1.306 (1,190)
frame buffer                      3.293 (2,633)  3.302 (2,645)  3.302 (2,645)
readout                           1.586 (1,860)  1.584 (1,836)  1.584 (1,836)
clock structure                    12.844 (663)   15.208 (810)   15.215 (810)
tiles                              102.580 (20)   109.664 (20)   109.664 (20)
spare cells                           0.000 (0)  2.318 (3,497)  2.318 (3,497)
other                               0.447 (398)    0.464 (403)    0.464 (403)
fill, decap and antenna cells    0.000 (96,088) 0.000 (92,928) 0.000 (92,928)
cells given a unit by connection          1,304          1,338          1,338
================================ ============== ============== ==============

============================================= ================= ================= =================
Registers (all / quiet / behind a clock gate) release 2.0       release 2.1       release 2.2
============================================= ================= ================= =================
frame decoder                                      103 / 69 / 0      103 / 69 / 0      103 / 69 / 0
broadcast                                          157 / 85 / 0      157 / 85 / 0      157 / 85 / 0
list FIFOs                                    1,900 / 1,759 / 0 1,900 / 1,759 / 0 1,900 / 1,759 / 0
top merge                                          160 / 96 / 0      160 / 96 / 0      160 / 96 / 0
peak picker                                       205 / 162 / 0     205 / 162 / 0     205 / 162 / 0
frame buffer                                      511 / 487 / 0     511 / 487 / 0     511 / 487 / 0
readout                                           373 / 271 / 0     373 / 271 / 0     373 / 271 / 0
clock structure                                     22 / 22 / 0       22 / 22 / 0       22 / 22 / 0
spare cells                                           0 / 0 / 0     365 / 365 / 0     365 / 365 / 0
other                                                 4 / 4 / 0         4 / 4 / 0         4 / 4 / 0
============================================= ================= ================= =================

The tiles row of the top holds the four hardened tiles and the 16 tie cells named after them. Other at the top
is mostly the repeaters between the input ports and the tile pins, which reach no unit of the top.

Release 2.1 against 2.0
-----------------------

The tile draws 1.771 mW more in release 2.1 (25.645 to 27.416 mW). Of this, 0.972 mW is in the clock network
and 0.810 mW in the spare cells, and every functional unit moves by less than 0.01 mW. The spare cells' power is
almost all in their 126 flip-flops, which sit on the ungated tree and see the full clock although their outputs
never change. The clock tree grew from 844 to 1,048 cells to reach them. Only 0.100 mW of the tree drives spare
cells alone, and most of the added tree power sits in branches that also serve functional registers.

The top draws 11.807 mW more (136.610 to 148.417 mW). The four tiles account for 7.084 mW of it, which is four
times the tile's increase. Of the top's own 4.723 mW, 2.364 mW is in the clock network and 2.318 mW in the 3,497
spare cells, of which 365 are flip-flops on the full clock. Here 1.388 mW of the tree drives spare cells alone,
and the clock structure grew from 663 to 810 cells. Combinational logic rises by 0.054 mW and the registers fall
by 0.013 mW. Spare flip-flops and the tree that clocks them therefore make up nearly all of the difference at
both levels.

Release 2.2's ECO changes no cell count. Its total is 0.007 mW above release 2.1's, and the whole change is in
the clock network (15.095 to 15.102 mW). Its cause was not traced.

Where clock gating can help
---------------------------

In the tile the cluster extractor is already gated (2,376 of its 2,384 registers sit behind a clock gate). The
merge (204 of 219 registers quiet) and the histogram units (188 of 488) run ungated. The top has no clock gates,
and most of its registers are quiet: 1,759 of the list FIFOs' 1,900, and 487 of the frame buffer's 511. The
estimated clock-pin share is 43% of the registers' power in the tile and 51% at the top, and the spare
flip-flops add 126 and 365 more quiet registers on the full clock.

Not checked
-----------

The clock-pin share is an estimate from the Liberty tables and was not compared with a per-pin figure from the
power tool. Glitch power is left out, as the sign-off notes, because the activity comes from a run without cell
delays. Only the short-range mode at the typical corner was read, which is what the sign-off's power check
measures. The units of the tile's unnamed cells rest on their connections and were not compared with the RTL's
hierarchy. The registers in other are the tile's two scan lock-up latches, and at the top the two u_range_sync
flip-flops and the two scan lock-up latches. The 0.007 mW by which release 2.2's clock network exceeds release
2.1's was not traced to its nets.
