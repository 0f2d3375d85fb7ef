# Mutant 1 of the top's first draw: the SRAM enable of slot 0, bank 1 in the
# weight store reads as if 'reading' were stuck at 1. The sign-off drew it in
# u_tile_se alone, and the trial puts it into every tile.
# edits: rtl/tile/weight_store.sv
60s/^        \.enable       (writing | reading),$/        .enable       (writing | (((slot == 0) \&\& (bank == 1)) ? 1'b1 : reading)),/
