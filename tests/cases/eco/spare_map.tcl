# ============================================================================
# spare_map.tcl : an edit mapped onto the spare cells of a routed level
# ============================================================================

# Run on a grade's routed tile or top, without saving. An inverter on a new
# net from a register of the unit most likely to change takes the nearest
# free INVx2 spare, and the nearest free spare flop takes the inverter's
# output while it keeps its clock leaf and its place on its scan chain. Once
# every INVx2 spare is taken the next request must fail. An edited level is
# given the spares that its edit left (SPARE_TABLE), and there every master
# must give exactly those before it refuses.

set level $::env(LEVEL)
source flow/$level/setup.tcl
load_stage 6_final
source flow/lib/eco.tcl
source flow/lib/spare.tcl
set block [ord::get_db_block]

set unit  [dict get {multiply_tile u_scaler segment_engine u_collector} $level]
set check spare_map_[dict get {multiply_tile tile segment_engine top} $level]
set flop_master SDFHx1_ASAP7_75t_R
if {[info exists ::env(SPARE_CHECK)]} {
  set check $::env(SPARE_CHECK)
}

proc case_fail {message} {
  puts "CHECK $::check: FAIL $message"
  exit 1
}

proc spares_of {block master} {
  lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match spare_* [$inst getName]]} { set inst } else continue
  }
}

proc pin_nets {inst} {
  lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
}

proc read_table {path} {
  set table {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s*$} $line - master used left]} {
      case_fail "unparsed line in $path: $line"
    }
    lappend table $master [list $used $left]
  }
  close $handle
  if {![llength $table]} {
    case_fail "$path lists no master"
  }
  return $table
}

# ---------------------------------------------------------------- spares left
# An edited level names the spares that its edit left, as lines
# 'MASTER USED LEFT' in SPARE_TABLE. Each master of the level must stand as
# the table gives before the check takes any, and the counts found are
# written to SPARE_REPORT.
if {[info exists ::env(SPARE_TABLE)]} {
  set table [read_table $::env(SPARE_TABLE)]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match spare_*_tie_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $counts $master]} {
      dict set counts $master {0 0}
    }
    lassign [dict get $counts $master] used left
    if {[eco_spare_is_free $inst]} { incr left } else { incr used }
    dict set counts $master [list $used $left]
  }
  set report [open $::env(SPARE_REPORT) w]
  puts $report [format "%-22s %6s %6s %6s %12s" master spares used left "table left"]
  set misses {}
  foreach master [lsort -unique [concat [dict keys $table] [dict keys $counts]]] {
    lassign [expr {[dict exists $counts $master] ? [dict get $counts $master] : {0 0}}] used left
    lassign [expr {[dict exists $table $master] ? [dict get $table $master] : {- -}}] table_used table_left
    puts $report [format "%-22s %6d %6d %6d %12s" $master [expr {$used + $left}] $used $left $table_left]
    if {$used ne $table_used || $left ne $table_left} {
      lappend misses "$master $used used $left left, the table $table_used and $table_left"
    }
  }
  close $report
  if {[llength $misses]} {
    case_fail "spares differ from the table: [join $misses {; }]"
  }
}

# ---------------------------------------------------------------- one gate
set source ""
foreach inst [$block getInsts] {
  if {[string match $unit.* [$inst getName]] && [regexp {^SDFH} [[$inst getMaster] getName]]} {
    set source [[$inst findITerm QN] getNet]
    break
  }
}
if {$source eq "" || $source eq "NULL"} {
  case_fail "no register in $unit"
}
set inverters [spares_of $block INVx2_ASAP7_75t_L]
if {![llength $inverters]} {
  case_fail "the level has no INVx2 spare"
}
odb::dbNet_create $block eco_case_inverted
set spare [eco_use_spare $block INVx2_ASAP7_75t_L [list A [$source getName] Y eco_case_inverted]]
if {![string match spare_* [$spare getName]]} {
  case_fail "the gate went to [$spare getName], not to a spare"
}
if {[[$spare findITerm A] getNet] ne $source || [[[$spare findITerm Y] getNet] getName] ne "eco_case_inverted"} {
  case_fail "[$spare getName] is not joined to the edit's nets"
}
set gate_line "inverter on [$spare getName]"

# ---------------------------------------------------------------- one flop
# Only D changes: clock, scan enable, scan input and the output, which
# drives the chain, stay as they were
set flops [spares_of $block $flop_master]
if {![llength $flops]} {
  case_fail "the level has no spare flop"
}
set flop [eco_nearest_spare $block $flop_master {*}[$spare getLocation]]
set before [lsearch -all -inline -not -index 0 [pin_nets $flop] D]
set flop [eco_use_spare $block $flop_master {D eco_case_inverted}]
set after [lsearch -all -inline -not -index 0 [pin_nets $flop] D]
if {[[[$flop findITerm D] getNet] getName] ne "eco_case_inverted"} {
  case_fail "[$flop getName] does not take the edit's net"
}
if {$before ne $after} {
  case_fail "[$flop getName] changed other pins: $before became $after"
}
if {[eco_spare_is_free $flop]} {
  case_fail "[$flop getName] still counts as free"
}
set clock_net [[$flop findITerm CLK] getNet]
if {$clock_net eq "NULL" || [$clock_net getName] eq "clk"} {
  case_fail "[$flop getName] is not on a leaf of the clock tree"
}
set flop_line "flop on [$flop getName] with clock leaf [$clock_net getName] and chain kept"

# ---------------------------------------------------------------- every master runs out
# On an edited level each master gives the spares that SPARE_DEMAND asks
# for, by default those that the table leaves, and must refuse the next.
# The gate and the flop above count among them. A gate's inputs all take
# the register's net, and a flop changes only its data input.
if {[info exists table]} {
  set demand $table
  if {[info exists ::env(SPARE_DEMAND)]} {
    set demand [read_table $::env(SPARE_DEMAND)]
  }
  set taken_of [dict create INVx2_ASAP7_75t_L 1 $flop_master 1]
  set used [list [$spare getName] [$flop getName]]
  set new_net 0
  set left_line {}
  foreach {master entry} $demand {
    set wanted [lindex $entry 1]
    set taken [expr {[dict exists $taken_of $master] ? [dict get $taken_of $master] : 0}]
    set connections [list D [$source getName]]
    if {[[spare_master $master] findMTerm D] eq "NULL"} {
      set connections {}
      foreach pin [spare_input_pins [spare_master $master]] {
        lappend connections $pin [$source getName]
      }
    }
    while {![catch {eco_use_spare $block $master $connections} result]} {
      if {[$result getName] in $used} {
        case_fail "[$result getName] was taken twice"
      }
      lappend used [$result getName]
      incr taken
      if {$taken > $wanted} {
        case_fail "$master gave spare $taken ([$result getName]) where $wanted are left"
      }
      foreach iterm [$result getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
          $iterm connect [odb::dbNet_create $block eco_case_[incr new_net]]
        }
      }
    }
    if {![string match "*no free spare*" $result]} {
      case_fail "$master stopped at spare [expr {$taken + 1}] for another reason: $result"
    }
    if {$taken < $wanted} {
      case_fail "$master spare [expr {$taken + 1}] of $wanted refused after $taken taken: $result"
    }
    lappend left_line "[regsub {_ASAP7_75t_[A-Z]+$} $master {}] $taken"
  }
  puts "CHECK $check: PASS spares left as the table in $::build_dir/6_final.odb, $gate_line, $flop_line,\
    each master gave exactly its spares left and refused the next ([join $left_line {, }])"
  exit 0
}

# ---------------------------------------------------------------- spares run out
set taken 1
set used [list [$spare getName]]
while {![catch {eco_use_spare $block INVx2_ASAP7_75t_L [list A [$source getName]]} result]} {
  if {[$result getName] in $used} {
    case_fail "[$result getName] was taken twice"
  }
  lappend used [$result getName]
  odb::dbNet_create $block eco_case_$taken
  [$result findITerm Y] connect [$block findNet eco_case_$taken]
  incr taken
}
if {$taken != [llength $inverters] || ![string match "*no free spare*" $result]} {
  case_fail "$taken of [llength $inverters] INVx2 spares taken before: $result"
}
puts "CHECK $check: PASS $gate_line, $flop_line, $taken of [llength $inverters] INVx2 spares taken, then '$result' as required"
