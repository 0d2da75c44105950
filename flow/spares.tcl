# SETTINGS
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set spare_dir $::env(SPARE_DIR)
set output $::env(SPARE_OUTPUT)

# LIBRARIES
define_corners slow fast
foreach {corner stem} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${stem}_nldm_*.lib.gz] 0]
    }
    read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${stem}_nldm_*.lib] 0]
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# ROUTED DESIGN
read_db $::env(SPARE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPARE_INPUT_SPEF)
}
puts [format "Spares: before, worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]

# SNAPSHOT
# Master and place of every cell but fill, to show at the end that none moved or changed.
set before [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# CLOCK SINKS
# Register clock pins on core_clk tree nets alone, in 10 um buckets. A pin that ahb_clk also
# reaches (behind the report buffer's clock mux) is left out.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set buckets [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if {$clocks ne "core_clk"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![string match clknet_* [[$iterm getNet] getName]]} {
    continue
  }
  lassign [inst_centre [$iterm getInst]] x y
  dict lappend buckets [expr {int($x / $dbu / 10)}],[expr {int($y / $dbu / 10)}] [list $x $y [$iterm getNet]]
}

# A leaf net whose registers meet hold by less than SPARE_HOLD_FLOOR takes no spare, because
# the added load makes its capture edge later.
set hold_floor $::env(SPARE_HOLD_FLOOR)
set leaf_hold [dict create]

proc leaf_hold_slack {net} {
  set name [$net getName]
  if {[dict exists $::leaf_hold $name]} {
    return [dict get $::leaf_hold $name]
  }
  set worst 1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
        set slack [get_property [get_pins [$inst getName]/[[$other getMTerm] getName]] slack_min]
        if {$slack ne "" && $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  dict set ::leaf_hold $name $worst
  return $worst
}

# FREE-RUNNING LEAVES
# A metal fix that needs a clock that never stops should not have to move a spare's clock pin,
# so a leaf with no clock gate above it is taken where one of its sinks lies within 10 um;
# else the nearest leaf, gated or not. At 16 to 20 um the clock wire made a spare flop the
# latest core_clk sink, up to 26 ps after the tree's own latest at the slow corner.
set ungated_reach 10.0
set leaf_gated [dict create]

# A leaf takes at most four spare clock pins. With leaves aimed at 55 ps at the slow corner,
# one leaf that took twelve reached 60.5 ps at the typical corner, sign-off's limit.
set leaf_spare_pins 4
set leaf_loads [dict create]

proc leaf_is_gated {net} {
  set name [$net getName]
  if {[dict exists $::leaf_gated $name]} {
    return [dict get $::leaf_gated $name]
  }
  set gated 0
  set current $net
  for {set level 0} {$level < 24} {incr level} {
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set current [$input getNet]
  }
  dict set ::leaf_gated $name $gated
  return $gated
}

proc nearest_leaf {x y} {
  set best ""
  set best_free ""
  set bx [expr {int($x / $::dbu / 10)}]
  set by [expr {int($y / $::dbu / 10)}]
  set free_reach [expr {$::ungated_reach * $::dbu}]
  for {set ring 0} {$ring <= 6 && ($best eq "" || ($best_free eq "" && $ring <= 3))} {incr ring} {
    for {set i [expr {$bx - $ring - 1}]} {$i <= $bx + $ring + 1} {incr i} {
      for {set j [expr {$by - $ring - 1}]} {$j <= $by + $ring + 1} {incr j} {
        if {![dict exists $::buckets $i,$j]} {
          continue
        }
        foreach sink [dict get $::buckets $i,$j] {
          lassign $sink sx sy net
          set distance [expr {abs($sx - $x) + abs($sy - $y)}]
          if {[leaf_hold_slack $net] < $::hold_floor || [dict exists $::leaf_loads [$net getName]]
              && [dict get $::leaf_loads [$net getName]] >= $::leaf_spare_pins} {
            continue
          }
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
          }
          if {$distance <= $free_reach && ![leaf_is_gated $net] && ($best_free eq "" || $distance < [lindex $best_free 0])} {
            set best_free [list $distance $net]
          }
        }
      }
    }
  }
  return [expr {$best_free ne "" ? $best_free : $best}]
}

# PLAN
# Each spare takes free sites that filler and decap cells held, so these give way first.
set plan [open $::env(SPARE_PLAN)]
set spares {}
set removed 0
global_route -start_incremental
while {[gets $plan line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    remove {
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL"} {
        error "plan removes [lindex $fields 1], which the layout lacks"
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    cell {
      lappend spares [lrange $fields 1 end]
    }
  }
}
close $plan

foreach entry $spares {
  lassign $entry name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get {N R0 FS MX} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "Spares: [llength $spares] spare cells placed, $removed filler and decap cells removed"

# TIES AND CLOCKS
# Each input is tied by its own group's tie cell, each clock pin joins the nearest core_clk
# leaf net, and outputs stay open.
set ties {
  SDFHx1 {D lo SI lo SE lo} ICGx2 {ENA lo SE lo} XOR2x1 {A lo B lo} XNOR2x1 {A lo B lo}
  AOI22x1 {A1 hi A2 hi B1 hi B2 hi} OAI22x1 {A1 lo A2 lo B1 lo B2 lo} NAND2x1 {A hi B hi}
  NOR2x1 {A lo B lo} BUFx2 {A hi} INVx1 {A hi} INVx2 {A lo}
}
set touched [dict create]
set gated_pins 0
foreach entry $spares {
  lassign $entry name master_name
  if {![regexp {^(spare_\d+)_} $name -> group]} {
    error "spare $name has no group"
  }
  set inst [$block findInst $name]
  set cell [regsub {_ASAP7_75t_\w+$} $master_name ""]
  if {[string match TIE* $cell]} {
    set level [expr {$cell eq "TIELOx1" ? "lo" : "hi"}]
    set net [$block findNet ${group}_$level]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${group}_$level]
    }
    [$inst findITerm [expr {$level eq "lo" ? "L" : "H"}]] connect $net
    dict set touched [$net getName] 1
    continue
  }
  foreach {pin level} [dict get $ties $cell] {
    set net [$block findNet ${group}_$level]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${group}_$level]
    }
    [$inst findITerm $pin] connect $net
  }
  if {$cell in {SDFHx1 ICGx2}} {
    set clock_pin [$inst findITerm CLK]
    lassign [inst_centre $inst] x y
    set leaf [nearest_leaf $x $y]
    if {$leaf eq ""} {
      error "no core_clk leaf net within 70 um of $name"
    }
    lassign $leaf distance net
    $clock_pin connect $net
    dict set touched [$net getName] 1
    dict incr leaf_loads [$net getName]
    if {[leaf_is_gated $net]} {
      incr gated_pins
    }
    puts [format "Spares: %s/CLK on %s, %.1f um from its nearest sink" $name [$net getName] [expr {$distance / double($dbu)}]]
  }
}
puts "Spares: [dict size $leaf_loads] core_clk leaf nets take spare clock pins, at most [tcl::mathfunc::max {*}[dict values $leaf_loads]] on one, $gated_pins pins behind a clock gate"

# ROUTE
# Only the tie nets and the leaf nets that gained a spare are routed again.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $spare_dir/spares_drc.rpt -droute_end_iter 64 -verbose 1

proc marker_nets {report} {
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read [open $report]]] {
    if {$name ni {VDD VSS}} {
      lappend nets $name
    }
  }
  return [lsort -unique $nets]
}

for {set attempt 1} {$attempt <= 2} {incr attempt} {
  set nets [marker_nets $spare_dir/spares_drc.rpt]
  if {[llength $nets] == 0} {
    break
  }
  puts "Spares: [llength $nets] nets with router violations are routed again: $nets"
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $spare_dir/spares_drc.rpt -droute_end_iter 64 -verbose 1
}

# FILL
# The sites that the spares left free get new fill cells under a prefix of their own.
set fillers {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix SPARE_FILL_ $fillers
global_connect
check_placement -verbose

# FROZEN
set changed 0
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "Spares: $name was removed"
    incr changed
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $state} {
    puts "Spares: $name moved or changed"
    incr changed
  }
}
if {$changed > 0} {
  error "$changed cells moved, changed or were removed"
}
puts "Spares: no cell but fill moved, changed or was removed"

# TIMING AND RESULT
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output.spef
foreach corner {slow fast} {
  read_spef -corner $corner $output.spef
}
puts [format "Spares: after, worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]

proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

write_db $output.odb
write_def $output.def
write_verilog -remove_cells [physical_only_masters] $output.v

set markers [regexp -all -line {^violation type} [read [open $spare_dir/spares_drc.rpt]]]
puts "Spares: $markers router violations left"
if {$markers > 0} {
  exit 1
}
