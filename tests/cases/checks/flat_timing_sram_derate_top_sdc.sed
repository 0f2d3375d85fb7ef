# The flat session reads the top's constraints alone and sets no SRAM
# derate of its own, which names only the top's SRAM: the 36 SRAMs of the
# tiles are then timed at the 5% of every cell
# edits: constraints/segment_engine.func.sdc (left as it is)
# fails: flat_timing
# shows: SRAMs timed below the 10% derate
