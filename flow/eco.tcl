# ECO SETTINGS
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set eco_dir $::env(ECO_DIR)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set port_buffer_master BUFx2_ASAP7_75t_L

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
# The port round reads the constraints without input drivers, as the hand-off views are
# written, so that every input meets hold at a minimum input delay of 0 at the block's pins.
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
set port_round [expr {[info exists ::env(ECO_PORT_HOLD)] && $::env(ECO_PORT_HOLD)}]
if {$port_round} {
  set ::sdc_input_drivers 0
}
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc time_routed_design {stem} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::eco_dir/$stem.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::eco_dir/$stem.spef
  }
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "ECO %s, %s: worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [file tail $::env(ECO_SDC)] $stem $setup $hold]
  return [list $setup $hold]
}

# Fill, tap and decap cells have no signal pin and no simulation model, so the netlist
# leaves them out, as the flow's own final netlist does.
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

proc write_result {stem} {
  set output $::env(ECO_OUTPUT)
  write_db $output.odb
  write_def $output.def
  write_verilog -remove_cells [physical_only_masters] $output.v
  file copy -force $::eco_dir/$stem.spef $output.spef
}

# PORTS WITHOUT A BUFFER
# Timing repair can split a port's net, so that the port drives a flop pin beside the buffer
# that it put in (core_rst_n at the reset synchronizer). Each signal input must drive one
# buffer alone. Clock ports lead into their trees and are left out.
proc unbuffered_inputs {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
        || [$bterm getName] in $clock_ports} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match BUF* [$master getName]]} {
      continue
    }
    lappend found $bterm
  }
  return $found
}

# INPUT HOLD
# The worst hold slack of the paths from each signal input, and the buffer that each input
# drives.
proc port_hold_slack {bterm} {
  set paths [find_timing_paths -path_delay min -from [get_ports [$bterm getName]] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc short_inputs {margin} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"
        || [$bterm getName] in $clock_ports} {
      continue
    }
    set slack [port_hold_slack $bterm]
    if {$slack ne "" && $slack < $margin} {
      lappend found [list $bterm $slack]
    }
  }
  return $found
}

# NOTHING TO DO
# A layout that meets setup and hold at both corners, with every input port buffered, is
# written out as it came in.
lassign [time_routed_design before] setup hold
set ports [unbuffered_inputs]
if {$port_round} {
  set short [short_inputs $hold_margin]
  foreach entry $short {
    puts [format "ECO: input %s has %.1f ps of hold slack without a driver" [[lindex $entry 0] getName] [lindex $entry 1]]
  }
  set setup $setup_margin
  set hold [expr {[llength $short] ? -1e3 : $hold_margin}]
}
if {$setup >= $setup_margin && $hold >= $hold_margin && [llength $ports] == 0} {
  puts "ECO: no setup or hold violation and no port without a buffer, the layout is unchanged"
  write_result before
  exit
}

# SNAPSHOT
# Masters, places and nets of every instance, to find the nets that the repair touches.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# REPAIR
# Filler cells come out first, so that buffers and larger cells find room; they go back at
# the end. The repair keeps the extracted parasitics: with wires estimated from the global
# route it saw a -1.5 ps hold miss as met. The router's own options come from
# ECO_SETUP_OPTIONS and ECO_HOLD_OPTIONS: left to itself, its hold repair also pads every end
# that meets hold narrowly, which gave 2,609 buffers for 36 failing ends.
remove_fillers
global_route -start_incremental
set setup_options [expr {[info exists ::env(ECO_SETUP_OPTIONS)] ? $::env(ECO_SETUP_OPTIONS) : ""}]
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
foreach bterm $ports {
  set pin [$bterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $port_buffer_master -net [[$bterm getNet] getName] -location $location \
    -buffer_name port_buffer_[regsub -all {\W} [$bterm getName] _]
  puts "ECO: buffer put in at port [$bterm getName]"
}
# A short input gets buffers after its port buffer, so that every path from it is slower and
# the top sees no hold need at the pin. Three buffers at most: more would mean a fault.
if {$port_round} {
  foreach entry $short {
    set bterm [lindex $entry 0]
    set name [$bterm getName]
    set port_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set slack [lindex $entry 1]
    for {set count 1} {$count <= 3 && $slack < $hold_margin} {incr count} {
      set net [[$port_buffer findITerm Y] getNet]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set location [lmap value [$port_buffer getLocation] { expr {double($value) / $dbu} }]
      insert_buffer -buffer_cell $port_buffer_master -net [$net getName] -location $location \
        -buffer_name port_hold_[regsub -all {\W} $name _]
      foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set port_buffer [$iterm getInst]
        }
      }
      set slack [port_hold_slack $bterm]
      puts [format "ECO: input %s, %d hold buffers after its port buffer, %.1f ps of hold slack" $name $count $slack]
    }
    if {$slack < $hold_margin} {
      error "input $name still misses hold by [expr {$hold_margin - $slack}] ps"
    }
  }
} else {
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap {*}$setup_options
  }
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  }
}
detailed_placement
check_placement -verbose

# TOUCHED NETS
# Every net on a new, resized or moved instance, or on one that was removed, loses its wires
# and is routed again.
set touched [dict create]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq $state} {
    dict unset before $name
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
  dict unset before $name
}
dict for {name entry} $before {
  foreach net [lindex $entry 2] {
    dict set touched $net 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [dict size $touched] nets touched, $rerouted of them lose their wires"

# ROUTE
global_route -end_incremental
detailed_route -output_drc $eco_dir/7_eco_drc.rpt -droute_end_iter 64 -verbose 1

# The router can leave a few markers at a macro pin that a new buffer's net reaches. The
# nets in the markers lose their wires and are routed again from new guides, up to twice.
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
  set nets [marker_nets $eco_dir/7_eco_drc.rpt]
  if {[llength $nets] == 0} {
    break
  }
  puts "ECO: [llength $nets] nets with router violations are routed again: $nets"
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $eco_dir/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
set fillers {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

time_routed_design after
write_result after
if {$port_round} {
  foreach entry [short_inputs 0] {
    puts [format "ECO: input %s still misses hold by %.1f ps" [[lindex $entry 0] getName] [expr {-[lindex $entry 1]}]]
    exit 1
  }
}

set markers [regexp -all -line {^violation type} [read [open $eco_dir/7_eco_drc.rpt]]]
puts "ECO: $markers router violations left"
if {$markers > 0} {
  exit 1
}
