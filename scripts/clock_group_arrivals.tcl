# CLOCK ARRIVALS OF REGISTER GROUPS
# Reads one clock tree or later database at the fast corner with the functional constraints
# and wires estimated from placement, and prints for each group of registers (GROUPS: pairs
# of a name and a pin pattern of their clock pins) the spread of their early clock arrival,
# the mean late arrival, and the mean derate spread (late less early) at the pins, which is
# the pessimism that a check between two such pins would carry above them. For the Gram
# register's gates it also writes, per broadcast group, the clock net that drives its gate
# and those of its eight shadow gates (ARRIVAL_GATES_TSV, if set). Fails when a group matches
# no pin, or a gate has no driven clock pin.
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
  set late_sum 0.0
  set spread_sum 0.0
  foreach pin [get_pins -quiet -hierarchical $pattern] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend values $early
    set late_sum [expr {$late_sum + $late}]
    set spread_sum [expr {$spread_sum + $late - $early}]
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
  puts [format "Arrival: %s, %d clock pins, early arrival at FF mean %.1f ps, least %.1f, 10%% %.1f, median %.1f, 90%% %.1f, most %.1f; late mean %.1f, late less early mean %.1f" \
    $name $count [expr {$sum / $count}] [lindex $values 0] [lindex $values [expr {$count / 10}]] \
    [lindex $values [expr {$count / 2}]] [lindex $values [expr {9 * $count / 10}]] [lindex $values end] \
    [expr {$late_sum / $count}] [expr {$spread_sum / $count}]]
}

# GRAM GATES AND THEIR DRIVERS
# Broadcast group n loads shadow terms 8n to 8n+7 (rtl/gram_reg.sv). A check between the two
# sides takes back the pessimism down to the last clock net that both gates hang from.
if {[info exists ::env(ARRIVAL_GATES_TSV)]} {
  foreach pin [get_pins -quiet -hierarchical u_gram_reg.gen_*u_clock_gate.u_icg/CLK] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[regexp {^u_gram_reg\.(gen_(shadow|broadcast)\[\d+\])\.u_clock_gate\.u_icg/CLK$} $name -> term]} {
      set ::gate_pins($term) $pin
    }
  }
  proc gate_clock_pin {name} {
    if {![info exists ::gate_pins($name)]} {
      puts "Arrival: FAIL no clock pin on the gate of $name"
      exit 1
    }
    return $::gate_pins($name)
  }
  proc driver_chain {pin} {
    set chain {}
    set net [get_nets -of_objects $pin]
    while {[llength $net] == 1} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set inst [get_cells -of_objects $driver]
      lappend chain [get_full_name $net]
      set input [get_pins -quiet -of_objects $inst -filter "direction == input"]
      if {[llength $input] != 1} {
        break
      }
      set net [get_nets -quiet -of_objects $input]
    }
    return $chain
  }
  set out [open $::env(ARRIVAL_GATES_TSV) w]
  puts $out "group\tgate\tearly_ps\tlate_ps\tnet\tshared_levels_with_broadcast\tshared_late_less_early_ps"
  set shared_sum 0.0
  set above_sum 0.0
  set pairs 0
  for {set n 0} {$n < 24} {incr n} {
    set bpin [gate_clock_pin "gen_broadcast\[$n\]"]
    set bchain [driver_chain $bpin]
    puts $out [format "%d\tbroadcast\t%.2f\t%.2f\t%s\t-\t-" $n [get_property $bpin arrival_min_rise] \
      [get_property $bpin arrival_max_rise] [lindex $bchain 0]]
    for {set k [expr {8 * $n}]} {$k < 8 * $n + 8} {incr k} {
      set spin [gate_clock_pin "gen_shadow\[$k\]"]
      set schain [driver_chain $spin]
      # the nets from the root down that both chains hold
      set shared 0
      set common ""
      foreach net [lreverse $schain] {
        if {$net in $bchain} {
          incr shared
          set common $net
        }
      }
      set common_spread 0.0
      if {$common ne ""} {
        set common_pin [get_pins -of_objects [get_nets $common] -filter "direction == output"]
        set common_spread [expr {[get_property $common_pin arrival_max_rise] - [get_property $common_pin arrival_min_rise]}]
      }
      set early [get_property $spin arrival_min_rise]
      set late [get_property $spin arrival_max_rise]
      puts $out [format "%d\tshadow %d\t%.2f\t%.2f\t%s\t%d\t%.2f" $n $k $early $late [lindex $schain 0] $shared $common_spread]
      # derate between the shared point and the two gates: shadow early, broadcast late
      set above [expr {[get_property $bpin arrival_max_rise] - $early - $common_spread}]
      set shared_sum [expr {$shared_sum + $common_spread}]
      set above_sum [expr {$above_sum + $above}]
      incr pairs
    }
  }
  close $out
  puts [format "Arrival: gram gate pairs %d, pessimism taken back at the shared point mean %.1f ps, broadcast gate late less shadow gate early beyond it mean %.1f ps" \
    $pairs [expr {$shared_sum / $pairs}] [expr {$above_sum / $pairs}]]
}
