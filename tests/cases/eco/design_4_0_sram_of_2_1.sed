# The release 4.0 tile reads the 256x64 SRAM wrapper of release 2.1
s|"build/eco-4.0/src/rtl/common/sram_256x64.sv"|"build/eco-2.1/src/rtl/common/sram_256x64.sv"|
