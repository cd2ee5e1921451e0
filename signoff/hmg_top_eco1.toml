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

# Range select into the core domain for the header word
[[crossing]]
scheme = "synchroniser"
from = ["range_sel"]
to = ["u_range_sync.meta"]
reason = "range select from the receiver, taken on the core clock through two flops for the header word's range bit"
