# ============================================================================
# scan.tcl : scan flops and chains of the tile
# ============================================================================

# Synthesis uses only the plain flops DFFHQNx1 to x3, which have scan twins
set plain_flops {^DFFHQNx[1-3]_ASAP7_75t_(R|L|SL)$}
set scan_flops  {^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$}

proc scan_twin {master} {
  regsub {^DFFHQN(x[1-3])_} $master {SDFH\1_}
}

proc swap_scan_flops {} {
  scan_swap_flops $::plain_flops scan_twin $::scan_enable
  scan_enable_clock_gates {^ICGx} $::scan_enable
}

# Strips of about 10 um keep each link between neighbours short
proc stitch_scan_chains {} {
  scan_stitch_chains $::scan_flops $::scan_chains $::scan_in $::scan_out BUFx2_ASAP7_75t_R 10.0
}
