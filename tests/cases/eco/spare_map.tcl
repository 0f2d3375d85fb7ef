# ============================================================================
# spare_map.tcl : an edit mapped onto the spare cells of a routed level
# ============================================================================

# Run on a grade's routed tile, without saving: an inverter on a new net
# from an output scaler register takes the nearest free INVx2 spare, and
# once every INVx2 spare is taken the next request must fail.

source flow/multiply_tile/setup.tcl
load_stage 6_final
source flow/lib/eco.tcl
set block [ord::get_db_block]

proc case_fail {message} {
  puts "spare case: FAIL $message"
  exit 1
}

# ---------------------------------------------------------------- one gate
set source ""
foreach inst [$block getInsts] {
  if {[string match u_scaler.* [$inst getName]] && [regexp {^SDFH} [[$inst getMaster] getName]]} {
    set source [[$inst findITerm QN] getNet]
    break
  }
}
if {$source eq "" || $source eq "NULL"} {
  case_fail "no output scaler register"
}
odb::dbNet_create $block eco_case_inverted
set spares [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq "INVx2_ASAP7_75t_L" && [string match spare_* [$inst getName]]} { set inst } else continue }]
set spare [eco_use_spare $block INVx2_ASAP7_75t_L [list A [$source getName] Y eco_case_inverted]]
if {![string match spare_* [$spare getName]]} {
  case_fail "the gate went to [$spare getName], not to a spare"
}
if {[[$spare findITerm A] getNet] ne $source || [[[$spare findITerm Y] getNet] getName] ne "eco_case_inverted"} {
  case_fail "[$spare getName] is not joined to the edit's nets"
}
puts "spare case: the inverter took [$spare getName] at [$spare getLocation], [llength $spares] INVx2 spares in the level"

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
if {$taken != [llength $spares] || ![string match "*no free spare*" $result]} {
  case_fail "$taken of [llength $spares] spares taken before: $result"
}
puts "spare case: PASS $taken spares taken, then '$result', as it must"
