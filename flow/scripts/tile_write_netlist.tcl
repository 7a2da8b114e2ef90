# A saved stage (NETLIST_STAGE, such as 3_place) as a Verilog netlist for the equivalence check,
# without tap and filler cells, which have no function
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(NETLIST_STAGE).odb $::env(NETLIST_STAGE).sdc
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
