# ============================================================================
# timing.tcl : timing of a saved stage in one sign-off mode
# ============================================================================

# The layout steps time with the scan enable free; this session reads the
# mode's own constraints instead, at the slow corner
source flow/lib/common.tcl

set stage $::env(TIMING_STAGE)
set mode  $::env(TIMING_MODE)

read_kit
read_db $build_dir/$stage.odb
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

require_constrained ${stage}_$mode
report_stage ${stage}_$mode
