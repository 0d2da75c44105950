# PIN ACCESS
# The macros' signal pins lie along one edge, on M4. An M5 strap in the halo in front of that
# edge left the router no way down to some of them, so M5 is blocked there while the grid is
# built, and the flow sources this file again after pdngen to take the blockages away.
set ::pdn_pin_margin 1.2
set ::pdn_pin_depth 0.5

if {[info exists ::pdn_pin_blockages]} {
  foreach obstruction $::pdn_pin_blockages {
    odb::dbObstruction_destroy $obstruction
  }
  unset ::pdn_pin_blockages
  return
}

proc pin_edge_blockage {inst} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set macro [$inst getBBox]
  set left 1e12
  set right -1e12
  set low 1e12
  set high -1e12
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  set margin [expr {round($::pdn_pin_margin * $units)}]
  set depth [expr {round($::pdn_pin_depth * $units)}]
  if {$left - [$macro xMin] < [$macro xMax] - $right} {
    set x0 [expr {[$macro xMin] - $margin}]
    set x1 [expr {$right + $depth}]
  } else {
    set x0 [expr {$left - $depth}]
    set x1 [expr {[$macro xMax] + $margin}]
  }
  set layer [[ord::get_db_tech] findLayer M5]
  return [odb::dbObstruction_create $block $layer $x0 [expr {$low - $margin}] $x1 [expr {$high + $margin}]]
}

set ::pdn_pin_blockages {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::pdn_pin_blockages [pin_edge_blockage $inst]
  }
}

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 (doubled on M2), and straps on M5 to M7 that also cross the macros. The rails
# and their via stacks up to M5 took most of the drop at a 5.4 um M5 pitch, so M5 is twice
# as dense as M6.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0

# M8 AND M9 MESH
# Signals stop at M7, so M8 and M9 carry supply alone. A sparse mesh under a bump array
# drops most of its budget spreading each bump's current out of one point of a 0.4 ohm a
# square M9 strap, so both layers are covered about two thirds, VDD and VSS alternating.
# M8 is held to the deck's 2 um width limit.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5

# Bumps stand on a 48 um pitch centred on the die, VDD and VSS in a checkerboard, so every
# bump column has both nets under it. The M9 straps alternate every 6 um, VSS first, with a
# VDD strap 3 um west and a VSS strap 3 um east of each column's centre line, so that every
# bump has a strap of its net under it. scripts/bumps.py places the feed points by the same
# rule.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die_width [expr {[[$block getDieArea] dx] / $units}]
set core_x0 [expr {[[$block getCoreArea] xMin] / $units}]
set bump_pitch 48.0
set bump_columns [expr {int(floor($die_width / $bump_pitch + 1e-9))}]
set first_column [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set m9_pitch 12.0
set m9_width 4.0
set m9_offset [expr {fmod($first_column + 3.0 - $core_x0, $m9_pitch)}]
if {$m9_offset < $m9_width / 2} {
  set m9_offset [expr {$m9_offset + $m9_pitch}]
}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset

# VIAS
# Via arrays between the upper straps break the deck's cut spacing at pdngen's default pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The macros block M1 to M4 and have their supply pins on M4, so the core's M5 straps
# that cross them take vias down to those pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -cells {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
