# ============================================================================
# congestion.tcl : trial global route of the placed top
# ============================================================================

source flow/segment_engine/setup.tcl
load_stage 2_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_signal_layer-$max_signal_layer \
                   -clock  $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25

# ---------------------------------------------------------------- route
set dir $build_dir/reports/2_place
file mkdir $dir
file delete -force $dir/congestion_markers.rpt
global_route -allow_congestion -verbose -congestion_report_file $dir/congestion_markers.rpt

# ---------------------------------------------------------------- regions
# Each region is found from the placed macros and the outline: the corridor
# between u_tile_ne and the notch face, the bin store's pin channel, and the
# strips of the spine beside the store
proc box_of {name} {
  set box [[$::block findInst $name] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend srams [$inst getName] }
}
set store_x {}
set store_y {}
foreach name $srams {
  lassign [box_of $name] x0 y0 x1 y1
  lappend store_x $x0 $x1
  lappend store_y $y0 $y1
}
set store_x [lsort -real -unique $store_x]
set store_y [lsort -real -unique $store_y]
lassign [box_of u_tile_ne] ne_x0 - ne_x1 ne_y1
lassign [box_of u_tile_nw] - - nw_x1
set die_east [[$block getDieArea] xMax]
set notch_south 0.0
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x == $die_east} {
    set notch_south [expr {max($notch_south, $y / double($dbu))}]
  }
}

set regions [list \
  corridor        [list $ne_x0 $ne_y1 $ne_x1 $notch_south] \
  store_channel   [list [lindex $store_x 1] [lindex $store_y 0] [lindex $store_x 2] [lindex $store_y end]] \
  store_west      [list $nw_x1 [lindex $store_y 0] [lindex $store_x 0] [lindex $store_y end]] \
  store_east      [list [lindex $store_x end] [lindex $store_y 0] $ne_x0 [lindex $store_y end]]]

# The compact outline has no notch, and its store columns stand back to
# back: the strips beside the store, the read band between its rows and
# the two ends of the spine are judged instead
if {[info exists store_column_gap]} {
  set die_north [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set regions [list \
    west_strip  [list $nw_x1 [lindex $store_y 0] [lindex $store_x 0] [lindex $store_y end]] \
    east_strip  [list [lindex $store_x end] [lindex $store_y 0] $ne_x0 [lindex $store_y end]] \
    over_store  [list [lindex $store_x 0] [lindex $store_y 0] [lindex $store_x end] [lindex $store_y end]] \
    read_band   [list $nw_x1 [lindex $store_y 1] $ne_x0 [lindex $store_y 2]] \
    north_end   [list $nw_x1 [lindex $store_y end] $ne_x0 $die_north] \
    south_end   [list $nw_x1 0.0 $ne_x0 [lindex $store_y 0]]]
}

# ---------------------------------------------------------------- overflow and use by region
# The router writes a marker for each routing cell edge that overflows, with
# the tracks it lacks, and no file at all when none does. Use is the length
# of the routed guides on a layer over the length of its tracks in the
# region, before the supply straps take their share, so it is an estimate of
# headroom.
proc overflow_in {box markers} {
  lassign $box x0 y0 x1 y1
  set edges  0
  set tracks 0
  foreach {- lacking bx0 by0 bx1 by1} [regexp -all -inline \
      {congestion:(\d+)\s*\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $markers] {
    set cx [expr {($bx0 + $bx1) / 2.0}]
    set cy [expr {($by0 + $by1) / 2.0}]
    if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
      incr edges
      incr tracks $lacking
    }
  }
  return [list $edges $tracks]
}

set layers {}
for {set level [[[ord::get_db_tech] findLayer $min_signal_layer] getRoutingLevel]} \
    {$level <= [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]} {incr level} {
  lappend layers [[ord::get_db_tech] findRoutingLayer $level]
}

proc use_in {box} {
  lassign [lmap value $box { expr {round($value * $::dbu)} }] x0 y0 x1 y1
  set used {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set g [$guide getBox]
      set cx0 [expr {max($x0, [$g xMin])}]
      set cy0 [expr {max($y0, [$g yMin])}]
      set cx1 [expr {min($x1, [$g xMax])}]
      set cy1 [expr {min($y1, [$g yMax])}]
      if {$cx1 <= $cx0 || $cy1 <= $cy0} continue
      set along [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL" ? $cx1 - $cx0 : $cy1 - $cy0}]
      dict incr used $layer $along
    }
  }
  set figures {}
  foreach layer $::layers {
    set name [$layer getName]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set tracks [expr {($y1 - $y0) / [$layer getPitchY] * double($x1 - $x0)}]
    } else {
      set tracks [expr {($x1 - $x0) / [$layer getPitchX] * double($y1 - $y0)}]
    }
    set length [expr {[dict exists $used $name] ? [dict get $used $name] : 0}]
    lappend figures $name [expr {100.0 * $length / $tracks}]
  }
  return $figures
}

set markers ""
if {[file exists $dir/congestion_markers.rpt]} {
  set markers [read [open $dir/congestion_markers.rpt]]
}
set report [open $dir/congestion.rpt w]
puts $report [format "%-14s %-30s %6s %9s  %s" region "box (um)" edges overflow "use by layer (%, estimate)"]
set congested {}
foreach {region box} $regions {
  set use [lmap {layer percent} [use_in $box] { format "%s %.0f" $layer $percent }]
  set overflow [overflow_in $box $markers]
  puts $report [format "%-14s %-30s %6d %9d  %s" $region [format "%.1f %.1f %.1f %.1f" {*}$box] \
                  {*}$overflow [join $use ", "]]
  if {[lindex $overflow 0]} {
    lappend congested $region
  }
}
puts $report [format "%-14s %-30s %6d %9d" die "" {*}[overflow_in [list -1e9 -1e9 1e9 1e9] $markers]]
close $report
puts [read [open $dir/congestion.rpt]]

# The corridor and the bin store, or every region of the compact spine,
# must route without overflow. A failed
# report is kept under another name, so that make does not take it as done.
if {[llength $congested]} {
  file rename -force $dir/congestion.rpt $dir/congestion_failed.rpt
  error "congestion: overflow in [join $congested {, }], see $dir/congestion_failed.rpt"
}
