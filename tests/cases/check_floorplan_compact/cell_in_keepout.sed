# ============================================================================
# cell_in_keepout.sed : segment clock gate against the north-west SRAM
# ============================================================================

# fails: keep-outs
# u_input_port.u_head_gate.u_icg moves to the row 0.432 um above the
# macro's north edge, inside its 1 um halo
s/^\( *- u_input_port\.u_head_gate\.u_icg \S* .*PLACED\) ( -*[0-9]* -*[0-9]* )/\1 ( 155034 235440 )/
