# The release 1.1 top reads the frozen output scaler of release 1.0
s|"build/eco/src/rtl/tile/output_scaler.sv"|"rtl/tile/output_scaler.sv"|
