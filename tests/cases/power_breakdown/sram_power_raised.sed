# ============================================================================
# sram_power_raised.sed : one SRAM 1 mW above the report's totals
# ============================================================================

# file: power/instances.tsv
# shows: internal power of instances.tsv is 38.4
/^u_scales\.u_sram\.u_macro\t/s/\t0\.00322\([0-9]*\)\t\(.*\)\t0\.00335\([0-9]*\)$/\t0.00422\1\t\2\t0.00435\3/
