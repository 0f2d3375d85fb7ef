# ============================================================================
# eco_budget.tcl : arrival and required times of an edit's ports
# ============================================================================
# Times the released routed top at SS and writes constraints for the edit
# module of flow/lib/eco_derive.py (EDIT_MAP), so that its mapping onto the
# spare masters puts the late inputs through the fewest gates. Times are
# absolute from the launching edge: an input's delay is the arrival at the
# net's driver, and an output's delay is the period less the required time
# at the pin that it drives. A new flop counts with the median clock arrival
# of the changed pins' registers.

source flow/segment_engine/setup.tcl
source flow/segment_engine/corners.tcl

set ::clock_tree_built 1
define_corners SS
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SS_LIBS) $::env(SS_MACRO_LIBS)] {
  read_liberty -corner SS $lib
}
read_db $::env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

set block  [ord::get_db_block]
set period [get_property [get_clocks clk] period]

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc driver_pin {net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [$::block findNet [escaped $net_name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $net_name in the released layout"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [$iterm getName /]]
    }
  }
  error "eco: net $net_name has no driver"
}

# ---------------------------------------------------------------- ports of the edit
set inputs {}
set outputs {}
set handle [open $::env(EDIT_MAP)]
foreach line [split [read $handle] \n] {
  if {[llength $line] < 3} continue
  lassign $line kind port target
  if {$kind eq "input"} { lappend inputs $port $target }
  if {$kind eq "output"} { lappend outputs $port $target }
}
close $handle

# Clock arrivals and required times at the changed pins
set latencies {}
set required [dict create]
foreach {port target} $outputs {
  if {[string match flop:* $target]} continue
  regexp {^(.*)/([^/]+)$} $target - name pin
  dict set required $port [get_property [get_pins [escaped $name]/$pin] required_max]
  lappend latencies [get_property [get_pins [escaped $name]/CLK] arrival_max_rise]
}
set latency [lindex [lsort -real $latencies] [expr {[llength $latencies] / 2}]]

set handle [open $::env(EDIT_SDC) w]
puts $handle "create_clock -name edit_clock -period $period"
foreach {port target} $inputs {
  if {[string match flop:* $target]} {
    set arrival [expr {$latency + 70.0}]
  } else {
    set arrival [get_property [driver_pin $target] arrival_max]
  }
  puts $handle [format "set_input_delay -clock edit_clock %.1f \[get_ports %s\]" $arrival $port]
}
foreach {port target} $outputs {
  if {[dict exists $required $port]} {
    set time [dict get $required $port]
  } else {
    set time [expr {$period + $latency - 70.0}]
  }
  puts $handle [format "set_output_delay -clock edit_clock %.1f \[get_ports %s\]" [expr {$period - $time}] $port]
}
close $handle
puts "6_eco: port times of the edit in $::env(EDIT_SDC), clock arrival [format %.1f $latency] ps at the changed registers"
