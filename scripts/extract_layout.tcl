# Parasitics of a routed layout

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Extract with the kit's nominal rules, which the timing sessions scale per corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(LAYOUT_SPEF)
puts "Wrote $::env(LAYOUT_SPEF)"
