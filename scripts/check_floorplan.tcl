set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(DEF_FILE)
set chains_file $::env(CHAINS_FILE)

# TARGETS
set utilization_target 0.63
set utilization_tolerance 0.05
set halo_min 1.0
set channel_min 5.0
set bank_share_max 0.85
set chain_count 16
set chain_balance 0.02
# The outline is release 1.0's, fixed: die from the origin, core inside a 2.16 um margin.
set die_um {299.592 201.150}
set core_um {2.160 2.160 297.432 198.990}

set misses 0
proc miss {text} {
  incr ::misses
  puts "MISS: $text"
}
proc pass {text} {
  puts "ok: $text"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc um {dbu} {
  return [expr {double($dbu) / $::unit}]
}
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
set text [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  miss "$text, target 63 +- 5%"
} else {
  pass $text
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 1.5) > 0.02} {
  miss [format "core aspect %.3f, target 1.5" $aspect]
} else {
  pass [format "core aspect %.3f" $aspect]
}

# OUTLINE
set die_found [list [format %.3f [um [$die dx]]] [format %.3f [um [$die dy]]]]
set core_found {}
foreach value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  lappend core_found [format %.3f [um $value]]
}
set die_wanted {}
foreach value $die_um { lappend die_wanted [format %.3f $value] }
set core_wanted {}
foreach value $core_um { lappend core_wanted [format %.3f $value] }
if {$die_found ne $die_wanted || [$die xMin] != 0 || [$die yMin] != 0} {
  miss "die [join $die_found { x }] um, wanted the fixed [join $die_wanted { x }] um"
} elseif {$core_found ne $core_wanted} {
  miss "core ($core_found) um, wanted the fixed ($core_wanted) um"
} else {
  pass [format "fixed outline: die %s um (%.0f um2), core %s um" [join $die_found { x }] \
    [expr {[lindex $die_found 0] * [lindex $die_found 1]}] [join [lrange $core_found 0 1] {, }]-[join [lrange $core_found 2 3] {, }]]
}

# KEEP-OUTS
foreach macro $macros {
  set halo [$macro getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < $halo_min || [um [$halo yMin]] < $halo_min} {
    miss "[$macro getName] has no halo of $halo_min um"
  }
}
set crowded 0
set halo_dbu [expr {round($halo_min * $unit)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr crowded
      if {$crowded <= 5} {
        miss "[$inst getName] lies within $halo_min um of [$macro getName]"
      }
    }
  }
}
if {$crowded == 0} {
  pass "no cell within $halo_min um of a macro"
}

# PIN SIDES AND LAYERS
set sides {
  west  {^cov_}
  east  {^rpt_}
  south {^(ahb_|scan_|test_mode$|tck$|tms$|tdi$|tdo|trst_n$|core_clk$|core_rst_n$)}
}
set pin_layers {west M4 east M4 south M5}
set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  dict for {side pattern} $sides {
    if {[regexp $pattern $name]} {
      set want $side
    }
  }
  if {$want eq ""} {
    miss "port $name has no side"
    incr wrong
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side ""
      if {[$box xMin] <= [$die xMin]} { set side west }
      if {[$box xMax] >= [$die xMax]} { set side east }
      if {[$box yMin] <= [$die yMin]} { set side south }
      if {[$box yMax] >= [$die yMax]} { set side north }
      set layer [[$box getTechLayer] getName]
      if {$side ne $want || $layer ne [dict get $pin_layers $want]} {
        miss "port $name on the $side edge in $layer, wanted the $want edge in [dict get $pin_layers $want]"
        incr wrong
      }
    }
  }
}
if {$wrong == 0} {
  pass "every port on its edge and layer"
}

# MACROS
# A macro's pins are on the left edge of its LEF, so R0 and MX face west, MY and R180 east.
# A channel of free core must open in front of them.
proc overlaps {x0 y0 x1 y1 skip} {
  foreach other $::macros {
    if {$other eq $skip} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}
set channel_dbu [expr {round($channel_min * $unit)}]
set banks_south 0
set banks_north 0
set bank_east 0
foreach macro $macros {
  set box [$macro getBBox]
  set orient [$macro getOrient]
  set name [$macro getName]
  if {$orient in {R0 MX}} {
    set x0 [expr {[$box xMin] - $channel_dbu}]
    set x1 [$box xMin]
  } elseif {$orient in {MY R180}} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $channel_dbu}]
  } else {
    miss "$name is turned $orient, so its pins face north or south"
    continue
  }
  if {$x0 < [$core xMin] || $x1 > [$core xMax] || [overlaps $x0 [$box yMin] $x1 [$box yMax] $macro]} {
    miss "$name ($orient) has no $channel_min um channel in front of its pins"
  }
  if {[[$macro getMaster] getName] eq "fakeram_256x64"} {
    if {[$box yMin] == [$core yMin]} {
      incr banks_south
    } elseif {[$core yMax] - [$box yMax] < 1.0 * $unit} {
      incr banks_north
    }
    set bank_east [expr {max($bank_east, [$box xMax])}]
  }
}
set bank_share [expr {double($bank_east - [$core xMin]) / [$core dx]}]
if {$banks_south != 10 || $banks_north != 10} {
  miss "banks: $banks_south on the south edge and $banks_north on the north edge, wanted 10 and 10"
} elseif {$bank_share > $bank_share_max} {
  miss [format "bank rows reach %.0f%% of the core width" [expr {100 * $bank_share}]]
} else {
  pass [format "bank rows on both edges, over %.0f%% of the core width, pins on channels" [expr {100 * $bank_share}]]
}

# ROUTING LAYERS
# Signals use M1 to M7, and M8 and M9 carry only the supply.
set config [read [set file [open $project/flow/config.mk]]]
close $file
if {![regexp {MAX_ROUTING_LAYER\s*=\s*M7\s} $config]} {
  miss "flow/config.mk does not stop signal routing at M7"
} else {
  pass "signal routing up to M7"
}
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL"} {
        dict set supply_layers [$layer getName] 1
      }
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $supply_layers $layer]} {
    miss "no supply straps on $layer"
  }
}
pass "supply straps on [lsort [dict keys $supply_layers]]"

# Signal wires, once routed, stay below M8.
set file [open $def_file]
set in_nets 0
set upper 0
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {\mM[89]\M} $line]} {
    incr upper
  }
}
close $file
if {$upper} {
  miss "$upper signal wire segments on M8 or M9"
} else {
  pass "no signal wire on M8 or M9"
}

# SCAN CHAINS
set lengths {}
set file [open $chains_file]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line \t] chain position instance
  if {$instance eq "lockup"} {
    continue
  }
  dict incr lengths $chain
  if {[$block findInst $instance] eq "NULL"} {
    miss "chain $chain names $instance, which the layout lacks"
  }
}
close $file
set counts [dict values $lengths]
if {[dict size $lengths] != $chain_count} {
  miss "[dict size $lengths] scan chains, wanted $chain_count"
} else {
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest [tcl::mathfunc::max {*}$counts]
  if {double($longest - $shortest) / $longest > $chain_balance} {
    miss "scan chains of $shortest to $longest flops, more than 2% apart"
  } else {
    pass "$chain_count scan chains of $shortest to $longest flops"
  }
}
set open_inputs 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    foreach pin {SI SE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        incr open_inputs
      }
    }
  }
}
if {$open_inputs} {
  miss "$open_inputs scan inputs or enables left open"
} else {
  pass "every scan flop stitched"
}

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
