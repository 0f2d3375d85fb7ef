# ============================================================================
# unit_rows_dropped.sed : result port missing from the instance power
# ============================================================================

# file: power/instances.tsv
# shows: no instance of unit u_results
/^u_results\./d
