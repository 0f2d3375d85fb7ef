# ============================================================================
# segment_engine_1200.func.sdc : 1.2 GHz top level, functional mode
# ============================================================================
# Times in ps, capacitances in fF.

# ---------------------------------------------------------------- clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is timed in its own mode, so the scan multiplexers are held on
# their functional inputs here.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bin-store SRAMs have a typical view only, so their arcs take twice the
# derate of the cells at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Segment stream from the gather engine beside the notch
set segment_inputs  [get_ports {seg_in_valid seg_in_data[*]}]
set segment_outputs [get_ports seg_in_ready]
set_input_delay  {*}$outside -max 333 $segment_inputs
set_input_delay  {*}$outside -min 0   $segment_inputs
set_output_delay {*}$outside -max 333 $segment_outputs
set_output_delay {*}$outside -min 0   $segment_outputs

# Results to the feature-interaction block across the die
set result_inputs  [get_ports res_out_ready]
set result_outputs [get_ports {res_out_valid res_out_data[*] res_out_segment_id[*] res_out_chunk[*] res_out_error}]
set_input_delay  {*}$outside -max 418 $result_inputs
set_input_delay  {*}$outside -min 0   $result_inputs
set_output_delay {*}$outside -max 418 $result_outputs
set_output_delay {*}$outside -min 0   $result_outputs

# Reset and scan
set control_inputs  [get_ports {rst_n scan_en scan_in[*]}]
set control_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 418 $control_inputs
set_input_delay  {*}$outside -min 0   $control_inputs
set_output_delay {*}$outside -max 418 $control_outputs
set_output_delay {*}$outside -min 0   $control_outputs
