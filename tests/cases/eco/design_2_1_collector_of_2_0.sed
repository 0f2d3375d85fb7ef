# The release 2.1 top reads the result collector of release 2.0
s|"build/eco-2.1/src/rtl/top/result_collector.sv"|"build/eco/src/rtl/top/result_collector.sv"|
