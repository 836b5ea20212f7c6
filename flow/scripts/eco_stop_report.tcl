# the change's endpoints and the level's worst paths on the routed layout, with extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

# extracted parasitics reach the timer's corners only through a written SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_stop.spef
read_spef $::env(OBJECTS_DIR)/eco_stop.spef

# a path end lives only until the next search, so each slack is read at once
proc slack_through {pin side} {
  set paths [find_timing_paths -path_delay $side -through $pin]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set file [open $::env(RESULTS_DIR)/eco_stop_endpoints.txt]
foreach name [split [string trim [read $file]] \n] {
  set pin [get_pins $name]
  set setup [slack_through $pin max]
  set hold [slack_through $pin min]
  if {$setup eq "" || $hold eq ""} {
    puts "eco: [get_full_name $pin] is not timed"
    continue
  }
  puts [format "eco: %-50s setup %6.1f ps, hold %6.1f ps" [get_full_name $pin] $setup $hold]
}
close $file
puts "eco: worst setup [format %.1f [worst_slack -max]] ps, worst hold [format %.1f [worst_slack -min]] ps"
puts "ECO REPORT DONE"
