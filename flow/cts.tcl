# CLOCK TREE SETTINGS
set ::clock_root_master BUFx16f_ASAP7_75t_L
set ::clock_macro_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set ::clock_macro_buffer BUFx12f_ASAP7_75t_L  ;# a macro clock pin is 25 fF, the load of some 40 flops

proc clock_block {} {
  return [ord::get_db_block]
}

proc clock_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ROOT AT THE DIE CENTRE
# core_clk enters at the south edge; a buffer at the centre of the die drives every sink, so
# the tree grows from there and its branches to the corners are alike.
proc move_clock_root {port} {
  set block [clock_block]
  set net [[$block findBTerm $port] getNet]
  set master [[ord::get_db] findMaster $::clock_root_master]
  set root [odb::dbInst_create $block $master "${port}_root"]
  set die [$block getDieArea]
  set x [expr {([$die xMin] + [$die xMax] - [$master getWidth]) / 2}]
  set y [expr {([$die yMin] + [$die yMax] - [$master getHeight]) / 2}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set tree [odb::dbNet_create $block "${port}_tree"]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $tree
    }
  }
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $tree
  $root setDoNotTouch 1
}

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, balanced apart from the
# registers. Their clock pins come off before synthesis of the tree, and each goes back onto
# the leaf net of the register nearest to it, so it is clocked with the flops that it feeds.
proc free_macro_clock_pins {} {
  set ::clock_macro_pins {}
  foreach inst [[clock_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::clock_macro_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![regexp {^(clk|wclk|rclk)$} [[$iterm getMTerm] getName]]} {
        continue
      }
      set nearest [nearest_register $net [clock_center $inst]]
      if {$nearest eq ""} {
        continue
      }
      lappend ::clock_macro_pins [list $iterm $nearest]
      $iterm disconnect
    }
  }
  puts "Clock: [llength $::clock_macro_pins] macro clock pins held back from the tree"
}

proc nearest_register {net location} {
  lassign $location x y
  set best ""
  set best_distance 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [clock_center $inst] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return $best
}

# After the tree each macro clock pin gets a buffer of its own, driven from the net above the
# leaf buffer of its register and placed beside the pin. Hung on the leaf net itself, the
# pin and its wire clocked the macros 30 to 100 ps after their registers, which cost hold
# buffers on every macro input and broke the insertion cap. With a buffer of the leaf's own
# size, two banks got a BUFx4 and were still clocked about 40 ps after their registers.
proc hang_macro_clock_pins {} {
  set block [clock_block]
  set index 0
  foreach entry $::clock_macro_pins {
    lassign $entry iterm register
    set leaf [$register getNet]
    set driver [net_driver $leaf]
    set input [expr {$driver eq "" ? "NULL" : [[$driver getInst] findITerm A]}]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      $iterm connect $leaf
      continue
    }
    set master [[ord::get_db] findMaster $::clock_macro_buffer]
    set buffer [odb::dbInst_create $block $master "clock_macro_buffer_$index"]
    set net [odb::dbNet_create $block "clock_macro_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    place_beside_pin $buffer $iterm
    $buffer setDoNotTouch 1
    incr index
  }
  global_connect
  puts "Clock: $index macro clock pins driven by buffers of their own"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Outside the macro's halo, on the side of the pin; detailed placement legalizes it later.
proc place_beside_pin {buffer iterm} {
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set gap [expr {2 * [[clock_block] getDbUnitsPerMicron]}]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
    set x [expr {[$macro xMin] - $gap - $width}]
  } else {
    set x [expr {[$macro xMax] + $gap}]
  }
  $buffer setLocation $x [expr {$pin_y - $height / 2}]
  $buffer setPlacementStatus PLACED
}

# STEP
# The flow sources this file before clock tree synthesis and again after it.
if {![info exists ::clock_tree_prepared]} {
  # BEFORE THE TREE
  set ::clock_tree_prepared 1
  set_wire_rc -clock -layer M5
  free_macro_clock_pins
  move_clock_root core_clk
} else {
  # AFTER THE TREE
  hang_macro_clock_pins
  set ::scan_procedures_only 1
  source [file join [file dirname $::env(POST_CTS_TCL)] scan.tcl]
  order_chains_by_leaf
  set_wire_rc -clock -layer M5

  # Port budgets now count from the tree's mean arrival, so the constraints are read again.
  set ::clock_tree_built 1
  source $::env(FLOW_SDC_FILE)
  estimate_parasitics -placement

  repair_timing_helper
  detailed_placement
  check_placement -verbose
  report_worst_slack -max
  report_worst_slack -min
}
