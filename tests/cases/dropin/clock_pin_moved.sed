# The tile's clock pin 0.048 um further north than in the reference
# fails: dropin
# shows: pin clk has shapes
/^  PIN clk$/,/^  END clk$/s/RECT  139.56 70.176 139.644 70.2 ;/RECT  139.56 70.224 139.644 70.248 ;/
