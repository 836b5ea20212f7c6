source /opt/signoff/sdc.tcl

# mode: func or shift from sign-off, flow for implementation
# the flow leaves test_mode and scan_en free, so that shift paths are timed at the functional period and repaired for hold
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(TIMING_MODE)]} {
  set mode $::env(TIMING_MODE)
}
set period [dict get {func 941 flow 941 shift 10000} $mode]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
if {$mode eq "func"} {
  # functional mode holds scan off and the synchronizers in circuit
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # shift mode holds the chains shifting and the synchronizers bypassed
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# the timing views are written without a driving cell, because write_timing_model would count it into every arc
set inputs [all_inputs -no_clocks]
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ports, half a cycle on each side of the slice boundary
set outside [at_mean_arrival clk]
set half [expr {$period / 2.0}]
set_input_delay {*}$outside -max $half $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $half [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
