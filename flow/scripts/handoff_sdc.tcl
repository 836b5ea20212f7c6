foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(HANDOFF_SPEF)

# one mode's constraints as sign-off reads them, with the tree built, so that port delays name their reference register
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "SDC WRITTEN: $::env(SIGNOFF_MODE)"
