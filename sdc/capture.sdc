set ::sdc_mode capture
set sdc_dir [file dirname [file normalize [info script]]]
source [file join $sdc_dir clocks.tcl]

# CASE ANALYSIS
# At-speed capture: test logic on.
set_case_analysis 1 [get_ports test_mode]
# At-speed capture: scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# The report buffer read clock stays on ahb_clk, so the core_clk branch of its clock mux is held off.
set_case_analysis 1 [read_clock_enable core]

source [file join $sdc_dir ports.tcl]
source [file join $sdc_dir crossings.tcl]
