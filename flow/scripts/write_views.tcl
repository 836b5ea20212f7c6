set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
source $::env(LAYER_PARASITICS_FILE)

# the flow's constraints without driving cells, read after the tree if there is one
# scan_en is free there, so the model keeps the scan inputs' checks that the top needs for its shift paths
set ::env(TIMING_MODE) flow
set ::env(TIMING_VIEW) 1
set stage [string index $::env(VIEW_SOURCE) 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)

# the hand-off names its own extracted parasitics and its own folder
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} elseif {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set views $::env(RESULTS_DIR)
if {[info exists ::env(VIEW_OUTPUT)]} {
  set views $::env(VIEW_OUTPUT)
}

# the model holds the clock's latency inside the slice, none from outside
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
puts "VIEWS WRITTEN: $corner from $::env(VIEW_SOURCE)"
