Top runs 5 to 10: clock trunk and the whole sign-offs
=====================================================

With the tree builder alone (run 5), the tile clock pins saw 121 to 123 ps of duty-cycle distortion at the slow
corner, which eats into the 3.75 ns phases of hclk_a. Run 6 puts a trunk of six matched ``sg13g2_inv_8``
pairs from the core mux down the left edge and east along the spine to a tap midway between the junction and
channel B, and the tree builder balances everything below the tap against the tiles' internal latency.

============================================ ============ ============
Figure                                       Run 5        Run 6
============================================ ============ ============
Tile clock pin rise arrival                  1.36 ns      2.02 ns
Duty-cycle distortion at tile clock pins     121-123 ps   8-10 ps
Top registers, mean and max arrival          3.26, 3.34   3.52, 3.59
Setup WNS after the tree's repair            +0.589 ns    +0.399 ns
============================================ ============ ============

The first whole sign-off (run 8) met slack in both functional modes at every corner and failed in shift::

    fail hold/scan_shift/slow_1p08V_125C: -1.8877 ns, u_rd/bank_release[0] to u_fb/u_sync_release0.meta
    fail output_hold/scan_shift/slow_1p08V_125C: -1.1469 ns, u_rd/rd_data[30] to rd_data[30]; 33 of 43 endpoints miss
    fail slew/short_range/slow_1p08V_125C: 24 pins over; worst u_fb/u_bank0.u_macro/A_ADDR[5] 1.098 ns (at most 0.5952)

In shift both trees run on scan_clk, so paths from the readout tree meet the core tree 2 ns later than in
the functional modes, and the flow had repaired hold only against the short-range constraints. The tree
stage now also repairs hold against the scan-shift constraints, and the flow keeps 30% of the slew limit and
20% of the load limit in hand.

Run 10's sign-off: 20 checks passed (bench, gatesim, coverage, mutants, equiv, power at 32.3 mW, ir, grid,
macros, placement, parasitics among them) and 11 failed::

    SIGNOFF FAIL hmg_top (not signed off): 20 passed; failed: crossings, routing, antenna, drc, lvs, slack,
    clocks, electrical, sdc, levels, record

The shift hold misses shrank to -0.188 ns on 3 to 5 ``rd_data`` outputs, because the repair works on placement
estimates with a 0.05 ns margin. The slew margins did not reach the routed wires (bank write enables 1.418 ns
against 0.595 ns), and this route left one TopMetal1 marker and three antenna nets, where run 8 had none. Each
failure stands in ``signoff/pending``. Not run: the kit's extra DRC rules (over an hour on this die) and the
stricter antenna deck.

Flat timing of run 10 with every tile's netlist and parasitics:

================== ========== =========
Mode, corner       Setup WNS  Hold WNS
================== ========== =========
short range, slow  +0.243     +0.211
short range, fast  +2.567     +0.053
long range, slow   +0.496     +0.211
long range, fast   +3.035     +0.053
scan shift, slow   +1.232     -0.572
scan shift, fast   +3.357     -0.359
================== ========== =========
