# ============================================================================
# port_budgets.tcl : flat timing at every tile port against its budget
# ============================================================================

# Run in a flat session from flow/checks.mk, or under tclsh as
#   port_budgets.tcl table TABLE TILE_SDC PORTS...
# to join the sessions' figures into one table.

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e9}
}

proc extreme {which old new} {
  if {$old eq ""} { return $new }
  return [expr "${which}($old, $new)"]
}

# ============================================================================
# table
# ============================================================================

# ---------------------------------------------------------------- budgets in use
# The tile's constraints are run in an interpreter of their own, in which
# the commands that set no port budget do nothing, and any other command
# that is not plain Tcl stops the table
proc read_budgets {sdc} {
  set reader [interp create]
  foreach command {set_case_analysis unset_case_analysis set_driving_cell set_load set_timing_derate
                   get_clocks get_lib_cells all_inputs all_outputs} {
    $reader eval [list proc $command args {}]
  }
  $reader alias get_ports concat
  $reader alias at_mean_arrival list -clock
  $reader alias create_clock record_clock $reader
  $reader alias set_clock_uncertainty record_uncertainty $reader
  $reader alias set_input_delay record_delay $reader input
  $reader alias set_output_delay record_delay $reader output
  $reader eval {rename source tcl_source}
  $reader alias source sdc_source $reader
  $reader eval [list set ::argv0 $sdc]
  $reader eval [list tcl_source $sdc]
  set budgets [$reader eval {set ::budgets}]
  interp delete $reader
  foreach key {period uncertainty_setup uncertainty_hold} {
    if {![dict exists $budgets $key]} {
      error "$sdc sets no $key"
    }
  }
  return $budgets
}

# The budget helper of the sign-off is not needed to read the figures
proc sdc_source {reader file} {
  if {[file tail $file] eq "sdc.tcl"} { return }
  $reader eval [list tcl_source $file]
}

proc record_clock {reader args} {
  set index [lsearch -exact $args -period]
  if {$index < 0} {
    error "create_clock without -period: $args"
  }
  $reader eval [list dict set ::budgets period [lindex $args $index+1]]
}

proc record_uncertainty {reader args} {
  if {[llength $args] != 3 || [lindex $args 0] ni {-setup -hold}} {
    error "unread set_clock_uncertainty $args"
  }
  $reader eval [list dict set ::budgets uncertainty_[string range [lindex $args 0] 1 end] [lindex $args 1]]
}

# set_*_delay [-clock C] [-reference_pin P] [-min] [-max] DELAY PORTS
proc record_delay {reader direction args} {
  set sides {}
  set positional {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock - -reference_pin { incr index }
      -min - -max { lappend sides [string range $word 1 end] }
      -add_delay {}
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "unread option $word of set_${direction}_delay"
        }
        lappend positional $word
      }
    }
  }
  if {[llength $positional] != 2 || ![string is double -strict [lindex $positional 0]]} {
    error "unread set_${direction}_delay $args"
  }
  if {$sides eq ""} { set sides {max min} }
  lassign $positional delay ports
  foreach pattern $ports {
    if {![regexp {^(\w+)(\[\*\])?$} $pattern -> port]} {
      error "unread port pattern $pattern"
    }
    foreach side $sides {
      $reader eval [list dict set ::budgets port $port $direction $side $delay]
    }
  }
}

# ---------------------------------------------------------------- figures of one corner
# Lines as the flat session writes them; anything else stops the table
proc read_ports {path} {
  set ports [dict create bits {} constant {}]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    switch -- $key {
      corner - mode - period { dict set ports $key [lindex $words 1] }
      netlists - parasitics  { dict set ports $key [lrange $words 1 end] }
      mean {
        lassign $words - tile value registers
        if {![finite $value]} { error "$path: unparsed line '$line'" }
        dict set ports mean $tile $value
      }
      bit {
        if {[llength $words] != 9} { error "$path: unparsed line '$line'" }
        lassign $words - tile bit direction setup hold late early
        foreach value [list $setup $hold $late $early] {
          if {![finite $value]} { error "$path: unparsed line '$line'" }
        }
        dict lappend ports bits [list $tile $bit $direction $setup $hold $late $early]
      }
      constant {
        if {[llength $words] != 5} { error "$path: unparsed line '$line'" }
        dict lappend ports constant [lrange $words 1 3]
      }
      default { error "$path: unparsed line '$line'" }
    }
  }
  close $file
  foreach key {corner mode period netlists parasitics mean} {
    if {![dict exists $ports $key]} { error "$path has no $key line" }
  }
  if {[llength [dict get $ports bits]] == 0} { error "$path has no port bits" }
  foreach entry [dict get $ports bits] {
    if {![dict exists $ports mean [lindex $entry 0]]} { error "$path has no mean line for [lindex $entry 0]" }
  }
  return $ports
}

# ---------------------------------------------------------------- worst bit of each port
# Setup and hold slack are the worst over the bits. Outside is the part of
# the cycle that the flat layout spends beside the tile, from the mean clock
# arrival at the placement's registers: the latest arrival at an input pin,
# or the cycle less the setup uncertainty and the setup required time at an
# output pin. Early is the hold side: the earliest arrival at an input, or
# the hold uncertainty less the hold required time at an output. The tile's
# own timing is no more optimistic than flat while its max delay is at least
# Outside and its min delay at most Early.
proc port_of {bit} {
  regsub {\[\d+\]$} $bit "" port
  return $port
}

proc summarize {corners budgets} {
  set rows [dict create]
  foreach corner $corners {
    set name [dict get $corner corner]
    set period [dict get $corner period]
    foreach entry [dict get $corner bits] {
      lassign $entry tile bit direction setup hold late early
      set key [list [port_of $bit] $tile]
      set mean [dict get $corner mean $tile]
      if {$direction eq "input"} {
        set pin [expr {$late - $mean}]
        set outside $pin
        set inside_early [expr {$early - $mean}]
      } else {
        set pin [expr {$late - $mean - $period}]
        set outside [expr {-$pin - [dict get $budgets uncertainty_setup]}]
        set inside_early [expr {[dict get $budgets uncertainty_hold] - ($early - $mean)}]
      }
      dict set rows $key direction $direction
      dict set rows $key bits $bit 1
      foreach {figure value} [list setup_$name $setup hold_$name $hold] {
        set old [expr {[dict exists $rows $key $figure] ? [dict get $rows $key $figure] : ""}]
        dict set rows $key $figure [extreme min $old $value]
      }
      if {![dict exists $rows $key early] || $inside_early < [dict get $rows $key early]} {
        dict set rows $key early $inside_early
        dict set rows $key early_corner $name
      }
      if {$name eq "SS"} {
        set old [expr {[dict exists $rows $key outside] ? [dict get $rows $key outside] : ""}]
        if {$old eq "" || $outside > $old} {
          dict set rows $key outside $outside
          dict set rows $key pin $pin
          dict set rows $key worst $bit
        }
      }
    }
  }
  return $rows
}

proc table {output sdc paths} {
  set budgets [read_budgets $sdc]
  set corners [lmap path $paths { read_ports $path }]
  set names [lmap corner $corners { dict get $corner corner }]
  foreach need {SS FF} {
    if {$need ni $names} { error "no figures at $need among [join $paths]" }
  }
  foreach corner $corners {
    if {[dict get $corner mode] ne "func"} { error "figures of mode [dict get $corner mode], not func" }
  }
  set rows [summarize $corners $budgets]
  set first [lindex $corners 0]

  set out [open $output w]
  puts $out "Tile port budgets against flat timing, func mode"
  puts $out "netlists    [dict get $first netlists]"
  puts $out "parasitics  [dict get $first parasitics]"
  puts $out "budgets     $sdc (period [dict get $budgets period] ps, setup uncertainty [dict get $budgets uncertainty_setup] ps)"
  foreach corner $corners {
    set means [lmap {tile value} [dict get $corner mean] { format "%s %.1f" $tile $value }]
    puts $out "mean clock arrival at the tile's registers, [dict get $corner corner] (ps): [join $means {, }]"
  }
  puts $out ""
  puts $out "Times in ps, from the mean clock arrival at the placement's registers. Slack is the worst bit's."
  puts $out "Pin: latest arrival at an input pin, or setup required time at an output pin from the next edge, SS."
  puts $out "Outside: delay spent beside the tile at SS, against the max budget, and Bit the bit that spends most."
  puts $out "Early: hold side, worst of SS and FF (at), against the min budget. Beyond: the budget that flat exceeds."
  puts $out ""
  set format "%-16s %-4s %4s %-10s %5s %8s %8s %8s %8s %8s %8s %8s %3s %6s %6s  %s"
  puts $out [format $format Port Dir Bits Placement Bit "Setup SS" "Setup FF" "Hold SS" "Hold FF" Pin Outside Early at Max Min Beyond]
  puts $out [string repeat - 128]

  set over 0
  set port_order [lsort -unique [lmap key [dict keys $rows] { lindex $key 0 }]]
  set tile_order [dict keys [dict get $first mean]]
  foreach port $port_order {
    foreach tile $tile_order {
      if {![dict exists $rows [list $port $tile]]} { error "no figures for $port at $tile" }
      set row [dict get $rows [list $port $tile]]
      set direction [dict get $row direction]
      foreach side {max min} {
        if {![dict exists $budgets port $port $direction $side]} {
          error "$sdc sets no $direction $side delay on $port"
        }
        set budget($side) [dict get $budgets port $port $direction $side]
      }
      set beyond {}
      if {[dict get $row outside] > $budget(max)} { lappend beyond max }
      if {[dict get $row early] < $budget(min)} { lappend beyond min }
      incr over [llength $beyond]
      set figures [lmap figure {setup_SS setup_FF hold_SS hold_FF pin outside early} { format %.1f [dict get $row $figure] }]
      set index [expr {[regexp {\[(\d+)\]$} [dict get $row worst] -> number] ? $number : "-"}]
      puts $out [format $format $port [string range $direction 0 2] [dict size [dict get $row bits]] $tile $index \
                   {*}$figures [dict get $row early_corner] $budget(max) $budget(min) [join $beyond ,]]
    }
  }

  set constant [lsort -unique [lmap entry [dict get $first constant] { lindex $entry 1 }]]
  puts $out ""
  puts $out "Constant in func at every placement, not timed: [join $constant {, }]"
  close $out
  puts "CHECK port_budgets: PASS [llength $port_order] ports at [llength $tile_order] placements, $over figures beyond their budget; table in $output"
}

if {[info exists argv] && [lindex $argv 0] eq "table"} {
  if {[llength $argv] < 4} {
    puts "CHECK port_budgets: FAIL cannot run: usage port_budgets.tcl table TABLE TILE_SDC PORTS..."
    exit 1
  }
  if {[catch {table [lindex $argv 1] [lindex $argv 2] [lrange $argv 3 end]} message]} {
    puts "CHECK port_budgets: FAIL cannot run: $message"
    exit 1
  }
  exit 0
}

# ============================================================================
# flat session
# ============================================================================

source [file join [file dirname [info script]] flat_timing.tcl]

# ---------------------------------------------------------------- tile side of a port
# The leaf pins inside a placement on the net of one of its pins: the loads
# of an input, the driver of an output
proc inside_pins {tile bit direction} {
  set net [get_nets -quiet $tile/$bit]
  if {$net in {"" NULL}} {
    error "no net $tile/$bit inside the tile"
  }
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    if {![get_property $pin is_hierarchical]} { lappend pins $pin }
  }
  if {[llength $pins] == 0} {
    error "no $direction cell pin on $tile/$bit inside the tile"
  }
  return $pins
}

# Latest and earliest arrival, worst setup and hold slack, and the setup and
# hold required times, over the rise and fall of every pin given
proc pin_figures {pins} {
  set figures [dict create late "" early "" setup "" hold "" required_max "" required_min ""]
  foreach pin $pins {
    foreach edge {rise fall} {
      set late  [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      set setup [get_property $pin slack_max_$edge]
      set hold  [get_property $pin slack_min_$edge]
      if {[finite $late] && [finite $setup]} {
        dict set figures late [extreme max [dict get $figures late] $late]
        dict set figures setup [extreme min [dict get $figures setup] $setup]
        dict set figures required_max [extreme min [dict get $figures required_max] [expr {$late + $setup}]]
      }
      if {[finite $early] && [finite $hold]} {
        dict set figures early [extreme min [dict get $figures early] $early]
        dict set figures hold [extreme min [dict get $figures hold] $hold]
        dict set figures required_min [extreme max [dict get $figures required_min] [expr {$early - $hold}]]
      }
    }
  }
  return $figures
}

# ---------------------------------------------------------------- mean clock arrival
# At each placement's registers, midway between early and late, as the
# tile's budgets count from it. SRAMs are no registers here.
set arrival_sum   [dict create]
set arrival_count [dict create]
foreach pin $sinks {
  set tile [tile_of [get_full_name $pin]]
  if {$tile eq ""} continue
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![finite $late] || ![finite $early]} {
    error "register clock pin [get_full_name $pin] has no arrival"
  }
  if {![dict exists $arrival_sum $tile]} {
    dict set arrival_sum $tile 0.0
  }
  dict incr arrival_count $tile
  dict set arrival_sum $tile [expr {[dict get $arrival_sum $tile] + ($late + $early) / 2.0}]
}

# Written under another name and renamed when whole, so a session that
# stops leaves no figures behind
file delete $report_dir/ports.txt
set ports [open $report_dir/ports.part w]
puts $ports "corner $corner"
puts $ports "mode $mode"
puts $ports "netlists $::env(NETLISTS)"
puts $ports "parasitics $::env(PARASITICS)"
puts $ports [format "period %.1f" [get_property [get_clocks clk] period]]
foreach tile $tiles {
  if {![dict exists $arrival_count $tile]} {
    error "no register of $tile has a clock arrival"
  }
  set registers [dict get $arrival_count $tile]
  puts $ports [format "mean %s %.1f %d" $tile [expr {[dict get $arrival_sum $tile] / $registers}] $registers]
}

# ---------------------------------------------------------------- port bits
# One line a bit and placement. A bit held constant (the scan enable by case
# analysis, the tied sign bits) has no arrival and is listed so.
foreach tile $tiles {
  foreach pin [get_pins -filter "name != clk" $tile/*] {
    set bit [string range [get_full_name $pin] [string length $tile/] end]
    set direction [get_property $pin direction]
    set inside [inside_pins $tile $bit $direction]
    set figures [pin_figures $inside]
    if {[dict get $figures late] eq "" || [dict get $figures early] eq ""} {
      set values [lsort -unique [lmap leaf $inside { sta::pin_sim_logic_value $leaf }]]
      if {[llength $values] != 1 || $values ni {0 1}} {
        error "$tile/$bit is neither timed nor constant"
      }
      puts $ports "constant $tile $bit $direction $values"
      continue
    }
    if {$direction eq "input"} {
      set pin_times [list [dict get $figures late] [dict get $figures early]]
    } else {
      set pin_times [list [dict get $figures required_max] [dict get $figures required_min]]
    }
    puts $ports [format "bit %s %s %s %.1f %.1f %.1f %.1f %s" $tile $bit $direction \
                   [dict get $figures setup] [dict get $figures hold] {*}$pin_times \
                   [get_full_name [lindex $inside 0]]]
  }
}
close $ports
file rename -force $report_dir/ports.part $report_dir/ports.txt
puts "port budgets: $corner $mode figures in $report_dir/ports.txt"
