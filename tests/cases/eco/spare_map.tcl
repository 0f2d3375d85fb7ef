# ============================================================================
# spare_map.tcl : an edit mapped onto the spare cells of a routed level
# ============================================================================

# Run on a grade's routed tile or top, without saving. An inverter on a new
# net from a register of the unit most likely to change takes the nearest
# free INVx2 spare, and the nearest free spare flop takes the inverter's
# output while it keeps its clock leaf and its place on its scan chain. Once
# every INVx2 spare is taken the next request must fail.

set level $::env(LEVEL)
source flow/$level/setup.tcl
load_stage 6_final
source flow/lib/eco.tcl
set block [ord::get_db_block]

set unit  [dict get {multiply_tile u_scaler segment_engine u_collector} $level]
set check spare_map_[dict get {multiply_tile tile segment_engine top} $level]
set flop_master SDFHx1_ASAP7_75t_R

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
