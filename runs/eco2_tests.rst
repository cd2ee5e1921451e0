Release 1.2 testbench: busy time and reset boundaries
=====================================================

Release 1.2 resets the decoder's busy counter to 273, so that a FRAME_START is accepted 272 core cycles after the
first frame-stream word decoded out of reset, as after a FRAME_END (``eco/30-busy-after-reset-rtl.patch``). The
testbench for it is ``eco/40-reset-boundary-bench.patch``. It touches only ``tb/``, ``tests/`` and ``model/``, and
applies after patches 10 and 20 with or without patch 30, so the same bench runs on both releases.

Every run below was made with the simulator through ``make SIM_SRC=DIR TOP_BENCH=OUT top-bench-TEST``, where DIR
is a copy of ``rtl tb tests model`` at commit 1b7d939 with the patches applied in name order: 10, 20 and 40 for
release 1.1, and 10, 20, 30 and 40 for release 1.2. ``early_start`` also takes ``TOP_BENCH_PROBE=yes``, and
``TOP_BENCH_ARGS=+release_busy=271`` where the table says so. The seed is 1 everywhere (SIM_SEED, which also seeds
the random two-state start). A run repeats exactly at that seed.

Boundaries
----------

c0 is the cycle of the first frame-stream word decoded after a release of rst_n, 10 core cycles after its rising
edge (Foxtrot-HMG specification, section Resets). S and E are the cycles at which a frame's FRAME_START and
FRAME_END are taken. Each boundary is offered in its last refused cycle and its first accepted cycle, and the
source column names sections of the Foxtrot-HMG specification and the Foxtrot-HMG interface.

.. list-table::
   :header-rows: 1
   :widths: 30 24 22 24

   * - Transfer
     - Refused or dropped
     - Accepted
     - Source
   * - FRAME_START after power-up or rst_n alone, both ranges
     - c0 + 271, error counted
     - c0 + 272
     - Specification, Busy time and Resets; interface, Resets and Decoding
   * - FRAME_START after an accepted FRAME_END
     - E + 271, error counted
     - E + 272
     - Specification, Busy time; interface, Decoding
   * - FRAME_START after a discarded frame's FRAME_END (E - S = 255)
     - E + 271, error counted
     - E + 272
     - Specification, Busy time and Frame window; interface, Where requests meet
   * - Configuration write across the release
     - CFG_ADDR at c0 - 1 ignored, CFG_DATA at c0 refused and counted
     - CFG_ADDR at c0 + 1, CFG_DATA at c0 + 2, in the busy time
     - Interface, Decoding, Resets and Where requests meet
   * - Configuration write at the frame end
     - CFG_ADDR at E - 2, CFG_DATA at E - 1, counted at the CFG_DATA
     - CFG_ADDR at E + 1, CFG_DATA at E + 2
     - Interface, Decoding and Where requests meet
   * - Events of the first frame after a release, every lane
     - S + 7 and E + 8
     - S + 8 and E + 7
     - Specification, Frame window; interface, Timestamps
   * - Readout word at rd_rst_n, with the header offered and rd_ready rising at the same rd_clk edge
     - The word does not move, rd_valid falls at once, and the frame and the one waiting in the other bank are
       lost and not counted
     - rd_ready stays high, and the first word that moves is the header of the next frame
     - Interface, Readout and Resets
   * - Readout words at rst_n, with rd_ready high or held low
     - Any word after the one offered past the fourth rd_clk edge
     - Up to four words at the first four rd_clk edges after rst_n falls, then the word then offered
     - Interface, Resets; specification, Resets

New tests
---------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - What it checks
   * - ``+test=busy_edges``
     - Four releases of the core: power-up in short range, rst_n alone in long range, power-up in long range and
       rst_n alone in short range. After each one it offers every frame-stream boundary of the table above, with
       the 256-cycle frame, the 255-cycle frame and a 300-cycle frame carrying events at S + 7, S + 8, E + 7 and
       E + 8 on every lane. The events sit in a cluster at bins 251 to 255, which the sweep clears last, so an
       event counted or dropped in error changes the merged list. Lanes 3 (refused write), 5 and 9 (accepted
       writes) put the configuration outcome into the list too. Every frame's counts word must be exact (short
       frames, overflow 0, errors), and each refused FRAME_START and the short frame must never be read out.
   * - ``+test=readout_edges``
     - rd_rst_n with the header of a held frame offered and rd_ready rising in the same rd_clk cycle, and
       rd_rst_n with list words moving every cycle. rd_valid must stay low from the rising edge of rd_rst_n
       until the header of the next frame, and the frames in both banks must be lost without an overflow count.
       Then rst_n with list words moving every cycle and a frame waiting, and rst_n with peak word 1 held for
       30 rd_clk cycles. The bench logs the rd_clk edges at which words moved after rst_n fell.
   * - ``+test=early_start``
     - Not a sign-off run (``make eco-sweep-probe`` runs it). It needs ``tb/hmg_sweep_probe.sv``, which reads the SRAM pins and the sweep flag of
       all 16 histogram units, and starts one frame after power-up and one after rst_n alone at c0 + N, with
       events on every lane from S + 8 and bins 251 to 255 in the first 16 window cycles. The probe checks that
       every unit wrote zero to all 256 bins after the release and that its last zero write comes before its
       first event read, and reports the margin. N is 272 unless ``+release_busy=N`` is given, which also makes
       the model accept a FRAME_START from c0 + N after a release. Every frame must match the model, with exact
       counts.
   * - ``+test=reset_sweep``
     - rst_n inside the clearing sweeps, in short range after power-up and in long range after rst_n alone. A
       300-cycle frame with events at S + 7, S + 8, E + 7 and E + 8 is followed by rst_n for 3 cycles at E + 120,
       inside the sweep after that frame, and by rst_n for 1 cycle at c0 + 100, inside the sweep after that
       release. A frame with the same edge events then starts at c0 + 272 after the second release, and another
       frame follows it. The frame cut by the reset must never be read out (Foxtrot-HMG specification, section
       Resets), and both frames after it must match the model with exact counts. It arms the sweep probe, so
       with the probe loaded (``make eco-sweep-probe``) every sweep after its releases is checked too.
   * - ``+test=reset_switch``
     - A range switch inside the busy time after rst_n alone, at rst_n + 40 and at rst_n + 250, in both
       directions, with the first FRAME_START at rst_n + 304, the wait that the Foxtrot-HMG interface (section
       Resets) gives with a range switch. After that frame the range switches back in the gap and the next
       frame starts at E + 280. Every frame must carry the range in which it was taken and match the model with
       exact counts.
   * - ``+test=reset_busy``
     - Unchanged from release 1.1.

The sweep probe also holds a gap probe, which counts core tree edges. It reports, without judging, the tree edges
from the first word out of reset or from an accepted FRAME_END to each FRAME_START, and, in unit 0 of each tile, the
edges from the last zero write to the first event read.

Two checks of the bench changed for every run. After rst_n falls, the bench used to take at most one more readout
word. It now takes the words that move at the first four rd_clk edges and at most one word after them, compares
them with the frame, and then fails on any word other than a header. The three new tests decode frame-stream words
from ``RELEASE_WORD`` (10 cycles) after each release, in place of the probe words that the older runs use to learn
it. The reference model gains one case, ``test_decoder_write_split_across_release``, and its 59 cases pass on both
releases.

Release 1.1 against release 1.2
-------------------------------

The logs were written to ``build/tb15/out/`` and are not committed. The lines below are taken from them.

================================ ============================== ===============================
Run                              Release 1.1                    Release 1.2
================================ ============================== ===============================
reset_busy                       FAIL, 4 errors, 1 frame        PASS, 3 frames
busy_edges                       FAIL, 16 errors, 4 frames      PASS, 8 frames
readout_edges                    PASS, 4 frames                 PASS, 4 frames
reset_sweep                      PASS, 4 frames                 PASS, 4 frames
reset_switch                     PASS, 10 frames                PASS, 10 frames
early_start                      PASS, margin 23 cycles         PASS, margin 23 cycles
early_start +release_busy=271    PASS, margin 22 cycles         FAIL, 14 errors
range_long,reset_switch          PASS, 27 frames                PASS, 27 frames
reset_core,busy_edges            FAIL, 16 errors                PASS, 13 frames
reset_rd,readout_edges           PASS, 13 frames                PASS, 13 frames
short_frames,reset_sweep         PASS, 13 frames                PASS, 13 frames
errors,reset_busy                FAIL, 4 errors                 PASS, 10 frames
The other seven sign-off runs     PASS                           PASS
================================ ============================== ===============================

Release 1.1 accepts the FRAME_START at c0 + 271 and then refuses the one at c0 + 272, which it takes for a word
inside a frame::

    [6806000] ERROR unexpected frame 800
    [15036000] ERROR frame 803 was not delivered
    [15323000] ERROR first frame after the release, short range, power-up: frame 803 was never read out

The same boundaries on release 1.2, from ``busy_edges``::

    [458000] CFG_ADDR 03 at c0 - 1 (ignored), CFG_DATA 05 at c0 (refused, counted)
    [2490000] FRAME_START 800 at c0 + 271 (refused), 803 at c0 + 272 (accepted)
    [6450000] FRAME_START 801 at E + 271 (refused), 804 at E + 272 (accepted)
    [6806000] frame 803 counts: short 0, overflow 0, errors 3, as expected
    [10403000] FRAME_START 802 at E + 271 after a short frame (refused), 805 at E + 272 (accepted)
    [15046000] frame 805 counts: short 1, overflow 0, errors 5, as expected

and from ``readout_edges``::

    [13622000] rd_rst_n falls with rd_valid 1, rd_ready 1
    [19051000] rd_valid low for 539 rd_clk cycles after rd_rst_n rose, then the header of frame 802
    [44061000] core reset: words moved at rd_clk edges 1 2 3 after rst_n fell, then rd_valid low
    [64246000] core reset: words moved at rd_clk edges 34 after rst_n fell, then rd_valid low

The release 1.1 run with ``+release_busy=271`` fails on release 1.2 because the start at c0 + 271 is now refused::

    [12196000] ERROR frame 800 was not delivered
    [12206000] ERROR frame 801 error count 2, expected 0 to 0

Erratum of releases 1.0 and 1.1
-------------------------------

``early_start +release_busy=271`` on release 1.1 starts a frame in the first cycle that release 1.1 accepts, in
both ranges, with events on every lane from S + 8. In each of the 16 histogram units the sweep after the release
wrote zero to all 256 bins, the last one (bin 255) at c0 + 259, and the first event read its bin at S + 10 =
c0 + 281, so the sweep had ended 22 cycles before it. All six frames of the run match the model, with exact counts
(errors 0, short frames 0, overflow 0)::

    [2591000] sweep tile 3 unit 3: 256 bins cleared, last at c0 + 259, first event read at S + 10, written at S + 13, margin 22 cycles
    [17738000] sweep after the release ended before the first event read in 16 of 16 units, least margin 22 cycles
    [40870000] sweep after the release ended before the first event read in 16 of 16 units, least margin 22 cycles

========================================= =============== ================ ===================== ========
Run                                       FRAME_START at  Last zero write  First event read      Margin
========================================= =============== ================ ===================== ========
Release 1.1, ``+release_busy=271``        c0 + 271        c0 + 259         S + 10 = c0 + 281     22
Release 1.1 or 1.2, no plusarg            c0 + 272        c0 + 259         S + 10 = c0 + 282     23
========================================= =============== ================ ===================== ========

The release notes and the integration notes give this as the erratum of releases 1.0 and 1.1.

Bad inputs
----------

Each new check was seen to fail. Release 1.1 is the bad input for the busy-time checks. For the others, a mutant
was made by hand in a copy of the release 1.2 sources under ``build/``. The logs are not committed.

=========================================================== ================ ===================================
Mutant                                                      Run              Outcome
=========================================================== ================ ===================================
Decoder leaves reset one cycle early (hmg_bcast_pipe,       busy_edges       FAIL, start at c0 + 271 and write
``core_rst_delay_n[2]``)                                                     across the release taken
Frame window one cycle early (hmg_ingress, FLAG_STAGES one  busy_edges       FAIL, list differs in bins 248 to
less)                                                                        255
Readout ignores the core's reset request (``stop`` without  readout_edges    FAIL, words at edges 1 to 5, then a
``core_req_seen``)                                                           list word after the tail
Readout resets its link request to 0                        readout_edges    FAIL, the offered frame sent again
                                                                             11 rd_clk cycles after rd_rst_n
Busy counter reset to 201, ``+release_busy=200``            early_start      FAIL, last zero write 2 cycles
                                                                             after the first event read
Model takes words during reset (copy of ``model/``)         pytest           The new case and one old case fail
The tile's sweep keeps its forward flag through reset       reset_sweep      FAIL, unexpected frames a03 and 802
(hmg_tile_ctrl, ``sweep_keep`` not cleared)
The tile's sweep keeps its bin through reset                reset_sweep      FAIL, frame 801 after the second
(hmg_tile_ctrl, ``sweep_bin`` not cleared)                                   release has the wrong list
=========================================================== ================ ===================================

The lines that show them::

    [15046000] ERROR frame 805 counts: short 1, overflow 0, errors 4, expected 1, 0, 5
    [6796000] ERROR frame 803 header a8030c00, expected a8030b80
    [44066000] core reset: words moved at rd_clk edges 1 2 3 4 5 after rst_n fell, then rd_valid low
    [44071000] ERROR rd_valid high with 06e00011, not a header, after the core reset's last word
    [13771000] ERROR rd_valid high with a8003e00 after rd_rst_n, 11 cycles before the header of frame 802
    [2411000] sweep tile 0 unit 0: 256 bins cleared, last at c0 + 259, first event read at S + 57, written at S + 60, margin -2 cycles

and, in ``reset_sweep``, the two sweep mutants::

    [8806000] ERROR unexpected frame a03
    [13246000] ERROR frame 801 header a8010b80, expected a8010a00

The two sweep mutants fail ``reset_core`` too, and the first one also fails ``workload``, so ``reset_sweep`` is
not the only run that catches them.

The busy-200 mutant also shows that events are lost while a sweep runs, because the ingress puts the sweep in their
place: the first event read comes at S + 57, not S + 10.

Sign-off bench list
-------------------

The four new runs fit the sign-off's limit of twelve runs when joined to older ones, as ``reset_busy`` is joined to
``errors``:

==================================== ==================================
Run of the list                      Tests
==================================== ==================================
``+test=range_long,reset_switch``    range_long, then reset_switch
``+test=reset_core,busy_edges``      reset_core, then busy_edges
``+test=reset_rd,readout_edges``     reset_rd, then readout_edges
``+test=short_frames,reset_sweep``   short_frames, then reset_sweep
``+test=errors,reset_busy``          errors, then reset_busy
==================================== ==================================

``early_start`` stays out of the list, because its probe names RTL instances, which the sign-off's netlist runs of
the same list do not have. ``make eco-sweep-probe`` runs it and ``reset_sweep`` with the probe loaded, in make
signoff and in CI. ``signoff run signoff/hmg_top_eco2.toml --only lock,design,bench -j 4`` passed with this list
(18 of 18 items in 1,127 s, most of it the build beside another run; the longest run took 2.6 s against a budget of 40 s).

Netlist level
-------------

The top bench runs on a netlist only through the sign-off's gatesim check, which runs each run of the list from
three random starts and from all ones, on the synthesized and the final netlist. Release 1.2's netlists run the
list above in the whole sign-off of ``signoff/hmg_top_eco2.toml``, whose record is ``runs/hmg_top_eco2.rst``. At
1b7d939 the twelve runs passed on the synthesized netlist from every start, and the build of the final netlist was
ended by the out-of-memory killer. In ``make signoff`` at b96ee59, whose bench and design are those of 1b7d939, the
gatesim check passed 24 of 24 items: each of the twelve runs, ``reset_core,busy_edges`` and ``errors,reset_busy``
among them, passed on the synthesized and on the final netlist from seed1, seed2, seed3 and all ones
(``runs/make_signoff_b96ee59.txt``).

For release 1.1, a configuration under ``build/trial11`` took ``signoff/hmg_top_eco1.toml`` with a design file
whose bench is release 1.2's (patches 20 and 40 as at a4d1633, whose ``reset_busy`` and ``busy_edges`` are those
of this record) and whose list holds ``reset_busy`` and ``busy_edges``. On the release 1.1 netlists rebuilt by
``make eco-top ECO_RELEASE=1.1`` (their DEF equals release 1.1's), both runs fail from all four starts on both
netlists, as on the RTL (``signoff run build/trial11/hmg_top_eco1_busy.toml --only design,gatesim -j 4``,
28 minutes)::

    FAIL  gatesim      0 of 4 items passed, 1694 s
            fail synth/test=reset_busy: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [23046000] ERROR unexpected frame eee
            fail synth/test=busy_edges: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [6806000] ERROR unexpected frame 800
            fail final/test=reset_busy: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [23046000] ERROR unexpected frame eee
            fail final/test=busy_edges: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [6806000] ERROR unexpected frame 800

Sign-off function checks
------------------------

The bench, coverage, mutants and gatesim checks of ``signoff/hmg_top_eco2.toml`` run in its whole sign-off, whose
record is ``runs/hmg_top_eco2.rst``. The reset value of the busy counter is not in the mutants check's draw, which
is why the bad-input runs above were made by hand.

Coverage build
--------------

The first make signoff with the bench list above, at 3c47597, failed the sign-off's coverage check. Its
line-coverage build of the top bench stopped in the C++ compiler::

    ERROR coverage     1 of 2 items passed, 1424 s
            error run: make exited with 2: /tmp/cc04D3Qx.s:1335320: Error: symbol `_ZZ51Vbench___024root___eval_initial__TOP__Vtiming__5__1P16Vbench___024rootENKUlvE_clEv' is already defined

The bench's main initial block, with every task inlined, becomes one C++ function, and every conditional
expression in it gets a counter in a lambda of its own. That function held 35,909 of them, against 33,253 with the
bench of a4d1633, before ``reset_switch``. Most come from ``step``, which drives the frame-stream word and the 16
lanes through conditional expressions and is inlined at every call. At 1b7d939 ``step`` drives them through if
statements, with the same values and the same order of random draws, and the function holds 18,093. The runs of
the table Release 1.1 against release 1.2 were made again at 1b7d939 and give the figures there. The bad-input
runs were made on the bench before this change.

Failed or unchecked
-------------------

The exact cycle at which the link reset ends after rd_rst_n is not given by the documents, only the bound of four
cycles for each step of the handshake. The runs check that rd_valid stays low from the rising edge of rd_rst_n to
the next frame's header, and that a frame taken after the release is sent, but not the first frame whose list
starts exactly at the end of the link reset. The scan-mode reset sequence is not a functional reset and has no
boundary run here.

``early_start`` and the probe runs are RTL runs only, because the probe names RTL instances. The gap probe reports
tree edges and margins and judges none of them; the sweep probe's own check is the one that fails a run.
``readout_edges`` and ``reset_switch`` pass on release 1.1 too, as expected, since neither offers the busy time
after reset in its last refused cycle.
