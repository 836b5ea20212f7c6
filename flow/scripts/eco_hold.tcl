# hold repair on the routed layout, with its own extracted parasitics
# the flow repairs hold on global-route estimates, and sign-off's extracted timing can still miss by a few ps
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
extract_parasitics -ext_model_file $::env(RCX_RULES)
set margin $::env(HOLD_SLACK_MARGIN)
set before [worst_slack -min]
puts "eco: worst hold slack [format %.1f $before] ps before repair"
if {$before >= $margin} {
  puts "ECO DONE: nothing to repair"
  exit
}

# cells before the repair, to find what it adds and what legalization moves
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose
detailed_placement

# every net of an added or moved cell loses its wires, so the router connects it again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco: worst hold slack [format %.1f [worst_slack -min]] ps after repair"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO DONE: [llength [dict keys $touched]] nets routed again"
