# ============================================================================
# segment_engine_synth.tcl : gatesyn synthesis of the top around black-box tiles
# ============================================================================

# Settings come from tools.mk's run_synthesis through the environment, as for
# synth.tcl, and SYNTH_BLACKBOXES names the hardened modules that the top
# instantiates but does not build
set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------- libraries
# Standard cells first, since the first file sets the time unit; macros last
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

# ---------------------------------------------------------------- design
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A power revision names its clock gate cell, as in synth.tcl
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
  unset_dont_use $::env(SYNTH_CLOCK_GATE)
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_BITS)
}

# Each tile keeps only its port list here; its netlist comes from its own run
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_SOURCES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ---------------------------------------------------------------- build
file mkdir $::env(SYNTH_STAGES)
synthesize -stages $::env(SYNTH_STAGES)

write_verilog $out
write_hints $::env(SYNTH_STAGES)

# ---------------------------------------------------------------- reports
file mkdir $reports
report_results                       > $reports/results.rpt
report_cell_usage -flat              > $reports/cells.rpt
report_design_area                   > $reports/area.rpt
report_checks -path_count 20         > $reports/checks.rpt
report_wns                           > $reports/wns.rpt
