# ============================================================================
# flat_timing.tcl : both levels timed flat at one corner and mode
# ============================================================================

# Settings come from the environment (see flow/checks.mk)
set corner     $::env(CORNER)
set mode       $::env(MODE)
set report_dir $::env(REPORT_DIR)
set tiles      $::env(TILE_INSTANCES)
file mkdir $report_dir

# ---------------------------------------------------------------- kit and netlists
# The kit's Liberty puts timing groups on some output pins, which is harmless
suppress_msg 1212

foreach lib $::env(LIBS) {
  read_liberty $lib
}
# The SRAM macros' views are read last, so that their libraries are known
set kit_libraries [lmap library [get_libs *] {get_name $library}]
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set sram_libraries [lmap library [get_libs *] {
  set name [get_name $library]
  if {$name in $kit_libraries} continue
  set name
}]
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

# ---------------------------------------------------------------- parasitics
# Each placement of the tile reads the tile's parasitics under its own path
foreach tile $tiles spef $::env(TILE_SPEFS) {
  read_spef -path $tile $spef
}
read_spef $::env(TOP_SPEF)

# A net left without parasitics would be timed as an ideal wire. Drivers of
# nets with no load (unused adder and tie outputs) are listed but harmless.
# A net across a tile edge has two networks, one from each level, joined at
# the tile's pin, so its loads on the far side are listed as partial.
report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
proc tile_of {name} {
  foreach tile $::tiles {
    if {[string match $tile/* $name]} { return $tile }
  }
  return ""
}

# A tile's output that runs straight back into the same tile, as a scan
# chain does between two of the tile's chains, also crosses its edge: its
# driver's net is then one of the tile's ports
proc leaves_tile {driver} {
  set tile [tile_of $driver]
  set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
  if {$tile eq "" || $net in {"" NULL}} { return 0 }
  set name [get_full_name $net]
  set local [string range $name [string length $tile/] end]
  return [expr {[string first / $local] < 0 && [get_pins -quiet $name] ne ""}]
}

set unannotated 0
set edge_nets   0
set section ""
set annotation [open $report_dir/annotation.rpt]
set misses     [open $report_dir/annotation_misses.rpt w]
foreach line [split [read $annotation] "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} { set section full; continue }
  if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
  set name [string trim $line]
  if {$name eq ""} continue
  set load [string match "  *" $line]
  if {$section eq "full" && !$load} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      incr unannotated
      puts $misses "$name not found"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr unannotated
      puts $misses "$name drives [get_full_name $net]"
    }
  } elseif {$section eq "partial" && !$load} {
    set driver $name
  } elseif {$section eq "partial"} {
    if {[tile_of $driver] ne [tile_of $name] || [leaves_tile $driver]} {
      incr edge_nets
    } else {
      incr unannotated
      puts $misses "$name, load of $driver"
    }
  } elseif {$section eq ""} {
    error "unread annotation report line: $line"
  }
}
close $annotation
close $misses

# ---------------------------------------------------------------- constraints
# The tree is built at both levels, so the port budgets count from the flat
# mean arrival and every clock is propagated
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Every SRAM macro of both levels has a typical view only, so it takes the
# wider derate at every corner (SRAM_DERATE: early and late factor). The
# tile's constraints set it for the tile alone and are not read here, and
# the top's name only the top's own macro.
set srams {}
foreach library $sram_libraries {
  foreach cell [get_lib_cells $library/*] {
    lappend srams {*}[get_cells -quiet -hierarchical -filter "ref_name == [get_name $cell]"]
  }
}
if {[llength $srams] == 0} {
  error "no instance of an SRAM macro ($sram_libraries)"
}
if {$::env(SRAM_DERATE) ne ""} {
  lassign $::env(SRAM_DERATE) sram_early sram_late
  set_timing_derate -early $sram_early -cell_delay [get_lib_cells -of_objects $srams]
  set_timing_derate -late  $sram_late  -cell_delay [get_lib_cells -of_objects $srams]
}

# The timer passes no clock through a clock gate whose enable is held at 1,
# which would leave every gated register untimed in shift. The scan enable
# is therefore held at the scan flops alone, and the gates are left open.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
}

# ---------------------------------------------------------------- slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/hold_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $report_dir/setup_path.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $report_dir/hold_path.rpt

# ---------------------------------------------------------------- SRAM derate as timed
# Each SRAM's clock-to-output arc, as the search timed it, against the arc's
# own delay in the timing graph, which carries no derate. One output a
# macro, the first with an arrival; late from the max, early from the min.
proc edge_delays {from to} {
  sta::redirect_string_begin
  report_edges -from $from -to $to
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*\^ -> \^ ([-0-9.]+):([-0-9.]+)\s*$} $text -> early late]} {
    error "no rising clock-to-output arc from [get_full_name $from] to [get_full_name $to]: $text"
  }
  return [list $early $late]
}

proc finite_arrival {pin property} {
  set arrival [get_property $pin $property]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} { return "" }
  return $arrival
}

set sram_derates {}
foreach sram $srams {
  set name [get_full_name $sram]
  set clock [get_pins -of_objects $sram -filter "is_clock == 1"]
  if {[llength $clock] != 1} {
    error "$name has [llength $clock] clock pins"
  }
  set measured ""
  foreach output [get_pins -of_objects $sram -filter "direction == output"] {
    set late_out   [finite_arrival $output arrival_max_rise]
    set early_out  [finite_arrival $output arrival_min_rise]
    set late_clk   [finite_arrival $clock arrival_max_rise]
    set early_clk  [finite_arrival $clock arrival_min_rise]
    if {"" in [list $late_out $early_out $late_clk $early_clk]} continue
    lassign [edge_delays $clock $output] early_arc late_arc
    if {$early_arc <= 0 || $late_arc <= 0} {
      error "[get_full_name $output] has a clock-to-output arc of $early_arc:$late_arc"
    }
    set measured [format "sram_derate %s %.4f %.4f %s" $name \
                    [expr {($late_out - $late_clk) / $late_arc}] [expr {($early_out - $early_clk) / $early_arc}] \
                    [get_name [get_lib_cells -of_objects $sram]]]
    break
  }
  if {$measured eq ""} {
    error "$name has no timed output"
  }
  lappend sram_derates $measured
}

# ---------------------------------------------------------------- paths across a tile edge
# Every data pin of a placement but its clock; each tile reports its own worst
set crossing {}
foreach tile $tiles {
  set edge [get_pins -filter "name != clk" $tile/*]
  foreach side {max min} label {setup hold} {
    set ends [find_timing_paths -path_delay $side -through $edge -group_path_count 1]
    if {[llength $ends] == 0} {
      error "no $label path crosses the edge of $tile"
    }
    set end [lindex $ends 0]
    dict set crossing $tile $label [get_property $end slack]
    dict set crossing $tile ${label}_from [get_full_name [get_property $end startpoint]]
    dict set crossing $tile ${label}_to [get_full_name [get_property $end endpoint]]
    report_checks -path_delay $side -through $edge -group_path_count 5 -endpoint_path_count 1 -format end \
      > $report_dir/${label}_${tile}_ends.rpt
    report_checks -path_delay $side -through $edge -fields {slew cap fanout} -digits 1 \
      > $report_dir/${label}_${tile}_path.rpt
  }
}

# ---------------------------------------------------------------- clock insertion
# Every register and SRAM clock pin, at either level, by its latest rising
# arrival; clock gates are no sinks
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  lappend sinks {*}[get_pins -of_objects $macro -filter "is_clock == 1"]
}

proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { return "" }
  return $arrival
}

set latest   {}
set earliest {}
set unclocked 0
set inside {}
set latency [open $report_dir/clock_latency.rpt w]
foreach pin $sinks {
  set name [get_full_name $pin]
  set arrival [clock_arrival $pin]
  dict lappend inside [tile_of $name] $arrival
  if {$arrival eq ""} {
    incr unclocked
    puts $latency "$name unclocked"
    continue
  }
  puts $latency [format "%s %.1f" $name $arrival]
  if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival $name] }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival $name] }
}
if {$latest eq ""} {
  error "no clock sink has an arrival"
}

# ---------------------------------------------------------------- clock by placement
# Inside a placement its clock gates count as sinks too. A gate's clock pin
# sits ahead of its registers, so the spread is also given without them.
set gates {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"] {
  set name [get_full_name $pin]
  set arrival [clock_arrival $pin]
  dict lappend gates [tile_of $name] $arrival
  puts $latency [format "%s %s gate" $name [expr {$arrival eq "" ? "unclocked" : [format %.1f $arrival]}]]
}
close $latency

# A hierarchical pin is no timing point, so the arrival at a tile's clock
# pin is read at the port's loads inside the tile, the root buffer's input
set placements {}
foreach tile $tiles {
  set port_arrival {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet $tile/clk] -filter "direction == input"] {
    set name [get_full_name $load]
    set arrival [clock_arrival $load]
    if {[tile_of $name] eq $tile && $arrival ne "" && ($port_arrival eq "" || $arrival > [lindex $port_arrival 0])} {
      set port_arrival [list $arrival $name]
    }
  }
  if {$port_arrival eq ""} {
    error "no clocked load of $tile/clk inside $tile"
  }

  if {![dict exists $inside $tile]} {
    error "no clock sink inside $tile"
  }
  set ungated [lsearch -all -inline -not -exact [dict get $inside $tile] ""]
  set all [concat [dict get $inside $tile] [expr {[dict exists $gates $tile] ? [dict get $gates $tile] : {}}]]
  set arrivals [lsearch -all -inline -not -exact $all ""]
  set missing [expr {[llength $all] - [llength $arrivals]}]
  if {[llength $ungated] == 0} {
    error "no clock sink inside $tile has an arrival"
  }
  set sorted [lsort -real $arrivals]
  set registers [lsort -real $ungated]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend placements [format "placement %s %.1f %d %d %.1f %.1f %.1f %.1f %.1f %s" $tile [lindex $port_arrival 0] \
                        [llength $arrivals] $missing [lindex $sorted 0] [lindex $sorted end] $mean \
                        [lindex $registers 0] [lindex $registers end] [lindex $port_arrival 1]]
}

# ---------------------------------------------------------------- summary
# One line a figure, read by checks/judge_timing.py
set summary [open $report_dir/summary.txt w]
puts $summary "corner $corner"
puts $summary "mode $mode"
puts $summary "parasitics $::env(PARASITICS)"
puts $summary "netlists $::env(NETLISTS)"
puts $summary "unannotated $unannotated"
puts $summary "edge_nets $edge_nets"
puts $summary [format "setup_wns %.1f" $setup_wns]
puts $summary [format "setup_tns %.1f" $setup_tns]
puts $summary [format "hold_wns %.1f" $hold_wns]
puts $summary "srams [llength $srams]"
foreach line $sram_derates {
  puts $summary $line
}
dict for {tile figures} $crossing {
  foreach label {setup hold} {
    puts $summary [format "crossing %s %s %.1f %s %s" $tile $label [dict get $figures $label] \
                     [dict get $figures ${label}_from] [dict get $figures ${label}_to]]
  }
}
puts $summary "sinks [llength $sinks]"
puts $summary "unclocked $unclocked"
puts $summary [format "insertion_max %.1f %s" {*}$latest]
puts $summary [format "insertion_min %.1f %s" {*}$earliest]
foreach line $placements {
  puts $summary $line
}
close $summary
puts "flat timing: $corner $mode done, figures in $report_dir/summary.txt"
