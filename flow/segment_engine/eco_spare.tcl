# ============================================================================
# eco_spare.tcl : metal-only edit of the routed top on its spare cells
# ============================================================================
# Starts from the released routed top (ECO_START) and writes the edited
# database, DEF and netlist into BUILD_DIR. The edit comes from
# flow/lib/eco_derive.py, mapped onto the spare masters by synthesis
# (EDIT_NETLIST, EDIT_MAP). Every gate and flop of it takes a spare where
# the spare stands: no cell is added, removed, moved or resized, and fill
# stays. Only the nets whose pins change are routed again.

source flow/segment_engine/setup.tcl
source flow/segment_engine/corners.tcl
source flow/lib/eco.tcl

set ::clock_tree_built 1
define_corners {*}$clock_corners
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach corner $clock_corners {
  foreach lib [concat $::env(${corner}_LIBS) $::env(${corner}_MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $::env(LAYOUT_DONT_USE)
read_db $::env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
                   -clock  $min_clock_layer-$max_clock_layer

set block [ord::get_db_block]
set dir $build_dir/reports/6_eco
file mkdir $dir

extract_parasitics -for_timing
report_stage 6_eco_start
set cells_before [llength [$block getInsts]]

# ---------------------------------------------------------------- the edit
# The map names each port of the edit: an input is a net of the released
# layout or the output of a new flop, an output a pin of the layout whose
# net changes or the data input of a new flop
set inputs  [dict create]
set outputs [dict create]
set flops   {}
set handle [open $::env(EDIT_MAP)]
foreach line [split [read $handle] \n] {
  if {[llength $line] < 3} continue
  lassign $line kind port target
  switch $kind {
    input   { dict set inputs $port $target }
    output  { dict set outputs $port $target }
    flop    { lappend flops $port }
    default { error "eco: unknown line in $::env(EDIT_MAP): $line" }
  }
}
close $handle

set handle [open $::env(EDIT_NETLIST)]
set text [read $handle]
close $handle
set gates {}
foreach {- master name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set pins {}
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()[:space:]]+)\s*\)} $body] {
    lappend pins $pin $net
  }
  lappend gates [list $name $master $pins]
}
set aliases [dict create]
foreach {- left right} [regexp -all -inline {\n\s*assign\s+([^[:space:]=]+)\s*=\s*([^[:space:];]+)\s*;} $text] {
  dict set aliases $left $right
}
puts "6_eco: the edit has [llength $gates] gates, [llength $flops] flops, [dict size $inputs] inputs and [dict size $outputs] outputs"

# Setup slack of each changed pin before the edit
set slack_of [dict create]
dict for {port target} $outputs {
  if {[string match flop:* $target]} continue
  regexp {^(.*)/([^/]+)$} $target - name pin
  dict set slack_of $target [get_property [get_pins [string map {[ \\[ ] \\]} $name]/$pin] slack_max]
}

# Instances by their netlist names, whose brackets the database escapes
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc released_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name in the released layout"
  }
  return $net
}

# ---------------------------------------------------------------- nets
# An edit net resolves to a released net, a spare flop's output, or a new
# net named after the edit's own
proc edit_net {name} {
  while {[dict exists $::aliases $name]} {
    set name [dict get $::aliases $name]
  }
  if {[dict exists $::inputs $name]} {
    set target [dict get $::inputs $name]
    if {[regexp {^flop:(.*)/QN$} $target - flop]} {
      return [[[dict get $::spare_of $flop] findITerm QN] getNet]
    }
    return [released_net $target]
  }
  set new_name eco_cause_[string trim $name _]
  set net [$::block findNet $new_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $new_name]
    lappend ::new_nets $net
  }
  return $net
}
set new_nets {}

# ---------------------------------------------------------------- flops
# Each new flop takes the free spare flop nearest to the nets that its data
# cone reads. It keeps the spare's place, clock leaf and chain, and its
# output, which drives the chain, takes the edit's loads too.
proc cone_inputs {net} {
  set seen {}
  set found {}
  set stack [list $net]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$current in $seen} continue
    lappend seen $current
    if {[dict exists $::aliases $current]} {
      lappend stack [dict get $::aliases $current]
      continue
    }
    if {[dict exists $::inputs $current]} {
      lappend found [dict get $::inputs $current]
      continue
    }
    foreach gate $::gates {
      lassign $gate name master pins
      if {[dict get $pins Y] eq $current} {
        dict for {pin input} $pins {
          if {$pin ne "Y"} { lappend stack $input }
        }
      }
    }
  }
  return $found
}

# Changed pins that a port of the edit reaches through its gates
proc cone_outputs {port} {
  set seen {}
  set found {}
  set stack [list $port]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$current in $seen} continue
    lappend seen $current
    if {[dict exists $::outputs $current]} {
      lappend found [dict get $::outputs $current]
    }
    dict for {left right} $::aliases {
      if {$right eq $current} { lappend stack $left }
    }
    foreach gate $::gates {
      lassign $gate name master pins
      dict for {pin net} $pins {
        if {$pin ne "Y" && $net eq $current} { lappend stack [dict get $pins Y] }
      }
    }
  }
  return $found
}

set spare_flop_master SDFHx1_ASAP7_75t_R
set spare_of [dict create]
set touched {}
set report [open $dir/edit.txt w]
foreach flop $flops {
  set data_port ""
  set output_port ""
  dict for {port target} $outputs {
    if {$target eq "flop:$flop/D"} { set data_port $port }
  }
  dict for {port target} $inputs {
    if {$target eq "flop:$flop/QN"} { set output_port $port }
  }
  set xs {}
  set ys {}
  foreach target [concat [cone_inputs $data_port] [cone_outputs $output_port]] {
    if {[string match flop:* $target]} continue
    if {[regexp {^(.*)/([^/]+)$} $target - name pin]} {
      set box [[instance $name] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      continue
    }
    lassign [eco_net_point [released_net $target]] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    error "eco: nothing places the new flop $flop"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set spare [eco_nearest_spare $block $spare_flop_master $x $y]
  dict set spare_of $flop $spare
  set data_net [edit_net $data_port]
  eco_take_spare $block $spare [list D [$data_net getName]]
  set output [[$spare findITerm QN] getNet]
  lappend touched $output
  puts $report [format "flop %s on %s at (%.2f, %.2f) um, output on chain net %s, clock leaf %s" $flop [$spare getName] \
    [expr {[lindex [$spare getLocation] 0] / 1000.0}] [expr {[lindex [$spare getLocation] 1] / 1000.0}] \
    [$output getName] [[[$spare findITerm CLK] getNet] getName]]
}

# Each changed pin leaves its net for the edit's output, first, so that the
# gates that drive it see where it stands
dict for {port target} $outputs {
  if {[string match flop:* $target]} continue
  set net [edit_net $port]
  regexp {^(.*)/([^/]+)$} $target - name pin
  set iterm [[instance $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend touched $old
  puts $report "pin $target from [$old getName] to [$net getName]"
}

# ---------------------------------------------------------------- gates
# Where each gate should stand is found by relaxation: a gate sits at the
# mean of its nets, a net of the layout where it stands and a new net at the
# mean of its gates, repeated until the places settle. The gates then take
# free spares of their masters one at a time, nearest to the changed pins
# first, since those paths end at registers whose old logic already took
# most of the period. A gate that has its spare stands there for the rest.
set net_of [dict create]
foreach gate $gates {
  lassign $gate name master pins
  dict for {pin net} $pins {
    dict set net_of $name $pin [edit_net $net]
  }
}

set fixed [dict create]
foreach gate $gates {
  lassign $gate name
  dict for {pin net} [dict get $net_of $name] {
    set point [eco_net_point $net]
    if {[llength $point] && ![dict exists $fixed $net]} {
      dict set fixed $net $point
    }
  }
}

# Gates by their distance in gates from a changed pin of the layout; those
# that only feed new flops come last
set depth [dict create]
dict for {port target} $outputs {
  set first [expr {[string match flop:* $target] ? 100 : 0}]
  set front [list [[edit_net $port] getName]]
  for {set level $first} {[llength $front]} {incr level} {
    set next {}
    foreach gate $gates {
      lassign $gate name
      set output [[dict get $net_of $name Y] getName]
      if {$output ni $front} continue
      if {[dict exists $depth $name] && [dict get $depth $name] <= $level} continue
      dict set depth $name $level
      dict for {pin net} [dict get $net_of $name] {
        if {$pin ne "Y"} { lappend next [$net getName] }
      }
    }
    set front $next
  }
}

# Within a level the gate whose changed pin had the least setup slack before
# the edit goes first
set order {}
foreach gate $gates {
  lassign $gate name master pins
  set least 1e6
  foreach target [cone_outputs [dict get $pins Y]] {
    if {[dict exists $slack_of $target]} {
      set least [expr {min($least, [dict get $slack_of $target])}]
    }
  }
  lappend order [list $name [dict get $depth $name] $least]
}
set order [lsort -integer -index 1 [lsort -real -index 2 $order]]

proc relax {gates net_of fixed placed} {
  set all_x {}
  set all_y {}
  dict for {net point} $fixed {
    lappend all_x [lindex $point 0]
    lappend all_y [lindex $point 1]
  }
  set centre [list [expr {[tcl::mathop::+ {*}$all_x] / [llength $all_x]}] [expr {[tcl::mathop::+ {*}$all_y] / [llength $all_y]}]]
  set points [dict create]
  foreach gate $gates {
    set name [lindex $gate 0]
    dict set points $name [expr {[dict exists $placed $name] ? [dict get $placed $name] : $centre}]
  }
  for {set round 0} {$round < 60} {incr round} {
    set net_points [dict create]
    foreach gate $gates {
      set name [lindex $gate 0]
      dict for {pin net} [dict get $net_of $name] {
        if {![dict exists $fixed $net]} {
          dict lappend net_points $net [dict get $points $name]
        }
      }
    }
    foreach gate $gates {
      set name [lindex $gate 0]
      if {[dict exists $placed $name]} continue
      set xs {}
      set ys {}
      dict for {pin net} [dict get $net_of $name] {
        if {[dict exists $fixed $net]} {
          lassign [dict get $fixed $net] x y
        } else {
          set others [dict get $net_points $net]
          set x [expr {[tcl::mathop::+ {*}[lmap point $others { lindex $point 0 }]] / double([llength $others])}]
          set y [expr {[tcl::mathop::+ {*}[lmap point $others { lindex $point 1 }]] / double([llength $others])}]
        }
        lappend xs $x
        lappend ys $y
      }
      dict set points $name [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
                                  [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
    }
  }
  return $points
}

set placed [dict create]
set taken_gates {}
foreach item $order {
  lassign $item name level least
  set master [lindex [lsearch -inline -index 0 $gates $name] 1]
  set points [relax $gates $net_of $fixed $placed]
  lassign [dict get $points $name] x y
  set spare [eco_nearest_spare $block $master [expr {round($x)}] [expr {round($y)}]]
  set connections {}
  dict for {pin net} [dict get $net_of $name] {
    lappend connections $pin [$net getName]
    lappend touched $net
  }
  eco_take_spare $block $spare $connections
  set box [$spare getBBox]
  dict set placed $name [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  lappend taken_gates $name
  set reaches [expr {$least < 1e6 ? [format "a changed pin of %.1f ps" $least] : "new flops only"}]
  puts $report [format "gate %s %s, level %d, reaches %s, on %s at (%.2f, %.2f) um, its place (%.2f, %.2f)" $name $master $level $reaches \
    [$spare getName] [expr {[lindex [$spare getLocation] 0] / 1000.0}] [expr {[lindex [$spare getLocation] 1] / 1000.0}] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ---------------------------------------------------------------- repeaters
# A released driver whose slew the edit's loads would take near the limit
# keeps its own loads, and the edit's loads move behind the free spare
# BUFx2 nearest to it. The bound stays a fifth under the 320 ps limit to
# leave room for the detours of the routed wire.
set slew_bound      256
set repeater_master BUFx2_ASAP7_75t_L
set repeaters       {}

proc spare_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match spare_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_slew {iterm} {
  set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] slew_max]
}

estimate_parasitics -placement
foreach target [lsort -unique [dict values $inputs]] {
  if {[string match flop:* $target]} continue
  set net [released_net $target]
  set loads [spare_loads $net]
  set worst 0.0
  foreach iterm $loads {
    set worst [expr {max($worst, [pin_slew $iterm])}]
  }
  if {$worst <= $slew_bound} continue
  lassign [eco_net_point $net] x y
  set spare [eco_nearest_spare $block $repeater_master $x $y]
  set branch [odb::dbNet_create $block eco_cause_repeat_[string trim [$net getName] _]]
  lappend new_nets $branch
  eco_take_spare $block $spare [list A [$net getName] Y [$branch getName]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  lappend touched $net $branch
  lappend repeaters [list $net $spare $worst]
}
estimate_parasitics -placement
foreach item $repeaters {
  lassign $item net spare worst
  set branch [[$spare findITerm Y] getNet]
  set after [pin_slew [$spare findITerm A]]
  foreach iterm [spare_loads $branch] {
    set after [expr {max($after, [pin_slew $iterm])}]
  }
  puts $report [format "repeater %s on net %s at (%.2f, %.2f) um, estimated slew at the edit's loads %.1f ps, then %.1f ps" \
    [$spare getName] [$net getName] [expr {[lindex [$spare getLocation] 0] / 1000.0}] \
    [expr {[lindex [$spare getLocation] 1] / 1000.0}] $worst $after]
}

# Tie nets that gave up a pin
set touched [lsort -unique [concat $touched $new_nets $eco_left_nets]]
close $report
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the edit changed the number of cells"
}
puts "6_eco: [llength $flops] spare flops, [llength $taken_gates] spare gates and [llength $repeaters] spare repeaters taken, [llength $new_nets] nets added, [llength $touched] nets to route"

# ---------------------------------------------------------------- incremental route
global_route -start_incremental
set rerouted {}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
               -output_drc $dir/drc.rpt
set handle [open $dir/rerouted.txt w]
puts $handle [join [lsort $rerouted] \n]
close $handle

# ---------------------------------------------------------------- checks, report and save
check_placement -verbose
global_connect
require_supplies
detailed_route -check_only -output_drc $dir/drc_final.rpt
set violations [regexp -all {violation type} [read [open $dir/drc_final.rpt]]]
set faults     [check_wiring]
puts "6_eco: $violations routing violations, $faults wiring faults"
save_stage 6_final

extract_parasitics -for_timing
report_stage 6_eco
foreach corner $clock_corners {
  report_checks -path_delay min -corner $corner -format end -group_path_count 20 > $dir/hold_ends_$corner.rpt
  report_checks -path_delay max -corner $corner -format end -group_path_count 20 > $dir/setup_ends_$corner.rpt
}

# The edit's paths: into each spare flop and into each changed pin
file delete $dir/edit_paths.txt
foreach flop $flops {
  set spare [dict get $spare_of $flop]
  foreach corner $clock_corners {
    report_checks -path_delay max -corner $corner -to [$spare getName]/D -fields {net fanout} >> $dir/edit_paths.txt
    report_checks -path_delay min -corner $corner -to [$spare getName]/D >> $dir/edit_paths.txt
    report_checks -path_delay max -corner $corner -through [$spare getName]/QN >> $dir/edit_paths.txt
  }
}
