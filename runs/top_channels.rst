Top run 13: channels within 40 um, and the spine's true track use
=================================================================

The channel check (``make channels-top``) failed on the routed top of run 12. The floorplan added the 40 um
channel to each tile edge and then rounded the next tile's corner up to the 0.48 um site grid and the 3.78 um row
grid, so every channel came out wider than the specification's 40 um::

    channels: FAIL 4 of 4 channels outside 0 to 40 um: channel A 40.32 um, channel B 40.32 um,
    spine 41.58 um, top-region channel 40.32 um

The floorplan now rounds the tile corners down (``flow/top/floorplan.tcl``). T1, T2 and T3 move west by 0.48, 0.96
and 0.48 um, and T3 down by 3.78 um. The die outline is unchanged.

A narrower spine looked costly, since the cut-track count gave it 118 nets and 59.6% of its tracks in run 12. The
count was wrong. The LEF reader cut the closing bracket off every bus pin of a macro (``cfg_addr[0`` for
``cfg_addr[0]``), so the tile's bus pins were taken at the tile's centre, which lies on the spine's cut line, and
80 of T1's nets were counted into the spine. With the reader fixed (``scripts/layout_files.py``) the same placed top
of run 12 gives 38 nets:

========================== ==================== ==================== ====================
Cut                        Run 12, old reader   Run 12, fixed reader Run 13
========================== ==================== ==================== ====================
Channel A                  19.1% of 183         19.1% of 183         19.9% of 181
Channel B                  0.0% of 185          0.0% of 185          0.0% of 180
Top-region channel         1.1% of 184          20.7% of 184         21.2% of 184
Spine                      59.6% of 198         19.2% of 198         17.8% of 180
========================== ==================== ==================== ====================

With the tiles moved, the port buffer of ``scan_in[1]`` was removed by timing repair after the tree, and
sign-off's electrical check failed on ``port_buffers``. The port buffers are now set dont_touch once they are
placed (``flow/top/post_cts.tcl``). The first routed layout also had one TopMetal1 spacing marker (TM1.b at
565.76, 1616.37 um, in the top region), which the second did not repeat.

Run 13 against run 12, on the same tile (tile run 9); sign-off figures are the sign-off command's, the rest
from ``make flat-timing-top``, ``make channels-top`` and ``make cut-tracks``:

====================================== ================== ==================
Figure                                 Run 12             Run 13
====================================== ================== ==================
Channels A, B, top-region / spine      40.32 / 41.58 um   39.84 / 37.80 um
Sign-off setup, short range slow       +1.194 ns          +1.463 ns
Sign-off hold, fast corner             +0.045 ns          +0.041 ns
Flat setup, short range slow           +0.497 ns          +0.497 ns
Flat hold, fast corner, every mode     +0.053 ns          +0.045 ns
Core insertion, slow (limit 5.1 ns)    3.65 to 3.87 ns    3.59 to 4.01 ns
Core skew, slow (limit 0.7 ns)         0.197 ns           0.420 ns
rd_clk insertion and skew, slow        1.49 to 1.89, 0.40 1.45 to 1.58, 0.13
Wire length                            1.232 m            1.225 m
====================================== ================== ==================

The core skew rose because the frame buffer's write registers (``u_fb/write_data``) now sit at the end of the
tree, 4.01 ns from the port, against 3.59 ns at the nearest tile register. It is within the limit, and hold at the
fast corner is met by +0.041 ns, 4 ps less than in run 12. The whole sign-off of run 13, made before the run
was recorded, passed every check but ``record``, which held the better setup slack to run 12's figure.
