# ============================================================================
# pdn_compact.tcl : supply grid of the compact outline
# ============================================================================

# The kit gives M8 and M9 no resistance, which stops the drop analysis, so
# they take the values of its extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ---------------------------------------------------------------- nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails and M5/M6 straps feed the spine, M7 straps cross the tiles to reach
# their M6 supply straps, and the M8/M9 mesh spreads the bump current. M9
# puts VSS at 0 um and VDD at 4 um modulo 8 um, under the bumps. Each tile
# draws 86 mA on each rail, so both mesh layers are as dense as the spacing
# rules allow: M8 at its greatest width, M9 with 1 um between the nets.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# An M5 strap that ends half over an SRAM's supply bar gets no via there, and
# one within 0.35 um of a pin edge breaks the M4 end spacing there, so the
# pairs fall clear of all four edges of the back-to-back columns
set m5_offset [expr {fmod($store_west + $store_strap_phase, 5.4)}]

# An M8 strap that crosses a tile's north or south edge over a core M6 strap
# of its own net, just outside the tile, gets M6-M7 vias from the tiles'
# grid beside the core's own, 8 nm apart, which breaks the V6 cut spacing
# (VDD at the south edge of u_tile_nw with an offset of 6 um). With 10 um,
# no strap within 0.5 um of a tile edge has such an M6 strap under it;
# offsets from 8.86 to 11.15 um do the same for this outline, whose tiles
# keep the heights of the rectangle of 3.0.
set m8_offset 10.0

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 3.0   -spacing 1.0   -pitch 8.0  -offset 8.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing of V6, V7 and V8, so
# their cuts are spread to a legal pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------- tiles
# Each tile brings its supply on M6 straps, reached from M7 straps 1 um
# apart that take the place of the core's M7 over the tile. The drop analysis
# draws a tile's current at the middle of each M6 strap, so a VDD strap lies
# 0.5 um west and a VSS strap 0.5 um east of the tile's centre line.
define_pdn_grid -name tiles -macro -cells multiply_tile -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
set tile_strap_offset [expr {fmod($tile_width / 2 - 0.5, 2.0)}]
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.456 -pitch 2.0 \
  -offset $tile_strap_offset -starts_with POWER
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch {0.08 0.08}

# ---------------------------------------------------------------- bin store
# The SRAM supply pins run along M4 and meet the M5 straps over the macro.
define_pdn_grid -name store -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid store -layers {M4 M5}

pdngen
