set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set band $::env(TOP_PIN_BAND)

proc names {patterns} {
  set found {}
  foreach port [get_ports $patterns] {
    lappend found [get_full_name $port]
  }
  return $found
}

# clk at the middle of the south edge, where both spine trunks start, on the nearest track
set layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] track_origin track_count track_step
set middle [expr {[$die xMin] + [$die dx] / 2}]
set x [expr {$track_origin + round(double($middle - $track_origin) / $track_step) * $track_step}]
set pin_width [ord::dbu_to_microns [$layer getWidth]]
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list [ord::dbu_to_microns $x] 0] \
  -pin_size [list $pin_width [expr {10 * $pin_width}]] -force_to_die_boundary

# west edge, lower part next to the spine
set_io_pin_constraint -region left:0-$band -pin_names [names {rst_n smp_in_* rec_in_*}]

# east edge, lower part next to the spine
set_io_pin_constraint -region right:0-$band -pin_names [names {smp_out_* lnk_*}]

# south edge, test controls and chains under their slices
set_io_pin_constraint -region bottom:* -pin_names [names {test_mode scan_en scan_in* scan_out*}]
