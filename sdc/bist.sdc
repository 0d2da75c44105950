set ::sdc_mode bist
set sdc_dir [file dirname [file normalize [info script]]]
source [file join $sdc_dir clocks.tcl]

# CASE ANALYSIS
# Memory BIST runs in functional configuration: test logic off.
set_case_analysis 0 [get_ports test_mode]
# Memory BIST: scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Memory BIST reads the report buffer on core_clk, so the ahb_clk branch of its clock mux is held off.
set_case_analysis 1 [read_clock_enable ahb]

source [file join $sdc_dir ports.tcl]
source [file join $sdc_dir crossings.tcl]
