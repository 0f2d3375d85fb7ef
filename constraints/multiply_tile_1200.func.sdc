# ============================================================================
# multiply_tile_1200.func.sdc : functional mode of the 1.2 GHz tile
# ============================================================================

# Times in ps, capacitances in fF

# ---------------------------------------------------------------- clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------- mode
# Functional mode holds the scan enable low, so every register takes its data input
set_case_analysis 0 [get_ports scan_en]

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
# One set for all four placements, rebudgeted from the grade's flat timing of
# both levels (run 012). Each max is the worst placement's delay outside the
# tile at SS plus 50 ps for the top's next routing and clock tree, and each
# min the worst hold-side figure of SS and FF less 20 ps, both rounded out to
# 10 ps. An input's min stays 0.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset
set_input_delay  {*}$outside -max 270 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# dispatch
# The top drives the valid through about 300 ps of buffered wire at u_tile_nw,
# so it takes a budget of its own
set dispatch_inputs  [get_ports {dispatch_header dispatch_data[*]}]
set dispatch_outputs [get_ports {dispatch_credit dispatch_idle}]
set_input_delay  {*}$outside -max 520 [get_ports dispatch_valid]
set_input_delay  {*}$outside -min 0   [get_ports dispatch_valid]
set_input_delay  {*}$outside -max 260 $dispatch_inputs
set_input_delay  {*}$outside -min 0   $dispatch_inputs
set_output_delay {*}$outside -max 110 $dispatch_outputs
set_output_delay {*}$outside -min -70 $dispatch_outputs

# results
# The valid is captured by a clock gate of the collector, whose clock is early,
# through logic and a long wire, and keeps the min of 1.x. The top's registers
# that take the other outputs are clocked after the tile's mean, so these
# outputs must hold 80 ps past it (negative min).
set result_inputs  [get_ports result_credit]
set result_outputs [get_ports {result_data[*] result_slot[*] result_quarter[*] result_last}]
set_input_delay  {*}$outside -max 250 $result_inputs
set_input_delay  {*}$outside -min 0   $result_inputs
set_output_delay {*}$outside -max 430 [get_ports result_valid]
set_output_delay {*}$outside -min 0   [get_ports result_valid]
set_output_delay {*}$outside -max 80  $result_outputs
set_output_delay {*}$outside -min -80 $result_outputs

# scan
# The top joins each chain to registers away from the tile, so scan_in and
# scan_out see long wires, which this mode times too. The scan enable is held
# in this mode and keeps the budget of 1.x.
set_input_delay  {*}$outside -max 250 [get_ports scan_en]
set_input_delay  {*}$outside -min 0   [get_ports scan_en]
set_input_delay  {*}$outside -max 230 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 530 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
