set ::sdc_mode flow
set sdc_dir [file dirname [file normalize [info script]]]
source [file join $sdc_dir clocks.tcl]

# CASE ANALYSIS
# Layout times the functional clocks with scan_en and test_mode left free, so that shift paths
# get hold repair too. Each sign-off mode then holds them by case analysis.
# The report buffer is read on ahb_clk, so the core_clk branch of its clock mux is held off.
set_case_analysis 1 [read_clock_enable core]

source [file join $sdc_dir ports.tcl]
source [file join $sdc_dir crossings.tcl]
