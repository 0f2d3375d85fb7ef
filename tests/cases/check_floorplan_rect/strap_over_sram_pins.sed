# ============================================================================
# strap_over_sram_pins.sed : M5 straps widened over the bin store pins
# ============================================================================

# fails: strap keep-outs
# Every M5 supply strap is drawn 6 um wide, so each reaches a pin edge
s/\(ROUTED\|NEW\) M5 120 + SHAPE STRIPE/\1 M5 6000 + SHAPE STRIPE/g
