set start [clock milliseconds]
set platform $::env(FLOW_HOME)/platforms/asap7

proc kit_file {pattern} {
  set found [glob -nocomplain $pattern]
  if {[llength $found] != 1} {
    error "expected exactly one file for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# LIBRARIES
# A view is written from a session with its own corner alone. With the slow corner loaded
# beside the fast one, write_timing_model -corner fast gave the fast view the slow corner's
# minimum periods. handoff-check-bad loads both on purpose, and the first corner is written.
if {[info exists ::env(HANDOFF_CORNERS)]} {
  set corners $::env(HANDOFF_CORNERS)
  set corner [lindex $corners 0]
  define_corners {*}$corners
  foreach loaded $corners {
    set process [dict get {slow SS typical TT fast FF} $loaded]
    foreach vt {LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty -corner $loaded [kit_file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]
      }
      read_liberty -corner $loaded [kit_file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib]
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
      read_liberty -corner $loaded $platform/lib/NLDM/$macro.lib
    }
  }
}

# ROUTED DESIGN
read_db $::env(HANDOFF_ODB)

# ABSTRACT
# Every layer that the block uses, M9 included, is blocked over the whole die. The top
# routes around the block and meets its supply on the M9 pins.
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts [format "Handoff: %s in %.1f s" [file tail $::env(HANDOFF_LEF)] [expr {([clock milliseconds] - $start) / 1000.0}]]
  exit
}

# TIMING
# The parasitics come first, so that the port budgets count from the extracted tree.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
if {[info exists ::env(HANDOFF_DRIVERS)]} {
  set ::sdc_input_drivers $::env(HANDOFF_DRIVERS)
}
read_sdc $::env(HANDOFF_SDC)
puts [format "Handoff: %s at %s, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [file tail $::env(HANDOFF_SDC)] $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]

if {[info exists ::env(HANDOFF_LIB)]} {
  write_timing_model -corner $corner -library_name timpani_pmi_$corner -cell_name timpani_pmi $::env(HANDOFF_LIB)
  set written $::env(HANDOFF_LIB)
}
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)
  set written $::env(HANDOFF_SDC_OUT)
}
puts [format "Handoff: %s in %.1f s" [file tail $written] [expr {([clock milliseconds] - $start) / 1000.0}]]
