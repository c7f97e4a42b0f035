# Netlist with supply connections, every placed cell included, for LVS of the chip against the hand-off GDS

read_db $::env(HANDOFF_DATABASE)
write_verilog -include_pwr_gnd $::env(HANDOFF_OUTPUT)
