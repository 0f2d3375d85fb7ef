# ============================================================================
# clock_compact.tcl : clock tree and repair of the compact top
# ============================================================================

source flow/segment_engine/setup.tcl
source flow/segment_engine/corners.tcl
load_top_corners 2_place $clock_corners

set block [ord::get_db_block]

set_routing_layers -signal $min_signal_layer-$max_signal_layer \
                   -clock  $min_clock_layer-$max_clock_layer

# ---------------------------------------------------------------- bin store clock gates in the tree
# The tree builder would put the SRAMs on the tiles' macro tree, far earlier
# than the registers that drive them. A gated SRAM is reached through its
# clock gate, which stays on the clock and is sized before the tree is
# built, so the builder balances it with the registers. An SRAM without a
# gate is taken off the clock and hung on the register tree afterwards.
proc sram_clock_gate {sram} {
  set net [[$sram findITerm clk] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^ICGx} [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

set srams {}
set sram_sinks {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set gate [sram_clock_gate $inst]
  if {$gate ne ""} {
    $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate_master]
    lappend sram_gates [list $inst $gate]
  } else {
    set pin [$inst findITerm clk]
    lappend srams $inst
    lappend sram_sinks $pin
    $pin disconnect
  }
}

# ---------------------------------------------------------------- spare flops off the tree
# Only a grade with spare cells has them
if {[info exists spare_grid]} {
  source flow/lib/spare.tcl
  set spare_flops [spare_flops_off_clock $block]
}

# ---------------------------------------------------------------- tree
# The clock enters at the notch face and the builder runs its trunk into the
# spine. The tiles are sinks whose views carry their own tree's latency, so
# their pins are reached that much earlier than the top's registers.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
# A power revision may set the leaves' cluster size and the tree's rules
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[clock_tree_options]

# ---------------------------------------------------------------- bin store on the register tree
# Leaves of the ungated tree first: a leaf counts as ungated when buffers
# alone lead back to the port
proc reaches_clock_port {net} {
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

set leaves {}
foreach net [$block getNets] {
  set driver ""
  set clocks_flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
      set clocks_flops 1
    }
  }
  if {$driver ne "" && $clocks_flops && [reaches_clock_port $net]} {
    lappend leaves [list $net {*}[[$driver getInst] getLocation]]
  }
}
if {[llength $srams] && ![llength $leaves]} {
  error "clock: no leaf of the ungated tree found for the bin store"
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# one level above the leaf nearest the pin. That keeps the SRAM's long pin
# wire off the registers' leaf and gives the pin the leaf's arrival.
set sram_buffer [[ord::get_db] findMaster $clock_root_buffer]
foreach sram $srams sink $sram_sinks {
  set pin [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set leaf [lindex [lsort -integer -index 0 [lmap leaf $leaves {
    list [expr {abs([lindex $leaf 1] - $pin_x) + abs([lindex $leaf 2] - $pin_y)}] [lindex $leaf 0]
  }]] 0 1]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set parent [[[$iterm getInst] findITerm A] getNet] }
  }
  set name    "clock_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]"
  set buffer  [odb::dbInst_create $block $sram_buffer $name]
  set net     [odb::dbNet_create $block ${name}_net]
  set sram_box [$sram getBBox]
  set outward [expr {$pin_x < ([$sram_box xMin] + [$sram_box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $outward * 2 * [$block getDbUnitsPerMicron]}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $sink connect $net
  puts "clock: [$sram getName] ([[$sink getInst] getName], [[[$sink getInst] getMaster] getName]) beside leaf [$leaf getName], fed from [$parent getName]"
}

# ---------------------------------------------------------------- bin store clock gates by arrival
# A gate balanced as a register still adds its own delay before the SRAM
# pin. While the pin comes after the latest register of the top, the gate
# takes the net one buffer up, as long as that brings the pin nearer the
# registers' mean arrival.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc clock_arrival {pin_name} {
  get_property [get_pins [escaped $pin_name]] arrival_max_rise
}

set register_arrivals {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
  set arrival [clock_arrival [$inst getName]/CLK]
  if {[string is double -strict $arrival]} { lappend register_arrivals $arrival }
}
set register_mean   [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set register_latest [tcl::mathfunc::max {*}$register_arrivals]
puts [format "clock: top registers %d, mean arrival %.1f ps, latest %.1f ps" \
        [llength $register_arrivals] $register_mean $register_latest]

file mkdir $build_dir/reports/3_cts
set gate_report [open $build_dir/reports/3_cts/sram_gates.rpt w]
foreach pair $sram_gates {
  lassign $pair sram gate
  set sram_pin "[$sram getName]/clk"
  set clock_pin [$gate findITerm CLK]
  set arrival [clock_arrival $sram_pin]
  set start $arrival
  set moves 0
  while {$arrival > $register_latest} {
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set here  [$clock_pin getNet]
    set above [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $above
    estimate_parasitics -placement
    set moved [clock_arrival $sram_pin]
    if {abs($moved - $register_mean) >= abs($arrival - $register_mean)} {
      $clock_pin disconnect
      $clock_pin connect $here
      estimate_parasitics -placement
      break
    }
    set arrival $moved
    incr moves
  }
  set line [format "%s gate %s on %s: %.1f ps, %d moves, %.1f ps (registers: mean %.1f, latest %.1f)" \
              $sram_pin [$gate getName] [[$clock_pin getNet] getName] $start $moves $arrival \
              $register_mean $register_latest]
  puts "clock: $line"
  puts $gate_report $line
}
close $gate_report

if {[info exists spare_flops]} {
  file mkdir $build_dir/reports/3_cts
  spare_flops_on_leaves $block $spare_flops $build_dir/reports/3_cts/spare_clock.rpt
}

# ---------------------------------------------------------------- constraints behind the tree
# Port delays count from the mean clock arrival, which only the built tree
# gives, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
# Slew first, on the enables and the scan enable tree that the leaves now
# crowd. Hold is repaired at both corners with the scan enable free, which
# pads the shift paths between scan flops and across the tile edges too.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
require_supplies

# ---------------------------------------------------------------- report and save
estimate_parasitics -placement
require_constrained 3_cts
report_stage 3_cts
foreach corner $clock_corners {
  report_checks -path_delay min -corner $corner -format end -group_path_count 20 > $build_dir/reports/3_cts/hold_ends_$corner.rpt
  report_checks -path_delay max -corner $corner -format end -group_path_count 20 > $build_dir/reports/3_cts/setup_ends_$corner.rpt
}
report_clock_skew                              > $build_dir/reports/3_cts/clock_skew.rpt
report_clock_latency -include_internal_latency > $build_dir/reports/3_cts/clock_latency.rpt
if {[info exists spare_grid]} {
  spare_stage_report $block 3_cts
}
save_stage 3_cts
