# ============================================================================
# place.tcl : placement and repair of segment_engine
# ============================================================================

source flow/segment_engine/setup.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_signal_layer-$max_signal_layer \
                   -clock  $min_clock_layer-$max_clock_layer

# ---------------------------------------------------------------- registers beside the tiles
# The top's last dispatch register and first result register of every tile
# port sit in a row beside the port's pin, with any inverter between them,
# and stay there while the rest is placed. The long spine wires then lie
# before and after them, and all four tiles see the same short port wire.
proc is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc is_inverter_or_buffer {inst} {
  regexp {^(INV|BUF)} [[$inst getMaster] getName]
}

# Cells from the tile pin to its register, register last; empty where the
# pin's net branches or reaches no register within three cells. A gate
# reached at one of its inputs, such as the AND of a synchronous reset on a
# tile output, is passed through to its output.
proc port_chain {iterm} {
  set chain {}
  set from  $iterm
  for {set depth 0} {$depth < 3} {incr depth} {
    set net [$from getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
      return {}
    }
    set other [lsearch -inline -not -exact [$net getITerms] $from]
    set inst  [$other getInst]
    lappend chain $inst
    if {[is_register $inst]} {
      return $chain
    }
    set outputs [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }]
    if {[is_inverter_or_buffer $inst]} {
      set from [lsearch -inline -not -exact \
        [lmap term [$inst getITerms] { if {[[$term getMTerm] getSigType] eq "SIGNAL"} { set term } else continue }] $other]
    } elseif {[$other isInputSignal] && [llength $outputs] == 1} {
      set from [lindex $outputs 0]
    } else {
      return {}
    }
  }
  return {}
}

# Free stretches of the row pieces beside a tile: the next free x of each,
# counted outward from the tile edge, past the end cap
proc rows_beside {tile gap} {
  set box   [$tile getBBox]
  set west  [expr {([$box xMin] + [$box xMax]) / 2 < [[$::block getDieArea] xMax] / 2}]
  set rows  {}
  foreach row [$::block getRows] {
    set r [$row getBBox]
    if {[$r yMax] <= [$box yMin] || [$r yMin] >= [$box yMax]} continue
    if {$west && abs([$r xMin] - [$box xMax]) < $gap} {
      dict set rows [$r yMin] [list $row [expr {[$r xMin] + $gap}] 1]
    } elseif {!$west && abs([$r xMax] - [$box xMin]) < $gap} {
      dict set rows [$r yMin] [list $row [expr {[$r xMax] - $gap}] -1]
    }
  }
  return $rows
}

# Taps and end caps, the only cells placed so far, by row
set taps {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
}

# Places a chain of cells in the nearest row piece beside a tile pin that
# has room, the first cell next to the tile
proc hold_beside {rows_name pin_iterm chain} {
  upvar $rows_name rows
  set pin_box [$pin_iterm getBBox]
  set ::pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set order [lsort -command {apply {{a b} {
    expr {abs($a - $::pin_y) < abs($b - $::pin_y) ? -1 : (abs($a - $::pin_y) > abs($b - $::pin_y))}
  }}} [lsort -integer [dict keys $rows]]]
  foreach y [lrange $order 0 7] {
    lassign [dict get $rows $y] row x step
    set origin [[$row getBBox] xMin]
    set site_width [[$row getSite] getWidth]
    set width 0
    foreach inst $chain { incr width [[$inst getMaster] getWidth] }

    # Step past the taps already in the row
    while 1 {
      set left  [expr {$step > 0 ? $x : $x - $width}]
      set left  [expr {$origin + (($left - $origin) / $site_width) * $site_width}]
      set right [expr {$left + $width}]
      set blocked 0
      foreach span [dict get $::taps $y] {
        lassign $span tap_left tap_right
        if {$left < $tap_right && $right > $tap_left} {
          set x [expr {$step > 0 ? $tap_right : $tap_left}]
          set blocked 1
        }
      }
      if {!$blocked} break
    }

    set cursor $left
    foreach inst [expr {$step > 0 ? $chain : [lreverse $chain]}] {
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor $y
      $inst setPlacementStatus FIRM
      lappend ::held $inst
      incr cursor [[$inst getMaster] getWidth]
    }
    dict set rows $y [list $row [expr {$step > 0 ? $right : $left}] $step]
    return 1
  }
  return 0
}

# The gate that takes a tile's valid output into the enable of the clock
# gate beside it, with that clock gate; empty where there is none
proc enable_chain {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  foreach sink [$net getITerms] {
    set gate [$sink getInst]
    if {$gate eq [$iterm getInst] || [is_register $gate]} continue
    foreach output [$gate getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "ENA" && [regexp {^ICG} [[[$load getInst] getMaster] getName]]} {
          return [list $gate [$load getInst]]
        }
      }
    }
  }
  return {}
}

set held {}
foreach tile_name {u_tile_nw u_tile_sw u_tile_ne u_tile_se} {
  set tile  [$block findInst $tile_name]
  set rows  [rows_beside $tile [expr {round(2.0 * $dbu)}]]
  set moved 0
  foreach iterm [$tile getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set chain [port_chain $iterm]
    if {[llength $chain]} {
      incr moved [hold_beside rows $iterm $chain]
    }
  }

  # The result beat register's clock gate takes result_valid in its enable.
  # Left to the placer, its enable gate went to the collector's queue logic
  # and the valid wire ran there and back (524.7 ps beside u_tile_sw, run 006)
  set gated 0
  foreach port $gated_result_ports {
    set iterm [$tile findITerm $port]
    set chain [enable_chain $iterm]
    if {![llength $chain]} {
      error "place: no clock gate enable behind $tile_name/$port"
    }
    incr gated [hold_beside rows $iterm $chain]
  }
  puts [format "place: %s, %d port registers and %d clock gates held beside their pins" $tile_name $moved $gated]
}

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------- spare cells
# Only a grade that sets spare_grid carries them. The groups come before the
# chains are stitched, so that their flops join the chains
if {[info exists spare_grid]} {
  source flow/lib/spare.tcl
  file mkdir $build_dir/reports/2_place
  insert_spare_cells $build_dir/reports/2_place/spare_cells.rpt
}

# ---------------------------------------------------------------- scan chains
# Chains are stitched by location once the flops have places, then the
# placement is refined around the new links
source flow/segment_engine/scan.tcl
stitch_scan_chains
global_placement -incremental -density $place_density

# Spare flops are held once they are on their chains
if {[info exists spare_grid]} {
  spare_hold_flops $block
}

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
buffer_ports

# Timing repair may take a port's buffer out again, and sign-off wants one
# between every switching port and the logic, so the port buffers are kept
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H

# Timing repair also resizes and rebuilds logic on paths that meet, which
# costs the equivalence proof time, so it runs only where setup fails
estimate_parasitics -placement
if {[worst_slack -max] < 0} {
  repair_timing -setup
}

# ---------------------------------------------------------------- legal placement
detailed_placement
check_placement -verbose

# Later stages may move the port registers again
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- report and save
estimate_parasitics -placement
report_stage 2_place
if {[info exists spare_grid]} {
  spare_stage_report $block 2_place
}
save_stage 2_place
