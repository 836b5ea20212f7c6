# slew and hold repair on the routed layout, timed on its own extracted parasitics
# the flow repairs both on global-route estimates, which read the long select nets of the window cutters at about half
# the slew that extraction gives
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# extracted parasitics reach the timer's corners only through a written SPEF
# it is read over a placement estimate, so that the nets that the repair changes are estimated again
# Extraction orders every wire of the database again, which left the routed top's wires with 35,218 markers once the
# repair saved them, so the routed database is extracted in a session of its own and this one is never extracted
# before it is saved.
proc extract {odb name} {
  set spef $::env(OBJECTS_DIR)/$name.spef
  set script $::env(OBJECTS_DIR)/$name.tcl
  set channel [open $script w]
  puts $channel "read_db $odb"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $channel "write_spef $spef"
  close $channel
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec $openroad -exit -no_init -threads $::env(NUM_CORES) $script > $::env(OBJECTS_DIR)/$name.log 2>@1
  estimate_parasitics -placement
  read_spef $spef
}

proc use_mode {mode} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(FLOW_SDC)
}

# hold of paths between registers
# with both corners in one session, a port's budget takes the slow corner's tree latency at the fast corner as well,
# and a slice's view its slow arrivals, so paths from and to ports and slices read up to 11 ps low here and are
# judged by sign-off alone
proc slice_pin {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] getName] eq "eye_slice"}]
}
proc worst_hold {} {
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {![$start is_top_level_port] && ![$end is_top_level_port] && ![slice_pin $start] && ![slice_pin $end]} {
      return [get_property $path slack]
    }
  }
  return 1e30
}

proc report_state {when} {
  set worst 1e30
  foreach mode {func shift} {
    use_mode $mode
    set hold [worst_hold]
    puts "eco: $mode mode $when, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f $hold] ps,\
      [sta::max_slew_violation_count] slew misses"
    set worst [expr {min($worst, $hold)}]
  }
  return $worst
}

extract $::env(RESULTS_DIR)/5_route.odb 5_route_before
set hold [report_state "before repair"]
use_mode func
set slew_misses [sta::max_slew_violation_count]
if {$slew_misses == 0 && $hold >= $::env(ECO_HOLD_TRIGGER) && [worst_slack -max] >= 0} {
  puts "ECO DONE: nothing to repair"
  exit
}

# cells before repair, to count and route what the repair changed
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers

# the filler removal leaves nets marked for estimation, which stops a repair that comes first with EST-0104,
# so the extracted parasitics are read again over a fresh estimate
estimate_parasitics -placement
read_spef $::env(OBJECTS_DIR)/5_route_before.spef

# the new nets are estimated, and estimates of long wires read low, so the repair aims below the limit
if {$slew_misses > 0} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
}
report_state "after slew repair"

# hold in each mode with that mode's constraints, since one mode's repair does not see the other's paths
foreach mode {func shift} {
  use_mode $mode
  if {[worst_hold] < $::env(ECO_HOLD_TRIGGER)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
}

# setup in mode func, which the hold buffers and the extracted wires may have taken below zero
use_mode func
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}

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

# the nets of new, resized and moved cells lose their wires and are routed alone, every other net keeps its wires
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
# a pin moved off a routed net leaves that net without wires, so it is routed too
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set nets [$net getName] $net
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $nets] nets to route"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(PROJECT_DIR)/flow/scripts/eco_metal_route.tcl
file mkdir $::env(OBJECTS_DIR)/eco_repair_route
eco_metal_route [dict keys $nets] $::env(OBJECTS_DIR)/eco_repair_route

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
extract $::env(RESULTS_DIR)/5_route.odb 5_route_after
report_state "after repair"
puts "ECO DONE: $changed cells changed"
