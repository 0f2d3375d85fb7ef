# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================

# Settings come from tools.mk through the environment:
#   SYNTH_TOP SYNTH_SOURCES SYNTH_LIBS SYNTH_MACRO_LIBS SYNTH_SDC SYNTH_DONT_USE
#   SYNTH_OUT SYNTH_STAGES SYNTH_THREADS SYNTH_REPORTS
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
# Registers keep their source names and polarity, so that sign-off's register
# matching and the equivalence proof can pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A power revision names its clock gate cell: enables of registers that
# share it become clock gates of that cell (SYNTH_CLOCK_GATE, with the
# fewest bits behind one gate in SYNTH_CLOCK_GATE_BITS). Without it the
# build is as before.
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
  unset_dont_use $::env(SYNTH_CLOCK_GATE)
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_BITS)
}

read_rtl -top $top {*}$::env(SYNTH_SOURCES)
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
