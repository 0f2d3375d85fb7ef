# ============================================================================
# spare_masters.tcl : every spare of a routed level against its settings
# ============================================================================

# The table is built from the level's settings alone: each group named
# spare_N holds one cell of every master in spare_masters, one spare_flop
# and as many spare_tie cells as its tied pins need. A spare that is
# missing, of another master, or not in the table fails, and so does a free
# spare that is not dont_touch where the settings set spare_hold. A spare
# that an edit has taken keeps its master and is compared as the others.

set level $::env(LEVEL)
source flow/$level/setup.tcl
set check spare_masters_[dict get {multiply_tile tile segment_engine top} $level]
if {[info exists ::env(SPARE_CHECK)]} {
  set check $::env(SPARE_CHECK)
}

proc check_fail {message} {
  puts "CHECK $::check: FAIL $message"
  exit 1
}

foreach setting {spare_grid spare_units spare_masters spare_flop spare_tie spare_tie_fanout} {
  if {![info exists $setting]} {
    check_fail "the settings of $level set no $setting"
  }
}
if {[catch {load_stage 6_final} message]} {
  check_fail "no routed $level in $build_dir: $message"
}
source flow/lib/eco.tcl
set block [ord::get_db_block]
set hold [expr {[info exists spare_hold] && $spare_hold}]

# ---------------------------------------------------------------- table
set groups [expr {[lindex $spare_grid 0] * [lindex $spare_grid 1]}]
foreach {unit count} $spare_units {
  incr groups $count
}

# Tied pins of a group: every signal input of its gates and the flop's D
set tied 1
foreach name $spare_masters {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    check_fail "the settings name $name, which the kit does not hold"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr tied
    }
  }
}
set ties [expr {($tied + $spare_tie_fanout - 1) / $spare_tie_fanout}]

set table [dict create]
for {set group 0} {$group < $groups} {incr group} {
  foreach name $spare_masters {
    dict set table spare_${group}_[regsub {_ASAP7_75t_[A-Z]+$} $name ""] $name
  }
  dict set table spare_${group}_flop $spare_flop
  for {set tie 0} {$tie < $ties} {incr tie} {
    dict set table spare_${group}_tie_$tie $spare_tie
  }
}

# ---------------------------------------------------------------- spares found
set faults {}
set found [dict create]
set taken 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_\d+_} $name]} continue
  set master [[$inst getMaster] getName]
  dict incr found $master
  if {![dict exists $table $name]} {
    lappend faults "$name ($master) is not in the table"
    continue
  }
  if {$master ne [dict get $table $name]} {
    lappend faults "$name is $master, the table names [dict get $table $name]"
  }
  if {[string match *_tie_* $name] || [eco_spare_is_free $inst]} {
    if {$hold && ![$inst isDoNotTouch]} {
      lappend faults "$name is not held"
    }
  } else {
    incr taken
  }
}
dict for {name master} $table {
  if {[$block findInst $name] eq "NULL"} {
    lappend faults "$name ($master) is missing"
  }
}

# ---------------------------------------------------------------- report
set expected [dict create]
dict for {name master} $table {
  dict incr expected $master
}
if {[info exists ::env(SPARE_REPORT)]} {
  set report [open $::env(SPARE_REPORT) w]
  puts $report [format "%-22s %6s %6s" master table found]
  foreach master [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
    puts $report [format "%-22s %6s %6s" $master \
      [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}] \
      [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]]
  }
  puts $report "taken by an edit: $taken"
  foreach fault $faults {
    puts $report $fault
  }
  close $report
}

if {[llength $faults]} {
  check_fail "spares of $build_dir/6_final.odb differ from the table of [dict size $table]:\
    [join [lrange $faults 0 9] {; }][expr {[llength $faults] > 10 ? " and more" : ""}]"
}
puts "CHECK $check: PASS [dict size $table] spares of $groups groups in $build_dir/6_final.odb\
  as the settings name them ([llength $spare_masters] gates, a flop and $ties ties a group),\
  $taken taken by an edit[expr {$hold ? ", every free spare held" : ""}]"
exit 0
