read_db $::env(HANDOFF_DB)
write_verilog $::env(HANDOFF_NETLIST)
