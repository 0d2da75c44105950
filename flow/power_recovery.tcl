# POWER RECOVERY
# On global routes, after setup and hold repair, SLVT cells are moved to their LVT twins,
# and XOR2 and XNOR2 cells to the xp5 size where POWER_RECOVERY_XOR is 1, wherever every path
# through the cell keeps POWER_RECOVERY_MARGIN (ps) of setup slack. The margin covers the
# routed wires and the ECO. An LVT twin has the same footprint and pins, and about 20 to 45%
# less internal energy (INVx1 0.21 against 0.30 fJ a transition at TT); XOR2xp5 has 0.15
# against XOR2x2's 0.39 fJ at about the same input load. Cells are taken in order of slack,
# in batches, and each batch is timed again; a cell whose paths fall under the margin goes
# back to its old master.
set recovery_margin $::env(POWER_RECOVERY_MARGIN)
set recovery_guard 5.0   ;# ps over the margin that a candidate must have before its move
set ::recovery_slew_limit 200.0   ;# ps at the cell's outputs, against the library's 320
set recovery_batch 800
set ::recovery_xor [expr {[info exists ::env(POWER_RECOVERY_XOR)] && $::env(POWER_RECOVERY_XOR)}]

proc recovery_twin {master} {
  if {[regexp {^(XOR2|XNOR2)x[12]_ASAP7_75t_S?L$} $master -> kind] && $::recovery_xor} {
    return ${kind}xp5_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> stem]} {
    return ${stem}_ASAP7_75t_L
  }
  return ""
}

# A moved cell also goes back where its output edge is slower than ::recovery_slew_limit:
# without this, five flop inputs behind XOR2xp5 and LVT drivers on long wires came to 409 ps
# at SS in sign-off, over the library's 320 ps.
proc cell_output_slew {cell} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc move_holds {cell floor} {
  return [expr {[cell_setup_slack $cell] >= $floor && [cell_output_slew $cell] <= $::recovery_slew_limit}]
}

proc cell_setup_slack {cell} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? 1e6 : $worst}]
}

estimate_parasitics -global_routing
set start_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set floor $recovery_margin

# CANDIDATES
set candidates {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set twin [recovery_twin $master]
  if {$twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL" || [[sta::sta_to_db_inst $cell] isDoNotTouch]} {
    continue
  }
  set slack [cell_setup_slack $cell]
  if {$slack >= $recovery_margin + $recovery_guard} {
    lappend candidates [list $cell $master $twin $slack]
  }
}
set candidates [lsort -real -decreasing -index 3 $candidates]
puts "Power recovery: [llength $candidates] candidates, worst setup slack [format %.2f $start_wns] ps"

# BATCHES
global_route -start_incremental
set moved {}
for {set first 0} {$first < [llength $candidates]} {incr first $recovery_batch} {
  set batch [lrange $candidates $first [expr {$first + $recovery_batch - 1}]]
  foreach entry $batch {
    lassign $entry cell master twin
    replace_cell $cell $twin
    lappend moved $entry
  }
  estimate_parasitics -global_routing
  set kept {}
  set undone 0
  foreach entry $moved {
    lassign $entry cell master twin
    if {![move_holds $cell $floor]} {
      replace_cell $cell $master
      incr undone
    } else {
      lappend kept $entry
    }
  }
  set moved $kept
  if {$undone > 0} {
    estimate_parasitics -global_routing
  }
  puts [format "Power recovery: %d of %d tried, %d kept, %d undone in this batch, worst setup slack %.2f ps" \
    [expr {$first + [llength $batch]}] [llength $candidates] [llength $moved] $undone \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# The last batches' undoing can leave cells of earlier ones under the floor.
for {set round 0} {$round < 4} {incr round} {
  set kept {}
  set undone 0
  foreach entry $moved {
    lassign $entry cell master twin
    if {![move_holds $cell $floor]} {
      replace_cell $cell $master
      incr undone
    } else {
      lappend kept $entry
    }
  }
  set moved $kept
  if {$undone == 0} {
    break
  }
  estimate_parasitics -global_routing
}
if {$::recovery_xor} {
  detailed_placement
}
global_route -end_incremental

# Once the moved cells' nets have routes of their own, each move is checked once more.
estimate_parasitics -global_routing
global_route -start_incremental
set kept {}
set undone 0
foreach entry $moved {
  lassign $entry cell master twin
  if {![move_holds $cell $floor]} {
    replace_cell $cell $master
    incr undone
  } else {
    lappend kept $entry
  }
}
set moved $kept
if {$::recovery_xor} {
  detailed_placement
}
global_route -end_incremental
puts "Power recovery: $undone moves undone on the new routes"

estimate_parasitics -global_routing
set xor_moves [llength [lsearch -all -index 2 $moved *xp5_*]]
puts "Power recovery: [llength $moved] cells moved, [expr {[llength $moved] - $xor_moves}] to LVT and $xor_moves XOR2 or XNOR2 to xp5, setup floor [format %.2f $floor] ps"
report_worst_slack -max
report_worst_slack -min
