# ============================================================================
# floorplan.tcl : core, SRAM rows, pins and taps of the tile
# ============================================================================

source flow/multiply_tile/setup.tcl
load_netlist $::env(NETLIST)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} { set site $found }
}

# ---------------------------------------------------------------- SRAM groups
# All instances of one SRAM master under one unit, in name order
proc find_srams {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set weight_srams [find_srams fakeram_256x64  $weight_store.*]
set scale_srams  [find_srams fakeram7_128x64 $scale_store.*]
set row_srams    [find_srams fakeram_256x64  $row_buffer.*]
if {[llength $weight_srams] != 4 || [llength $scale_srams] != 1 || [llength $row_srams] != 4} {
  error "floorplan: expected 4 weight, 1 scale and 4 row-buffer SRAMs, found\
         [llength $weight_srams], [llength $scale_srams] and [llength $row_srams]"
}

# ---------------------------------------------------------------- core size
proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# Flops count at the size of the scan twins that replace them below, so
# that the core is sized for the netlist as it stands after the swap
source flow/multiply_tile/scan.tcl

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp $plain_flops [$master getName]]} {
    set master [[ord::get_db] findMaster [scan_twin [$master getName]]]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# Every row piece gets an endcap at each end and a tap every tap distance;
# the SRAM rows cut most rows into two or three pieces
set tap_master [[ord::get_db] findMaster $tap_cell]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap_area   0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area   [expr {($cell_area + $macro_area + $tap_area) / $core_utilization}]
  set core_width  [expr {sqrt($core_area / $core_aspect)}]
  set core_height [expr {$core_width * $core_aspect}]
  set rows        [expr {$core_height / $row_height}]
  set tap_area    [expr {$rows * ($core_width / $tap_distance + 4) * [master_area $tap_master]}]
}

set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# A tile that drops into the placements of an earlier one keeps its core
if {[info exists core_size]} {
  lassign $core_size core_width core_height
}
set core_lx     $core_margin
set core_ly     $core_margin
set core_ux     [expr {$core_lx + $core_width}]
set core_uy     [expr {$core_ly + $core_height}]
set die_ux      [expr {$core_ux + $core_margin}]
set die_uy      [expr {$core_uy + $core_margin}]

puts [format "floorplan: cells %.1f um2 with scan flops, SRAMs %.1f um2, taps %.1f um2 (estimate), core %.3f x %.3f um" \
        $cell_area $macro_area $tap_area $core_width $core_height]

initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] \
                     -core_area [list $core_lx $core_ly $core_ux $core_uy] \
                     -site $site_name
source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- SRAM rows
# Weight and scale SRAMs along the north edge, rotated R0 so that their read
# data pins sit at the bottom of the pin edge, facing the array below. The
# row buffers along the south edge are mirrored (MX) for the same reason.
# Every SRAM keeps a pin channel on its west side.
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# The SRAM pins must sit on the M4 tracks for the router to reach them, so
# each SRAM is moved off the core edge by the part of a track step that its
# pins miss by
set pin_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$pin_grid getGridPatternY 0] track_origin track_count track_step

# A pair of M5 straps just inside an SRAM's west edge drops its vias onto the
# SRAM's M4 supply bars within 40 nm of the ends of the signal wires at its
# pins, which breaks the M4 end spacing. Such an SRAM is moved east until the
# pair lies in its pin channel.
set strap_pair_west [expr {$core_lx + $m5_strap_offset - $m5_strap_width / 2.0}]
set strap_pair_east [expr {$strap_pair_west + 2 * $m5_strap_width + $m5_strap_spacing}]

proc clear_of_straps {x} {
  set keep_west 0.05
  set keep_east 0.35
  set phase [expr {fmod($x - $::strap_pair_west + $keep_east, $::m5_strap_pitch)}]
  set reach [expr {$::strap_pair_east - $::strap_pair_west + $keep_west + $keep_east}]
  if {$phase < $reach} {
    set x [snap_up [expr {$x + $reach - $phase}] $::site_width]
  }
  return $x
}

proc place_row {names orientation edge} {
  set x [expr {$::core_lx + $::sram_channel}]
  foreach name $names {
    set x      [clear_of_straps [snap_up $x $::site_width]]
    set inst   [$::block findInst $name]
    set master [$inst getMaster]
    set width  [expr {[$master getWidth]  / double($::dbu)}]
    set height [expr {[$master getHeight] / double($::dbu)}]
    if {$edge eq "north"} {
      set y [expr {$::core_uy - $height}]
    } else {
      set y $::core_ly
    }
    place_macro -macro_name $name -orientation $orientation -exact -location [list $x $y]

    set pin    [[$inst findITerm clk] getBBox]
    set miss   [expr {(([$pin yMin] + [$pin yMax]) / 2 - $::track_origin) % $::track_step}]
    if {$miss != 0} {
      set shift [expr {$edge eq "north" ? -$miss : $::track_step - $miss}]
      $inst setPlacementStatus PLACED
      place_macro -macro_name $name -orientation $orientation -exact \
                  -location [list $x [expr {$y + $shift / double($::dbu)}]]
    }
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $::sram_channel}]
  }
  return $x
}

set north_end [expr {[place_row [concat $weight_srams $scale_srams] R0 north] - $sram_channel}]
set south_end [expr {[place_row $row_srams MX south] - $sram_channel}]
if {$north_end > $core_ux - 10.0} {
  error "floorplan: the north SRAM row ends at $north_end um, too near the spine edge at $core_ux um"
}

# ---------------------------------------------------------------- taps
# The halo cuts rows around each SRAM, so no cell sits against its edges
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
        -halo_width_x $sram_halo -halo_width_y $sram_halo

# ---------------------------------------------------------------- pins
# All signal pins lie on the spine edge (east), grouped by interface and
# spread evenly over a stretch of it, with the clock at the middle of the
# edge and the reset just below it
set middle [expr {$die_uy / 2.0}]
set low    $pin_corner_keepout
set high   [expr {$die_uy - $pin_corner_keepout}]

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

proc spread_pins {pins from to} {
  set step [expr {($to - $from) / double([llength $pins])}]
  set y    [expr {$to - $step / 2.0}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $::pin_layer -location [list $::die_ux $y] -force_to_die_boundary
    set y [expr {$y - $step}]
  }
}

set dispatch_pins [concat dispatch_valid dispatch_header [bus dispatch_data 128] dispatch_credit dispatch_idle]
set result_pins   [concat result_credit result_valid result_last [bus result_slot 2] [bus result_quarter 4] [bus result_data 64]]
set scan_pins     [concat scan_en [bus scan_in $scan_chains] [bus scan_out $scan_chains]]

spread_pins clk           $middle                   [expr {$middle + 0.5}]
spread_pins rst_n         [expr {$middle - 1.5}]    [expr {$middle - 0.5}]
spread_pins $dispatch_pins [expr {$middle + 2.0}]   $high
spread_pins $result_pins  [expr {$low + 16.0}]      [expr {$middle - 3.0}]
spread_pins $scan_pins    $low                      [expr {$low + 12.0}]

# ---------------------------------------------------------------- power grid
source flow/multiply_tile/pdn.tcl

# ---------------------------------------------------------------- scan flops
swap_scan_flops

# ---------------------------------------------------------------- check and save
global_connect
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [master_area [$inst getMaster]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
puts [format "floorplan: utilization %.2f%% after taps and scan flops" $utilization]
if {![info exists core_utilization_tolerance]} {
  set core_utilization_tolerance 0.5
}
if {abs($utilization - 100.0 * $core_utilization) > $core_utilization_tolerance} {
  error [format "floorplan: utilization %.2f%% misses the %.0f%% target by more than %.1f points" \
           $utilization [expr {100.0 * $core_utilization}] $core_utilization_tolerance]
}

save_stage 1_floorplan
