# ============================================================================
# power_lp.mk : synthesis settings of release 4.0, the power revision
# ============================================================================
# Read by every make call; they act only with POWER=lp. The layout settings
# stand in flow/multiply_tile/power_lp.tcl and flow/segment_engine/power_lp.tcl.

ifeq ($(POWER),lp)

# Registers that load under an enable, in groups of at least this many
# bits, are clocked through a clock gate of the kit in place of a
# multiplexer that holds their value
TILE_SYNTH_CLOCK_GATE      := ICGx1_ASAP7_75t_R
TILE_SYNTH_CLOCK_GATE_BITS := 24
TOP_SYNTH_CLOCK_GATE       := ICGx1_ASAP7_75t_R
TOP_SYNTH_CLOCK_GATE_BITS  := 24

endif
