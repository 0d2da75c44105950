# HOLD CELLS
# Hold repair before routing pads with the kit's hold delay cells HB2xp67 to HB4xp67 (LVT,
# about 20, 27 and 34 ps at FF) in place of buffers. The flow bars every *xp* cell: the kit's
# platform bars its cells of weak drive to ease congestion, and the flow's first ASAP7
# support barred the hold cells among the cells with hard pin access. With them allowed for
# hold alone, the router left no violation in any trial (runs/pd_8_gram_copies.rst). HB1xp67
# stays barred: with it allowed, hold repair chose it for most ends (2,623 of 3,605 cells in
# one trial) and padded many of them twice. In setup repair the hold cells stay barred, since
# a slow buffer there costs setup, and those already placed are held so that setup repair
# can't size them into buffers. The flow's repair step is wrapped so that a call for both
# setup and hold runs setup first, then hold with the hold cells allowed and the buffers
# barred. Sourced after the tree (flow/cts.tcl) and before global routing
# (PRE_GLOBAL_ROUTE_TCL).
set ::hold_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set ::hold_barred_buffers {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}

if {[info commands ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    if {"-setup" in $args || "-hold" in $args} {
      return [::stock_repair_timing_helper {*}$args]
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] in $::hold_cells && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    ::stock_repair_timing_helper -setup {*}$args
    foreach inst $held {
      $inst setDoNotTouch 0
    }
    unset_dont_use $::hold_cells
    set_dont_use $::hold_barred_buffers
    ::stock_repair_timing_helper -hold {*}$args
    unset_dont_use $::hold_barred_buffers
    set_dont_use $::hold_cells
    puts "Hold cells: setup repaired with them barred and [llength $held] of them held, hold with them allowed and buffers barred"
  }
}
