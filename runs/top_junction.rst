Top runs 1 to 3: fences and the junction
========================================

The first placements synthesized the top flat. Only registers kept their module prefix, so the placement
regions round the merge loop and the frame buffer caught 2,162 of about 9,000 cells, and the list FIFOs'
read logic landed beside T3. Channel A reached 101% and the top-region channel 103% of their tracks.
Synthesis now keeps the top's unit boundaries, and every cell falls in its region.

Run 2 then stopped in global routing::

    GRT-0116 after 30 rounds: 5564 tracks over, worst gcell 320% at (1238.4, 993.6)
    853 nets must cross the edge of the area from (0.0, 1677.6) to (770.4, 1912.7) um ... 751 tracks

With T3 flush against T0's east edge, the interface nets of three tiles and the clock left the top region
through the 40 um spine alone. T3 now stands over T1, so that channel A continues north between the top region
and T3, and the die widens to keep T3 clear of the notch. The frame-buffer banks moved to x = 120 um with
80 um between them, and the top's global-route adjustments became 0.15 on Metal2 and Metal3 and 0.05 above.

================ ================== ==============
Figure           Run 2              Run 3
================ ================== ==============
Overflow         5,564, GRT-0116    509
Worst gcell      320% at J          135% in A
Router DRC       not reached        51
================ ================== ==============

Run 3's 51 markers were 48 off-grid TopMetal2 straps at the notch corner, which lay off the manufacturing grid
at 0.65 W, and 3 TopMetal1 spacing markers over a bank. The notch corner is now snapped to a 10 nm grid.
