# Port budgets on the built tree

# Buffer the clock ports that drive only the muxes' few registers, since the tree builder leaves them bare
foreach port {hclk_a hclk_b rd_clk scan_clk} {
  set net [[ord::get_db_block] findNet $port]
  set loads [$net getITerms]
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match "sg13g2_buf_*" [$first getName]]} {
    continue
  }
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name clk_port_buffer_$port -net_name clk_port_$port
  puts "Post tree: buffered the clock port $port"
}

# Buffer the frame-buffer banks' pins
source [file join [file dirname [info script]] bank_pins.tcl]

# Buffer every port that meets logic directly: the flow's port buffering leaves out ports under case analysis,
# such as scan_mode and the scan outputs that it gates, and the scan ports that stitching joined after it
proc buffer_bare_ports {prefix} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ni {INPUT OUTPUT} || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![string match "sg13g2_buf_*" [$master getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      set name [string map {[ _ ] {}} [$bterm getName]]
      insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell sg13g2_buf_4 \
        -buffer_name ${prefix}port_buffer_$name -net_name ${prefix}port_$name
      if {$prefix ne ""} {
        set_dont_touch [get_cells ${prefix}port_buffer_$name]
      }
      puts "Post tree: buffered the [string tolower [$bterm getIoType]] port [$bterm getName]"
    }
  }
}
buffer_bare_ports ""

# Keep the port buffers through timing repair, which otherwise removes one where a shorter path helps setup
set port_buffers [get_cells -quiet {port_buffer_* clk_port_buffer_*}]
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
}

# Read the constraints again, so that port delays count from the tree's mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold against the new budgets
repair_timing_helper

# Buffer again any port that repair rebuffered onto logic, where the grade's settings ask for it. Releases 1.0 to 1.2
# leave this out, so that their top rebuilds as released.
if {[info exists ::env(TOP_REBUFFER_PORTS)] && $::env(TOP_REBUFFER_PORTS)} {
  buffer_bare_ports repair_
}

# Legalize the repair buffers
detailed_placement
check_placement -verbose
