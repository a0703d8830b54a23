# A layout database written out as a Verilog netlist
read_db $::env(LAYOUT_DB)
write_verilog $::env(LAYOUT_NETLIST)
