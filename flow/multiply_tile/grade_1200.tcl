# ============================================================================
# grade_1200.tcl : tile settings of the 1.2 GHz speed grade
# ============================================================================

# ---------------------------------------------------------------- timing repair
# Setup fell 27 ps from the clock tree to the routed tile in the trial
# (run 011), and the views that the top reads carry the routed figure, so
# setup repair aims past zero
set setup_margin 20

# ---------------------------------------------------------------- spare cells
# Sixteen groups of fourteen cells, about 1% of the tile: eight spread over
# the placed cells, four each in the output scaler and the array sequencer
set spare_grid       {4 2}
set spare_units      {u_scaler 4 u_sequencer 4}
set spare_clock      clk
set spare_enable     scan_en
set spare_tie        TIELOx1_ASAP7_75t_R
set spare_tie_fanout 8
set spare_flop       SDFHx1_ASAP7_75t_R
set spare_masters    {INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
                      AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
                      AOI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L}
