# ============================================================================
# eco.tcl : release 1.1, the saturating result as an ECO on the routed tile
# ============================================================================
# Starts from the released routed database of 1.0 (ECO_START) and writes the
# ECO's final database, DEF and netlist into BUILD_DIR. Nothing else of the
# released layout moves: the new cells go into sites that fill held, and
# only the nets whose pins change are routed again.
#
# The change (interface specification, section 4): where the output
# scaler's rounded product overflows under a finite scale, the result is
# the largest finite BF16, 0x7F7F, in place of +Inf, 0x7F80. In the RTL the
# constant of the overflow branch changes. The synthesized scaler holds that
# choice in the logic ahead of the result register out_value[14:0], so the
# edit is made at the D pins of that register:
#
#   next[i]  the value that out_value[i] takes at the clock: result[i] while
#            stage_valid[3] is set, else its own value
#   ovf      stage_valid[3] & (d_kind == RESULT_NUMBER) & next[14:7] == 8'hFF
#
# With a number, next[14:7] is all ones only where the rounded exponent is
# 255 or more, that is where 1.0 returns +Inf (0x7F80). Release 1.1 then
# wants 0x7F7F, so bit 7 is cleared and bits 6 to 0 are set:
#
#   next'[7]   = next[7] & ~ovf
#   next'[6:0] = next[6:0] | ovf
#
# The kit's scan flops have only QN, so a D pin carries next and a QN pin
# the register's value inverted (stage_valid[1], for one, takes
# NOR2(QN of stage_valid[0], ~reset_n)). With RESULT_NUMBER = 0, a number
# has both QN pins of d_kind high. The edit in those terms:
#
#   high  = AND5(D[14], D[13], D[12], D[11], QN d_kind[0])
#   low   = AND5(D[10], D[9], D[8], D[7], QN d_kind[1])
#   both  = NAND2(high, low)              ~(next[14:7] all ones, a number)
#   ovf   = NOR2(both, QN stage_valid[3])
#   D'[7] = OA21(both, QN stage_valid[3], D[7])     next[7] & ~ovf
#   D'[i] = OR2(D[i], ovf)                          i = 0..6
#
# The gates follow the rounding logic, which ends 250 ps inside the period
# at the slow corner in 1.0. They are of the low threshold, as that logic
# mostly is, so that the edit takes no more of that margin than it needs.
#
# The sign-off proves the edited netlist equal to the patched RTL.

source flow/multiply_tile/setup.tcl
source flow/lib/eco.tcl

set scaler      u_scaler
set cell_suffix _ASAP7_75t_L
set eco_prefix  eco_sat

# ---------------------------------------------------------------- released database
# Both corners, for the report of setup at the slow and hold at the fast one
set ::clock_tree_built 1
define_corners SS FF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach corner {SS FF} {
  foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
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

extract_parasitics -for_timing
report_stage 6_eco_start

# ---------------------------------------------------------------- cells and nets of the change, by query
# Registers keep their RTL names through synthesis and layout, with the
# bus brackets escaped in the database
proc register {name} {
  set matches {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "eco: [llength $matches] registers named $name"
  }
  return [lindex $matches 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

for {set bit 0} {$bit < 15} {incr bit} {
  set flop($bit) [register "$scaler.out_value\[$bit\]"]
  set d_net($bit) [pin_net $flop($bit) D]
}
set valid_net [pin_net [register "$scaler.stage_valid\[3\]"] QN]
set kind_net(0) [pin_net [register "$scaler.d_kind\[0\]"] QN]
set kind_net(1) [pin_net [register "$scaler.d_kind\[1\]"] QN]

set found [open $dir/found.txt w]
for {set bit 14} {$bit >= 0} {incr bit -1} {
  puts $found "out_value\[$bit\]: [$flop($bit) getName] D on [$d_net($bit) getName]"
}
puts $found "stage_valid\[3\]: QN on [$valid_net getName]"
puts $found "d_kind\[1:0\]: QN on [$kind_net(1) getName], [$kind_net(0) getName]"
close $found

# ---------------------------------------------------------------- netlist edit
set added_cells {}
set added_nets  {}
set touched_nets [list $valid_net $kind_net(0) $kind_net(1)]

# A new gate's output net is named after the gate, with _y, since a netlist
# may not give a cell and a net one name
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::added_nets $net
  return $net
}

# $inputs: pin name and net pairs; $output: pin name and net
proc new_cell {name master_name inputs output} {
  set master [[ord::get_db] findMaster $master_name$::cell_suffix]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name$::cell_suffix"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} [concat $inputs $output] {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added_cells $inst
  return $inst
}

set high_net [new_net ${eco_prefix}_high_y]
set low_net  [new_net ${eco_prefix}_low_y]
set both_net [new_net ${eco_prefix}_both_y]
set ovf_net  [new_net ${eco_prefix}_ovf_y]

new_cell ${eco_prefix}_high AND5x2 [list A $d_net(14) B $d_net(13) C $d_net(12) D $d_net(11) E $kind_net(0)] [list Y $high_net]
new_cell ${eco_prefix}_low  AND5x2 [list A $d_net(10) B $d_net(9) C $d_net(8) D $d_net(7) E $kind_net(1)] [list Y $low_net]
new_cell ${eco_prefix}_both NAND2x2 [list A $high_net B $low_net] [list Y $both_net]
new_cell ${eco_prefix}_ovf  NOR2x2 [list A $both_net B $valid_net] [list Y $ovf_net]

# Each bit's D pin moves to the output of its new gate
proc rewire {bit master inputs} {
  set net [new_net ${::eco_prefix}_d${bit}_y]
  set iterm [$::flop($bit) findITerm D]
  $iterm disconnect
  $iterm connect $net
  lappend ::touched_nets $::d_net($bit)
  new_cell ${::eco_prefix}_d$bit $master $inputs [list Y $net]
}
rewire 7 OA21x2 [list A1 $both_net A2 $valid_net B $d_net(7)]
for {set bit 0} {$bit < 7} {incr bit} {
  rewire $bit OR2x2 [list A $d_net($bit) B $ovf_net]
}
foreach bit {8 9 10 11 12 13 14} {
  lappend touched_nets $d_net($bit)
}
puts "6_eco: [llength $added_cells] cells and [llength $added_nets] nets added, [llength $touched_nets] nets gain or lose a pin"

# ---------------------------------------------------------------- placement in fill sites
set removed_fill [eco_place_in_fill $block $added_cells $dir/placements.txt $fill_cells]
set removed [open $dir/removed_fill.txt w]
puts $removed [join [lsort $removed_fill] \n]
close $removed
puts "6_eco: [llength $removed_fill] fill cells taken out under the new cells"
global_connect
require_supplies

# ---------------------------------------------------------------- incremental route
# Only the changed nets lose their wires; global routing then gives guides
# to them alone, and detailed routing routes what has no wires
global_route -start_incremental
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
               -output_drc $dir/drc.rpt

# ---------------------------------------------------------------- checks, report and save
check_placement -verbose
require_supplies
detailed_route -check_only -output_drc $dir/drc_final.rpt
set violations [regexp -all {violation type} [read [open $dir/drc_final.rpt]]]
puts "6_eco: $violations routing violations"
if {$violations > 0} {
  error "eco: $violations routing violations in $dir/drc_final.rpt"
}

set edit [open $dir/edit.txt w]
puts $edit "cells added: [llength $added_cells]"
foreach inst $added_cells {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $edit "  [$inst getName] [[$inst getMaster] getName] [join $pins { }]"
}
puts $edit "nets added: [llength $added_nets]"
foreach net $added_nets { puts $edit "  [$net getName]" }
puts $edit "nets that gain or lose a pin: [llength $touched_nets]"
foreach net $touched_nets { puts $edit "  [$net getName]" }
puts $edit "fill cells taken out: [llength $removed_fill]"
close $edit

extract_parasitics -for_timing
require_constrained 6_eco
report_stage 6_eco
foreach corner {SS FF} {
  report_checks -path_delay min -corner $corner -format end -group_path_count 20 > $dir/hold_ends_$corner.rpt
  report_checks -path_delay max -corner $corner -format end -group_path_count 20 > $dir/setup_ends_$corner.rpt
  report_checks -path_delay max -corner $corner -through [get_nets ${eco_prefix}_ovf_y] -fields {slew cap fanout} > $dir/setup_through_edit_$corner.rpt
}
save_stage 6_final
