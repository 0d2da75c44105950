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

# The input paths' hold slack counts from the port budgets' reference register, as the top sees
# it. The view's hold constraints count from the clock port and so carry the insertion delay.
set input_hold [lindex [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -sort_by_slack] 0]
puts [format "Handoff: worst input hold slack %.1f ps at %s" \
  [sta::time_sta_ui [$input_hold slack]] [get_full_name [get_property $input_hold startpoint]]]

# REFERENCE REGISTERS
# Each clock's reference pin is read back from the input delays as written, because the
# budget helper records its choice only where OpenSTA's own delay commands are present, which
# is not the case here. The early rise arrival at that pin is where a minimum input delay of 0
# counts from, so check_handoff.py subtracts it from the view's hold constraints.
if {[info exists ::env(HANDOFF_REF)]} {
  set budgets [file tempfile budget_file]
  close $budgets
  write_sdc -digits 4 $budget_file
  set stream [open $budget_file]
  set references {}
  foreach line [split [read $stream] \n] {
    if {![string match {set_input_delay *} $line] || [string first " -min " $line] < 0} continue
    if {![regexp {\-clock \[get_clocks (?:\{([^\}]*)\}|([^\s\]]+))\]} $line -> braced bare]} {
      error "no clock in the input delay: $line"
    }
    set clock $braced$bare
    if {[regexp {\-reference_pin \[get_pins (?:\{([^\}]*)\}|([^\s\]]+))\]} $line -> braced bare]} {
      dict set references $clock $braced$bare 1
    } else {
      dict set references $clock - 1
    }
  }
  close $stream
  file delete $budget_file

  set lines {}
  set arrivals {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set pins [expr {[dict exists $references $clock] ? [dict keys [dict get $references $clock]] : {-}}]
    if {[llength $pins] != 1} {
      error "$clock: the input delays count from more than one point: $pins"
    }
    set pin [lindex $pins 0]
    if {$pin eq "-"} {
      puts "Handoff: $clock has no reference pin, so its inputs count from the clock port"
      lappend lines [format "%s - 0.00" $clock]
      lappend arrivals "$clock -"
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f early] != 1} {
      error "$clock: no early rise arrival at $pin"
    }
    set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    lappend lines [format "%s %s %.2f" $clock $pin [expr {$early - $rise}]]
    lappend arrivals [format "%s %.2f ps" $clock [expr {$early - $rise}]]
  }
  set stream [open $::env(HANDOFF_REF) w]
  puts $stream "# clock, reference register clock pin, early rise arrival (ps)"
  puts $stream [join $lines \n]
  close $stream
  puts "Handoff: reference arrivals [join $arrivals {, }]"
}

if {[info exists ::env(HANDOFF_LIB)]} {
  set library [file rootname [file tail $::env(HANDOFF_LIB)]]
  write_timing_model -corner $corner -library_name $library -cell_name timpani_pmi $::env(HANDOFF_LIB)
  set written $::env(HANDOFF_LIB)
}
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)
  set written $::env(HANDOFF_SDC_OUT)
}
puts [format "Handoff: %s in %.1f s" [file tail $written] [expr {([clock milliseconds] - $start) / 1000.0}]]
