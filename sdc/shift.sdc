set ::sdc_mode shift
set sdc_dir [file dirname [file normalize [info script]]]
source [file join $sdc_dir clocks.tcl]

# CASE ANALYSIS
# Scan shift: test logic on.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The report buffer read clock stays on ahb_clk, so the core_clk branch of its clock mux is held off.
set_case_analysis 1 [read_clock_enable core]

source [file join $sdc_dir ports.tcl]
source [file join $sdc_dir crossings.tcl]
