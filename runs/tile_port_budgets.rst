Tile runs 2 to 4: port budgets on the built tree
================================================

Run 2 reached a routed tile, but the routed timing with extracted parasitics failed setup on 36 timestamp
inputs in short range at the slow corner::

    RESULT short_range slow setup_wns -1.644 setup_tns -57.190 setup_failing 36 hold_wns 0.191
    ts_valid[2] (in) -> input3859 (buf_1) -> hold7143, hold7144, hold7145 (dlygate4sd3_1, 0.62 ns each) -> ... -> ts_valid_q[2]/D

The flow repaired hold after the clock tree with the input budgets of the ideal clock, which count from the
clock edge at the port, while the registers are clocked 1.5 to 1.8 ns late. Hold repair therefore put about
2 ns of delay cells on every timestamp and frame input, and those cells broke setup.

The tree stage now skips the flow's own repair (``SKIP_CTS_REPAIR_TIMING``), and ``flow/tile/post_cts.tcl``
marks the tree as built, reads the mode's constraints again so that every port budget counts from the mean
clock arrival, repairs setup and hold and legalizes.

============================================ ============== ==============
Figure                                       Run 2          Run 4
============================================ ============== ==============
Short range WNS, slow corner, extracted      -1.644 ns      +0.506 ns
Short range TNS                              -57.19 ns      0
Worst hold, fast corner                      not timed      +0.063 ns
Hold buffers at the tree and global route    294 and 141    169 and 26
============================================ ============== ==============

Long range and scan shift were not timed on run 2.
