# Tile partition sign-off, 150 MHz grade

include = ["signoff/hmg_tile_150mhz.limits.toml", "signoff/hmg_tile_150mhz.timing.toml"]
design = "designs/hmg_tile_150mhz.json"

# Layout of the tile
[files]
synth = "build/150mhz/tile/synth/synth.v"
def = "build/150mhz/tile/final.def"
gds = "build/150mhz/tile/hmg_tile.gds"

# Leave out the kit's extra DRC rules, as a release run of over 10,000 cells does too, so make signoff checks them
# in a drc-only run of its own on the final layout
[decks]
extra_rules = false

# Histogram memories
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Frame buffer memory, used only by the top bench that tests the tile in place
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan lockup latches at the chain ends
[[allow]]
names = ["scan_lockup_*"]
what = "latch"
reason = "each chain ends in a lockup latch on its last flop's clock, so shift hold at the next partition does not depend on clock skew"
