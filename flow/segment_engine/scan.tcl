# ============================================================================
# scan.tcl : scan flops and chains of segment_engine
# ============================================================================

source flow/lib/scan.tcl

# Synthesis uses only the plain flops DFFHQNx1 to x3, which have scan twins
set plain_flops {^DFFHQNx[1-3]_ASAP7_75t_(R|L|SL)$}
set scan_flops  {^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$}
set scan_enable scan_en

# Each top chain runs through one eighth of the top's flops, then two
# chains of one tile, north to south, and ends on a top flop beside its
# output port
set top_chains  8
set tile_chains {u_tile_nw 0 u_tile_nw 2 u_tile_sw 0 u_tile_sw 2
                 u_tile_ne 0 u_tile_ne 2 u_tile_se 0 u_tile_se 2}

proc scan_twin {master} {
  regsub {^DFFHQN(x[1-3])_} $master {SDFH\1_}
}

proc swap_scan_flops {} {
  scan_swap_flops $::plain_flops scan_twin $::scan_enable
  scan_enable_clock_gates {^ICGx} $::scan_enable
}

# ---------------------------------------------------------------- stitch
# The top's flops are cut into eight bands from north to south, equal in
# count, and each band is walked in strips of about 10 um, east to west and
# back. The chain then enters the tile's first chain at its scan input pin,
# leaves it at its scan output, runs through the tile's next chain, and
# reaches the top's output port through the buffer that synthesis put there.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set strip [expr {10.0 * $dbu}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp $::scan_flops [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  # The flop nearest each output port ends that chain, so the port is timed
  # from a register beside it and the long wire from the tile's last chain
  # gets a whole cycle
  set last {}
  for {set chain 0} {$chain < $::top_chains} {incr chain} {
    set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [lindex [lsort -real -index 0 [lmap flop $flops {
      list [expr {abs([lindex $flop 1] - $port_x) + abs([lindex $flop 2] - $port_y)}] $flop
    }]] 0 1]
    lappend last [lindex $nearest 0]
    set flops [lsearch -all -inline -not -exact $flops $nearest]
  }

  # The flop nearest each tile's first scan input enters that tile, so the
  # wire across the tile edge is short and the long one stays between top flops
  set entry {}
  foreach {tile_name first} $::tile_chains {
    set box [[[$block findInst $tile_name] findITerm "scan_in\[$first\]"] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [lindex [lsort -real -index 0 [lmap flop $flops {
      list [expr {abs([lindex $flop 1] - $pin_x) + abs([lindex $flop 2] - $pin_y)}] $flop
    }]] 0 1]
    lappend entry [lindex $nearest 0]
    set flops [lsearch -all -inline -not -exact $flops $nearest]
  }

  set flops [lsort -integer -decreasing -index 2 $flops]
  set total [llength $flops]

  # The tiles' scan inputs are tied low until now
  set ties {}
  foreach {tile first} $::tile_chains {
    foreach bit [list $first [expr {$first + 1}]] {
      set iterm [[$block findInst $tile] findITerm "scan_in\[$bit\]"]
      if {[set net [$iterm getNet]] ne "NULL"} {
        lappend ties $net
        $iterm disconnect
      }
    }
  }

  for {set chain 0} {$chain < $::top_chains} {incr chain} {
    set band   [lrange $flops [expr {$chain * $total / $::top_chains}] [expr {($chain + 1) * $total / $::top_chains - 1}]]
    set top    [lindex $band 0 2]
    set bottom [lindex $band end 2]
    set strips [expr {max(1, int(round(($top - $bottom) / $strip / 2.0))) * 2}]
    set step   [expr {max(1, ($top - $bottom + 1) / double($strips))}]
    set walk   {}
    for {set index 0} {$index < $strips} {incr index} {
      set members {}
      foreach flop $band {
        if {min($strips - 1, int(($top - [lindex $flop 2]) / $step)) == $index} { lappend members $flop }
      }
      lappend walk {*}[lsort -integer [expr {$index % 2 ? "-increasing" : "-decreasing"}] -index 1 $members]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set link 0
    foreach flop $walk {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_chain${chain}_[incr link]"]
      }
      set previous [$output getNet]
    }

    set inst [lindex $entry $chain]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${chain}_entry"]
    }
    set previous [$output getNet]

    # Through the tile's two chains
    set tile  [$block findInst [lindex $::tile_chains [expr {2 * $chain}]]]
    set first [lindex $::tile_chains [expr {2 * $chain + 1}]]
    foreach bit [list $first [expr {$first + 1}]] {
      [$tile findITerm "scan_in\[$bit\]"] connect $previous
      set output [$tile findITerm "scan_out\[$bit\]"]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_chain${chain}_tile_$bit"]
      }
      set previous [$output getNet]
    }

    # Through the flop beside the output port
    set terminal [lindex $last $chain]
    [$terminal findITerm SI] connect $previous
    set output [$terminal findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${chain}_end"]
    }
    set previous [$output getNet]

    # The port's buffer takes the chain's end in place of the tie
    set driver ""
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      error "scan stitch: scan_out\[$chain\] is not driven by a buffer"
    }
    set input [$driver findITerm A]
    lappend ties [$input getNet]
    $input disconnect
    $input connect $previous
    puts "scan stitch: chain $chain has [expr {[llength $walk] + 1}] top flops, [$tile getName] chains $first and [expr {$first + 1}], then [$terminal getName]"
  }

  # Tie cells left without a load go
  foreach net [lsort -unique $ties] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0} {
      foreach inst $drivers { odb::dbInst_destroy $inst }
      odb::dbNet_destroy $net
    }
  }
}
