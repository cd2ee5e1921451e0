set "::so::activity(clk)" {4e+08 0.5}
set "::so::activity(clkbuf_0_clk.A)" {4e+08 0.5}
set "::so::activity(clkbuf_0_clk.X)" {4e+08 0.5}
set "::so::activity(clkbuf_1_0.A)" {4e+08 0.5}
set "::so::activity(clkbuf_1_0.X)" {4e+08 0.5}
set "::so::activity(u_ingress.gate.CLK)" {4e+08 0.5}
set "::so::activity(u_ingress.gate.GATE)" {2e+06 0.01}
set "::so::activity(u_ingress.gate.GCLK)" {1e+06 0.002}
set "::so::activity(u_ingress.lane\$_DFF_P_.CLK)" {1e+06 0.002}
set "::so::activity(u_ingress.lane\$_DFF_P_.D)" {2000 0.5}
set "::so::activity(u_ingress.lane\$_DFF_P_.Q)" {1000 0.5}
set "::so::activity(u_hist0.count\$_DFF_P_.CLK)" {4e+08 0.5}
set "::so::activity(u_hist0.count\$_DFF_P_.D)" {1e+08 0.5}
set "::so::activity(u_hist0.count\$_DFF_P_.Q)" {1e+08 0.5}
set "::so::activity(u_hist0.u_ram.u_macro.CLK)" {4e+08 0.5}
set "::so::activity(u_debug.flag\$_DFF_P_.CLK)" {4e+08 0.5}
set "::so::activity(u_debug.flag\$_DFF_P_.Q)" {5e+06 0.5}
set "::so::activity(spare_g000_dff_1_0.CLK)" {4e+08 0.5}
set "::so::activity(spare_g000_dff_1_0.Q)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] set_pin_activity [get_ports *] set_port_activity] {
    foreach object $objects {
        set name [get_full_name $object]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
