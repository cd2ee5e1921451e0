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
routing and power.

**Release 1.0 is commit `ec3a6c4`, and both levels are signed off there.** Releases are named by their commit. `make signoff` on a fresh
clone of `ec3a6c4` passed every step (`runs/make_signoff_ec3a6c4.txt`): SIGNOFF PASS for hmg_tile (tile run 9 layout,
29 checks) and for hmg_top with the four tiles merged (top run 13, 30 checks), the kit's extra DRC rules on both
layouts, the stricter antenna deck and every script of the project's own. `signoff run --release` then passed on both
levels from a second fresh clone of the same commit (`runs/release_1.0.txt`). `signoff/pending` is empty. The RTL is
frozen at commit `38bbfc6`, with one later change (`0cc5abd`, scan outputs held low outside test) whose reason its
commit states. The release notes are in `doc/release_notes.rst`.

## Targets and results

Figures come from `make signoff` at `ec3a6c4` (top run 13, tile run 9), unless the row names another run. The run's
sign-off reports and its own scripts' verdicts are excerpted in `runs/make_signoff_ec3a6c4.txt`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained events per cycle | at least 16 | 16.00 | testbench workload |
| List complete after frame end, K = 4 | at most 560 cycles | 549 (four 256-entry lists) | testbench workload |
| Tile setup, short / long range, slow corner | 0 ns | +0.370 / +1.695 ns | tile run 9, sign-off |
| Tile hold, fast corner | 0 ns | +0.050 ns | tile run 9, sign-off |
| Top setup, short / long range, slow corner | 0 ns | +1.463 / +1.666 ns | top run 13, sign-off |
| Top hold, every mode, fast corner | 0 ns | +0.041 ns | top run 13, sign-off |
| Flat timing with every tile's parasitics, setup, short range slow | 0 ns | +0.497 ns | top run 13, `make flat-timing-top` |
| Flat timing, hold, every mode, fast corner | 0 ns | +0.045 ns | top run 13, `make flat-timing-top` |
| Core clock insertion, port through the muxes, both functional modes | at most 5.1 ns | 3.58 to 4.01 ns | top run 13, `make clock-report-top` |
| Core clock skew across tiles and top | at most 0.7 ns | 0.420 ns | top run 13, `make clock-report-top` |
| rd_clk insertion and skew | 3.0 ns, 0.5 ns | 1.45 to 1.58 ns, 0.134 ns | top run 13, `make clock-report-top` |
| Duty-cycle distortion at tile clock pins | reported | 17 to 19 ps slow, 8 to 11 ps fast | top run 13, `runs/clock_trees.rst` |
| Clock-pin slew, typical corner | at most 150 ps | 94.6 ps | top run 13, sign-off |
| Shortest clock phase at any tile clock pin across range switches | at least 3.75 ns | 3.750 ns in simulation; 3.731 ns static low phase | `make mode-switch` at RTL, mixed and netlist level; static figure from the clock report |
| Tile utilization (cells, taps and macros over core) | 53% +/- 3 | 52.9% | tile run 9, `make utilization-tile` |
| Channels between tiles | at most 40 um | 39.84 um (A, B, top-region channel), 37.80 um (spine) | top run 13, `make channels-top` |
| Track use of each cut | 60% | at most 21.2% (top-region channel), spine 17.8% | top run 13, `make cut-tracks` |
| Static IR drop, tile | 1.5% | 0.024% | tile run 9, sign-off |
| Static IR drop, top | 1.5% | 0.57% | top run 13, sign-off |
| Die area, tile / top | 1,124,000 / 7,700,000 um2 | 1,123,912 / 7,697,475 um2 | sign-off goals |
| Tile cells, planned 14,000 (limit of the specification 28,000) | estimate | 14,772 synthesized, 18,322 final | tile run 9 |
| Top cells, planned 9,000 (limit of the specification 18,000) | estimate | 13,597 synthesized, 17,440 placed | top run 13 |

K is 4: the tile came to 9,386 cells at K = 2, 12,263 at K = 3 and 15,129 at K = 4 at its first synthesis, and K = 4
is nearest the 14,000-cell estimate. The outline, fixed at RTL freeze, is 1238.88 x 907.20 um for the tile and
3923.64 x 1961.82 um for the die, with the notch at the upper right (0.35 W by 0.45 H). Power on the workload at the
typical corner is 23.0 mW for a tile and 122.4 mW for the whole block, each tile counted by its own run. The power and
IR-drop figures are estimates at the typical corner, and the top's read the tiles through their abstracts.

The shortest phase needs a note. The glitch-free muxes never give a phase under 3.75 ns in the range-switch simulation,
which runs without delays. The routed tree adds 17 to 19 ps of duty-cycle distortion at the tile clock pins at the slow
corner, so with an ideal 50% hclk_a the static low phase there is 3.731 ns. Read as a static limit, 3.75 ns would be
missed by 19 ps, as it would by any tree that distorts the duty cycle at all.

## What is closed and what is open

Closed: the specification, the reference model and its tests, the RTL of both levels, the testbench (coverage 99.4%
of lines and 97.4% of branches at the top, 100% at the tile; mutants 28 of 30 at each level and 20 of 20 control mutants,
with the top's two survivors proved and the tile's two argued equal to the design in the review record), the gate-level runs, the mode-switch
simulation, the power-up scan shift and the four-state run at the RTL, mixed and netlist levels, the scan shift of the
tile's chains, flat timing in every mode and corner, the clock trees against their limits, utilization, channels and
cut tracks, the kit's extra DRC rules on both layouts, and the whole sign-off of both levels.

Open: nothing in `signoff/pending`. What rests on an estimate or was not run is listed in the release notes and at
the end of the integration notes: dynamic IR drop and electromigration, the block's timing and IR drop inside the tier,
and a formal proof of the tile's two surviving mutants.

## Using the repository

The checks that every change must pass run with

    make ci

which runs the Python tests, the function sign-off of both levels with mutants, the tile through global placement with
its constraint, macro and supply checks, the equivalence proof and its self-test, the early sign-off of both levels, the
top through global placement and the floorplan check. It ends with a line `N passed, N failed`. On a fresh clone with an empty
HOME (`.ci/run`) it took 16.5 minutes at `057db86` and 19 minutes at `ec3a6c4`, the latter beside other runs.

    make signoff

builds both levels from a clean checkout (tile to GDS with its views and routed timing, top to GDS with the four tiles
merged and extracted), runs the sign-off command in full on `signoff/hmg_tile.toml` and then `signoff/hmg_top.toml`,
runs the kit's extra DRC rules on both layouts, and runs the project's own scripts: flat timing in every mode and
corner, the clock-tree limits and the per-mode table (`runs/clock_trees.rst`), the scan shift of the tile's chains, the
power-up shift, the four-state run and the range switch at the RTL, mixed and netlist levels, the stricter antenna deck,
tile utilization, channel widths, cut tracks and the floorplan check. It prints one verdict line for each, ends with
`MAKE SIGNOFF PASS` or `MAKE SIGNOFF FAIL`, keeps every log in `build/make_signoff/logs/`. At `ec3a6c4` it took 94 minutes, 92 of them in the top's
extra-rules DRC, which ran beside other jobs.
`SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`. No timing ECO was needed: the routed tile meets
every limit, so the ECO stage (`make eco-tile`) is not part of the build.

`make handoff`, after `make signoff`, gathers what chip integration needs for each level in `build/handoff/` in about
3.5 minutes and without running the layout flow: database, DEF, GDS, netlist, LEF, SPEF for each corner, Liberty
for each corner (the top's for each mode and corner, each checked against the netlist), standalone constraints of each
mode, the mode-switch and clock-tree records, and a manifest. It hands over release 1.1, the ECO top, by default, and
release 1.0 with `HANDOFF_RELEASE=1.0` (see the integration notes, Hand-off views).

## Required tools

- The `signoff` command, which judges both levels (`signoff run signoff/hmg_tile.toml`, then `signoff/hmg_top.toml`).
  Only its SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with their versions
  and the step each one runs. Nothing outside `tools/` names them.
- OpenROAD and the OpenROAD flow scripts with their IHP SG13G2 platform, the IHP SG13G2 PDK (cells and SRAMs), KLayout,
  Magic, Netgen and Verilator, as installed on the build machine.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and derived budgets.
- `doc/interface.rst`: ports, registers and every case where requests meet.
- `doc/design_review.rst`: review findings with the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.
- `doc/release_notes.rst`: what release 1.0 contains and the runs that signed it off.
- `runs/`: the runs table and the records of the runs that decided something.
