# MINIMUM PERIOD TRACE
# Traces the core_clk minimum_period of one timing view back to what sets it. The session
# loads the layout as tools/handoff.tcl does for that view (same corner, SDC, parasitics, no
# input drivers), then writes the timing model twice into TRACE_DIR: once as the view is
# written, and once with the inferred clock gating check of the report buffer's read clock
# mux turned off in this session only. The views that make handoff writes are not touched:
# the session's flat SDC, which tools/handoff.tcl writes last, goes into TRACE_DIR as well.
# It prints the path-based least period, the worst core_clk checks by edge pair, the gating
# check's slack and both models' minimum periods, and fails if any of them can't be read.
source [file join [file dirname [info script]] handoff.tcl]

proc trace_fail {message} {
  puts "Trace: FAIL $message"
  exit 1
}

proc model_min_period {tag} {
  set file [file join $::env(TRACE_DIR) trace_$tag.lib]
  write_timing_model -corner $::corner -library_name trace_$tag -cell_name timpani_pmi $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {related_pin : "core_clk";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\)} \
          $text -> period]} {
    trace_fail "no core_clk minimum_period in $file"
  }
  return $period
}

set clock [get_clocks core_clk]
set period [get_property $clock period]
set paths [sta::time_sta_ui [sta::find_clk_min_period $clock 0]]
puts [format "Trace: core_clk period %.2f ps, least period from register paths of one edge %.2f ps" $period $paths]

foreach {from to} {rise rise fall fall rise fall fall rise} {
  set path [lindex [find_timing_paths -path_delay max -${from}_from $clock -${to}_to $clock -sort_by_slack] 0]
  if {$path eq ""} {
    puts "Trace: core_clk $from to $to: no path"
    continue
  }
  puts [format "Trace: core_clk %s to %s: worst setup slack %.2f ps at %s" $from $to \
    [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path endpoint]]]
}

# The read clock mux of the report buffer gates each clock with an AND gate whose enable comes
# from a register on the falling edge of that clock. The gate is found from that register.
set enable [get_cells -quiet u_report_buf*clock_mux*core_enable*]
if {[llength $enable] != 1} {
  trace_fail "expected one core_clk enable register of the read clock mux, found [llength $enable]"
}
set check [lindex [find_timing_paths -path_delay max -from $enable -sort_by_slack] 0]
if {$check eq ""} {
  trace_fail "no timed path from [get_full_name $enable]"
}
set gate_pin [get_property $check endpoint]
set gate [get_cells -of_objects $gate_pin]
puts [format "Trace: gating check at %s (%s) from %s: setup slack %.2f ps" [get_full_name $gate_pin] \
  [get_property $gate ref_name] [get_full_name $enable] [sta::time_sta_ui [$check slack]]]

set as_written [model_min_period written]
set_disable_inferred_clock_gating $gate
set without [model_min_period without_gating_check]
puts [format "Trace: model minimum_period of core_clk %.2f ps as written, %.2f ps without the gating check at %s" \
  $as_written $without [get_full_name $gate]]
puts "Trace: done"
