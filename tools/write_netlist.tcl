read_db $::env(ODB_FILE)

# Fill, tap and decap cells have no signal pin and no simulation model.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(VERILOG_FILE)
