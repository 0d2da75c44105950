# PIN LAYERS
# West and east pins are on M4, south pins on M5. Every pin is fixed here, after the
# macros, so that the clock can line up with a pin channel.
set ::pin_track 0.048
set ::pin_offset 0.012

proc pin_block {} {
  return [ord::get_db_block]
}

proc pin_microns {dbu} {
  return [expr {double($dbu) / [[pin_block] getDbUnitsPerMicron]}]
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[pin_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc on_track {microns} {
  return [expr {round(($microns - $::pin_offset) / $::pin_track) * $::pin_track + $::pin_offset}]
}

# Spread the pins evenly between two points of one edge, in the order given.
proc place_pin_row {names edge from to} {
  set die [[pin_block] getDieArea]
  set x0 [pin_microns [$die xMin]]
  set y0 [pin_microns [$die yMin]]
  set x1 [pin_microns [$die xMax]]
  set y1 [pin_microns [$die yMax]]
  set count [llength $names]
  set step [expr {($to - $from) / max(1, $count)}]
  set layer [expr {$edge eq "south" ? "M5" : "M4"}]
  set index 0
  foreach name $names {
    set along [on_track [expr {$from + ($index + 0.5) * $step}]]
    switch $edge {
      west  { set location [list $x0 $along] }
      east  { set location [list $x1 $along] }
      south { set location [list $along $y0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# The pin channel of the bank row that lies nearest a point of the south edge.
proc channel_near {x} {
  set block [pin_block]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > [[$block getCoreArea] yMin]} {
      continue
    }
    lappend edges [pin_microns [$box xMin]] [pin_microns [$box xMax]]
  }
  set edges [lsort -real $edges]
  set best $x
  set best_distance 1e9
  foreach {left right} [lrange $edges 1 end-1] {
    if {$right - $left < 1.0} {
      continue
    }
    set middle [expr {($left + $right) / 2}]
    if {abs($middle - $x) < $best_distance} {
      set best $middle
      set best_distance [expr {abs($middle - $x)}]
    }
  }
  return $best
}

set die [[pin_block] getDieArea]
set die_width [pin_microns [$die dx]]
set die_height [pin_microns [$die dy]]
set middle [expr {$die_height / 2}]

# WEST: COVARIANCE STREAM
set west [concat [ports_matching {^cov_(valid|ready|last)$}] [ports_matching {^cov_data}]]
place_pin_row $west west [expr {$middle - 0.22 * $die_height}] [expr {$middle + 0.22 * $die_height}]

# EAST: REPORT STREAM
set east [concat [ports_matching {^rpt_(valid|ready|last)$}] [ports_matching {^rpt_data}]]
place_pin_row $east east [expr {$middle - 0.15 * $die_height}] [expr {$middle + 0.15 * $die_height}]

# SOUTH: SCAN
set scan [concat [ports_matching {^(scan_en|test_mode)$}] [ports_matching {^scan_(in|out)}]]
place_pin_row $scan south [expr {0.20 * $die_width}] [expr {0.42 * $die_width}]

# SOUTH: CORE CLOCK AND RESET
# core_clk enters through the pin channel nearest the centre, where the tree starts.
set clock_x [on_track [channel_near [expr {$die_width / 2}]]]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$clock_x + 4 * $::pin_track}] 0] -force_to_die_boundary

# SOUTH: TAP
set tap [ports_matching {^(tck|trst_n|tms|tdi|tdo|tdo_en)$}]
place_pin_row $tap south [expr {0.54 * $die_width}] [expr {0.58 * $die_width}]

# SOUTH: AHB-LITE
set ahb [concat [ports_matching {^ahb_(clk|rst_n)$}] [ports_matching {^ahb_h}]]
place_pin_row $ahb south [expr {0.60 * $die_width}] [expr {0.96 * $die_width}]
