# The slow corner's setup slack of one dispatch_valid bit read as INF, as for
# a port bit that nothing constrains
# edits: the slow corner's port figures
# fails: port_budgets
s/^\(bit u_tile_se dispatch_valid input\) [-0-9.]*/\1 INF/
