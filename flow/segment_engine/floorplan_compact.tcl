# ============================================================================
# floorplan_compact.tcl : compact outline, macros and pins of segment_engine
# ============================================================================

source flow/segment_engine/setup.tcl
load_netlist $::env(NETLIST)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# Every instance of one master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# ---------------------------------------------------------------- sizes
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} { set site $found }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set tiles [instances_of multiply_tile]
set srams [instances_of fakeram_256x128]
if {$tiles ne {u_tile_ne u_tile_nw u_tile_se u_tile_sw} || [llength $srams] != 4} {
  error "floorplan: expected the four tiles and 4 bin-store SRAMs, found $tiles and [llength $srams] SRAMs"
}

set tile_master [[$block findInst u_tile_nw] getMaster]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Two columns of two tiles, flush with the die's edges, and the spine
# between them over the whole height
set spine_west  $tile_width
set spine_east  [snap_up [expr {$tile_width + $spine_width}] $site_width]
set die_width   [snap_up [expr {$spine_east + $tile_width}] $site_width]
set die_height  [snap_up [expr {2 * $tile_height + $pair_channel}] $row_height]

puts [format "floorplan: tile %.3f x %.3f um, die %.3f x %.3f um (%.0f um2), spine %.3f um" \
        $tile_width $tile_height $die_width $die_height [expr {$die_width * $die_height}] \
        [expr {$spine_east - $spine_west}]]

# ---------------------------------------------------------------- outline
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
                     -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer \
                   -clock  $min_clock_layer-$max_clock_layer

# ---------------------------------------------------------------- tiles
# Each orientation turns the tile's pin edge towards the spine. The north
# tiles bring their dispatch pins to the north end of the spine and the
# south tiles to its south end; all four result pin rows face the bin store.
set north_tile_y [expr {$die_height - $tile_height}]
foreach {name orientation x y} [list \
  u_tile_nw R0   0           $north_tile_y \
  u_tile_sw MX   0           0 \
  u_tile_ne MY   $spine_east $north_tile_y \
  u_tile_se R180 $spine_east 0] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# ---------------------------------------------------------------- bin store
# Two columns back to back in the middle of the spine, each turning its pins
# outward to the strip beside it. The macros of a column are flipped in y
# about the read band between them, so that every macro's read data leave
# at the band and its write, address and clock pins lie in its outer half.
set store_width  [expr {2 * $sram_width + $store_column_gap}]
set store_height [expr {2 * $sram_height + $store_gap}]
set store_west   [expr {$spine_west + ($spine_east - $spine_west - $store_width) / 2}]
set store_east   [expr {$store_west + $sram_width + $store_column_gap}]
set store_south  [expr {($die_height - $store_height) / 2}]
set store_north  [expr {$store_south + $sram_height + $store_gap}]
foreach name $srams {x y orientation} [list \
  $store_west $store_south MX \
  $store_east $store_south R180 \
  $store_west $store_north R0 \
  $store_east $store_north MY] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# The router reaches an SRAM pin only on an M4 track
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin - m4_step
foreach name $srams {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_step} {
      error "floorplan: pin [[$iterm getMTerm] getName] of $name lies off the M4 tracks"
    }
  }
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.3f, %.3f) um" $name [$inst getOrient] \
          [microns [$box xMin]] [microns [$box yMin]]]
}

# ---------------------------------------------------------------- rows and taps
# Rows are cut where no cell may stand: the pieces left and right of the
# span remain
proc cut_rows_in {x0 y0 x1 y1} {
  lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $::dbu)} }] x0 y0 x1 y1
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site   [$row getSite]
    set step   [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set west [expr {($x0 - [$box xMin]) / $step}]
    if {$west > 0} {
      odb::dbRow_create $::block ${name}_w $site [$box xMin] [$box yMin] $orient HORIZONTAL $west $step
    }
    set start [expr {[$box xMin] + (($x1 - [$box xMin] + $step - 1) / $step) * $step}]
    if {$start < [$box xMax]} {
      odb::dbRow_create $::block ${name}_e $site $start [$box yMin] $orient HORIZONTAL \
        [expr {([$box xMax] - $start) / $step}] $step
    }
  }
}

# The channels between the tiles of a pair stay plain, without rows, so the
# spine's logic keeps to the spine
foreach {lower upper} {u_tile_sw u_tile_nw u_tile_se u_tile_ne} {
  set south [[$block findInst $lower] getBBox]
  set north [[$block findInst $upper] getBBox]
  cut_rows_in [microns [$south xMin]] [microns [$south yMax]] [microns [$south xMax]] [microns [$north yMin]]
}

tapcell -distance $tap_distance \
        -tapcell_master $tap_cell \
        -endcap_master $tap_cell \
        -halo_width_x $macro_halo \
        -halo_width_y $macro_halo

# ---------------------------------------------------------------- power grid
source flow/segment_engine/pdn_compact.tcl

# ---------------------------------------------------------------- scan flops
source flow/segment_engine/scan.tcl
swap_scan_flops
global_connect

# ---------------------------------------------------------------- pins
# Pins go on M5 tracks after the grid, and each steps past the M5 supply
# straps. A strap that had to stop short of a pin would leave the rails
# along the edge without vias.
set m5_layer   [$tech findLayer $pin_layer]
# The router holds M5 shapes to the track grid, whose origin is not the LEF's
lassign [[$block findTrackGrid $m5_layer] getGridPatternX 0] track_origin - track_step
set m5_pitch   [microns $track_step]
set m5_offset  [microns $track_origin]
set pin_width  [microns [$m5_layer getWidth]]
set clearance  [expr {[microns [$m5_layer getSpacing]] + 0.05}]

set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5_layer} {
        lappend straps [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
}

proc clear_of_straps {x y0 y1} {
  foreach strap $::straps {
    lassign $strap sx0 sy0 sx1 sy1
    set reach [expr {$::pin_width / 2 + $::clearance}]
    if {$sy1 + $::clearance > $y0 && $sy0 - $::clearance < $y1 && $x + $reach > $sx0 && $x - $reach < $sx1} {
      return 0
    }
  }
  return 1
}

# A row of pins from x onwards, each reaching into the die from the edge at
# y; returns the x after the last pin
proc place_pin_row {names x step y inward} {
  set y0 [expr {min($y, $y + $inward * $::pin_depth)}]
  set y1 [expr {max($y, $y + $inward * $::pin_depth)}]
  foreach name $names {
    set track [expr {$::m5_offset + round(($x - $::m5_offset) / $::m5_pitch) * $::m5_pitch}]
    while {![clear_of_straps $track $y0 $y1]} {
      set track [expr {$track + $::m5_pitch}]
    }
    place_pin -pin_name $name -layer $::pin_layer -location [list $track [expr {($y0 + $y1) / 2}]] \
              -pin_size [list $::pin_width $::pin_depth]
    set x [expr {$track + $step}]
  }
  return $x
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Clock, segment stream and its ready on the north edge, centred on the
# spine. About a fifth of the M5 tracks carry straps, which the rows step
# past, so each row is started that much west of its nominal half-width.
set spine_middle [expr {($spine_west + $spine_east) / 2}]
set north_pins   [concat clk seg_in_ready seg_in_valid [bus seg_in_data 128]]
set north_start  [expr {$spine_middle - 0.6 * [llength $north_pins] * $north_pin_step}]
set north_end    [place_pin_row $north_pins $north_start $north_pin_step $die_height -1]

# Results and their ready on the south edge, centred on the spine, then
# reset and scan east of them
set result_pins  [concat res_out_valid res_out_ready res_out_error [bus res_out_chunk 3] \
                         [bus res_out_segment_id 16] [bus res_out_data 128]]
set test_pins    [concat rst_n scan_en [bus scan_in 8] [bus scan_out 8]]
set south_width  [expr {1.2 * ([llength $result_pins] * $south_pin_step + [llength $test_pins] * $scan_pin_step)}]
set south_start  [expr {$spine_middle - $south_width / 2}]
set south_next   [place_pin_row $result_pins $south_start $south_pin_step 0 1]
set south_end    [place_pin_row $test_pins [expr {$south_next + 1.0}] $scan_pin_step 0 1]

puts [format "floorplan: north pins %.3f to %.3f um, south pins %.3f to %.3f um, spine %.3f to %.3f um" \
        $north_start $north_end $south_start $south_end $spine_west $spine_east]
if {$north_start < $spine_west || $north_end > $spine_east || $south_start < $spine_west || $south_end > $spine_east} {
  error "floorplan: a row of top pins leaves the spine's span"
}

# ---------------------------------------------------------------- check and save
proc inst_box {name} {
  set box [[$::block findInst $name] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}
lassign [inst_box u_tile_nw] - nw_south
lassign [inst_box u_tile_sw] - - - sw_north
lassign [inst_box u_tile_ne] - ne_south
lassign [inst_box u_tile_se] - - - se_north
set west_channel [expr {$nw_south - $sw_north}]
set east_channel [expr {$ne_south - $se_north}]
puts [format "floorplan: channels %.3f um (west pair), %.3f um (east pair)" $west_channel $east_channel]
if {max($west_channel, $east_channel) > 12.0} {
  error "floorplan: a channel between the tiles of a pair is wider than 12 um"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$die_width * $die_height}]
puts [format "floorplan: core %.1f um2, macros %.1f um2, cells and taps %.1f um2, utilization %.1f%%" \
        $core_area $macro_area $cell_area [expr {100.0 * ($macro_area + $cell_area) / $core_area}]]

save_stage 1_floorplan
