# LIBRARIES
# Hold is judged at the fast corner alone.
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
read_db $::env(SPLIT_DB)
set out_dir $::env(SPLIT_OUT)
file mkdir $out_dir

# HOLD BUFFERS
# Timing repair names its hold buffers holdN. A link's buffers are the chain of them that
# drives its scan input.
proc driver_inst {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_hold_buffer {inst} {
  return [expr {$inst ne "" && [regexp {^hold\d+$} [$inst getName]]}]
}

set block [ord::get_db_block]
set hold_total 0
set hold_names {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    incr hold_total
    lappend hold_names [$inst getName]
  }
}

set link_buffers {}
set scan_link_buffers 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set count 0
  set driver [driver_inst [$si getNet]]
  while {[is_hold_buffer $driver]} {
    incr count
    set driver [driver_inst [[$driver findITerm A] getNet]]
  }
  dict set link_buffers [$inst getName] $count
  incr scan_link_buffers $count
}
puts [format "Split: %d hold buffers, %d of them on scan links" $hold_total $scan_link_buffers]

# Every pin that a chain of hold buffers feeds, with the buffers on the way to it, from the
# head of each chain (a hold buffer whose input no hold buffer drives) forward.
set fed_by {}
proc follow_hold {inst chain} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[is_hold_buffer $sink]} {
      follow_hold $sink [concat $chain [list [$sink getName]]]
    } else {
      dict set ::fed_by "[$sink getName]/[[$iterm getMTerm] getName]" $chain
    }
  }
}
foreach name $hold_names {
  set inst [$block findInst $name]
  if {![is_hold_buffer [driver_inst [[$inst findITerm A] getNet]]]} {
    follow_hold $inst [list $name]
  }
}

if {$::env(SPLIT_REMOVE_HOLD) && $hold_total > 0} {
  remove_buffers {*}$hold_names
  puts "Split: hold buffers removed for the analysis"
}

# CLOCK BRANCHES
# A flop's branch is the clock gate above its leaf net, or the clock port where no gate is.
set branch_of {}
proc clock_branch {net} {
  set name [$net getName]
  if {[dict exists $::branch_of $name]} {
    return [dict get $::branch_of $name]
  }
  set branch "unknown"
  if {[llength [$net getBTerms]] > 0} {
    set branch "port:[[lindex [$net getBTerms] 0] getName]"
  } else {
    set driver [driver_inst $net]
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set branch [$driver getName]
      } elseif {[$driver findITerm A] ne "NULL" && [[$driver findITerm A] getNet] ne "NULL"} {
        set branch [clock_branch [[$driver findITerm A] getNet]]
      }
    }
  }
  dict set ::branch_of $name $branch
  return $branch
}

proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

# TIMING
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPLIT_SPEF)] && $::env(SPLIT_SPEF) ne ""} {
  read_spef $::env(SPLIT_SPEF)
} else {
  estimate_parasitics -placement
}
set mode $::env(SPLIT_MODE)
read_sdc $::env(SPLIT_SDC_DIR)/$mode.sdc
set worst [worst_slack -min]
set failing [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set summary [open $out_dir/summary_$mode.txt w]
puts $summary [format "%s worst_hold_ps %.2f failing_ends %d" $mode $worst $failing]

# Ends under the flow's hold margin, by the kind of pin
set kinds {}
foreach end [find_timing_paths -path_delay min -slack_max $::env(SPLIT_MARGIN_PS) -group_path_count 100000 -endpoint_path_count 1] {
  set pin [sta::sta_to_db_pin [$end pin]]
  if {$pin eq "NULL"} {
    dict incr kinds port
    continue
  }
  set master [[[$pin getInst] getMaster] getName]
  set kind [expr {[regexp {^(fakeram|fakeregfile)} $master] ? "macro" : [[$pin getMTerm] getName]}]
  dict incr kinds $kind
}
puts $summary "ends_under_margin $kinds"
puts $summary "hold_buffers $hold_total scan_link_buffers $scan_link_buffers"
close $summary
puts [format "Split: %s at FF, worst hold slack %.2f ps, %d failing ends" $mode $worst $failing]

# LINKS
# One line for each scan input, with the clock arrivals at both flops (early at the launch,
# late at the capture), the pessimism taken back, the library's hold time and the data delay.
if {$mode eq "shift"} {
  set links [open $out_dir/links.tsv w]
  puts $links "endpoint\tstartpoint\tstart_kind\tlaunch_leaf\tcapture_leaf\tlaunch_branch\tcapture_branch\tlaunch_clock_ps\tcapture_clock_ps\tcrpr_ps\tlibrary_hold_ps\tdata_ps\tslack_ps\thold_buffers\tlength_um"
  set ends [find_timing_paths -path_delay min -to [get_pins -hierarchical */SI] -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set capture [[sta::sta_to_db_pin [$end pin]] getInst]
    set start_pin [[[$end path] start_path] pin]
    if {[catch {set start_db [sta::sta_to_db_pin $start_pin]}]} {
      set start_db NULL
    }
    set length 0.0
    if {$start_db eq "NULL"} {
      set start_name [get_full_name $start_pin]
      set start_kind port
      set launch_leaf -
      set launch_branch "port:$start_name"
      set launch_clock 0.0
    } else {
      set start [$start_db getInst]
      set start_name [$start getName]
      set start_kind [expr {[string match DLL* [[$start getMaster] getName]] ? "lockup" : "flop"}]
      set net [clock_net $start]
      set launch_leaf [$net getName]
      set launch_branch [clock_branch $net]
      set launch_clock [get_property [get_pins [$start getName]/CLK] arrival_min_rise]
      lassign [$start getLocation] x0 y0
      lassign [$capture getLocation] x1 y1
      set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / [$block getDbUnitsPerMicron]}]
    }
    set net [clock_net $capture]
    set arrival [expr {[$end data_arrival_time] * 1e12}]
    puts $links [join [list [$capture getName] $start_name $start_kind $launch_leaf [$net getName] \
      $launch_branch [clock_branch $net] [format %.2f $launch_clock] [format %.2f [expr {[$end target_clk_arrival] * 1e12}]] \
      [format %.2f [expr {[$end check_crpr] * 1e12}]] [format %.2f [expr {[$end margin] * 1e12}]] \
      [format %.2f [expr {$arrival - $launch_clock}]] [format %.2f [expr {[$end slack] * 1e12}]] \
      [dict get $link_buffers [$capture getName]] [format %.2f $length]] "\t"]
  }
  close $links
}

# FUNCTIONAL ENDS
# In func, one line for each end under the margin that is not a scan input: the kinds of the
# two ends, their clock leaves and branches, and the same terms as for a link.
proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [regexp -nocase {^(clk|rclk|wclk|clock)$} [$mterm getName]]} {
      if {[$iterm getNet] ne "NULL"} {
        return $iterm
      }
    }
  }
  return ""
}

proc end_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(fakeram|fakeregfile)} $master]} { return macro }
  if {[string match DLL* $master] || [string match DHL* $master]} { return latch }
  if {[string match ICG* $master]} { return gate }
  return flop
}

if {$mode eq "func"} {
  set stream [open $out_dir/ends_func.tsv w]
  puts $stream "endpoint\tend_pin\tend_kind\tstartpoint\tstart_kind\tlaunch_leaf\tcapture_leaf\tlaunch_branch\tcapture_branch\tlaunch_clock_ps\tcapture_clock_ps\tcrpr_ps\tlibrary_hold_ps\tdata_ps\tslack_ps\tlength_um\thold_buffers"
  set written 0
  foreach end [find_timing_paths -path_delay min -slack_max $::env(SPLIT_MARGIN_PS) -group_path_count 100000 -endpoint_path_count 1] {
    set end_db [sta::sta_to_db_pin [$end pin]]
    if {$end_db eq "NULL"} {
      set capture_name [get_full_name [$end pin]]
      set capture_kind port
      set end_pin -
      set capture_leaf -
      set capture_branch -
    } else {
      set capture [$end_db getInst]
      set capture_name [$capture getName]
      set capture_kind [end_kind $capture]
      set end_pin [[$end_db getMTerm] getName]
      if {$end_pin eq "SI"} {
        continue
      }
      set clock_pin [clock_iterm $capture]
      if {$clock_pin eq ""} {
        error "no clock pin at $capture_name"
      }
      set capture_leaf [[$clock_pin getNet] getName]
      set capture_branch [clock_branch [$clock_pin getNet]]
    }
    set start_pin [[[$end path] start_path] pin]
    if {[catch {set start_db [sta::sta_to_db_pin $start_pin]}]} {
      set start_db NULL
    }
    set length 0.0
    if {$start_db eq "NULL"} {
      set start_name [get_full_name $start_pin]
      set start_kind port
      set launch_leaf -
      set launch_branch "port:$start_name"
      set launch_clock 0.0
    } else {
      # The path starts at the register's output; its clock comes from the clock pin.
      set start [$start_db getInst]
      set start_name [$start getName]
      set start_kind [end_kind $start]
      set launch_pin [clock_iterm $start]
      if {$launch_pin eq ""} {
        error "no clock pin at $start_name"
      }
      set launch_leaf [[$launch_pin getNet] getName]
      set launch_branch [clock_branch [$launch_pin getNet]]
      set launch_clock [get_property [get_pins $start_name/[[$launch_pin getMTerm] getName]] arrival_min_rise]
      if {$end_db ne "NULL"} {
        lassign [$start getLocation] x0 y0
        lassign [$capture getLocation] x1 y1
        set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / [$block getDbUnitsPerMicron]}]
      }
    }
    set arrival [expr {[$end data_arrival_time] * 1e12}]
    puts $stream [join [list $capture_name $end_pin $capture_kind $start_name $start_kind $launch_leaf $capture_leaf \
      $launch_branch $capture_branch [format %.2f $launch_clock] [format %.2f [expr {[$end target_clk_arrival] * 1e12}]] \
      [format %.2f [expr {[$end check_crpr] * 1e12}]] [format %.2f [expr {[$end margin] * 1e12}]] \
      [format %.2f [expr {$arrival - $launch_clock}]] [format %.2f [expr {[$end slack] * 1e12}]] [format %.2f $length] \
      [expr {[dict exists $fed_by $capture_name/$end_pin] ? [join [dict get $fed_by $capture_name/$end_pin] ,] : "-"}]] "\t"]
    incr written
  }
  close $stream
  puts [format "Split: %d functional ends under %s ps written" $written $::env(SPLIT_MARGIN_PS)]
  # Every pin that hold buffers feed, so that the share of the ends above can be counted.
  set fed_stream [open $out_dir/hold_fed.tsv w]
  puts $fed_stream "pin\thold_buffers"
  dict for {pin chain} $fed_by {
    puts $fed_stream "$pin\t[join $chain ,]"
  }
  close $fed_stream
}
