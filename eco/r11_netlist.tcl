# Netlist of the ECO's start database

read_db $::env(R11_START)
write_verilog $::env(R11_NETLIST)
