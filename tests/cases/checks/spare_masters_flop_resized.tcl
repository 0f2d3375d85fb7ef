# ============================================================================
# spare_masters_flop_resized.tcl : one spare flop of a routed level resized
# ============================================================================
# fails: spare_masters_top
# shows: spare_0_flop is SDFHx2_ASAP7_75t_R

set level $::env(LEVEL)
source flow/$level/setup.tcl
load_stage 6_final
set block [ord::get_db_block]

# The flop is let go first, since the database refuses to resize a
# dont_touch cell
set flop [$block findInst spare_0_flop]
if {$flop eq "NULL" || [[$flop getMaster] getName] ne $spare_flop} {
  error "case: no spare_0_flop of $spare_flop in $build_dir/6_final.odb"
}
$flop setDoNotTouch 0
if {![$flop swapMaster [[ord::get_db] findMaster SDFHx2_ASAP7_75t_R]]} {
  error "case: spare_0_flop was not swapped to SDFHx2_ASAP7_75t_R"
}
write_db $::env(CASE_DATABASE)
puts "case: spare_0_flop is now [[$flop getMaster] getName], in $::env(CASE_DATABASE)"
