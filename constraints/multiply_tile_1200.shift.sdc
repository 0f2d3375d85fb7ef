# ============================================================================
# multiply_tile_1200.shift.sdc : scan shift of the 1.2 GHz tile
# ============================================================================

# Times in ps, capacitances in fF

# ---------------------------------------------------------------- clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------- mode
# Shift mode holds the scan enable high, so every register takes its scan input
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- boundary electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take a wider derate at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# ---------------------------------------------------------------- port budgets
# Scan shifts at 100 MHz. Each port gets a quarter of the shift period
# outside the tile, as at the top's own scan ports. Hold does not depend on
# the period, so the outputs keep the min budgets of the functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset
set_input_delay  {*}$outside -max 2500 [get_ports rst_n]
set_input_delay  {*}$outside -min 0    [get_ports rst_n]

# dispatch
set dispatch_inputs  [get_ports {dispatch_valid dispatch_header dispatch_data[*]}]
set dispatch_outputs [get_ports {dispatch_credit dispatch_idle}]
set_input_delay  {*}$outside -max 2500 $dispatch_inputs
set_input_delay  {*}$outside -min 0    $dispatch_inputs
set_output_delay {*}$outside -max 2500 $dispatch_outputs
set_output_delay {*}$outside -min -70  $dispatch_outputs

# results
set result_inputs  [get_ports result_credit]
set result_outputs [get_ports {result_data[*] result_slot[*] result_quarter[*] result_last}]
set_input_delay  {*}$outside -max 2500 $result_inputs
set_input_delay  {*}$outside -min 0    $result_inputs
set_output_delay {*}$outside -max 2500 [get_ports result_valid]
set_output_delay {*}$outside -min 0    [get_ports result_valid]
set_output_delay {*}$outside -max 2500 $result_outputs
set_output_delay {*}$outside -min -80  $result_outputs

# scan
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 2500 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 2500 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs
