# ============================================================================
# logic_in_channel.sed : segment clock gate in the west channel
# ============================================================================

# fails: keep-outs
# u_input_port.u_head_gate.u_icg moves into the middle of the channel
# between u_tile_sw and u_tile_nw
s/^\( *- u_input_port\.u_head_gate\.u_icg \S* .*PLACED\) ( -*[0-9]* -*[0-9]* )/\1 ( 70000 144720 )/
