set corner $::env(HANDOFF_CORNER)
read_db $::env(RESULTS_DIR)/6_final.odb

# the kit's extraction rules hold one model, so every corner is extracted with it, as sign-off does
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)

# write_spef only warns when nothing was extracted, as on a layout without wires
if {![file exists $::env(HANDOFF_SPEF)] || [file size $::env(HANDOFF_SPEF)] == 0} {
  utl::error FLW 941 "no parasitics extracted from $::env(RESULTS_DIR)/6_final.odb"
}
puts "SPEF WRITTEN: $corner"
