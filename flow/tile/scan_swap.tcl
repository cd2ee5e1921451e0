# Scan flop swap

set block [ord::get_db_block]
set scan_masters [dict create \
  sg13g2_dfrbpq_1 [[ord::get_db] findMaster sg13g2_sdfrbpq_1] \
  sg13g2_dfrbpq_2 [[ord::get_db] findMaster sg13g2_sdfrbpq_2]]

# Find the shift enable
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net == "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable_net
}

# Swap every functional flop but synchronizers and clock mux registers
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_masters $master_name]} {
    continue
  }
  if {[regexp {u_sync|reset_sync|u_clk\W|gfmux} $name]} {
    continue
  }

  # Rebuild the flop as its scan twin, since the extra pins stop an in-place swap
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [dict get $scan_masters $master_name] $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable_net
  incr swapped
}
puts "Scan swap: $swapped flops now scan flops"

# Report flops left unswapped
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfrbp} $master_name]} {
    puts "Scan swap: [$inst getName] ($master_name) stays out of the chains"
  }
}
