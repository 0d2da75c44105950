# SETTINGS
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set corner $::env(CORNER)
set limit_ps [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 380.0}]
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
# Every register, latch and macro clock pin that core_clk alone reaches in this mode. A pin
# that another clock reaches too (behind the report buffer's clock mux) is counted apart,
# because its arrival would be the later clock's.
set all_sinks [concat [all_registers -clock_pins] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name =~ *clk"]]
set sinks {}
set shared 0
foreach pin $all_sinks {
  set names [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if {$names eq "core_clk"} {
    lappend sinks $pin
  } elseif {"core_clk" in $names} {
    incr shared
  }
}
set period [get_property [get_clocks core_clk] period]

# INSERTION DELAY
# The arrival of each clock edge at each sink, from the clock port with propagated clocks.
# A falling edge arrives half a period late, which is taken off.
set worst 0.0
set least 1e9
set worst_pin ""
set count 0
foreach pin $sinks {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set delay ""
  if {$rise ne ""} {
    set delay $rise
  }
  if {$fall ne "" && ($delay eq "" || $fall - $period / 2 > $delay)} {
    set delay [expr {$fall - $period / 2}]
  }
  if {$delay eq ""} {
    continue
  }
  incr count
  if {$delay > $worst} {
    set worst $delay
    set worst_pin [get_full_name $pin]
  }
  set least [expr {min($least, $delay)}]
}

set verdict [expr {$count > 0 && $worst <= $limit_ps ? "pass" : "FAIL"}]
set line [format "%s %s: core_clk insertion delay %.1f to %.1f ps over %d sinks (%d shared with other clocks), limit %.0f ps, %s (%s)" \
  $mode $corner $least $worst $count $shared $limit_ps $verdict $worst_pin]
puts $line
set report [open $::env(REPORT_DIR)/insertion_${mode}_$corner.txt w]
puts $report $line
close $report
if {$verdict ne "pass"} {
  exit 1
}
