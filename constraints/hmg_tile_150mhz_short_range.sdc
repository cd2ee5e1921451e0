# Tile constraints, 150 MHz grade, short range

set hclk_a_period 6.667
set tile_mode short_range
source [file join [file dirname [info script]] hmg_tile_grade.sdc]
