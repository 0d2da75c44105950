# CLOCK TREE STATE
# The flow sets this to 1 once the tree is built, and sign-off reads the constraints with it set.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# PERIODS
# In shift the tester drives core_clk and ahb_clk in phase from one clock.
if {$::sdc_mode eq "shift"} {
  set core_period 5000.0
  set ahb_period 5000.0
} else {
  set core_period 680.0
  set ahb_period 2500.0
}
set tck_period 20000.0

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# AHB CLOCK
create_clock -name ahb_clk -period $ahb_period [get_ports ahb_clk]
set_clock_uncertainty -setup [expr {0.03 * $ahb_period}] [get_clocks ahb_clk]
set_clock_uncertainty -hold 8.0 [get_clocks ahb_clk]

# TAP CLOCK
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup [expr {0.03 * $tck_period}] [get_clocks tck]
set_clock_uncertainty -hold 8.0 [get_clocks tck]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]

# REPORT BUFFER READ CLOCK
# The glitch-free mux in the report buffer passes each clock through an AND with an enable
# flop of its own (ahb_enable, core_enable). A mode holds the enable of the branch that it
# leaves unused at 0, which the flop's QN output shows as 1.
proc read_clock_enable {branch} {
  return [get_pins -of_objects [get_cells u_report_buf*clock_mux*${branch}_enable*] -filter "direction == output"]
}
