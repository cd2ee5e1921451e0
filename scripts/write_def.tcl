# Stage database to DEF

read_db $::env(TILE_ODB)
write_def $::env(TILE_DEF)
puts "Wrote $::env(TILE_DEF)"
