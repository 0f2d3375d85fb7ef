# ============================================================================
# activity_line_garbled.sed : an activity line cut short
# ============================================================================

# file: activity/activity.tcl
# shows: unparsed line: set "::so::activity(u_results.
0,/^set "::so::activity(u_results\./{/^set "::so::activity(u_results\./s/ {.*$//}
