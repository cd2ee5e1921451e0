# Top scan flop swap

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

# Leave out the clock muxes' registers and every synchronizer's first stage
set unscanned {^u_clk\.u_mux_|\.meta\$|_rst_sync\.stage1\$}

# Swap the other flops
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_masters $master_name]} {
    continue
  }
  if {[regexp $unscanned $name]} {
    puts "Scan swap: $name ($master_name) stays out of the chains"
    incr kept
    continue
  }

  # Rebuild the flop as its scan twin in its own placement region, since the extra pins stop an in-place swap
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [dict get $scan_masters $master_name] $name]
  if {$group != "NULL"} {
    $group addInst $inst
  }
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable_net
  incr swapped
}
puts "Scan swap: $swapped flops now scan flops, $kept left out"
