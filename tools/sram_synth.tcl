# ============================================================================
# sram_synth.tcl : gatesyn synthesis of an SRAM wrapper with its model
# ============================================================================

# Settings come from the environment, as for synth.tcl. The SRAM's model is
# one of the sources and becomes registers, so the memory limit is raised to
# SYNTH_MEMORY_BITS. A wrapper has no constraints of its own, and none is read.
set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------- libraries
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

# ---------------------------------------------------------------- design
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_memory_limit $::env(SYNTH_MEMORY_BITS)

read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design $top

# ---------------------------------------------------------------- build
file mkdir $::env(SYNTH_STAGES)
synthesize -stages $::env(SYNTH_STAGES)

write_verilog $out
write_hints $::env(SYNTH_STAGES)

# ---------------------------------------------------------------- reports
file mkdir $reports
report_cell_usage -flat > $reports/cells.rpt
