# Routed layout for timing

# Read the views of one corner
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Scale the nominal extraction to the corner's capacitance
set spef_file [open $::env(LAYOUT_SPEF)]
set spef_text [read $spef_file]
close $spef_file
regsub {\*C_UNIT 1 PF} $spef_text "*C_UNIT $::env(LAYOUT_CAP_SCALE) PF" spef_text
set scaled_spef [file join $::env(LAYOUT_OUT) "$::env(LAYOUT_CORNER).spef"]
set spef_file [open $scaled_spef w]
puts -nonewline $spef_file $spef_text
close $spef_file
unset spef_text
read_spef $scaled_spef

# Constrain the mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
puts "Loaded $::env(LAYOUT_DEF) in mode $::env(LAYOUT_MODE) at corner $::env(LAYOUT_CORNER)"
