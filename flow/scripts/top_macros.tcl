set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set row [lindex [$block getRows] 0]
set site_width [ord::dbu_to_microns [[$row getSite] getWidth]]
set row_height [ord::dbu_to_microns [[$row getSite] getHeight]]

# slices by master, west to east by their index
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "eye_slice"} {
    continue
  }
  if {![regexp {slice(\d+)$} [$inst getName] -> index]} {
    utl::error FLW 931 "cannot read the slice index of [$inst getName]"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != $::env(SLICE_COUNT)} {
  utl::error FLW 932 "found [dict size $slices] slices, expected $::env(SLICE_COUNT)"
}

# one row above the spine, starting after the west strip
# the slice x is kept on a multiple of the M5 pitch so that its south pins land on the top's tracks
set master [[dict get $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]
if {abs($slice_width - $::env(SLICE_WIDTH)) > 1 || abs($slice_height - $::env(SLICE_HEIGHT)) > 1} {
  utl::error FLW 933 "slice abstract is $slice_width x $slice_height um, floorplan expects $::env(SLICE_WIDTH) x $::env(SLICE_HEIGHT)"
}
set track [[[ord::get_db_tech] findLayer M5] getPitch]
set step [ord::microns_to_dbu $site_width]
set grid $step
while {$grid % $track} {
  incr grid $step
}
set grid [ord::dbu_to_microns $grid]
set y [expr {$core_bottom + round(($::env(TOP_SPINE) - $core_bottom) / $row_height) * $row_height}]
dict for {index inst} $slices {
  set x [expr {$::env(TOP_WEST) + $index * ($slice_width + $::env(TOP_CHANNEL))}]
  set x [expr {round($x / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
