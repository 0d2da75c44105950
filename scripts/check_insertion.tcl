# SETTINGS
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set corner $::env(CORNER)
set clock_name [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "core_clk"}]

# Only core_clk has a cap. Another clock is measured without a limit unless LIMIT_PS is given.
if {[info exists ::env(LIMIT_PS)]} {
  set limit_ps $::env(LIMIT_PS)
} elseif {$clock_name eq "core_clk"} {
  set limit_ps 380.0
} else {
  set limit_ps ""
}
set macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

# LIBRARIES
set stem [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${stem}_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${stem}_nldm_*.lib] 0]
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
read_verilog $::env(NETLIST)
link_design timpani_pmi
set ::clock_tree_built 1
read_sdc sdc/$mode.sdc
read_spef $::env(SPEF)

# Insertion delay is a nominal figure, so the on-chip variation derates come off.
unset_timing_derate

# CLOCK PINS
# Every register, latch and macro clock pin that the clock alone reaches in this mode. A pin
# that another clock reaches too (behind the report buffer's clock mux) is counted apart,
# because its arrival would be the later clock's.
set all_sinks [concat [all_registers -clock_pins] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name =~ *clk"]]
set sinks {}
set shared 0
foreach pin $all_sinks {
  set names [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if {$names eq $clock_name} {
    lappend sinks $pin
  } elseif {$clock_name in $names} {
    incr shared
  }
}
set period [get_property [get_clocks $clock_name] period]

# INSERTION DELAY
# The latest clock arrival at each edge of each sink, from the clock port with propagated clocks,
# less the time of the clock edge that it comes from (half a period for a falling edge). Only
# clock paths count, because data reaches some clock pins too: the report buffer's clock mux
# passes its enable, launched on the falling edge, into the read clock.
proc latency {pin edge} {
  global clock_name period
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name source] || $name ne $clock_name} {
      continue
    }
    set time [expr {[sta::time_sta_ui [$path arrival]] - ($source eq "v" ? $period / 2 : 0.0)}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Arrivals are found on demand, so a report fills them in first.
report_worst_slack -max -digits 1
set worst 0.0
set least 1e9
set worst_pin ""
set count 0
foreach pin $sinks {
  set delays [lsearch -all -inline -not [list [latency $pin rise] [latency $pin fall]] ""]
  if {![llength $delays]} {
    continue
  }
  set delay [tcl::mathfunc::max {*}$delays]
  incr count
  if {$delay > $worst} {
    set worst $delay
    set worst_pin [get_full_name $pin]
  }
  set least [expr {min($least, $delay)}]
}

# REPORT
set measured [format "%s %s: %s insertion delay %.1f to %.1f ps over %d sinks (%d shared with other clocks)" \
  $mode $corner $clock_name $least $worst $count $shared]
if {$limit_ps eq ""} {
  set verdict [expr {$count > 0 ? "pass" : "FAIL"}]
  set line [format "%s, no limit, %s (%s)" $measured $verdict $worst_pin]
} else {
  set verdict [expr {$count > 0 && $worst <= $limit_ps ? "pass" : "FAIL"}]
  set line [format "%s, limit %.0f ps, %s (%s)" $measured $limit_ps $verdict $worst_pin]
}
puts $line
set report_name [expr {$clock_name eq "core_clk" ? "insertion" : "insertion_$clock_name"}]
set report [open $::env(REPORT_DIR)/${report_name}_${mode}_$corner.txt w]
puts $report $line
close $report
if {$verdict ne "pass"} {
  exit 1
}
