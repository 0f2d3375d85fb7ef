# ============================================================================
# segment_engine.shift.sdc : top level, scan shift mode
# ============================================================================
# Times in ps, capacitances in fF.

# ---------------------------------------------------------------- clock
# The scan clock enters on the functional clock port at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Every scan multiplexer selects its scan input while the chains shift, and
# every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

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

# Every port, functional ones included, keeps 2.5 ns outside the block.
set inputs [get_ports {rst_n scan_en scan_in[*] seg_in_valid seg_in_data[*] res_out_ready}]
set outputs [all_outputs]
set_input_delay  {*}$outside -max 2500 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 2500 $outputs
set_output_delay {*}$outside -min 0    $outputs
