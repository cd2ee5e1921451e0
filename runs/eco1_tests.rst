Release 1.1 testbench: the range bit at every level
===================================================

Release 1.1 carries the range in which a frame was taken in bit 6 of its header word (0 short range, 1 long
range). The testbench, reference model and range-switch bench for it are in ``eco/20-range-header-bench.patch``,
which ``make eco-sources`` applies after the RTL patch to the copy in ``build/eco1/src``. The ECO top under test
is the one built on release 1.0's top run 13 and tile run 9. The simulator runs were made at commit 72a0a2f, and
the sign-off runs with the patch of 8a1f7f0, whose top testbench has not changed since. Every simulator run used seed 1.

New tests
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Test
     - What it checks
   * - Reference model
     - ``header_word`` and ``readout_words`` take the frame's range, taken from range_sel two cycles before
       FRAME_END. Five new pytest cases cover a switch at E + 16 both ways, the first frame after a core reset in
       long range, a range_sel change inside a frame (refused by the model) and short range in every stored case.
   * - Every header (both benches)
     - Bit 6 against the range of the frame window, reported apart from the rest of the header word.
   * - ``+test=range_short``, ``+test=range_long``
     - The first frame after power-up in the run's range. Frames of both ranges held in both banks by a stalled
       receiver, with the switch at E + 16, in both orders. In the run's range, rst_n for 3 cycles at cycle 750
       of a 1,000-cycle frame with events on every lane, then a frame started in the first cycle that the busy
       time allows. rd_rst_n for 40 cycles in the middle of a frame while another frame waits in the readout,
       then again in the gap, released in the cycle that drives the next FRAME_START. A switch at E + 16 followed
       by rd_rst_n before that frame's list starts. Each frame is named with the bit it must carry or marked as
       lost, and the run ends with one line per frame.
   * - ``+test=stall``
     - Adds two long-range frames held in both banks by a stalled receiver and a third dropped for lack of a
       bank. The frame after the drop must show an overflow count one higher, and all three delivered frames
       must read 1.
   * - Assertion on range_sel
     - Both benches stop with ``$fatal`` when range_sel moves between an accepted FRAME_START and its FRAME_END,
       where the specification leaves the bit undefined.
   * - Range-switch bench
     - Every one of its 37 frames (36 in release 1.0) matches the reference and carries its range. One frame without a
       switch before the earliest switches puts long-range frames into both banks (7 of 17 at odd places), and
       the bench fails if every long-range frame falls into one bank.
   * - Four-state bench
     - Powers up in long range with every register unknown, so the range synchronizer and the bank range
       registers start unknown too. After both resets, one frame in long range, a switch in the gap and one
       frame in short range. No control output may be unknown, and the headers must read 1 and then 0.
   * - ``+test=reset_busy``
     - A FRAME_START one cycle inside the busy time after rst_n, in both ranges. Not in the sign-off list, see
       below.

The sign-off list in ``designs/hmg_top_eco1.json`` has twelve runs: release 1.0's, with ``long_range`` replaced
by ``range_short`` and ``range_long`` (``range_long`` runs the old long-range frames first) and ``forward`` and
``window`` joined into one run.

Release 1.0 RTL
---------------

You can run the release 1.1 benches on release 1.0's RTL with ``make eco-on-release-bench-TEST``,
``make eco-on-release-mode-switch`` and ``make eco-on-release-four-state`` (with ``ECO_RELEASE=1.1`` since
release 1.2, whose ECO targets build release 1.2 by default). Release 1.0 reads 0 in bit 6, so
every long-range frame must fail there, and it does:

=================== ================ ========================== ==========================
Run                 Release 1.0      Labelled range checks      Release 1.1
=================== ================ ========================== ==========================
range_short         9 errors         3 of 14 fail               0 errors, 14 of 14
range_long          34 errors        8 of 14 fail               0 errors, 14 of 14
stall               9 errors         3 of 4 fail                0 errors, 4 of 4
short_frames        8 errors         (none)                     0 errors
Four-state bench    1 error          (none)                     0 errors
Range-switch bench  20 of 37 match   range bit right on 20      37 of 37, right on 37
=================== ================ ========================== ==========================

Some of the failing lines::

    [11466000] ERROR frame 800 range bit 0, the frame was taken in long range
    [11466000] ERROR frame 800 header a8003380, expected a80033c0
    [149543000] ERROR frame ended before rst_n, long range: frame 80b range bit 0, taken in long range
    [85580000] ERROR long-range frame after the drop: frame 80c range bit 0, taken in long range
    [214710000] ERROR range bit right on 20 of 37 frames
    MODE SWITCH FAIL
      16178.0 ns ERROR frame 5c3 range bit 0, taken in long range

On release 1.0's model the five new model cases and the extended header-word case fail (``header_word``
takes no range, and frames carry none), and the 52 other cases pass. The two assertions were each seen to stop a run once, on a copy of the bench that
cut a frame before a switch (top bench) or never closed a frame (range-switch bench), with
``range_sel changed inside frame 807`` and ``range_sel changed between FRAME_START and FRAME_END``. Those copies
are not kept.

Release 1.1 at each level
-------------------------

The nine ECO bench targets pass. The gate level reads ``build/eco1/final.odb``, and the shift takes chain 0's
length from ``build/eco1/logs/eco_stitch.log`` (3,035 flops, 3,027 in release 1.0).

=============================== ====== ============================================ =========
Target                          Result Figures                                      Wall time
=============================== ====== ============================================ =========
``make eco-mode-switch-rtl``    PASS   37 of 37 frames match, 34 switches           2 s
``make eco-mode-switch-mixed``  PASS   37 of 37, 34 switches                        8 s
``make eco-mode-switch-gate``   PASS   37 of 37, 34 switches                        25 s
``make eco-four-state-rtl``     PASS   no unknown output, headers a5c30640 a5c40600  0.3 s
``make eco-four-state-mixed``   PASS   the same                                     2 s
``make eco-four-state-gate``    PASS   the same                                     2 s
``make eco-powerup-scan-rtl``   PASS   chains of length 0 (not stitched in RTL)     0.2 s
``make eco-powerup-scan-mixed`` PASS   tile chains 1,617 flops each                 1 s
``make eco-powerup-scan-gate``  PASS   chain 0 3,035, chain 1 370, tiles 1,617      3 s
=============================== ====== ============================================ =========

The range-switch summary is the same at all three levels::

    switches 34, longest tree stop 28.68 ns, fewest tree edges in a switched gap 277 (busy time 272)
    frames sent 37, received 37, matching the model 37, short phases 0, errors 0
    frames received by range: 20 short, 17 long (7 of them at odd places), range bit right on 37
    MODE SWITCH PASS

The shortest phase at every watched clock pin is 3.750 ns in short range and while switching, and 5.000 ns in
long range. The gate-level shift shows the eight new flops of chain 0::

    chain 0: marker out after 3035 flops, expected 3035, lockup latch holds it through the next high phase: yes
    chain 0: 3099-bit pattern out unchanged after 3035 flops and a half cycle, ok

Sign-off function checks
------------------------

``make eco-sources && signoff run signoff/hmg_top_eco1.toml --only lock,design,bench,coverage,mutants -j 4
--out build/signoff/eco_function`` gives SIGNOFF PARTIAL with no failure, in 15 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        18 of 18 items passed, 770 s
    PASS  coverage     3 of 3 items passed, 771 s
    PASS  mutants      2 of 2 items passed, 905 s
            note: survivor 26 (all): .../eco1/src/rtl/hmg_readout.sv:125: u_rd.read_bank is never reset
            note: survivor 28 (all): .../eco1/src/rtl/hmg_peak_picker.sv:80: '!peak_valid[k]' stuck at 0, in the logic of u_peak.beaten

======================== ===================== =====================
Figure                   Release 1.1           Limit
======================== ===================== =====================
Line coverage            99.4% (704 of 708)    90%
Branch coverage          97.4% (261 of 268)    90%
Mutants, all modules     28 of 30 caught       26 of 30
Mutants, control logic   20 of 20 caught       14 of 20
======================== ===================== =====================

The two survivors are release 1.0's two top survivors, which were proved equal to the design (Foxtrot-HMG
design review, section Mutant survivors). No mutant of this draw falls on the range path. To check that the
new runs catch the faults that the design review (E4 to E6) names, five mutants were made by hand in copies of the
patched RTL and run through ``range_short``, ``range_long``, ``stall`` and the range-switch bench:

=========================================================== =========== =========== ====== ============
Mutant                                                      range_short range_long  stall  Range switch
=========================================================== =========== =========== ====== ============
Decoder range register stuck at 0 (stuck synchronizer)      fails       fails       fails  fails
Range register of bank 0 stuck at 0                         fails       fails       fails  fails
Range register of bank 1 stuck at 0                         fails       fails       fails  fails
Bank takes the live range at hand-over, not the queued one  fails       fails       passes fails
Range synchronizer resets to 1                              passes      passes      passes passes
=========================================================== =========== =========== ====== ============

Before the extra frame in the range-switch bench, bank 1 never held a long-range frame there, and the bank 1
mutant passed that bench. The synchronizer's reset value (design review, E4) survives every run, the four-state
bench included, as that review expects. It is overwritten long before the first FRAME_END can take it.

The twelve runs also pass on the synthesized ECO netlist and on the ECO top's final netlist, each from three
random starts and from all ones (``signoff run signoff/hmg_top_eco1.toml --only gatesim -j 4 --out
build/signoff/eco_gatesim``, 8 minutes)::

    PASS  gatesim      24 of 24 items passed, 480 s

In CI, the step ``eco-function`` of ``scripts/ci.sh`` applies the patches, runs the patched model's 58 pytest
cases and the ECO configuration's lock, design and bench checks. It passed in 218 s, nearly all of it spent
building the bench.

Failed or unchecked
-------------------

``make eco-bench-reset_busy`` fails on both releases. The decoder accepts a FRAME_START 271 cycles after its
first cycle out of reset, where the Foxtrot-HMG specification (section Busy time) refuses it while fewer than 272
cycles have passed::

    [7250000] FRAME_START eee 271 cycles after the core left reset, inside the busy time
    [22356000] ERROR unexpected frame eee
    [51400000] ERROR frame 801 never arrived

After a FRAME_END the busy time is 272 cycles, as specified (``+test=errors`` probes it). The busy counter is
loaded with 272 in reset and with 271 at an accepted FRAME_END, and the word taken at the first edge out of reset
already sees 271. Whether the clearing sweep after reset still ends before the first event of a frame started at
271 was not checked. Either the specification or the RTL must change, and neither is part of this patch. The
run stays in the patch and is left out of the sign-off list, because a failing run there would also stop the
mutants check. The range runs start their frame after rst_n at 272 cycles, the first that the specification
allows.

The four-state runs now power up in long range only. Short range from an unknown start is still covered by
release 1.0's own four-state runs, not by the ECO's. A synchronizer whose reset needed clock edges would be
unknown only while rst_n holds the core clock stopped, and it follows range_sel two cycles after the release,
so no run here can tell it from the design (design review, E3). The two-state sign-off runs and
``make eco-bench-TEST`` start from random states instead of unknown ones.
