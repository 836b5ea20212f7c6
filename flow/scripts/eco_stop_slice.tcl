source $::env(PROJECT_DIR)/flow/scripts/eco_stop.tcl
source $::env(SCRIPTS_DIR)/util.tcl
eco_load $::env(ECO_BASE_RESULTS)/6_final.odb
source $::env(ECO_CONES)

remove_fillers
global_route -start_incremental

# ports in the slots that the floorplan kept free, on the layer and grid of their neighbours
set model [$block findBTerm ctl_clear]
set model_box [lindex [[lindex [$model getBPins] 0] getBoxes] 0]
set pin_layer [$model_box getTechLayer]
set pin_width [$model_box getDX]
set pin_height [$model_box getDY]
set tracks {}
foreach x [[$block findTrackGrid $pin_layer] getGridX] {
  if {$x - $pin_width / 2 >= $env(ECO_SLOT_LEFT) * $dbu && $x + $pin_width / 2 <= $env(ECO_SLOT_RIGHT) * $dbu} {
    lappend tracks $x
  }
}
proc add_port {name direction track} {
  set net [eco_net $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  $bterm setSigType SIGNAL
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $::pin_layer [expr {$track - $::pin_width / 2}] 0 [expr {$track + $::pin_width / 2}] $::pin_height
  $pin setPlacementStatus PLACED
  lappend ::eco_ports $name
  return $bterm
}
set third [expr {[llength $tracks] / 3}]
set upd_saturated_port [add_port upd_saturated OUTPUT [lindex $tracks $third]]
set ctl_stop_port [add_port ctl_stop INPUT [lindex $tracks end-$third]]

# bank flags, made again from the base netlist, since the flow removed the unread flag and its detect gates
set flags {}
foreach bank {0 1 2 3} {
  set flag [eco_restore "point\\\[$bank\\\].update/result_saturated\$_DFF_P_"]
  eco_flop $flag
  lappend flags $flag
}

# stop register at its port behind the port's buffer, cleared with the port registers, its inverted output spread to the four banks
set reset_n [$block findNet reset_n]
if {$reset_n eq "NULL"} {
  error "eco: no net reset_n from the port register of rst_n"
}
set port_point [eco_point $ctl_stop_port]
set near_port [list [lindex $port_point 0] [expr {[lindex $port_point 1] + 3 * $dbu}]]
set port_buffer [eco_cell ctl_stop_buffer BUFx2_ASAP7_75t_L $near_port]
dict set eco_near $port_buffer $near_port
eco_connect $port_buffer A [$ctl_stop_port getNet]
set stop_reset [eco_cell stop_write_reset AND2x2_ASAP7_75t_L $near_port]
dict set eco_near $stop_reset $near_port
eco_connect $stop_reset A [eco_output $port_buffer Y ctl_stop_buffered]
eco_connect $stop_reset B $reset_n
set stop_write [eco_cell stop_write\$_SDFF_PN0_ SDFHx1_ASAP7_75t_L $near_port]
dict set eco_near $stop_write $near_port
eco_connect $stop_write D [eco_output $stop_reset Y stop_write_next]
eco_output $stop_write QN stop_write_n
eco_flop $stop_write
set stop_buffer [eco_cell stop_write_buffer BUFx4_ASAP7_75t_L $near_port]
eco_connect $stop_buffer A [$block findNet stop_write_n]
set stop_n [eco_output $stop_buffer Y stop_write_n_banks]

# write enables, whose update term becomes result_valid and not stop
# the term enters each enable's gates as the inverted result_valid, which becomes a NAND of result_valid and the inverted stop
foreach bank {0 1 2 3} {
  set prefix "point\\\[$bank\\\].update"
  set valid [$block findInst "$prefix/result_valid\$_SDFF_PN0_"]
  set valid_n [[$valid findITerm QN] getNet]
  set inverter [eco_cell $prefix/stop_valid INVx1_ASAP7_75t_L [eco_point $valid] [$valid getModule]]
  eco_connect $inverter A $valid_n
  set valid_p [eco_output $inverter Y $prefix/stop_valid]
  set gate [eco_cell $prefix/stop_gate NAND2x1_ASAP7_75t_L [eco_point $valid] [$valid getModule]]
  eco_connect $gate A $valid_p
  eco_connect $gate B $stop_n
  set gated [eco_output $gate Y $prefix/stop_update_n]

  # the enables' gates that take the term, found from each macro's enable pin back through its buffers and gates
  set found 0
  foreach macro {0 1} {
    set pending [list [[$block findInst "point\\\[$bank\\\].macro\\\[$macro\\\].ram/macro"] findITerm wen_in]]
    for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
      set next {}
      foreach iterm $pending {
        set net [$iterm getNet]
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set inst [$driver getInst]
          if {[string match SDFH* [[$inst getMaster] getName]]} continue
          foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[$input getNet] eq $valid_n} {
              eco_connect $inst [[$input getMTerm] getName] $gated
              incr found
            } else {
              lappend next $input
            }
          }
        }
      }
      set pending $next
    }
  }
  if {$found != 2} {
    error "eco: bank $bank has $found write enable gates on result_valid, not 2"
  }
}

# the flags' OR from the northern bank down to the output register at the port
set chain [[[lindex $flags 3] findITerm QN] getNet]
foreach bank {2 1} {
  set flag [lindex $flags $bank]
  set gate [eco_cell saturated_below_$bank AND2x2_ASAP7_75t_L [eco_point $flag]]
  eco_connect $gate A $chain
  eco_connect $gate B [[$flag findITerm QN] getNet]
  set chain [eco_output $gate Y saturated_above_${bank}_n]
}
set flag [lindex $flags 0]
set gate [eco_cell saturated_any NAND2x1_ASAP7_75t_L [eco_point $flag]]
eco_connect $gate A $chain
eco_connect $gate B [[$flag findITerm QN] getNet]
set any [eco_output $gate Y saturated_any]

set port_point [eco_point $upd_saturated_port]
set near_port [list [lindex $port_point 0] [expr {[lindex $port_point 1] + 3 * $dbu}]]
set upd_reset [eco_cell upd_saturated_reset AND2x2_ASAP7_75t_L $near_port]
dict set eco_near $upd_reset $near_port
eco_connect $upd_reset A $any
eco_connect $upd_reset B $reset_n
set upd_saturated [eco_cell upd_saturated\$_SDFF_PN0_ SDFHx1_ASAP7_75t_L $near_port]
dict set eco_near $upd_saturated $near_port
eco_connect $upd_saturated D [eco_output $upd_reset Y upd_saturated_next]
eco_output $upd_saturated QN upd_saturated_n
eco_flop $upd_saturated
set driver [eco_cell upd_saturated_driver INVx2_ASAP7_75t_L $near_port]
dict set eco_near $driver $near_port
eco_connect $driver A [$block findNet upd_saturated_n]
eco_connect $driver Y [$upd_saturated_port getNet]

eco_place

# the new paths before routing, with placement estimates, and their hold mended
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach bank {0 1 2 3} {
  foreach macro {0 1} {
    lappend eco_endpoints [[$block findInst "point\\\[$bank\\\].macro\\\[$macro\\\].ram/macro"] findITerm wen_in]
  }
}
eco_hold
eco_place
eco_count slice
report_checks -from [get_ports ctl_stop] -digits 1
report_checks -from [get_ports ctl_stop] -path_delay min -digits 1
report_checks -through [get_nets stop_write_n_banks] -digits 1
report_checks -to [get_pins upd_saturated\$_SDFF_PN0_/D] -digits 1
report_checks -to [get_ports upd_saturated] -digits 1

eco_route
eco_write
puts "ECO STOP DONE"
