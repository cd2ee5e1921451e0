# Top stage to DEF

read_db $::env(TOP_ODB)
write_def $::env(TOP_DEF)
puts "Wrote $::env(TOP_DEF)"
