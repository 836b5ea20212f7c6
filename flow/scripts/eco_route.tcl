# detailed routing after a change on a routed database
# this OpenROAD's router does not keep the other nets' wires: with only the touched nets unrouted it ran away to
# 1.8 million markers on the top and then crashed (checkConnectivity), and stopped on untouched pins without access
# points (DRT-1231) before, so every signal net loses its wires and is routed again from its guides
proc eco_route_nets {report} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $report -verbose 1 -or_seed $::env(OR_SEED)
}
