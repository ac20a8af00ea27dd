read_db $::env(ECO_DATABASE)
source $::env(ECO_EDITS)
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(ECO_NETLIST)
