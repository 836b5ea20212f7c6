set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]

proc south {from to} {
  upvar width width
  return [format "bottom:%.3f-%.3f" [expr {$from * $width}] [expr {$to * $width}]]
}

proc names {patterns} {
  set found {}
  foreach port [get_ports $patterns] {
    lappend found [get_full_name $port]
  }
  return $found
}

# every pin on the south edge, facing the spine
# windows come from the cutter under the west half, the sweep goes to the adder tree from the east part
set_io_pin_constraint -region [south 0.02 0.55] -pin_names [names {win_data[*]}] -group -order
set_io_pin_constraint -region [south 0.02 0.55] -pin_names [names {win_valid win_frac[*] win_len[*] win_phase[*]}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {0.55 * $width}] [expr {$::env(ECO_SLOT_LEFT) - 0.2}]] \
  -pin_names [names {clk rst_n test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$::env(ECO_SLOT_RIGHT) + 0.2}] [expr {0.76 * $width}]] \
  -pin_names [names {ctl_*}]
set_io_pin_constraint -region [south 0.76 0.98] -pin_names [names {swp_data[*]}] -group -order
set_io_pin_constraint -region [south 0.76 0.98] -pin_names [names {swp_valid}]

# the saturation-stop change adds one input and one output here, so nothing else may take these slots
set ::env(PLACE_PINS_ARGS) [list -exclude bottom:$::env(ECO_SLOT_LEFT)-$::env(ECO_SLOT_RIGHT) -corner_avoidance 1]
