# ============================================================================
# spare.tcl : spare gate and flop groups for later ECOs
# ============================================================================

# Each group holds one cell of every master in $spare_masters and one scan
# flop of $spare_flop. Tie cells of the group hold every gate input and the
# flop's data input low, each tie at most $spare_tie_fanout pins. Gates, tie
# cells and tie nets are kept out of repair with dont_touch. The flop takes
# the scan enable, joins a chain when the chains are stitched and keeps
# full scan. Its clock joins the clock net before the tree is built, and it
# is left free, because the tree builder stops on a dont_touch sink, unless
# spare_hold is set (below).

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare: no master $name"
  }
  return $master
}

proc spare_input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Cell centres of the placed standard cells whose names start with $prefix
proc spare_unit_points {block prefix} {
  set points {}
  foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# $count points spread over a unit: its cells in order of rows, then
# columns, taken at even steps, so that groups follow where the unit's cells are
proc spare_points_in_unit {block prefix count} {
  set points [lsort -integer -index 0 [spare_unit_points $block $prefix]]
  set points [lsort -integer -index 1 $points]
  set total [llength $points]
  if {$total < $count} {
    error "spare: unit $prefix has $total placed cells, fewer than its $count groups"
  }
  set chosen {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chosen [lindex $points [expr {int(($index + 0.5) * $total / $count)}]]
  }
  return $chosen
}

# $columns x $rows points spread over the placed standard cells: the cells
# are cut into $rows bands of equal count from south to north, each band
# into $columns parts of equal count from west to east, and each part gives
# its middle cell. The points follow the logic and none falls in a macro or
# an empty channel.
proc spare_points_on_grid {block columns rows} {
  set cells [lsort -integer -index 1 [spare_unit_points $block ""]]
  set total [llength $cells]
  set chosen {}
  for {set row 0} {$row < $rows} {incr row} {
    set band [lrange $cells [expr {$row * $total / $rows}] [expr {($row + 1) * $total / $rows - 1}]]
    set band [lsort -integer -index 0 $band]
    set size [llength $band]
    for {set column 0} {$column < $columns} {incr column} {
      lappend chosen [lindex $band [expr {int(($column + 0.5) * $size / $columns)}]]
    }
  }
  return $chosen
}

# One group at (x, y) in database units; the cells stand side by side and
# the next legalization puts them on sites
proc spare_group {block name x y clock_net enable_net} {
  global spare_masters spare_flop spare_tie spare_tie_fanout

  # gates, then the flop, with every input that the group ties
  set cells {}
  set tied {}
  foreach name_of_master $spare_masters {
    set master [spare_master $name_of_master]
    set inst [odb::dbInst_create $block $master ${name}_[regsub {_ASAP7_75t_[A-Z]+$} $name_of_master ""]]
    foreach pin [spare_input_pins $master] {
      lappend tied [$inst findITerm $pin]
    }
    lappend cells $inst
  }
  set flop [odb::dbInst_create $block [spare_master $spare_flop] ${name}_flop]
  lappend tied [$flop findITerm D]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $enable_net

  # one tie cell for every $spare_tie_fanout tied pins
  set ties {}
  set nets {}
  for {set first 0} {$first < [llength $tied]} {incr first $spare_tie_fanout} {
    set index [llength $ties]
    set tie [odb::dbInst_create $block [spare_master $spare_tie] ${name}_tie_$index]
    set low [odb::dbNet_create $block ${name}_low_$index]
    [$tie findITerm L] connect $low
    foreach iterm [lrange $tied $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $low
    }
    lappend ties $tie
    lappend nets $low
  }

  set offset 0
  foreach inst [concat $ties $cells [list $flop]] {
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
  }
  return [list $nets [concat $ties $cells] $flop]
}

# Every group of the level: $spare_grid {columns rows} over the core and
# $spare_units {prefix count ...} inside the units most likely to change.
# Writes each group's place to $report.
proc insert_spare_cells {report} {
  global spare_grid spare_units spare_clock spare_enable
  set block [ord::get_db_block]
  set clock_net [$block findNet $spare_clock]
  set enable_net [[$block findBTerm $spare_enable] getNet]
  if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    error "spare: no clock net $spare_clock or no net on port $spare_enable"
  }

  set places {}
  foreach point [spare_points_on_grid $block {*}$spare_grid] {
    lappend places [list core $point]
  }
  foreach {prefix count} $spare_units {
    foreach point [spare_points_in_unit $block $prefix $count] {
      lappend places [list $prefix $point]
    }
  }

  set file [open $report w]
  set held_cells {}
  set held_nets {}
  set index 0
  foreach place $places {
    lassign $place where point
    lassign $point x y
    lassign [spare_group $block spare_$index $x $y $clock_net $enable_net] lows gates flop
    foreach low $lows {
      lappend held_nets [$low getName]
    }
    foreach inst $gates {
      lappend held_cells [$inst getName]
    }
    puts $file [format "spare_%d %s at (%.2f, %.2f) um" $index $where [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr index
  }
  close $file

  foreach name $held_cells {
    [$block findInst $name] setDoNotTouch 1
  }
  foreach name $held_nets {
    [$block findNet $name] setDoNotTouch 1
  }
  set cells [expr {[llength $held_cells] + $index}]
  puts "spare cells: $index groups, $cells cells, [llength $held_nets] tie nets, in $report"
  return $index
}

# ---------------------------------------------------------------- spare flops and the clock tree
# Spare flops are taken off the clock while the tree is built, so that the
# builder does not give these few scattered sinks branches of their own,
# which lengthen the whole tree. After the tree each one is hung on the
# ungated leaf net of the nearest register and takes that leaf's arrival.
# A held flop is let go while it is off the clock, because the database
# refuses to reconnect a pin of a dont_touch cell, and is held again on its
# leaf.
proc spare_flops_off_clock {block} {
  global spare_clock
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match spare_*_flop [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne $spare_clock} {
      error "spare: [$inst getName] is not on clock net $spare_clock"
    }
    if {[spare_hold_enabled]} {
      $inst setDoNotTouch 0
    }
    $pin disconnect
    lappend flops $inst
  }
  return $flops
}

# A net of the tree is ungated when buffers and inverters alone lead back
# to the clock port
proc spare_net_is_ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} { return 0 }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} { return 0 }
  }
  return 0
}

proc spare_flops_on_leaves {block flops report} {
  set sinks {}
  set ungated [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $ungated $name]} {
      dict set ungated $name [spare_net_is_ungated $net]
    }
    if {[dict get $ungated $name]} {
      lappend sinks [list {*}[$inst getLocation] $net [$inst getName]]
    }
  }
  if {![llength $sinks]} {
    error "spare: no register on an ungated leaf of the clock tree"
  }

  set file [open $report w]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set nearest [lindex [lsort -integer -index 0 [lmap sink $sinks {
      list [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}] {*}$sink
    }]] 0]
    lassign $nearest distance - - net register
    [$flop findITerm CLK] connect $net
    if {[spare_hold_enabled]} {
      $flop setDoNotTouch 1
    }
    puts $file [format "%s on leaf %s beside %s, %.2f um away" [$flop getName] [$net getName] $register [expr {$distance / 1000.0}]]
  }
  close $file
  puts "spare cells: [llength $flops] spare flops hung on leaves of the tree, in $report"
}

# ---------------------------------------------------------------- spares held
# With spare_hold set, every spare flop is dont_touch as the gates and tie
# cells are, from its stitched chain to the routed level, so that no repair
# resizes, buffers or removes it. Each stage then lists every spare with its
# master, and stops on a spare that is not held or not of its master.
proc spare_hold_enabled {} {
  expr {[info exists ::spare_hold] && $::spare_hold}
}

proc spare_hold_flops {block} {
  if {![spare_hold_enabled]} return
  set count 0
  foreach inst [$block getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "spare cells: $count spare flops held"
}

# The master that the settings give a spare of this name
proc spare_master_of_name {name} {
  global spare_masters spare_flop spare_tie
  if {[regexp {^spare_\d+_flop$} $name]} { return $spare_flop }
  if {[regexp {^spare_\d+_tie_\d+$} $name]} { return $spare_tie }
  foreach master $spare_masters {
    if {[regexp "^spare_\\d+_[regsub {_ASAP7_75t_[A-Z]+$} $master {}]\$" $name]} { return $master }
  }
  return ""
}

proc spare_stage_report {block stage} {
  if {![spare_hold_enabled]} return
  set dir $::build_dir/reports/$stage
  file mkdir $dir
  set file [open $dir/spares.rpt w]
  puts $file [format "%-22s %-22s %s" spare master held]
  set total 0
  set faults {}
  set names [lmap inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst getName } else continue
  }]
  foreach name [lsort -dictionary $names] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set held [expr {[$inst isDoNotTouch] ? "yes" : "no"}]
    puts $file [format "%-22s %-22s %s" $name $master $held]
    incr total
    if {$master ne [spare_master_of_name $name]} {
      lappend faults "$name is $master"
    }
    if {$held ne "yes"} {
      lappend faults "$name is not held"
    }
  }
  close $file
  puts "spare cells: $total spares at $stage, [llength $faults] faults, in $dir/spares.rpt"
  if {[llength $faults]} {
    error "spare: [join [lrange $faults 0 9] {; }]"
  }
}
