# ============================================================================
# eco.tcl : placing the new cells of an ECO in the fill of a routed level
# ============================================================================
# Each new cell goes to the nearest run of fill cells, in any row, that is
# wide enough for it, counted from the mean of the pins it connects. Only
# the fill cells under the new cell are taken out, and the rest of their
# sites is filled again. No other cell moves: every released cell is held
# while the new cells are legalized, and a new cell that legalization moves
# out of its fill site stops the run.

proc eco_is_fill {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

proc eco_pins_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || [$owner getPlacementStatus] in {NONE UNPLACED}} continue
      set box [$owner getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
       [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# Places the cells in $new_cells, writes where each went to $report, fills
# with the cells of $fill_masters, and
# returns the names of the fill cells taken out
proc eco_place_in_fill {block new_cells report fill_masters} {
  # Fill cells of each row, left to right
  set rows {}
  foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [list $row {}]
  }
  foreach inst [$block getInsts] {
    if {![eco_is_fill $inst]} continue
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $rows $y]} {
      error "eco: fill cell [$inst getName] stands on no row"
    }
    lassign [dict get $rows $y] row cells
    lappend cells [list [$box xMin] [$box xMax] $inst]
    dict set rows $y [list $row $cells]
  }

  # Runs of abutting fill cells in each row: {y x_min x_max {cells}}
  set runs {}
  dict for {y entry} $rows {
    lassign $entry row cells
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x0 x1 inst
      if {[llength $run] > 0 && $x0 == [lindex $run 1]} {
        lset run 1 $x1
        lset run 2 [concat [lindex $run 2] [list $cell]]
      } else {
        if {[llength $run] > 0} { lappend runs [concat [list $y] $run] }
        set run [list $x0 $x1 [list $cell]]
      }
    }
    if {[llength $run] > 0} { lappend runs [concat [list $y] $run] }
  }

  set removed_fill {}
  set placements [open $report w]
  foreach inst $new_cells {
    lassign [eco_pins_centre $inst] tx ty
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost {}
    set index 0
    foreach run $runs {
      lassign $run y x0 x1 cells
      if {$x1 - $x0 >= $width} {
        # The closest site-aligned start with the cell wholly inside the run
        set step [[[lindex [dict get $rows $y] 0] getSite] getWidth]
        set x [expr {$tx - $width / 2}]
        set x [expr {max($x0, min($x1 - $width, $x))}]
        set x [expr {$x0 + (($x - $x0) / $step) * $step}]
        set cost [expr {abs($x + $width / 2 - $tx) + abs($y - $ty)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $index $y $x]
        }
      }
      incr index
    }
    if {$best eq ""} {
      error "eco: no run of fill wide enough for [$inst getName]"
    }
    lassign $best index y x
    lassign [lindex $runs $index] y x0 x1 cells
    lassign [dict get $rows $y] row
    # The fill under the cell goes; the run keeps what lies beside it
    set kept_left {}
    set kept_right {}
    foreach cell $cells {
      lassign $cell c0 c1 fill
      if {$c1 <= $x} {
        lappend kept_left $cell
      } elseif {$c0 >= $x + $width} {
        lappend kept_right $cell
      } else {
        lappend removed_fill [$fill getName]
        odb::dbInst_destroy $fill
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts $placements [format "%s %s at (%.3f, %.3f) um, %.3f um from the mean of its pins" \
      [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$best_cost / 1000.0}]]
    set runs [lreplace $runs $index $index]
    if {[llength $kept_left] > 0} {
      lappend runs [list $y $x0 [lindex $kept_left end 1] $kept_left]
    }
    if {[llength $kept_right] > 0} {
      lappend runs [list $y [lindex $kept_right 0 0] $x1 $kept_right]
    }
  }
  close $placements

  # Legalization with every other cell held, then fill again in what the
  # new cells left of the taken-out sites
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set before {}
  foreach inst $new_cells {
    lappend before [$inst getLocation]
  }
  detailed_placement
  set moved 0
  foreach inst $new_cells location $before {
    if {[$inst getLocation] ne $location} {
      incr moved
      puts "eco: legalization moved [$inst getName] from $location to [$inst getLocation]"
    }
  }
  if {$moved > 0} {
    error "eco: legalization moved $moved new cells out of their fill sites"
  }
  check_placement -verbose
  filler_placement -prefix ECO_FILL_ $fill_masters
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return $removed_fill
}

# ---------------------------------------------------------------- spare cells
# A spare gate is free while its output has no net. A spare flop drives its
# scan chain, so it is free while its data input is on a tie net of its
# group. A spare is taken from its tie nets and joined to the edit's nets
# where it stands, so that only metal changes. Pins that the edit does not
# name keep their nets, so a flop stays on its clock leaf and its chain. The
# spares of a level are named spare_N_CELL by spare.tcl.

proc eco_spare_is_free {inst} {
  set data [$inst findITerm D]
  if {$data ne "NULL"} {
    set net [$data getNet]
    return [expr {$net ne "NULL" && [string match spare_*_low_* [$net getName]]}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The free spare of $master nearest to (x, y) in database units
proc eco_nearest_spare {block master x y} {
  set best {}
  set best_distance {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne $master || ![eco_spare_is_free $inst]} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare of $master"
  }
  return $best
}

# Where a net stands: its driver, or the mean of its pins where it has no
# driver yet; empty where it has no placed pin
proc eco_net_point {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$iterm isOutputSignal]} {
      return [list $x $y]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Joins a spare to an edit's nets, given as {pin net_name ...}; every other
# pin keeps its net. Tie nets that the spare leaves are left for the router
# to shorten, and listed in ::eco_left_nets.
set eco_left_nets {}

proc eco_take_spare {block spare connections} {
  $spare setDoNotTouch 0
  foreach {pin net_name} $connections {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [[$spare getMaster] getName] has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "eco: no net $net_name for pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
      lappend ::eco_left_nets [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $spare
}

# Maps one gate of an edit, given as {pin net_name ...}, onto the free
# spare of $master nearest to the mean of where its nets stand, and
# returns it
proc eco_use_spare {block master connections} {
  set xs {}
  set ys {}
  foreach {pin net_name} $connections {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "eco: no net $net_name for pin $pin"
    }
    set point [eco_net_point $net]
    if {[llength $point]} {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
  }
  if {[llength $xs] == 0} {
    error "eco: the nets of the $master gate have no placed pins"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  return [eco_take_spare $block [eco_nearest_spare $block $master $x $y] $connections]
}
