# ROUTER CLEAN-UP
# A register file's pins lie 24 nm from its own M4 supply bars, and the router now and then
# leaves a spacing fault at one of them that it does not repair in later rounds (3 to 6
# markers at one or two pins in four runs of six). The nets at each marker, and those of the
# macro pins around it, lose their wires and are routed again, up to five times. Each round
# frees the macro pins of a wider reach around the marker: in layout flow13 a wire into a
# register file's pin kept its short to the supply bar through three rounds at 0.5 um.
set ::route_drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
set ::route_pin_reaches {0.5 1.5 3.0 5.0 8.0}
set ::route_pin_reach 0.5

proc route_markers {} {
  set markers {}
  if {![file exists $::route_drc_file]} {
    return $markers
  }
  set stream [open $::route_drc_file]
  set sources {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> text]} {
      set sources $text
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend markers [list $sources [list $x0 $y0 $x1 $y1]]
    }
  }
  close $stream
  return $markers
}

proc signal_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return ""
  }
  return $net
}

proc nets_near_marker {marker} {
  lassign $marker sources box
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {$::route_pin_reach * $units}]
  lassign [lmap value $box { expr {round($value * $units)} }] x0 y0 x1 y1
  set nets {}
  foreach source $sources {
    lassign [split $source :] kind name
    set name [string map {\\ {}} $name]
    if {$kind eq "net"} {
      set net [signal_net $name]
      if {$net ne ""} {
        lappend nets $net
      }
    } elseif {$kind eq "inst"} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin [$iterm getBBox]
        if {[$pin xMax] < $x0 - $reach || [$pin xMin] > $x1 + $reach || [$pin yMax] < $y0 - $reach || [$pin yMin] > $y1 + $reach} {
          continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
    }
  }
  return [lsort -unique $nets]
}

for {set round 1} {$round <= [llength $::route_pin_reaches]} {incr round} {
  set ::route_pin_reach [lindex $::route_pin_reaches [expr {$round - 1}]]
  set markers [route_markers]
  if {[llength $markers] == 0} {
    break
  }
  set nets {}
  foreach marker $markers {
    lappend nets {*}[nets_near_marker $marker]
  }
  set nets [lsort -unique $nets]
  puts "Route clean-up $round: [llength $markers] markers, [llength $nets] nets within $::route_pin_reach um routed again"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$::all_args
}
