# writes the top's database with its east slice moved 9 um east, which widens the last channel past 12 um
read_db $::env(CASE_ODB)
set slice [[ord::get_db_block] findInst slice7]
lassign [$slice getLocation] x y
set status [$slice getPlacementStatus]
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + [ord::microns_to_dbu 9]}] $y
$slice setPlacementStatus $status
write_db $::env(CASE_OUTPUT)
puts "slice7 moved from [ord::dbu_to_microns $x] to [ord::dbu_to_microns [lindex [$slice getLocation] 0]] um"
