# DRIVERS AND LOADS
# The block's timing views are written with ::sdc_input_drivers at 0, because the view writer
# adds the driving cell's delay to every arc, the clock ports' too.
if {![info exists ::sdc_input_drivers] || $::sdc_input_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]
set_load 4.0 [all_inputs]

# BUDGETS
# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ahb_edge [at_mean_arrival ahb_clk]
set tck_edge [at_mean_arrival tck]

# In shift every functional and scan port has half the shift period.
if {$::sdc_mode eq "shift"} {
  set west_budget [expr {$core_period / 2}]
  set east_budget [expr {$core_period / 2}]
  set ahb_budget [expr {$ahb_period / 2}]
  set scan_budget [expr {$core_period / 2}]
} else {
  set west_budget 272.0
  set east_budget 340.0
  set ahb_budget 1100.0
  set scan_budget [expr {$core_period / 2}]
}

# WEST: COVARIANCE STREAM
set west_inputs [get_ports {cov_valid cov_data* cov_last}]
set_input_delay {*}$core_edge -max $west_budget $west_inputs
set_input_delay {*}$core_edge -min 0.0 $west_inputs
set_output_delay {*}$core_edge -max $west_budget [get_ports cov_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports cov_ready]

# EAST: REPORT STREAM
set east_outputs [get_ports {rpt_valid rpt_data* rpt_last}]
set_input_delay {*}$core_edge -max $east_budget [get_ports rpt_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core_edge -max $east_budget $east_outputs
set_output_delay {*}$core_edge -min 0.0 $east_outputs

# SOUTH: AHB-LITE SLAVE
# ahb_rst_n is released synchronously to ahb_clk, so it is timed like the bus.
set ahb_inputs [get_ports {ahb_rst_n ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$ahb_edge -max $ahb_budget $ahb_inputs
set_input_delay {*}$ahb_edge -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_edge -max $ahb_budget $ahb_outputs
set_output_delay {*}$ahb_edge -min 0.0 $ahb_outputs

# SOUTH: TAP
set_input_delay {*}$tck_edge -max [expr {$tck_period / 2}] [get_ports {tms tdi}]
set_input_delay {*}$tck_edge -min 0.0 [get_ports {tms tdi}]

# tdo and tdo_en change on the falling edge of tck, so their budget counts from that edge.
set_output_delay {*}$tck_edge -clock_fall -max [expr {$tck_period / 2}] [get_ports {tdo tdo_en}]
set_output_delay {*}$tck_edge -clock_fall -min 0.0 [get_ports {tdo tdo_en}]

# SOUTH: SCAN
# Scan ports have a budget in shift alone. Layout also times scan_in and scan_out, at half a
# core_clk period, so that the chain ends get hold repair; it leaves scan_en free and without a
# budget. In the other modes scan_en holds the scan inputs off and scan_out is held low.
if {$::sdc_mode in {shift flow}} {
  set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_in*]
  set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
  set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
  set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]
} else {
  # Outside shift scan_in reaches only scan inputs that scan_en holds off, so it is bounded
  # like an asynchronous input in place of a budget.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
  # Asynchronous input outside shift: no hold check.
  set_false_path -hold -from [get_ports scan_in*]
}
if {$::sdc_mode eq "shift"} {
  set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
}
