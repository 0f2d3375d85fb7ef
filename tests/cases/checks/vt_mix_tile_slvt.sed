# Every RVT cell of the tile swapped for its SLVT twin
# edits: the tile's netlist
# fails: vt_mix
s/_ASAP7_75t_R /_ASAP7_75t_SL /
