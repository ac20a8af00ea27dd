source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# tap and fill cells have no signal pins and no place in a simulation
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(NETLIST_OUT)
