# ============================================================================
# segment_engine_1200_compact.flow.sdc : layout constraints of the compact top
# ============================================================================

source [file join [file dirname [info script]] segment_engine_1200.flow.sdc]

# ---------------------------------------------------------------- scan inputs
# Layout times the scan inputs against the top's own mean register arrival.
# Flat timing counts from the mean of both levels, which in shift, with
# every clock gate held open, lies about 5 ps earlier at FF (4.1 ps of hold
# flat in the top of 4.0). Their hold is repaired with 10 ps more margin.
set_input_delay {*}$outside -min -10 [get_ports {scan_in[*]}]
