Stricter antenna check at the partition edges
=============================================

The kit's antenna deck counts every diffusion on a net as a diode, even a driver that only a higher metal
joins. A gate inside a tile can then be charged by the top's wire on the lower layers, while the kit's deck,
the router's check and the sign-off all pass. The stricter copy of the deck counts a diffusion only from the
layer that joins it, and so takes such a driver as no diode. ``make antenna-strict`` writes it from the kit's
deck at run time into ``build/antenna/`` (a sed on three lines, checked after the edit), runs it on the tile
GDS and on the merged top GDS with 4 threads, and counts the markers per rule with
``scripts/antenna_markers.py``. The limit is the kit's Ant.b ratio of 200. The deck ran at commit ae92c5c on
the layouts of tile run 9 and top run 12, and the reports were read again with the script of commit 40b24b7.

The self-test (``make antenna-strict-selftest``) draws two gates of 0.4 um2 under 200 um2 of Metal1 (ratio
500). The second has a 1 um2 diffusion that only Metal2 joins, which the kit's deck takes as a diode. The
stricter deck marks both::

    Ant.b_Metal1 in antenna_cases at (0.40, 0.00) to (0.60, 2.00), ratio 500.0
    Ant.b_Metal1 in antenna_cases at (20.40, 0.00) to (20.60, 2.00), ratio 500.0
    antenna-strict-selftest: PASS (both gates marked, the late diode's too)

Results
-------

=================================== ========= ====================== =============================
Layout                              Markers   Run time (4 threads)   Worst ratio (threshold 100)
=================================== ========= ====================== =============================
hmg_tile GDS (7.4 M polygons)       0         219 s                  199.9, the tile's rst_n input
hmg_top GDS, merged (73.2 M)        0         547 s (471 s alone)    195.7, inside the tiles
=================================== ========= ====================== =============================

::

    Reading build/antenna/hmg_tile.lyrdb: 31 rules, 0 markers
    Reading build/antenna/hmg_top.lyrdb: 31 rules, 0 markers

No marker stands on either level, so no net at a tile pin or the tile outline is over the limit, and the
allowance of ratios up to 220 is not needed.

The deck reports only shapes over the limit. To read the worst ratios, both layouts were run once more with
the Ant.b threshold at 100 (a copy of the kit's rule values under ``build/antenna/``, passed as
``drc_json_default``). The tile alone then gives 900 markers on 196 gate shapes, the merged top 2,043.

In the tile alone, the worst nets are its own inputs, which have no diode there: rst_n at 199.9, cfg_addr[0]
at 181.2, frm_discard at 158.8, frm_start at 148.6 and frm_end at 141.3. Each ratio equals the pin's
ANTENNAMAXAREACAR in the tile abstract, which names the net. In the merged top the 360 diodes that the top
places at the tile edges (one beside each tile input and one beside each top gate that a tile output drives)
take every one of them below 100, except three inputs of each tile: cfg_data[6] at 115.9, cfg_data[5] at 110.5
and cfg_addr[1] at 108.8 (134.3, 111.4 and 110.8 in the tile alone).

The worst markers of the merged top are nets inside the tiles, away from the edges (195.7 and 195.4, the same
as in the tile alone), and top nets in channel A near the tile pins: the broadcast registers
u_bcast/cfg_data_mid[4] and [28] at 193.6, and the timestamp port buffers of ts_bin[123], [117] and [107] at
186.8, 182.2 and 172.1. These nets do not cross a tile edge.

Not checked: a marker names a gate, not which of its cell's inputs it belongs to, so top nets were found from
the cells under the markers. The worst ratio below the limit was read only with the threshold lowered, which
is not part of ``make antenna-strict``.
