# detailed routing of the nets that a change on a routed database touched
# the router can stop on a pin of an untouched net that it finds without an access point (DRT-1231)
# that net then loses its wires as well and the route starts again
proc eco_route_nets {nets report} {
  set block [ord::get_db_block]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion

  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1 -or_seed $::env(OR_SEED)} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $attempt == 4} {
      error "detailed route failed on attempt $attempt: $message"
    }
    foreach {line pin} $pins {
      set pin [string map {\\ ""} $pin]
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      puts "eco: [$net getName] routed again, since its pin $pin had no access point"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
