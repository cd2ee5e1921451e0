# Top level sign-off

include = ["signoff/hmg_top.limits.toml", "signoff/hmg_top.timing.toml"]
design = "designs/hmg_top.json"
patience = 3

# Layout of the top
[files]
synth = "build/top/synth/hmg_top.v"
def = "build/top/hmg_top_6_final.def"
gds = "build/top/hmg_top.gds"

# Hardened tile, with the views that the top was laid out with
[[macro]]
name = "hmg_tile"
lef = "build/top/tile_views/hmg_tile.lef"
gds = "build/top/tile_views/hmg_tile.gds"
lib = { slow = "build/top/tile_views/hmg_tile_slow.lib", typical = "build/top/tile_views/hmg_tile_typ.lib", fast = "build/top/tile_views/hmg_tile_fast.lib" }

# Leave out the kit's extra DRC rules, as a release run of over 10,000 cells does too, so make signoff checks them
# in a drc-only run of its own on the final layout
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
