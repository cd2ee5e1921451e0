Resets, readout banks, range switch and scan entry: bounds behind the interface text
====================================================================================

Seven statements in the interface, the specification, the integration notes and the release notes said something
that the design does not do, or left open what it does. In each case the design meets the requirements, so only
the documents changed. The RTL, constraints, flow and layouts are those of release 2.2.

The bounds below were derived by reading the RTL of release 2.2 (``hmg_readout``, ``hmg_frame_buffer``,
``hmg_clk_rst``, ``hmg_clk_gfmux``, ``hmg_reset_sync``, ``hmg_sync``, ``hmg_bcast_pipe`` and
``hmg_frame_decoder``). The handshake, the clock muxes, the reset synchronizers and the broadcast pipe are the same
in every release from 1.0, and release 2.2's frame buffer differs from release 1.2's only by the lost-list flag, so
the bounds hold for every release.

Bank hand-back
--------------

The readout raises ``bank_release`` one rd_clk edge after the frame's last word has entered the four-word output
queue. At that point the queue holds at most four words of the frame and rd_data one more. The core sees the
release after two of its edges and clears the offer at the third. The readout sees the offer fall after two rd_clk
edges and drops the release at the third. The core then sees the release fall after two edges, and the bank is free
from that edge on. A list that starts more than 3 rd_clk cycles plus 5 core cycles after the hand-back therefore
finds the bank free. Each of the three synchronizers can add one cycle when its first flop resolves late, which
gives the documented bound of 4 rd_clk cycles plus 7 core cycles.

End of the link reset
---------------------

After rd_rst_n alone, the readout test mux passes rd_clk from its third edge after the rise, the readout reset
synchronizer releases at the fourth, the acknowledgment synchronizer shows the core's acknowledgment at the sixth,
and the request falls at the seventh. The core sees the request fall after two of its edges and drops its
acknowledgment at the third, which ends its link reset. That is 7 rd_clk cycles plus 3 core cycles. The mux's first
flop, the acknowledgment synchronizer and the core's request synchronizer can each add one cycle, which gives 9
rd_clk cycles plus 4 core cycles. After a short pulse the core's acknowledgment rises at most 4 core cycles after
rd_rst_n falls, so with a core period no longer than the rd_clk period it is up before the readout's synchronizer
leaves reset.

After rst_n, the core tree passes the selected clock from its 5th edge after the rise (two edges in each core mux),
the reset synchronizer releases at the 6th edge and the broadcast delay at the 10th, so the frame buffer and the
decoder sample from the 11th edge. If the readout has already acknowledged (the offered word moved before the
rise), the core sees that at the 12th edge and drops its request at the 13th. The readout drops its acknowledgment
3 rd_clk edges later, and the core sees that 2 edges after that: 15 core cycles plus 3 rd_clk cycles from the rise.
If the word moves later, the acknowledgment rises one rd_clk edge after the move, and the same steps take 4 rd_clk
cycles plus 5 core cycles from the move. With one late flop in the range mux and in each of the three crossings,
these become 18 core cycles plus 4 rd_clk cycles and 5 rd_clk cycles plus 7 core cycles. The interface gives 4
rd_clk cycles plus 18 core cycles from the later of the two events, which covers both because one rd_clk cycle is
shorter than 11 core cycles.

Counting after the rise of rst_n
--------------------------------

The decoder's port register is the first register out of reset and samples fs_valid at the 11th edge. Release 1.2
resets the busy count to 273 and steps it at every edge from the 11th, so a FRAME_START sampled at the 282nd edge
is refused and one sampled at the 283rd is accepted. Release 1.0's count starts at 272, so it accepts at the 282nd
edge. Every figure in the documents (10, 24, 281, 282, 296 and 304 cycles) agrees with these edges when N cycles
after the rise means the word sampled at the (N + 1)th edge, and the interface now says so once.

Other statements
----------------

* A CFG_ADDR followed by the frame's FRAME_END is dropped and counted at the FRAME_END's cycle. The error counter
  is written on that edge and the number queue takes the counters on the next, so the error shows in that frame's
  own counts word.
* Under rst_n the readout keeps issuing words until it sees the core's request, so the header and a few words of a
  frame that waited in the other bank can move in that time. That frame is then cut like the frame being read.
* In scan, the core test mux is held in reset by rst_n and the readout test mux by rd_rst_n. After the release
  each passes scan_clk from its third edge (the fourth with a late flop). The entry sequence now gives three
  scan_clk edges with scan_en low before the shift, so that the first shift edge is the fourth in both cases.
* The range-switch windows are now given in edges: the last 8 edges of the old clock before the change and the
  first 17 edges of the new clock after it (18 at 6.667 ns) are quiet, and the next edge may carry a word. The
  derivation in the specification, section Range switch, is unchanged.

Cross-check
-----------

A short bench around ``hmg_clk_rst``, ``hmg_bcast_pipe``, ``hmg_frame_buffer`` and ``hmg_readout`` of release 2.2
was run once in the simulator to compare the no-late figures above with simulated maxima. It is not part of the
repository and no make target runs it. It drove empty lists, made 200 trials of two hand-backs each and 300 pulses
of each reset (widths from 1 ps to 100 ns, with the stalled word released at random around the rst_n pulse),
shifted the phase of every clock at random between trials, and had no late-resolving flops. Each maximum lies
within its bound:

=================================== ============== ============== ==============
Quantity, ns (bound without late)   hclk_a 7.5     hclk_b 10      hclk_a 6.667
=================================== ============== ============== ==============
Hand-back to bank free              58.4 (67.5)    69.6 (80.0)    53.3 (63.3)
rd_rst_n rise to link reset end     90.8 (92.5)    99.6 (100.0)   89.7 (90.0)
rst_n rise or move to link reset    134.9 (142.5)  169.8 (180.0)  126.1 (130.0)
end
=================================== ============== ============== ==============

Not checked
-----------

Late-resolving flops were not simulated, so the bounds with them rest on the reading alone. The counting after
rst_n, the scan entry, the snapshot case and the waiting frame under rst_n were read in the RTL and not simulated
here. No layout or sign-off run was made, and no testbench changed.
