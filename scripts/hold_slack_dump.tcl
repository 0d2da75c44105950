# HOLD SLACK OF EVERY END AT ONE STAGE
# Reads one database at the fast corner in one mode's sign-off constraints and writes the
# hold slack of every end under DUMP_LIMIT_PS (default 40) as "pin<TAB>slack_ps", for the
# repair margin's measurement (scripts/hold_margin.py). DUMP_WIRES says which wires:
#   global     routes the design globally again, as the flow's global-route stage does, and
#              estimates from those routes (the parasitics that the stage's hold repair saw)
#   placement  estimates from placement
#   a path     reads that SPEF, as extracted after detailed routing
# Fails when no end is written.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_*.lib] 0]
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DUMP_DB)
set ::clock_tree_built 1
read_sdc $::env(DUMP_SDC)
set wires $::env(DUMP_WIRES)
if {$wires eq "global"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  # the flow's layers (flow/config.mk) and the platform's adjustment
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -clock M4-M7
  set_routing_layers -signal M2-M7
  global_route
  estimate_parasitics -global_routing
} elseif {$wires eq "placement"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $wires
}
set limit [expr {[info exists ::env(DUMP_LIMIT_PS)] ? $::env(DUMP_LIMIT_PS) : 40}]
set out [open $::env(DUMP_OUT) w]
set count 0
foreach end [find_timing_paths -path_delay min -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_full_name [$end pin]]
  puts $out [format "%s\t%.3f" [string map {\\ {}} $pin] [expr {[$end slack] * 1e12}]]
  incr count
}
close $out
if {$count == 0} {
  puts "Dump: FAIL no end under $limit ps"
  exit 1
}
puts [format "Dump: %d ends under %s ps, worst hold slack %.2f ps, wires %s" $count $limit [worst_slack -min] $wires]
