source $::env(PROJECT_DIR)/flow/scripts/spares.tcl

# spares beside each bank's update logic, between the macro columns
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend masters $inst
  }
}
set die [$block getDieArea]
set middle [expr {[ord::dbu_to_microns [$die xMin]] + [ord::dbu_to_microns [$die dx]] / 2.0}]
set spare_kinds {}
foreach kind $::env(SPARE_CELLS) {
  lappend spare_kinds $kind$::env(SPARE_SUFFIX)
}
set rows {}
foreach inst $masters {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set bank 0
foreach bottom [lsort -integer [dict keys $rows]] {
  set y [lindex [dict get $rows $bottom] 0]
  set count [add_spares spare_bank$bank [expr {$middle - 4}] $y $spare_kinds]
  puts "spares: $count cells at bank $bank"
  incr bank
}

source $::env(PROJECT_DIR)/flow/scripts/check_placed.tcl
