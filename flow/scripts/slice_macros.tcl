set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row [lindex [$block getRows] 0]
set site_width [ord::dbu_to_microns [[$row getSite] getWidth]]
set row_height [ord::dbu_to_microns [[$row getSite] getHeight]]

# banks by master and name
# the first two indices in the instance path are the bank k (row k from the south) and the macro m (0 west, 1 east)
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set name [$inst getName]
  lassign [regexp -all -inline {\d+} $name] bank column
  if {$column eq "" || $bank > 3 || $column > 1} {
    utl::error FLW 901 "cannot read bank and column from macro $name"
  }
  if {[dict exists $banks $bank,$column]} {
    utl::error FLW 902 "two macros for bank $bank column $column"
  }
  dict set banks $bank,$column $inst
}
if {[dict size $banks] != 8} {
  utl::error FLW 903 "found [dict size $banks] fakeregfile_128x64 macros, expected 8"
}

# two columns of four above the south strip
set master [[dict get $banks 0,0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set band_bottom [expr {$core_bottom + $::env(SLICE_SOUTH_STRIP)}]
set bank_pitch [expr {($core_top - $band_bottom) / 4.0}]
if {$bank_pitch < $macro_height} {
  utl::error FLW 904 "bank pitch $bank_pitch um is less than the $macro_height um macro height"
}
set east_x [expr {$core_left + floor(($core_right - $macro_width - $core_left) / $site_width) * $site_width}]

# each macro sits on a row, with its M4 pins on the M4 tracks
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_step
set pin_box [[lindex [[lindex [$master getMTerms] 0] getMPins] 0] getBBox]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
proc on_track {y} {
  upvar core_bottom core_bottom row_height row_height pin_offset pin_offset track_origin track_origin track_step track_step
  set row [expr {round(($y - $core_bottom) / $row_height)}]
  foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
    set bottom [ord::microns_to_dbu [expr {$core_bottom + ($row + $step) * $row_height}]]
    if {($bottom + $pin_offset - $track_origin) % $track_step == 0} {
      return [ord::dbu_to_microns $bottom]
    }
  }
  utl::error FLW 905 "no row near $y um puts the macro pins on M4 tracks"
}

# the west column is mirrored so that both columns face their pins to the centre
dict for {key inst} $banks {
  lassign [split $key ,] bank column
  set y [on_track [expr {$band_bottom + $bank * $bank_pitch + ($bank_pitch - $macro_height) / 2.0}]]
  if {$column == 0} {
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
}
