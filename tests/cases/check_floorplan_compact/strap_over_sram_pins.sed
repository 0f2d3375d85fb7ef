# ============================================================================
# strap_over_sram_pins.sed : M5 straps widened over the bin store pins
# ============================================================================

# fails: strap keep-outs
# Every M5 supply strap is drawn 6 um wide, so the straps beside the
# outer pin edges of both columns reach them
s/\(ROUTED\|NEW\) M5 120 + SHAPE STRIPE/\1 M5 6000 + SHAPE STRIPE/g
