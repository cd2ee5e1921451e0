# Antenna diodes at the tile edges

# The top's antenna check sees only the tile's abstract of what lies behind each pin, so protect
# every net across a tile edge at the top's own end with a diode.
set block [ord::get_db_block]
set ::tile_diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::tile_diodes 0

proc ::tile_diode {net x y group} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block $::tile_diode_master "tile_antenna_$::tile_diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  if {$group != "NULL"} {
    $group addInst $diode
  }
  incr ::tile_diodes
}

# Protect every signal pin of each tile
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "hmg_tile"} {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      ::tile_diode $net $x $y NULL
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [[$inst getMaster] getName] ne "hmg_tile"} {
        lassign [$inst getLocation] x y
        ::tile_diode $net $x $y [$inst getGroup]
      }
    }
  }
}
puts "Tile antennas: $::tile_diodes diodes"

# Connect and legalize them
global_connect
detailed_placement
check_placement -verbose
