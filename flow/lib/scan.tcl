# ============================================================================
# scan.tcl : scan flop swap and chain stitching on the database
# ============================================================================

# ---------------------------------------------------------------- swap
# Replaces each plain flop by its scan twin in the same place, under the same
# name, with the same data, clock and output nets, and ties its scan enable
# to the enable port. The kit's scan flops have only QN, as the plain flops
# that synthesis is allowed to use, so polarity does not change. The scan
# input stays open until the chains are stitched.
proc scan_swap_flops {flop_pattern scan_master_of enable_port} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count  0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp $flop_pattern $master_name]} continue
    set scan_master [$db findMaster [$scan_master_of $master_name]]
    if {$scan_master eq "NULL"} {
      error "scan swap: no scan twin for $master_name"
    }
    set name        [$inst getName]
    set placed      [$inst isPlaced]
    set location    [$inst getLocation]
    set orientation [$inst getOrient]
    set nets        {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    if {$placed} {
      $scan_flop setOrient $orientation
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus PLACED
    }
    foreach {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable
    incr count
  }
  puts "scan swap: $count flops replaced by scan flops"
  return $count
}

# ---------------------------------------------------------------- clock gates
# Every clock gate takes the scan enable on its test pin, so that the
# registers behind it shift whatever their enable. Synthesis ties the test
# pins of the gates that it infers low; those of the RTL's gate wrappers
# already have the enable, and stay as they are.
proc scan_enable_clock_gates {gate_pattern enable_port} {
  set block  [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count  0
  foreach inst [$block getInsts] {
    if {![regexp $gate_pattern [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    if {$pin eq "NULL"} {
      error "scan gates: [$inst getName] has no test pin SE"
    }
    if {[$pin getNet] eq $enable} continue
    $pin disconnect
    $pin connect $enable
    incr count
  }
  puts "scan gates: $count clock gates given the scan enable"
  return $count
}

# ---------------------------------------------------------------- stitch
# Orders the scan flops by location into chains of equal length. The core is
# cut into one horizontal band a chain; each band is walked in strips, east
# to west and back, so that every chain starts and ends at the east edge
# beside its ports.
proc scan_stitch_chains {scan_pattern chains in_port out_port buffer_master strip_height} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp $scan_pattern [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set total [llength $flops]
  if {$total < $chains} {
    error "scan stitch: $total scan flops for $chains chains"
  }

  # bands from north to south, equal in flop count
  set flops [lsort -integer -decreasing -index 2 $flops]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set band  [lrange $flops $first $last]
    set top    [lindex $band 0 2]
    set bottom [lindex $band end 2]
    set strips [expr {max(1, int(round(($top - $bottom) / ($strip_height * $dbu) / 2.0))) * 2}]
    set step   [expr {max(1, ($top - $bottom + 1) / double($strips))}]
    set walk {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set members {}
      foreach flop $band {
        set index [expr {min($strips - 1, int(($top - [lindex $flop 2]) / $step))}]
        if {$index == $strip} { lappend members $flop }
      }
      if {$strip % 2 == 0} {
        lappend walk {*}[lsort -integer -decreasing -index 1 $members]
      } else {
        lappend walk {*}[lsort -integer -increasing -index 1 $members]
      }
    }
    lappend order $walk
  }

  # wire each chain from its scan input port through its flops to its output port
  set chain 0
  foreach walk $order {
    set previous [[$block findBTerm "$in_port\[$chain\]"] getNet]
    set index 0
    foreach flop $walk {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_$index"]
        $output connect $net
      }
      set previous [$output getNet]
      incr index
    }

    # the port was tied low until now: drop the tie and drive it from the chain
    set out_net [[$block findBTerm "$out_port\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} { incr used }
        }
        if {$used == 0} { odb::dbInst_destroy $tie }
      }
    }
    set last   [lindex $walk end 0]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    puts "scan stitch: chain $chain has [llength $walk] flops"
    incr chain
  }
}
