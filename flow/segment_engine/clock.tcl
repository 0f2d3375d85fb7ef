# ============================================================================
# clock.tcl : clock tree and timing repair of segment_engine
# ============================================================================

source flow/segment_engine/setup.tcl
source flow/segment_engine/corners.tcl
load_top_corners 2_place $clock_corners

set block [ord::get_db_block]

set_routing_layers -signal $min_signal_layer-$max_signal_layer \
                   -clock  $min_clock_layer-$max_clock_layer

# ---------------------------------------------------------------- bin store off the tree
# The tree builder would put the SRAMs on the tiles' macro tree, far earlier
# than the registers that drive them. Their clock pins are taken off the
# clock while the tree is built and hung on the register tree after it.
# Where a clock gate of the SRAM's wrapper drives its clock pin, the gate's
# own clock pin is the sink that moves, and the gate stays beside the SRAM.
proc sram_clock_sink {sram} {
  set pin [$sram findITerm clk]
  set net [$pin getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^ICGx} [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] findITerm CLK]
      }
    }
  }
  return $pin
}

set srams {}
set sram_sinks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set pin [sram_clock_sink $inst]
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
if {![llength $leaves]} {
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
  set gate [$sink getInst]
  if {$gate ne $sram} {
    # The SRAM's own gate stands beside it in the buffer's place: it takes
    # the net above the leaf itself and drives the macro's clock pin alone,
    # at the size that the settings give, since the tree builder never saw it
    $sink connect $parent
    if {[info exists sram_clock_gate_master]} {
      $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate_master]
    }
  } else {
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
  }
  puts "clock: [$sram getName] ([[$sink getInst] getName], [[[$sink getInst] getMaster] getName]) beside leaf [$leaf getName], fed from [$parent getName]"
}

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
