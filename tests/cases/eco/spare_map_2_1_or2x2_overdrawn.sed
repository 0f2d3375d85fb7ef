# Asks the edited top of release 2.1 for one OR2x2 more than its edit left
# fails: spare_map_top_2.1
# shows: OR2x2_ASAP7_75t_L spare 6 of 6 refused after 5 taken
/^OR2x2_ASAP7_75t_L /s/ 5$/ 6/
