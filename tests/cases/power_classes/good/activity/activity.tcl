set "::so::activity(core_clk)" {2.94118e+09 0.5}
set "::so::activity(core_clk_root.A)" {2.94118e+09 0.5}
set "::so::activity(core_clk_root.Y)" {2.94118e+09 0.5}
set "::so::activity(clkbuf_0_core_clk.A)" {2.94118e+09 0.5}
set "::so::activity(clkbuf_0_core_clk.Y)" {2.94118e+09 0.5}
set "::so::activity(u_gate.u_clock_gate.u_icg.CLK)" {2.94118e+09 0.5}
set "::so::activity(u_gate.u_clock_gate.u_icg.ENA)" {1e+06 0.25}
set "::so::activity(u_gate.u_clock_gate.u_icg.GCLK)" {7.35295e+08 0.125}
set "::so::activity(u_gate.u_clock_gate.u_icg.SE)" {0 0}
set "::so::activity(clkbuf_1_0__f_core_clk.A)" {7.35295e+08 0.125}
set "::so::activity(clkbuf_1_0__f_core_clk.Y)" {7.35295e+08 0.125}
set "::so::activity(u_gate.count\[0\]\$_DFF_P_.CLK)" {2.94118e+09 0.5}
set "::so::activity(u_gate.count\[0\]\$_DFF_P_.D)" {2e+06 0.5}
set "::so::activity(u_gate.count\[0\]\$_DFF_P_.QN)" {2e+06 0.5}
set "::so::activity(u_gate.count\[1\]\$_DFF_P_.CLK)" {7.35295e+08 0.125}
set "::so::activity(u_gate.count\[1\]\$_DFF_P_.D)" {1e+06 0.25}
set "::so::activity(u_gate.count\[1\]\$_DFF_P_.QN)" {1e+06 0.5}
set "::so::activity(u_gate.count\[2\]\$_DFF_P_.CLK)" {7.35295e+08 0.125}
set "::so::activity(u_gate.count\[2\]\$_DFF_P_.D)" {1e+06 0.5}
set "::so::activity(u_gate.count\[2\]\$_DFF_P_.QN)" {2e+06 0.5}
set "::so::activity(rebuffer1.A)" {2e+06 0.5}
set "::so::activity(rebuffer1.Y)" {2e+06 0.5}
set "::so::activity(_001_.A)" {2e+06 0.5}
set "::so::activity(_001_.B)" {1e+06 0.5}
set "::so::activity(_001_.CI)" {2e+06 0.5}
set "::so::activity(_001_.CON)" {1e+06 0.25}
set "::so::activity(_001_.SN)" {1e+06 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
