# The array sequencer's running flag keeps its unknown start value through reset
# edits: rtl/tile/array_sequencer.sv
# fails: four_state
s/running            <= 1'b0;/running            <= running;/
