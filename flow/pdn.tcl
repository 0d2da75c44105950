# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 (doubled on M2), straps on M5 to M7 that also cross the macros, and an M8 and
# M9 mesh under the bump array.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0

# Bumps stand on a 48 um pitch with VDD and VSS alternating in a checkerboard, so every bump
# row and column has a VDD and a VSS strap 8 um apart under its pads.
set bump_pitch 48.0
set pair_spacing [expr {8.0 - 1.6}]
set pair_offset [expr {$bump_pitch / 2 - 4.0 - 0.8}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing $pair_spacing -pitch $bump_pitch -offset $pair_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing $pair_spacing -pitch $bump_pitch -offset $pair_offset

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
