source $::env(PROJECT_DIR)/flow/scripts/spares.tcl

# spares in the middle of the spine
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {[ord::dbu_to_microns [$die dx]] / 2.0}]
set spare_kinds {}
foreach kind $::env(SPARE_CELLS) {
  lappend spare_kinds $kind$::env(SPARE_SUFFIX)
}
set count [add_spares spare_spine [expr {$middle - 8}] [expr {$::env(TOP_SPINE) / 2.0}] $spare_kinds]
puts "spares: $count cells in the spine"

source $::env(PROJECT_DIR)/flow/scripts/check_placed.tcl
