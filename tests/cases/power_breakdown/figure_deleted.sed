# ============================================================================
# figure_deleted.sed : switching power missing from the report
# ============================================================================

# file: report.json
# shows: report.json has no switching_power_mw
0,/"switching_power_mw"/{/"switching_power_mw"/d}
