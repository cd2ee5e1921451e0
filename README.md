# Foxtrot-HMG

Foxtrot-HMG is the macropixel histogram merger of a stacked SPAD lidar receiver. It takes 16 timestamp lanes (one
event per pixel per core cycle), keeps a 256-bin histogram of 16-bit counts for each pixel in two-port SRAMs, and in the
frame gap reads and clears every histogram, keeps the four strongest five-bin clusters of each pixel, merges them into
one bin-ordered list of 20-bit sums and picks the four strongest peaks. Frames leave through a 32-bit valid/ready
readout on their own clock. The block is built in IHP SG13G2 at 133.33 MHz (slow corner, 1.08 V, 125 C) as four
hardened tile partitions (hmg_tile, 4 SRAMs each) and a top (hmg_top, 2 frame-buffer SRAMs) on an L-shaped die.

![Routed top, run 13](doc/images/hmg_top_run13.png)

Routed top of run 13 (`make top-routed-picture`): T0, T1 and T2 along the bottom, T3 over T1 in the vertical arm, the
frame-buffer banks at the north-west with the readout beside and below them, and the notch (shaded) blocked for cells,
routing and power. Release 1.1 is an ECO on this layout whose 95 new cells are not visible at this scale.

## Releases

**Release 1.1 is commit `adb94b6`.** It adds the range in which a frame was taken to bit 6 of the readout header
(0 short range, 1 long range), so that the receiver can tell whether a frame's bins are hclk_a or hclk_b cycles. It
is a functional ECO on the routed and signed-off top of release 1.0: the RTL, testbench and model of release 1.0 stay
as released, their changes are the patches in `eco/`, and `make eco-top` copies the changed logic into top run 13's
database and routes only the touched nets. Floorplan, pins, placement and clock trees are release 1.0's, and the tile
is tile run 9 in both releases. The ECO top is signed off on its own configuration, `signoff/hmg_top_eco1.toml`,
which includes the top's limits unchanged and adds a [frozen] table and the ECO's own targets.

`make signoff` on a fresh clone of `adb94b6` passed every step (`runs/make_signoff_adb94b6.txt`): SIGNOFF PASS for
hmg_tile (tile run 9, 29 checks), for hmg_top of release 1.0 (top run 13, 30 checks) and for hmg_top_eco1 of release
1.1 (31 checks, the [frozen] table and the ECO's targets among them), the kit's extra DRC rules on the tile and the ECO
top, the stricter antenna deck and every script of the project's own. Its `--record` runs left `runs/signoff.csv`
unchanged. `signoff run --release` then passed on hmg_tile and hmg_top_eco1 from a second fresh clone of the same
commit (`runs/release_1.1.txt`). `signoff/pending` is empty.

**Release 1.0 is commit `ec3a6c4`** (tile run 9, top run 13). Its RTL is locked, and make still rebuilds and signs
off its top from this repository. Releases are named by their commit. The release notes are in
`doc/release_notes.rst`, and the change is described for integration in `doc/integration.rst`, section Frame range in
the header.

## Targets and results

Figures come from `make signoff` at `adb94b6` (ECO top run 1 on top run 13, tile run 9), unless the row names
another run. Where release 1.0's top differs, its figure from top run 13 is given in parentheses.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained events per cycle | at least 16 | 16.00 | testbench workload |
| List complete after frame end, K = 4 | at most 560 cycles | 549 (four 256-entry lists) | testbench workload |
| Header bit 6 equal to the frame's range | every frame | 37 of 37 frames over 34 range switches | `make eco-mode-switch-rtl`, `-mixed`, `-gate` |
| Tile setup, short / long range, slow corner | 0 ns | +0.370 / +1.695 ns | tile run 9, sign-off |
| Tile hold, fast corner | 0 ns | +0.050 ns | tile run 9, sign-off |
| Top setup, short / long range, slow corner | 0 ns | +1.459 / +1.666 ns (1.0: +1.463 / +1.666) | ECO top run 1, sign-off |
| Top hold, every mode, fast corner | 0 ns | +0.037 ns (1.0: +0.041) | ECO top run 1, sign-off |
| Flat timing with every tile's parasitics, setup, short range slow | 0 ns | +0.497 ns (1.0: +0.497) | ECO top run 1, `make eco-flat-timing` |
| Flat timing, hold, every mode, fast corner | 0 ns | +0.040 ns (1.0: +0.045) | ECO top run 1, `make eco-flat-timing` |
| Core clock insertion, port through the muxes, both functional modes | at most 5.1 ns | 3.58 to 4.01 ns | ECO top run 1, `make eco-clock-report` |
| Core clock skew across tiles and top | at most 0.7 ns | 0.423 ns (1.0: 0.420) | ECO top run 1, `make eco-clock-report` |
| rd_clk insertion and skew | 3.0 ns, 0.5 ns | 1.45 to 1.58 ns, 0.134 ns | ECO top run 1, `make eco-clock-report` |
| Duty-cycle distortion at tile clock pins | reported | 17 to 19 ps slow, 8 to 11 ps fast | ECO top run 1, `runs/clock_trees_eco1.rst` |
| Clock-pin slew, typical corner | at most 150 ps | 94.6 ps | ECO top run 1, sign-off |
| Shortest clock phase at any tile clock pin across range switches | at least 3.75 ns | 3.750 ns in simulation; 3.731 ns static low phase | `make eco-mode-switch-*` at RTL, mixed and netlist level; static figure from the clock report |
| Tile utilization (cells, taps and macros over core) | 53% +/- 3 | 52.9% | tile run 9, `make utilization-tile` |
| Channels between tiles | at most 40 um | 39.84 um (A, B, top-region channel), 37.80 um (spine) | ECO top run 1, `make eco-channels` |
| Track use of each cut | 60% | at most 34.4% (spine), read on the final DEF (1.0, placed DEF: 21.2%) | ECO top run 1, `make eco-cut-tracks` |
| Static IR drop, tile | 1.5% | 0.024% | tile run 9, sign-off |
| Static IR drop, top | 1.5% | 0.57% | ECO top run 1, sign-off |
| Die area, tile / top | 1,124,000 / 7,700,000 um2 | 1,123,912 / 7,697,475 um2 | sign-off goals |
| ECO cells added, removed | at most 101, 7 | 95, 7 | ECO top run 1, sign-off goals |
| ECO cells resized, moved | 0, 0 | 0, 0 | ECO top run 1, sign-off goals and [frozen] |
| ECO nets routed again | at most 241 | 236 | ECO top run 1, sign-off goals |
| Tile cells, planned 14,000 (limit of the specification 28,000) | estimate | 14,772 synthesized, 18,322 final | tile run 9 |
| Top cells, planned 9,000 (limit of the specification 18,000) | estimate | 13,676 synthesized (1.0: 13,597); 17,440 placed in top run 13, and the ECO adds 95 and removes 7 | ECO top run 1 |

K is 4: the tile came to 9,386 cells at K = 2, 12,263 at K = 3 and 15,129 at K = 4 at its first synthesis, and K = 4
is nearest the 14,000-cell estimate. The outline, fixed at RTL freeze, is 1238.88 x 907.20 um for the tile and
3923.64 x 1961.82 um for the die, with the notch at the upper right (0.35 W by 0.45 H). Power on the workload at the
typical corner is 23.0 mW for a tile and 122.5 mW (122.4 in release 1.0) for the whole block, each tile counted by its own run. The power
and IR-drop figures are estimates at the typical corner, and the top's read the tiles through their abstracts.

The ECO's targets were set from the patch's plan before the ECO ran: the planned cells plus six antenna diodes, and the
planned nets plus 50 neighbours that the router may move. The ECO top's long-range setup is set by the readout's
output ports (+1.666 ns), as in release 1.0. Its worst internal long-range path, from `u_rd/read_bank`, lost 0.25 ns to
the new word-mux gates (+2.140 ns, from +2.388). The run record is `runs/hmg_top_eco1.rst`.

The shortest phase needs a note. The glitch-free muxes never give a phase under 3.75 ns in the range-switch simulation,
which runs without delays. The routed tree adds 17 to 19 ps of duty-cycle distortion at the tile clock pins at the slow
corner, so with an ideal 50% hclk_a the static low phase there is 3.731 ns. Read as a static limit, 3.75 ns would be
missed by 19 ps, as it would by any tree that distorts the duty cycle at all.

## What is closed and what is open

Closed: the specification, the reference model and its tests, the RTL of both levels and the release 1.1 patch, the
testbench (coverage 99.4% of lines and 97.4% of branches at the top in both releases, 100% at the tile; mutants 28 of
30 at each level and 20 of 20 control mutants, with the top's two survivors proved and the tile's two argued equal to
the design in the review record), the gate-level runs, the range-switch simulation, the power-up scan shift and the
four-state run at the RTL, mixed and netlist levels of the ECO top, the scan shift of the tile's chains, flat timing in
every mode and corner, the clock trees against their limits, utilization, channels and cut tracks, the kit's extra DRC
rules and the stricter antenna deck on the tile and the ECO top, and the whole sign-off of the tile, the release 1.0
top and the ECO top. Every new check of release 1.1 was seen to fail on release 1.0's RTL (`runs/eco1_tests.rst`).

Open: nothing in `signoff/pending`. The new run `+test=reset_busy` fails on both releases: the decoder accepts a
FRAME_START 271 cycles after the core leaves reset, where the specification's busy time refuses it until 272. A
receiver that waits the 296 cycles after rst_n that the interface asks for never meets the case, and the run stays
out of the sign-off list until the specification or the RTL is changed (design review, section Release 1.1 review).
What rests on an estimate or was not run is listed in the release notes and at the end of the integration notes:
dynamic IR drop and electromigration, the block's timing and IR drop inside the tier, and a formal proof of the tile's
two surviving mutants.

## Using the repository

The checks that every change must pass run with

    make ci

which runs the Python tests, the function sign-off of both levels with mutants, the release 1.1 patches with the
patched model's tests and the ECO configuration's lock, design and testbench checks, the tile through global placement
with its constraint, macro and supply checks, the equivalence proof and its self-test, the early sign-off of both
levels, the top through global placement and the floorplan check. The three function sign-offs run side by side. It
ends with a line `N passed, N failed`. On a fresh clone with an empty HOME (`.ci/run`) on an idle machine it took 10.8
minutes at `a28922e`, the top's function sign-off (497 s) being the longest step. With the three one after another it had
taken 24 minutes at `bd484ed`.

    make signoff

builds every layout from a clean checkout: the tile to GDS with its views and routed timing, the release 1.0 top to
GDS with the four tiles merged and extracted, and the release 1.1 ECO on that top with its GDS and parasitics. It runs
the sign-off command in full on `signoff/hmg_tile.toml`, then on `signoff/hmg_top.toml` and
`signoff/hmg_top_eco1.toml` side by side, the kit's extra DRC rules on the tile and the ECO top, and the project's own
scripts on the ECO top: flat timing in every mode and corner, the clock-tree limits and the per-mode table
(`runs/clock_trees_eco1.rst`), the range switch, the four-state run and the power-up shift at the RTL, mixed and
netlist levels, the scan shift of the tile's chains, the stricter antenna deck, tile utilization, channel widths, cut
tracks and the floorplan check. It prints one verdict line for each, ends with `MAKE SIGNOFF PASS` or
`MAKE SIGNOFF FAIL`, and keeps every log in `build/make_signoff/logs/`. At `adb94b6` it took 103 minutes, 100 of them
in the ECO top's extra-rules DRC, which ran at `-j 6` beside other jobs (946 s at `-j 4` alone).
`SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`. No timing ECO was needed on the tile, so its ECO
stage (`make eco-tile`) is not part of the build.

`make handoff`, after `make signoff`, gathers what chip integration needs for each level in `build/handoff/` in a few
minutes and without running the layout flow: database, DEF, GDS, netlist, LEF, SPEF for each corner, Liberty for each
corner (the top's for each mode and corner, each checked against the netlist), standalone constraints of each mode,
the release's records and a manifest that names the release. It hands over release 1.1, the ECO top, by default, and
release 1.0 with `HANDOFF_RELEASE=1.0` (see the integration notes, Hand-off views).

## Required tools

- The `signoff` command, which judges every level (`signoff run signoff/hmg_tile.toml`, then `signoff/hmg_top.toml` or
  `signoff/hmg_top_eco1.toml`). Only its SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with their versions
  and the step each one runs. Nothing outside `tools/` names them.
- OpenROAD and the OpenROAD flow scripts with their IHP SG13G2 platform, the IHP SG13G2 PDK (cells and SRAMs), KLayout,
  Magic, Netgen and Verilator, as installed on the build machine.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and derived budgets.
- `doc/interface.rst`: ports, registers and every case where requests meet.
- `doc/design_review.rst`: review findings with the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.
- `doc/release_notes.rst`: what releases 1.1 and 1.0 contain and the runs that signed them off.
- `runs/`: the runs table and the records of the runs that decided something.
