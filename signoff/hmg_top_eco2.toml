# Release 1.2 top: functional ECO on the routed release 1.1 top

include = ["signoff/hmg_top.limits.toml", "signoff/hmg_top.timing.toml"]
design = "designs/hmg_top_eco2.json"
patience = 3

# Layout after the ECO
[files]
synth = "build/eco2/synth/hmg_top.v"
def = "build/eco2/hmg_top_eco2.def"
gds = "build/eco2/hmg_top_eco2.gds"

# Hardened tile, the views of tile run 9 that releases 1.0 and 1.1 were laid out with
[[macro]]
name = "hmg_tile"
lef = "build/top/tile_views/hmg_tile.lef"
gds = "build/top/tile_views/hmg_tile.gds"
lib = { slow = "build/top/tile_views/hmg_tile_slow.lib", typical = "build/top/tile_views/hmg_tile_typ.lib", fast = "build/top/tile_views/hmg_tile_fast.lib" }

# Leave out the kit's extra DRC rules, as for the earlier releases, so make signoff checks them in a drc-only run of its own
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

# Release 1.1's routed top is the start: pins, their order, the outline, every placed cell and the clock tree stay
[frozen]
start = "build/eco1/hmg_top_eco1.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_dec.busy_count[0]$_DFFE_PN0P_", "u_dec.busy_count[0]$_DFFE_PN1P_"]
reason = "release 1.2 resets the decoder's busy counter to 273, so bit 0 of the count resets to 1, and synthesis names that register by its reset value: the flop keeps its cell, place, clock leaf and scan chain position under the new name, with an inverter at its data input and one at its output"

# The ECO's own targets, from its plan (build/eco2/plan/plan.tsv) before the layout is edited: the swapped register
# under its new name and its two inverters to add, its old name to remove, 4 nets whose pins change, and no old cell
# moved or resized. Two cells are allowed for antenna diodes beyond the plan, and 20 nets for neighbours that the
# router moves while it routes the changed ones.
[[goal]]
figure = "cells_added"
max = 5

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24
