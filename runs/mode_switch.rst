Mode switch: short range to long range and back under sustained events
======================================================================

The mode-switch testbench (``tests/mode_switch_tb.sv``) drives the top with 16 events per cycle and switches
range_sel in the frame gap, from short range to long range and back, 34 times. It watches the clock pins of the
four tiles and the two frame-buffer banks for a phase under 3.75 ns and checks every frame that is read out
against the reference model. It was run at commit 2c4cb3a, with seed 1, on the RTL (``make mode-switch-rtl``),
on the top's RTL with the tile netlist (``make mode-switch-mixed``) and on both netlists
(``make mode-switch-gate``). The netlists were written from the databases of top run 12 and tile run 9. The same
three runs in ``make signoff`` at 161e347, on the netlists of top run 13 and tile run 9, pass with the same
summary lines and the same 34 switch lines.

The switch sequence, from the netlist run (the other two logs are the same line for line)::

    mode switch bench, seed 1, hclk_a 7.5 ns, hclk_b 10.0 ns from 8.68 ns, busy time 272, receiver gap 280
    [7673000] change moved over gap cycles 253 to 262
    [12035000] switch 1 to long: tree stopped 23.68 ns, shortest high/low 3.75/3.75 3.75/3.75 3.75/3.75 3.75/3.75 3.75/3.75 3.75/3.75
    [17558000] switch 2 to short: tree stopped 20.07 ns, shortest high/low 3.75/3.75 3.75/3.75 3.75/3.75 3.75/3.75 3.75/3.75 3.75/3.75
    [107858000] earliest change
    [110458000] switch 21 to long: tree stopped 21.18 ns, shortest high/low 3.75/3.75 3.75/3.75 3.75/3.75 3.75/3.75 3.75/3.75 3.75/3.75
    [118200000] configuration writes around the change
    [168188000] readout reset during the switch
    [178416000] rd_rst_n pulse of 5 ns while the core tree is stopped
    [193584000] switch 34 to short: tree stopped 15.07 ns, shortest high/low 3.75/3.75 3.75/3.75 3.75/3.75 3.75/3.75 3.75/3.75 3.75/3.75

Twenty switches move the change over the last ten gap cycles that leave the 17 quiet cycles after it, two
come as early as the events behind FRAME_END allow (gap cycle 16), ten have a configuration write just before
or just after the switch window, and two pulse rd_rst_n while the core tree is stopped. The summary at the end
of each log:

======================= =============== =============== =============== ===============
Clock pin               Short range     Long range      Switch to long  Switch to short
======================= =============== =============== =============== ===============
u_tile0/clk             3.750 / 3.750   5.000 / 5.000   3.750 / 3.750   3.750 / 3.750
u_tile1/clk             3.750 / 3.750   5.000 / 5.000   3.750 / 3.750   3.750 / 3.750
u_tile2/clk             3.750 / 3.750   5.000 / 5.000   3.750 / 3.750   3.750 / 3.750
u_tile3/clk             3.750 / 3.750   5.000 / 5.000   3.750 / 3.750   3.750 / 3.750
u_fb/u_bank0 A_CLK      3.750 / 3.750   5.000 / 5.000   3.750 / 3.750   3.750 / 3.750
u_fb/u_bank1 A_CLK      3.750 / 3.750   5.000 / 5.000   3.750 / 3.750   3.750 / 3.750
======================= =============== =============== =============== ===============

The figures are the shortest high and low phase in ns. The closing lines are the same at every level::

    phases seen: 160896 short range, 123654 long range, 3876 switching to long, 3642 switching to short
    switches 34, longest tree stop 28.68 ns, fewest tree edges in a switched gap 277 (busy time 272)
    frames sent 36, received 36, matching the model 36, short phases 0, errors 0
    MODE SWITCH PASS

====================== ====== =============== ========= =====================
Level                  Result Frames matched  Switches  Wall time (4 threads)
====================== ====== =============== ========= =====================
RTL                    PASS   36 of 36        34        2 s
Top RTL, tile netlist  PASS   36 of 36        34        5 s
Both netlists          PASS   36 of 36        34        18 s
====================== ====== =============== ========= =====================

The self-test (``make mode-switch-selftest``) runs the same bench on a copy of the RTL in which every clock mux
is a plain multiplexer. It fails as it must, with 240 short phases, the shortest 0.080 ns high and 0.225 ns low
at each watched pin while switching to long range, and ends with ``mode-switch-selftest: PASS (plain
multiplexer caught: short phases 240)``.

Not modelled
------------

The simulations run without delays, so they show that the muxes never cut a phase short and that no frame is
lost or changed across a switch. They do not show the duty-cycle distortion of the clock tree. That comes from
the static clock report (``make clock-report-top``, tabulated in clock_trees.rst) and from flat timing. With
a 50% duty cycle at the port, the tile clock pins of top run 13 see 18 to 19 ps of distortion at the slow corner
and 9 to 11 ps at the fast corner in short range (17 to 18 ps and 8 to 10 ps in long range, against 5 ns
phases; run 12 had 12 to 21 ps and 9 to 16 ps). The shortest static phase is therefore 3.731 ns low at
u_tile0/clk and u_tile1/clk (slow corner), against 3.750 ns in the simulation. The source clock's own duty cycle adds to this and is the receiver's to hold. The frame-buffer
clock pins are not in the static duty-cycle report.
