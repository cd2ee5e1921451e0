# Foxtrot-HMG

Foxtrot-HMG is the macropixel histogram merger of a stacked SPAD lidar receiver. It takes 16 timestamp lanes (one
event per pixel per core cycle), keeps a 256-bin histogram of 16-bit counts for each pixel in two-port SRAMs, and in the
frame gap reads and clears every histogram, keeps the four strongest five-bin clusters of each pixel, merges them into
one bin-ordered list of 20-bit sums and picks the four strongest peaks. Frames leave through a 32-bit valid/ready
readout on their own clock. The block is built in IHP SG13G2 at 133.33 MHz (slow corner, 1.08 V, 125 C) as four
hardened tile partitions (hmg_tile, 4 SRAMs each) and a top (hmg_top, 2 frame-buffer SRAMs) on an L-shaped die.

![Routed top, run 12](doc/images/hmg_top_run12.png)

Routed top of run 12 (`make top-routed-picture`): T0, T1 and T2 along the bottom, T3 over T1 in the vertical arm, the
frame-buffer banks at the north-west with the readout beside and below them, and the notch (shaded) blocked for cells,
routing and power.

**Status: both levels signed off.** The sign-off command gives SIGNOFF PASS for hmg_tile (tile run 9, 28 checks) and
for hmg_top with the four tiles merged (top run 12, 30 checks), every mode and corner. The RTL is frozen at commit
`38bbfc6`, with one later change (`0cc5abd`, scan outputs held low outside test) whose reason its commit states.
`signoff/pending` is empty; what was not run is listed below.

## Targets and results

Figures come from the layout of commit `132603f` (top run 12) and the tile layout signed off at `0cc5abd` (tile run
9, the layout of runs 7 and 8), unless the row names another run (see `runs/`). Excerpts of the sign-off runs are in
`runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained events per cycle | at least 16 | 16.00 | testbench workload |
| List complete after frame end, K = 4 | at most 560 cycles | 549 (four 256-entry lists) | testbench workload |
| Placed setup, tile, short / long range, slow corner | -0.375 ns | +0.806 / +2.13 ns apart from scan_out, whose budget was then unset (-1.089 / -1.164 with it) | tile run 2, placed |
| Placed setup, top, short / long range, slow corner | -0.375 ns | -0.013 / +1.312 ns | top run 5, placed |
| Tile setup, short / long range, slow corner | 0 ns | +0.370 / +1.695 ns | tile run 9, sign-off |
| Tile hold, fast corner | 0 ns | +0.050 ns | tile run 9, sign-off |
| Top setup, short / long range, slow corner | 0 ns | +1.194 / +1.835 ns | top run 12, sign-off |
| Top hold, every mode, fast corner | 0 ns | +0.045 ns | top run 12, sign-off |
| Flat timing, all tiles' parasitics, short range slow | 0 ns | +0.497 / +0.204 ns setup / hold | top run 12, `make flat-timing-top` |
| Flat timing, scan shift, fast corner hold | 0 ns | +0.053 ns | top run 12, `make flat-timing-top` |
| Core clock insertion, port through the muxes, both modes | at most 5.1 ns | 3.65 to 3.87 ns | top run 12, `make clock-report-top` |
| Core clock skew across tiles and top | at most 0.7 ns | 0.197 ns | top run 12 |
| rd_clk insertion and skew | 3.0 ns, 0.5 ns | 1.49 to 1.89 ns, 0.399 ns | top run 12 |
| Duty-cycle distortion at tile clock pins | reported | 12 to 22 ps slow, 8 to 16 ps fast | top run 12 |
| Clock-pin slew, typical corner | at most 150 ps | 91.5 ps | top run 12, sign-off |
| Shortest clock phase at any tile clock pin across range switches | at least 3.75 ns | 3.750 ns | mode-switch bench, RTL, mixed and netlist |
| Tile utilization (cells, taps and macros over core) | 53% | 52.9% | tile run 9, `scripts/utilization.py` |
| Channels between tiles | at most 40 um | 40 um | top floorplan |
| Track use of each 40 um cut | about 60% | spine 59.6%, channel A 19.1%, top-region channel 1.1%, channel B 0% | placed top of run 12, `make cut-tracks` |
| Static IR drop, tile | 1.5% | 0.0245% | tile run 7, sign-off |
| Static IR drop, top | 1.5% | 1.02% | top run 12, sign-off |
| Tile cells, planned 14,000 (limit of the specification 28,000) | estimate | 14,772 synthesized, 18,322 final | tile run 9 |
| Top cells, planned 9,000 (limit of the specification 18,000) | estimate | 13,597 synthesized, 17,395 placed | top run 12 |

K is 4: the tile came to 9,386 cells at K = 2, 12,263 at K = 3 and 15,129 at K = 4 at its first synthesis, and K = 4
is nearest the 14,000-cell estimate. The tile outline is 1238.88 x 907.20 um and the die 3923.64 x 1961.82 um, with the
notch at the upper right (0.35 W by 0.45 H). Power on the workload at the typical corner is 23.0 mW for a tile (tile run
9) and 122.5 mW for the whole block (top run 12, each tile counted by its own run).

## What is closed and what is open

Closed: the specification, the reference model and its tests, the RTL of both levels (frozen at `38bbfc6`), the
testbench (12 runs, coverage 99.4% of lines and 97.4% of branches at the top and 100% at the tile, mutants 28 of 30 and
20 of 20 at both levels), the gate-level runs from three random starts and all ones at both levels, the mode-switch
simulation, the power-up scan shift and the four-state run at the RTL, mixed and netlist levels, the scan shift
simulation of the tile's chains, flat timing in every mode and corner, the track use of every cut, and the whole
sign-off of both levels (SIGNOFF PASS, recorded in `runs/signoff.csv`).

Open: nothing in `signoff/pending`. Both sign-off configurations leave the kit's extra DRC rules out
(`[decks] extra_rules = false`); drc-only runs with them on passed on the layouts of tile run 9 (19 minutes) and top
run 12 (38 minutes), excerpts in `runs/extra_drc_rules.txt`. Not run: the stricter antenna deck that the
place-and-route notes describe for partition edges.

## Using the repository

The checks that every change must pass run with

    make ci

which runs the Python tests, the function sign-off of both levels with mutants, the tile through global placement with
its constraint, macro and supply checks, the equivalence proof and its self-test, the early sign-off of both levels, the
top through global placement and the floorplan check. It ends with a line `N passed, N failed`.

`make gds-tile abstract-tile` and then `make gds-top` build both levels from a clean checkout into `build/`, which is
never committed. `make handoff` gathers, in about 40 s and without running the layout flow, what chip integration needs
for each level in `build/handoff/`: database, DEF, GDS, netlist, LEF, and Liberty and SPEF for each corner, standalone
constraints of each mode, the two added results and a manifest (see the integration notes, Hand-off views).
`make timing-tile`, `make flat-timing-top` and `make clock-report-top` give the routed timing and clock
figures above. The scan, four-state and mode-switch simulations run with `make scan-tile`, `make four-state`,
`make powerup-scan` and `make mode-switch`.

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
- `runs/`: the runs table and the records of the runs that decided something.
