# ============================================================================
# views.tcl : abstract and timing view of a placed level
# ============================================================================

# One corner a session: with several corners loaded, a view can take the
# slow corner's clock-to-output and hide hold misses at the level above
source flow/lib/common.tcl

set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)
set views  $build_dir/views

read_kit $::env(VIEW_LIBS)
read_db $build_dir/$stage.odb

# The view's SDC has no driving cells, so the ports are timed as the level
# above drives them. Behind a clock tree, the port delays count from the
# tree's mean arrival and the view carries the tree's latency.
set tree_built [expr {$::env(VIEW_TREE) ne ""}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$::env(VIEW_EXTRACT) ne ""} {
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}

file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
