source $::env(SCRIPTS_DIR)/synth.tcl

# the hierarchical netlist keeps signed module ports, which the timer's netlist reader rejects
exec sed -i -E {s/^(\s*(input|output|inout|wire)) signed /\1 /} $::env(RESULTS_DIR)/1_2_yosys.v
