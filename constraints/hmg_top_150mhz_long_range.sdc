# Top constraints, 150 MHz grade, long range

set hclk_a_period 6.667
set top_mode long_range
source [file join [file dirname [info script]] hmg_top_grade.sdc]
