# ============================================================================
# common.tcl : reading, saving and timing a level's layout
# ============================================================================

# Settings come from the level's make file through the environment
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform  $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)
suppress_message STA 1212

# ---------------------------------------------------------------- kit and design
# The flow times at the slow corner; the views of other corners name theirs
proc read_kit {{libs ""}} {
  if {$libs eq ""} { set libs $::env(SS_LIBS) }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  set_dont_use $::env(LAYOUT_DONT_USE)
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc load_netlist {netlist} {
  read_kit
  read_verilog $netlist
  link_design $::level
  read_constraints
}

proc load_stage {stage} {
  read_kit
  read_db $::build_dir/$stage.odb
  read_constraints
}

# Slow and fast corners in one session, for hold repair where the fast
# corner binds; each corner's libraries come from CORNER_LIBS
proc load_stage_corners {stage corners} {
  define_corners {*}$corners
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $::env(LAYOUT_DONT_USE)
  read_db $::build_dir/$stage.odb
  read_constraints
}

# Each stage leaves a database for the next and a DEF for the open tools,
# which cannot read the router's own database
proc save_stage {stage} {
  write_db  $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  write_verilog $::build_dir/$stage.v
}

# ---------------------------------------------------------------- reports
proc report_stage {stage} {
  set dir $::build_dir/reports/$stage
  file mkdir $dir
  report_worst_slack -max -digits 1 > $dir/setup_wns.rpt
  report_tns -digits 1              > $dir/setup_tns.rpt
  report_worst_slack -min -digits 1 > $dir/hold_wns.rpt
  report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $dir/setup_ends.rpt
  report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format summary > $dir/setup_pairs.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $dir/setup_paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/hold_paths.rpt
  report_design_area > $dir/area.rpt
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage \
          [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# Stops the run on an unconstrained endpoint, a clock that reaches no
# register, a loop or any other finding of the timer's constraint check
proc require_constrained {stage} {
  set report $::build_dir/reports/$stage/check_setup.rpt
  file mkdir [file dirname $report]
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
  if {[file size $report] > 0} {
    error "constraint check: findings in $report"
  }
}

# Stops the run on a cell supply pin without a net, or a supply net whose
# grid is not joined up to its pins
proc require_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {[incr open] <= 10} { puts "open supply pin: [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open > 0} {
    error "supply check: $open supply pins without a net"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Options of the clock tree that only some settings give: the size of the
# sink clusters at the leaves and the tree's non-default rules. Without
# them the tree is built as before.
proc clock_tree_options {} {
  set options {}
  if {[info exists ::clock_sink_cluster_size]} {
    lappend options -sink_clustering_size $::clock_sink_cluster_size
  }
  if {[info exists ::clock_sink_cluster_diameter]} {
    lappend options -sink_clustering_max_diameter $::clock_sink_cluster_diameter
  }
  if {[info exists ::clock_ndr]} {
    lappend options -apply_ndr $::clock_ndr
  }
  return $options
}
