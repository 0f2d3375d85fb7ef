# The tile's first scan flop takes its data input while the chains shift,
# as if its scan enable were cut
# edits: the tile's netlist
# fails: scan_shift
/^ *SDFH/{
:flop
/\.SE(/!{
N
b flop
}
s/\.SE([^)]*)/.SE(1'b0)/
:rest
n
b rest
}
