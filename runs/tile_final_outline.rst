Tile runs 5 to 7: outline, scan ports and the first whole sign-off
==================================================================

Run 5 met 53% utilization after placement (52.9%) but ended at 54.4% in the final database, because the clock
tree and the hold buffers arrive after the outline is sized. The outline's allowance for repair and tree
cells went from 5% to 10% of the synthesized cell area, and the die grew from 1222.08 x 895.86 um to
1238.88 x 907.20 um. Run 6 ended at 52.7%.

The early sign-off of run 5 refused a zero output budget on ``scan_out``::

    fail output_delay/short_range: scan_out[0], scan_out[1]: [0, 0] ns as written at slow_1p08V_125C (max above 0)

The chains end in lockup latches that pass data on the falling edge, so ``scan_out`` now has a nominal
1.0 ns budget outside shift (routed slack +1.65 ns). The scan ports also got buffers of their own.

The sign-off of run 6 failed one electrical item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The flow's port buffering skips inputs under case analysis, and timing-driven placement left one scan enable
pin on the port net. ``flow/tile/post_global_place.tcl`` now stitches the chains, buffers every input that
drives more than one buffer and marks the 89 nets between ports and their buffers as not to be touched.

============================= ========== ========== ==========
Figure                        Run 5      Run 6      Run 7
============================= ========== ========== ==========
Utilization, final database   54.4%      52.7%      52.9%
Short range WNS, slow         +0.379 ns  +0.518 ns  +0.370 ns
Long range WNS, slow          +1.704 ns  +1.846 ns  +1.695 ns
Worst hold, fast              +0.069 ns  +0.057 ns  +0.050 ns
Clock skew at the tile, slow  0.136 ns   0.085 ns   0.127 ns
Router violations             0          0          0
============================= ========== ========== ==========

The whole sign-off of run 7 passed every layout, timing and deck check, DRC and LVS included, with 22.7 mW
and a static drop of 0.0245% against the tile's 1.5%::

    SIGNOFF FAIL hmg_tile (not signed off): 27 passed; failed: gatesim; open: record

gatesim failed at the first readout reset from a random start state, in the top's readout and not in the
tile (the synthesized netlist fails alike). The readout reset synchronizer can power up holding 0, so the
readout's registers see no falling reset edge in simulation, and the readout clock is held off during the
reset. The testbench judged ``rd_valid`` before that first reset had acted.
