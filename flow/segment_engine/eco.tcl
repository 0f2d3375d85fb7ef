# ============================================================================
# eco.tcl : release 1.1, the top on the views of the ECO's tile
# ============================================================================
# Reads the released routed top (ECO_START) with the abstract and the timing
# views of the ECO's tile, extracts it and times it at both corners. What
# those views call for is repaired, and nothing else: a setup or hold miss,
# or a slew or capacitance limit broken. Where nothing is called for, the
# released database, DEF and netlist are the ECO's, unchanged, and only the
# assembled GDS differs, since it merges the ECO's tile.
#
# Repair, where called for, adds buffers and moves no cell: each new cell
# goes into the fill nearest its pins (flow/lib/eco.tcl), and only the nets
# whose pins change are routed again.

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

# ---------------------------------------------------------------- what the new views call for
# A margin given in ECO_HOLD_MARGIN (ps) replaces the flow's own, so that the
# repair can be tried on a design that needs none
set margin $hold_margin
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set margin $::env(ECO_HOLD_MARGIN)
}

proc called_for {stage margin} {
  extract_parasitics -for_timing
  report_stage $stage
  set dir $::build_dir/reports/$stage
  foreach corner $::clock_corners {
    report_checks -path_delay min -corner $corner -format end -group_path_count 20 > $dir/hold_ends_$corner.rpt
    report_checks -path_delay max -corner $corner -format end -group_path_count 20 > $dir/setup_ends_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -violators > $dir/limits.rpt
  set limits [regexp -all -line {VIOLATED} [read [open $dir/limits.rpt]]]
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  set calls {}
  if {$setup < 0} { lappend calls [format "setup %.1f ps" $setup] }
  if {$hold < $margin} { lappend calls [format "hold %.1f ps against a margin of %s ps" $hold $margin] }
  if {$limits > 0} { lappend calls "$limits slew or capacitance limits" }
  return $calls
}

set calls [called_for 6_eco_start $margin]
set record [open $dir/called_for.txt w]

if {[llength $calls] == 0} {
  # ---------------------------------------------------------------- nothing called for
  puts $record "nothing: the released top meets setup, hold (margin $margin ps) and the electrical limits on the views of the ECO's tile"
  close $record
  puts "6_eco: nothing called for, the released top stands"
  foreach kind {odb def v} {
    file copy -force [file rootname $::env(ECO_START)].$kind $build_dir/6_final.$kind
  }
  exit 0
}

# ---------------------------------------------------------------- repair
puts $record "called for: [join $calls {; }]"
puts "6_eco: repair called for: [join $calls {; }]"

set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [[$inst getMaster] getName]
}
set nets_before {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set nets_before [$net getName] [lsort $pins]
}

# Buffers and sizes only; no released cell is moved or placed again
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -match_cell_footprint
repair_timing -setup -skip_cell_moves -skip_placing_again -skip_remap -skip_pin_swap -skip_gate_cloning -match_cell_footprint
repair_timing -hold -hold_margin $margin -skip_cell_moves -skip_placing_again -match_cell_footprint

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} {
    lappend added $inst
    $inst setPlacementStatus UNPLACED
  } elseif {[dict get $released $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
puts $record "cells added: [llength $added], resized: [llength $resized]"

set removed_fill [eco_place_in_fill $block $added $dir/placements.txt $filler_cells]
puts $record "fill cells taken out: [llength $removed_fill]"
foreach name [lsort $removed_fill] { puts $record "  $name" }
global_connect
require_supplies

# Nets whose pins changed lose their wires and are routed again
set touched 0
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [lsort $pins]} {
    incr touched
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts $record "nets routed again: $touched"
close $record
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
               -output_drc $dir/drc.rpt

check_placement -verbose
require_supplies
detailed_route -check_only -output_drc $dir/drc_final.rpt
set violations [regexp -all {violation type} [read [open $dir/drc_final.rpt]]]
puts "6_eco: $violations routing violations"
if {$violations > 0} {
  error "eco: $violations routing violations in $dir/drc_final.rpt"
}
save_stage 6_final
set calls [called_for 6_eco $margin]
if {[llength $calls] > 0} {
  error "eco: after repair still [join $calls {; }]"
}
