# ============================================================================
# grade_1200.tcl : top settings of the 1.2 GHz speed grade
# ============================================================================

# ---------------------------------------------------------------- timing repair
# Setup fell from the clock tree to the routed top in the trial (run 011),
# so setup repair aims past zero
set setup_margin 10

# ---------------------------------------------------------------- spare cells
# Fourteen groups of fourteen cells, about 1% of the top's own cells: six
# spread over its placed cells, four each in the bucketing unit and the
# result collector
set spare_grid       {2 3}
set spare_units      {u_bucketing 4 u_collector 4}
set spare_clock      clk
set spare_enable     scan_en
set spare_tie        TIELOx1_ASAP7_75t_R
set spare_tie_fanout 8
set spare_flop       SDFHx1_ASAP7_75t_R
set spare_masters    {INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
                      AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
                      AOI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L}
