# hold repair on the routed layout, with its own extracted parasitics
# the flow repairs hold on global-route estimates, and sign-off's extracted timing can still miss by a few ps
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
extract_parasitics -ext_model_file $::env(RCX_RULES)

# hold in sign-off's two modes, since the flow's own mode leaves scan_en free and times shift paths it need not
proc worst_hold {mode} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(FLOW_SDC)
  return [worst_slack -min]
}
set worst_mode func
set before 1e30
foreach mode {func shift} {
  set slack [worst_hold $mode]
  puts "eco: worst hold slack [format %.1f $slack] ps in $mode mode before repair"
  if {$slack < $before} {
    set before $slack
    set worst_mode $mode
  }
}
if {$before >= $::env(ECO_HOLD_TRIGGER)} {
  puts "ECO DONE: nothing to repair"
  exit
}
worst_hold $worst_mode
set margin $::env(ECO_HOLD_MARGIN)

# cells before repair, to count what the repair changed
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose

# unchanged cells are locked while the new buffers are legalized, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name]
      && [lindex [dict get $before_cells $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
puts "eco: $changed cells new, resized or moved"

# the router on a partly routed database stopped with a pin without an access point (DRT-1231) or ran away with
# hundreds of thousands of markers, even with only the touched nets' wires destroyed, so every signal net loses its
# wires and keeps its guides, and the route starts afresh
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -or_seed $::env(OR_SEED)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach mode {func shift} {
  puts "eco: worst hold slack [format %.1f [worst_hold $mode]] ps in $mode mode after repair"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO DONE: every net routed again"
