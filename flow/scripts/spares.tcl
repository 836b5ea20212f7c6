# a cluster of spare gates near one point, inputs tied low, kept from every repair
proc add_spares {prefix x y masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $::env(SPARE_TIE) tie_master tie_pin

  set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  [$tie findITerm $tie_pin] connect $tie_net
  set cells [list $tie]

  set index 0
  foreach master_name $masters {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 911 "no spare cell master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
    incr index
  }

  set offset 0
  foreach inst $cells {
    $inst setLocation [ord::microns_to_dbu [expr {$x + $offset}]] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
  }

  # global_connect skips cells marked do-not-touch, so join the supplies first
  global_connect
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  return [llength $cells]
}
