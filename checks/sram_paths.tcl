# ============================================================================
# sram_paths.tcl : worst paths launched at an SRAM output, in a flat session
# ============================================================================

# Run in a flat session from flow/checks.mk (make flat-sram-paths). Times
# both levels as checks/flat_timing.tcl does, with the SRAM derate that
# SRAM_DERATE gives (none when empty), and writes the worst setup and hold
# slack of the paths that start at an SRAM output of the tiles and of the
# top to sram_paths.txt. It judges nothing: it records what the SRAM derate
# changes.
source [file join [file dirname [info script]] flat_timing.tcl]

set outputs [dict create tile {} top {}]
foreach sram $srams {
  set level [expr {[tile_of [get_full_name $sram]] eq "" ? "top" : "tile"}]
  dict lappend outputs $level {*}[get_pins -of_objects $sram -filter "direction == output"]
}

set figures [open $report_dir/sram_paths.txt w]
puts $figures "corner $corner"
puts $figures "mode $mode"
puts $figures "sram_derate [expr {$::env(SRAM_DERATE) eq "" ? "none" : $::env(SRAM_DERATE)}]"
dict for {level pins} $outputs {
  if {[llength $pins] == 0} {
    error "no SRAM output at the $level level"
  }
  foreach side {max min} label {setup hold} {
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
    if {[llength $ends] == 0} {
      error "no $label path from an SRAM output at the $level level"
    }
    set end [lindex $ends 0]
    puts $figures [format "%s %s %.1f %s %s" $level $label [get_property $end slack] \
                     [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
close $figures
puts "sram paths: $corner $mode done, figures in $report_dir/sram_paths.txt"
