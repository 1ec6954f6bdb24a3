# Placed DEF and netlist

read_db $::env(FLOW_ODB)
write_def $::env(FLOW_DEF)
write_verilog $::env(FLOW_NETLIST_OUT)
