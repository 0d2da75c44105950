# CLOCK ARRIVALS OF REGISTER GROUPS
# Reads one clock tree or later database at the fast corner with the functional constraints
# and wires estimated from placement, and prints for each group of registers (GROUPS: pairs
# of a name and a pin pattern of their clock pins) the spread of their early clock arrival.
# Fails when a group matches no pin.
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
read_db $::env(ARRIVAL_DB)
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_sdc $::env(ARRIVAL_SDC)

foreach {name pattern} $::env(ARRIVAL_GROUPS) {
  set values {}
  foreach pin [get_pins -quiet -hierarchical $pattern] {
    lappend values [get_property $pin arrival_min_rise]
  }
  set count [llength $values]
  if {$count == 0} {
    puts "Arrival: FAIL $name matches no pin ($pattern)"
    exit 1
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "Arrival: %s, %d clock pins, early arrival at FF mean %.1f ps, least %.1f, 10%% %.1f, median %.1f, 90%% %.1f, most %.1f" \
    $name $count [expr {$sum / $count}] [lindex $values 0] [lindex $values [expr {$count / 10}]] \
    [lindex $values [expr {$count / 2}]] [lindex $values [expr {9 * $count / 10}]] [lindex $values end]]
}
