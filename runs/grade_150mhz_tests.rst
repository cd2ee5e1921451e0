150 MHz grade: benches at 6.667 ns
==================================

These runs are the project's own benches on the 150 MHz grade, from ``make signoff GRADE=150mhz`` on a fresh
clone of commit 934f319 (grade tile run 3, grade top run 3). Every bench ran release 1.2's patched sources, with
hclk_a at 6.667 ns (``+hclk_a_period_ns=6.667``), hclk_b and rd_clk at 10 ns. The top's netlist runs read the
final databases of the grade, written as Verilog, with the kit's cell and SRAM models and without delays.

Range switch
------------

``make GRADE=150mhz mode-switch-rtl``, ``-mixed`` and ``-gate`` send 37 frames under 16 events per cycle and
switch the range 34 times, in the frame gap at the positions of release 1.2's bench. The receiver keeps every
valid low 8 cycles before a change and 18 cycles of the new clock after it (specification, section 150 MHz grade,
Range switch at 6.667 ns). At every level, all 37 frames matched the model and carried the right range bit, and no
phase under 3.333 ns reached any watched pin.

=================== ================= ================= ================= =================
Pin                 Short range       Long range        Switch to long    Switch to short
=================== ================= ================= ================= =================
u_tile0 to 3 clk    3.333 / 3.334     5.000 / 5.000     3.333 / 3.334     3.333 / 3.334
u_fb banks A_CLK    3.333 / 3.334     5.000 / 5.000     3.333 / 3.334     3.333 / 3.334
=================== ================= ================= ================= =================

Shortest high / low phases in ns, the same at the RTL, mixed and netlist levels. The bench's hclk_a has a
3.334 ns low and a 3.333 ns high phase, and the limit is half the period less 1 ps. The longest stop of the tree
was 26.49 ns, and the fewest tree edges in a gap with a switch were 276, against the 272-cycle busy time.

The bench's own check was seen to fail on a bad design: with every clock mux replaced by a plain multiplexer
(``make GRADE=150mhz mode-switch-selftest`` at dd75403), it found 114 short phases at 6.667 ns, the shortest
0.069 ns.

The runs have no delays, so the duty-cycle distortion of the tree is not in them. The clock report gives it
(runs/clock_trees_150mhz.rst): +20 to +27 ps at the slow corner and +13 to +17 ps at the fast corner at the tile
clock pins in short range, so with an ideal 50% hclk_a the static low phase at a tile pin is 3.306 to 3.313 ns.
That is under 3.333 ns by the distortion, as the specification states, and it is not counted as met.

Scan shift, four-state reset and the clearing sweep
---------------------------------------------------

================================= ============ ====================================================================
Run                               Result       Detail
================================= ============ ====================================================================
scan-tile                         pass         both tile chains, capture checked: 557 and 537 flops take a new D
powerup-scan-rtl, -mixed, -gate   pass         10 chains from power-up, chain 0 3,034 flops, chain 1 370, chains
                                               2 to 9 1,617 each, every marker and 3,098-bit pattern through
four-state-rtl, -mixed, -gate     pass         no control output unknown after reset (rd_valid, rd_data with
                                               rd_valid, scan_out)
sweep-probe                       pass         early_start and reset_sweep at 6.667 ns, sweep margin 23 cycles
                                               after reset in every unit, 6 and 4 frames with 0 errors
================================= ============ ====================================================================

The sign-off runs add the top testbench's whole list at 6.667 ns on the RTL and both netlists, coverage and
mutants, which ``signoff run`` reports (runs/runs.rst).
