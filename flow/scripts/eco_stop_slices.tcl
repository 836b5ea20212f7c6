# the top's slices on the new abstract, which adds ctl_stop and upd_saturated in the reserved slot
# odb keeps a master's pins once read, so each slice is made again in its place from a library of its own
# the router finds masters by name, so the old library goes, in a session of its own since timing still refers to it
read_db $::env(ECO_BASE_RESULTS)/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set old_library [$db findLib eye_slice]
# the copy stays out of the results, since the GDS merge reads every LEF in the DEF's folder and would find two slices
set stop_lef $::env(OBJECTS_DIR)/eye_slice_stop.lef
file copy -force $::env(ECO_SLICE_LEF) $stop_lef
read_lef -library $stop_lef
set slice_master [[$db findLib eye_slice_stop] findMaster eye_slice]

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getLib] ne $old_library} continue
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set slice [odb::dbInst_create $block $slice_master $name]
  $slice setOrient $orient
  $slice setLocation {*}$location
  $slice setPlacementStatus $status
  foreach {pin net} $pins {
    [$slice findITerm $pin] connect $net
  }
  incr count
}
odb::dbLib_destroy $old_library
global_connect

write_db $::env(RESULTS_DIR)/eco_stop_slices.odb
puts "SLICES SWAPPED: $count"
