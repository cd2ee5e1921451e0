# Abstract of a final database

read_db $::env(LAYOUT_ODB)

# Block every layer that the layout uses over the whole box, the notch included
write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_LEF)
puts "Wrote $::env(LAYOUT_LEF)"
