# Top constraints, 150 MHz grade, scan shift

set hclk_a_period 6.667
set top_mode scan_shift
source [file join [file dirname [info script]] hmg_top_grade.sdc]
