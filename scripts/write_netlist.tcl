# Netlist of a layout database, scan chains included

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
