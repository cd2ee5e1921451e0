# Release 1.1 top: functional ECO on the routed release 1.0 top

include = ["signoff/hmg_top.limits.toml", "signoff/hmg_top.timing.toml"]
design = "designs/hmg_top_eco1.json"
patience = 3

# Layout after the ECO
[files]
synth = "build/eco1/synth/hmg_top.v"
def = "build/eco1/hmg_top_eco1.def"
gds = "build/eco1/hmg_top_eco1.gds"

# Hardened tile, the views of tile run 9 that release 1.0 was laid out with
[[macro]]
name = "hmg_tile"
lef = "build/top/tile_views/hmg_tile.lef"
gds = "build/top/tile_views/hmg_tile.gds"
lib = { slow = "build/top/tile_views/hmg_tile_slow.lib", typical = "build/top/tile_views/hmg_tile_typ.lib", fast = "build/top/tile_views/hmg_tile_fast.lib" }

# Leave out the kit's extra DRC rules, as for release 1.0, so make signoff checks them in a drc-only run of its own
[decks]
extra_rules = false

# Memories of the tile and the frame buffer
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan lockup latches at the chain ends
[[allow]]
names = ["scan_lockup_*"]
what = "latch"
reason = "each chain that leaves the top ends in a lockup latch on its last flop's clock, so shift hold at the next partition does not depend on clock skew"

# Enable latches of the glitch-free clock muxes
[[allow]]
names = ["u_clk.u_mux_range.u_en0", "u_clk.u_mux_range.u_en1", "u_clk.u_mux_core_test.u_en0", "u_clk.u_mux_core_test.u_en1", "u_clk.u_mux_rd_test.u_en0", "u_clk.u_mux_rd_test.u_en1"]
what = "latch"
reason = "each side's enable is a latch open while its own clock is low, so the gated clock never sees a shortened phase"

# Range register of each bank, read on rd_clk only while the bank is offered
[[crossing]]
scheme = "qualified"
from = ["u_fb.header_range"]
reason = "written with the rest of the bank's header before the bank is offered and held until the readout releases it; the readout takes it only on a word issue, which needs the offer through its synchronizer"

# Range select into the core domain for the header word
[[crossing]]
scheme = "synchroniser"
from = ["range_sel"]
to = ["u_range_sync.meta"]
reason = "range select from the receiver, taken on the core clock through two flops for the header word's range bit"

# Release 1.0's routed top is the start: pins, their order, the outline, every placed cell and the clock tree stay
[frozen]
start = "build/top/hmg_top_6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_rd._1926_", "u_rd._1929_", "u_rd._1930_", "u_rd._1931_", "u_rd._1932_", "u_rd._1933_", "u_rd._1934_",
          "u_range_sync.meta$_DFF_PN0_", "u_range_sync.q$_DFF_PN0_", "u_dec.frame_range$_DFF_P_",
          "u_fb.number_first[36]$_DFFE_PP_", "u_fb.number_second[36]$_DFFE_PP_", "u_fb.list_range$_DFFE_PP_",
          "u_fb.header_range[0]$_DFFE_PP_", "u_fb.header_range[1]$_DFFE_PP_"]
reason = "release 1.1 is a functional ECO on the signed-off release 1.0 top: the seven readout gates that fed a constant header bit 6 drive nothing after it and are removed, and the eight new registers join the core tree as leaves"

# The ECO's own targets, from its plan (build/eco1/plan/plan.tsv) before the layout is edited: 95 cells to add
# (8 registers, 85 cone cells, 2 buffers that keep two old nets within the fanout limit), 7 to remove, 191 nets whose
# pins change, and no old cell moved or resized. Six cells are allowed for antenna diodes beyond the plan, and 50
# nets for neighbours that the router moves while it routes the changed ones (a first trial of the stage moved 40).
[[goal]]
figure = "cells_added"
max = 101

[[goal]]
figure = "cells_removed"
max = 7

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 241
