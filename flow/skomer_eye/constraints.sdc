source /opt/signoff/sdc.tcl

# mode: func or shift from sign-off, flow for implementation
# the flow leaves test_mode and scan_en free, so that shift paths are timed at the functional period and repaired for hold
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(TIMING_MODE)]} {
  set mode $::env(TIMING_MODE)
}
set core_period [dict get {func 941 flow 941 shift 10000} $mode]
set link_period [dict get {func 2000 flow 2000 shift 10000} $mode]

# clk
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# lnk_clk
create_clock -name lnk_clk -period $link_period [get_ports lnk_clk]
set_clock_uncertainty -setup 28 [get_clocks lnk_clk]
set_clock_uncertainty -hold 8 [get_clocks lnk_clk]

# test controls
if {$mode eq "func"} {
  # functional mode holds scan off and the synchronizers in circuit
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # shift mode holds the chains shifting and the synchronizers bypassed
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # test_mode is static, so the flow holds its functional value, because
  # free it times the reset bypass muxes as a 941 ps path to every register
  set_case_analysis 0 [get_ports test_mode]

  # scan_en is held in both sign-off modes and left free here only so that the shift paths are timed and repaired for hold
  # it changes only between shift and capture, at the 100 MHz shift clock, so its fan-out is bounded by one shift period and has no hold check
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# drivers and loads
# the timing views are written without a driving cell, because write_timing_model would count it into every arc
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# west and east edges, samples and UI records in, pass-through samples out
set core_outside [at_mean_arrival clk]
set west [get_ports {smp_in_* rec_in_*}]
set_input_delay {*}$core_outside -max 420 $west
set_input_delay {*}$core_outside -min 0 $west
set_output_delay {*}$core_outside -max 470 [get_ports smp_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports smp_out_*]

# east edge, readout link
set link_outside [at_mean_arrival lnk_clk]
set_input_delay {*}$link_outside -max 900 [get_ports lnk_ready]
set_input_delay {*}$link_outside -min 0 [get_ports lnk_ready]
set_output_delay {*}$link_outside -max 900 [get_ports {lnk_data* lnk_valid lnk_last}]
set_output_delay {*}$link_outside -min 0 [get_ports {lnk_data* lnk_valid lnk_last}]

# south edge, scan and test controls, half a cycle outside
set core_half [expr {$core_period / 2.0}]
set link_half [expr {$link_period / 2.0}]

# chain 19 shifts the lnk_clk flops, so its two ports belong to lnk_clk
set core_scan_in {}
set core_scan_out {}
set link_scan {}
foreach port [get_ports {scan_in* scan_out*}] {
  set name [get_full_name $port]
  if {$name in {scan_in[19] scan_out[19]}} {
    dict set link_scan [string range $name 0 [expr {[string first {[} $name] - 1}]] $port
  } elseif {[string match scan_in* $name]} {
    lappend core_scan_in $port
  } else {
    lappend core_scan_out $port
  }
}
set core_controls [concat $core_scan_in [get_ports {test_mode scan_en}]]
set_input_delay {*}$core_outside -max $core_half $core_controls
set_input_delay {*}$core_outside -min 0 $core_controls
set_output_delay {*}$core_outside -max $core_half $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$link_outside -max $link_half [dict get $link_scan scan_in]
set_input_delay {*}$link_outside -min 0 [dict get $link_scan scan_in]
set_output_delay {*}$link_outside -max $link_half [dict get $link_scan scan_out]
set_output_delay {*}$link_outside -min 0 [dict get $link_scan scan_out]

# in shift mode test_mode routes the resets straight to the registers' reset logic, so they are timed like the other test controls
# in the functional modes they are asynchronous, so they count from the clock edge itself and their bound below covers the path alone
if {$mode eq "shift"} {
  set_input_delay {*}$core_outside -max $core_half [get_ports rst_n]
  set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
  set_input_delay {*}$link_outside -max $link_half [get_ports lnk_rst_n]
  set_input_delay {*}$link_outside -min 0 [get_ports lnk_rst_n]
} else {
  set_input_delay -clock clk 0 [get_ports rst_n]
  set_input_delay -clock lnk_clk 0 [get_ports lnk_rst_n]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# asynchronous resets and clock-domain crossings
proc synchronizer_pins {port} {
  set async {}
  foreach pin [all_registers -async_pins] {
    dict set async [get_full_name $pin] 1
  }
  set pins {}
  foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
    if {[dict exists $async [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "$port reaches no asynchronous register pin"
  }
  return $pins
}

proc crossing_pins {from to} {
  set capture {}
  foreach pin [concat [all_registers -clock $to -data_pins] [all_registers -clock $to -async_pins]] {
    dict set capture [get_full_name $pin] $pin
  }
  set pins {}
  foreach pin [get_fanout -from [all_registers -clock $from -output_pins] -endpoints_only -flat] {
    if {[dict exists $capture [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no path crosses from $from to $to"
  }
  return $pins
}

set core_reset [synchronizer_pins rst_n]
set link_reset [synchronizer_pins lnk_rst_n]
set into_link [crossing_pins clk lnk_clk]
set into_core [crossing_pins lnk_clk clk]
set faster [expr {min($core_period, $link_period)}]

# rst_n is asserted at any time and released through a two-stage synchronizer, so its path to the synchronizer is bounded by one clk period and has no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $core_reset
set_false_path -hold -from [get_ports rst_n] -to $core_reset

# lnk_rst_n is asserted at any time and released through a two-stage synchronizer, so its path to the synchronizer is bounded by one lnk_clk period and has no hold check
set_max_delay $link_period -ignore_clock_latency -from [get_ports lnk_rst_n] -to $link_reset
set_false_path -hold -from [get_ports lnk_rst_n] -to $link_reset

# clk and lnk_clk are asynchronous, and clk paths end at lnk_clk synchronizer first stages (Gray pointer, reset and status) or at registers that a Gray pointer guards, so they are bounded by the faster period and have no hold check
set_max_delay $faster -ignore_clock_latency -from [get_clocks clk] -to $into_link
set_false_path -hold -from [get_clocks clk] -to $into_link

# lnk_clk paths into clk end at clk synchronizer first stages or at registers that a Gray pointer guards, so they are bounded by the faster period and have no hold check
set_max_delay $faster -ignore_clock_latency -from [get_clocks lnk_clk] -to $into_core
set_false_path -hold -from [get_clocks lnk_clk] -to $into_core
