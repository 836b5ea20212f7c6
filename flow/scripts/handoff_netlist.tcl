source $::env(SCRIPTS_DIR)/util.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# the same cells as the flow's final netlist, with the supply pins
write_verilog -include_pwr_gnd -remove_cells [find_physical_only_masters] $::env(HANDOFF_NETLIST)
puts "NETLIST WRITTEN"
