lassign $argv netlist sdc source_list lanes keep
set report_dir [file dirname $netlist]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# LIBRARIES
# Slow corner, LVT and SLVT. The macros come last because the first file sets the units.
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Layout bars the small and the tapped cells. Scan cells come in by swap after the
# floorplan, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

# SOURCES
set sources {}
foreach line [split [string trim [read [set list_file [open $source_list]]]] \n] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list_file
if {$lanes ne ""} {
  read_rtl -top timpani_pmi -parameter LANES=$lanes {*}$sources
} else {
  read_rtl -top timpani_pmi {*}$sources
}

# REGISTERS
# Every register of the RTL keeps its own flop, stored in its own polarity, so that
# equivalence and the sign-off RTL check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$keep eq "hierarchy"} {
  set_keep_hierarchy -all
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# The RTL instantiates its clock gates; an always-open one goes unless it is held.
set_dont_touch [get_cells -hierarchical * -filter {ref_name =~ ICG*}]

# SYNTHESIS
# Aim at 93% of the period. At the full period the adders were trimmed until the layout
# estimate just met, and the placed timing then came out 70 ps short on the rotators.
set_layout_estimate -figures {aim 0.93}
synthesize -effort high
report_results
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
write_netlist $netlist
