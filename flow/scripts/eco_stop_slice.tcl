source $::env(PROJECT_DIR)/flow/scripts/eco_stop.tcl
source $::env(SCRIPTS_DIR)/util.tcl
eco_load $::env(ECO_BASE_RESULTS)/6_final.odb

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

# stop register, one copy at each bank from the bank's own spares, all cleared with the port registers
# the forwarding in u3 reads the stop within the cycle, so each bank takes a copy beside it and the input runs up the slice
set reset_n [$block findNet reset_n]
if {$reset_n eq "NULL"} {
  error "eco: no net reset_n from the port register of rst_n"
}
set port_point [eco_point [lindex [$ctl_stop_port getBPins] 0]]
set port_buffer [eco_spare BUFx2 $port_point]
eco_connect $port_buffer A [$ctl_stop_port getNet]
set stop_reset [eco_spare AND2x* $port_point]
eco_connect $stop_reset A [eco_output $port_buffer Y ctl_stop_buffered]
eco_connect $stop_reset B $reset_n
set stop_buffer [eco_spare BUFx4 $port_point]
eco_connect $stop_buffer A [eco_output $stop_reset Y stop_write_reset]
set stop_next [eco_output $stop_buffer Y stop_write_next]

# the net runs 180 um up the slice, so the two northern banks take it through a repeater at bank 1
set repeater [eco_spare BUFx4 [$block findInst spare_bank1_0]]
eco_connect $repeater A $stop_next
set stop_north [eco_output $repeater Y stop_write_next_north]

set stop_banks {}
foreach bank {0 1 2 3} {
  set stop_write [eco_spare SDFHx* [$block findInst spare_bank${bank}_0]]
  eco_connect $stop_write D [expr {$bank < 2 ? $stop_next : $stop_north}]
  lappend eco_endpoints [$stop_write findITerm D]
  set stop_n [[$stop_write findITerm QN] getNet]
  eco_touch $stop_n
  lappend stop_banks $stop_n
}

# write enables, whose update term becomes result_valid and not stop, from each bank's own spares
# the term enters each enable's gates as the inverted result_valid, which becomes a NAND of result_valid and the inverted stop
set flags {}
foreach bank {0 1 2 3} {
  set prefix "point\\\[$bank\\\].update"
  set valid [$block findInst "$prefix/result_valid\$_SDFF_PN0_"]
  set valid_n [[$valid findITerm QN] getNet]
  set cluster [$block findInst spare_bank${bank}_0]
  set inverter [eco_spare INVx1 $cluster]
  eco_connect $inverter A $valid_n
  set gate [eco_spare NAND2x* $cluster]
  eco_connect $gate A [eco_output $inverter Y $prefix/stop_valid]
  eco_connect $gate B [lindex $stop_banks $bank]
  set gated [eco_output $gate Y $prefix/stop_update_n]

  # the enables' gates that take the term, found from each macro's enable pin back through its buffers and gates
  set found 0
  foreach macro {0 1} {
    set enable [[$block findInst "point\\\[$bank\\\].macro\\\[$macro\\\].ram/macro"] findITerm wen_in]
    lappend eco_endpoints $enable
    set pending [list $enable]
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
  lappend flags [$block findInst "$prefix/result_saturated\$_DFF_P_"]
}

# the single driver of a net, and the input pins of a cell that sit on a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: [$net getName] has no driving cell"
}

proc pins_on {inst net} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc expect_master {inst pattern what} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "eco: $what is [$inst getName] of [[$inst getMaster] getName], not $pattern"
  }
}

# a flop output's loads but its scan path, which keeps the flop's own output
proc functional_loads {net} {
  set loads {}
  foreach iterm [eco_loads $net] {
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set scan 1
      foreach load [eco_loads [[$inst findITerm Y] getNet]] {
        if {[[$load getMTerm] getName] ne "SI"} {
          set scan 0
        }
      }
      if {$scan} continue
    }
    lappend loads $iterm
  }
  return $loads
}

# scan inputs that a net reaches through buffers
proc scan_pins_behind {iterms} {
  set pins {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend pins $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set pins [concat $pins [scan_pins_behind [eco_loads [[$inst findITerm Y] getNet]]]]
    }
  }
  return $pins
}

# a two-input gate from the spares amid a flop output's loads, which its output takes
# a scan input behind the buffers that the gate takes moves to the flop's output, so that no chain runs through the gate
set scan_moved {}
proc gate_loads {pattern flop a b name} {
  set net [[$flop findITerm QN] getNet]
  set loads [functional_loads $net]
  set scan [scan_pins_behind $loads]
  set gate [eco_spare $pattern [eco_middle $loads]]
  if {[string match AO22* [[$gate getMaster] getName]]} {
    foreach pin {A1 A2} { eco_connect $gate $pin $a }
    foreach pin {B1 B2} { eco_connect $gate $pin $b }
  } else {
    eco_connect $gate A $a
    eco_connect $gate B $b
  }
  set output [eco_output $gate Y $name]
  foreach iterm $loads {
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $output
  }
  foreach iterm $scan {
    eco_connect [$iterm getInst] SI $net
    lappend ::scan_moved $iterm
  }
  return $output
}

# forwarding of written values only
# the result stage's written term is the AND3 of the inverted result_valid and clear_write flags, which feeds
# delay1_valid and the result stage's match, and its result_valid input takes the bank's stop-gated term
# the match of the write in u3 no longer masks the older matches in the take flops' inputs, and is judged
# in u3 by the written term, with the older selects masked behind it
set use_gates {}
foreach bank {0 1 2 3} {
  set prefix "point\\\[$bank\\\].update"
  set valid_n [[[$block findInst "$prefix/result_valid\$_SDFF_PN0_"] findITerm QN] getNet]
  set gated [$block findNet "$prefix/stop_update_n"]
  set flop(delay1_valid) [$block findInst "$prefix/delay1_valid\$_SDFF_PN0_"]
  foreach name {take_result take_delay1 take_delay2 take_read} {
    set flop($name) [$block findInst "$prefix/$name\$_DFF_P_"]
    lappend eco_endpoints [$flop($name) findITerm D]
  }
  lappend eco_endpoints [$flop(delay1_valid) findITerm D]

  set written ""
  foreach net [input_nets [driver_of [[$flop(delay1_valid) findITerm D] getNet]]] {
    set gate [driver_of $net]
    if {[llength [pins_on $gate $valid_n]] == 1} {
      set written $gate
    }
  }
  if {$written eq ""} {
    error "eco: bank $bank has no written term on result_valid ahead of delay1_valid"
  }
  expect_master $written AND3* "bank $bank written term"
  eco_connect $written [pins_on $written $valid_n] $gated
  set unwritten [[$written findITerm Y] getNet]

  set match_u3 [$block findNet "$prefix/match_u3"]
  set inverter [driver_of $match_u3]
  expect_master $inverter INV* "bank $bank match_u3 driver"
  set u3_mismatch [lindex [input_nets $inverter] 0]
  set delay1_gate [driver_of [[$flop(take_delay1) findITerm D] getNet]]
  expect_master $delay1_gate NOR2* "bank $bank take_delay1 input"
  set result_mismatch [lsearch -inline -exact -not [input_nets $delay1_gate] $match_u3]
  if {[lsearch -exact [input_nets [driver_of $result_mismatch]] $unwritten] < 0} {
    error "eco: bank $bank take_delay1 input [$result_mismatch getName] is not the result stage's mismatch"
  }
  eco_connect $delay1_gate [pins_on $delay1_gate $match_u3] $result_mismatch
  foreach name {take_delay2 take_read} {
    set gate [driver_of [[$flop($name) findITerm D] getNet]]
    expect_master $gate AND3* "bank $bank $name input"
    set pins [pins_on $gate $u3_mismatch]
    if {[llength $pins] != 1 || [llength [pins_on $gate $result_mismatch]] != 1} {
      error "eco: bank $bank $name input [$gate getName] does not take both mismatches"
    }
    eco_connect $gate $pins $result_mismatch
  }

  set result_n [[$flop(take_result) findITerm QN] getNet]
  gate_loads OR2x4 $flop(take_result) $result_n $unwritten $prefix/use_result_n
  set gate [eco_spare NOR2x* $flop(take_result)]
  eco_connect $gate A $result_n
  eco_connect $gate B $unwritten
  set use_result [eco_output $gate Y $prefix/use_result]
  lappend use_gates $gate
  gate_loads OR2x2 $flop(take_read) [[$flop(take_read) findITerm QN] getNet] $use_result $prefix/use_read_n
  gate_loads AO22x2 $flop(take_delay1) [[$flop(take_delay1) findITerm QN] getNet] $use_result $prefix/use_delay1_n
  gate_loads AO22x1 $flop(take_delay2) [[$flop(take_delay2) findITerm QN] getNet] $use_result $prefix/use_delay2_n
}

# the flags' OR from the northern bank down to the output register at the port, on the banks' spares
set chain [[[lindex $flags 3] findITerm QN] getNet]
foreach bank {2 1} {
  set flag [lindex $flags $bank]
  set gate [eco_spare AND2x* [$block findInst spare_bank${bank}_0]]
  eco_connect $gate A $chain
  eco_connect $gate B [[$flag findITerm QN] getNet]
  set chain [eco_output $gate Y saturated_above_${bank}_n]
}
set flag [lindex $flags 0]
set gate [eco_spare NAND2x* [$block findInst spare_bank0_0]]
eco_connect $gate A $chain
eco_connect $gate B [[$flag findITerm QN] getNet]
set any [eco_output $gate Y saturated_any]
foreach flag $flags {
  eco_touch [[$flag findITerm QN] getNet]
}

# output register from the slot's spares, cleared with the port registers, its inverted output turned at the port
set port_point [eco_point [lindex [$upd_saturated_port getBPins] 0]]
set upd_reset [eco_spare AND2x* $port_point]
eco_connect $upd_reset A $any
eco_connect $upd_reset B $reset_n
set upd_saturated [eco_spare SDFHx* $port_point]
eco_connect $upd_saturated D [eco_output $upd_reset Y upd_saturated_next]
eco_touch [[$upd_saturated findITerm QN] getNet]
set driver [eco_spare INVx2 $port_point]
eco_connect $driver A [[$upd_saturated findITerm QN] getNet]
eco_connect $driver Y [$upd_saturated_port getNet]
lappend eco_endpoints [$upd_saturated findITerm D]

# the new paths before routing, with placement estimates, and their hold mended by spare buffers
eco_timing
eco_hold

# the moved scan inputs lost their buffers, so their hold is judged and mended here whatever the path's start
set count 0
foreach iterm $scan_moved {
  lassign [eco_min_path $iterm] slack start
  puts "eco: hold at [$iterm getName] [format %.1f $slack] ps from $start, scan input on the flop's output"
  while {$slack < $env(HOLD_SLACK_MARGIN) && $count < 20} {
    eco_buffer BUFx2 [$iterm getNet] [list $iterm] eco_scan_hold_$count 40
    incr count
    estimate_parasitics -placement
    set slack [lindex [eco_min_path $iterm] 0]
    puts "eco: hold at [$iterm getName] [format %.1f $slack] ps with a spare buffer more"
  }
}
report_checks -from [get_ports ctl_stop] -digits 1
report_checks -from [get_ports ctl_stop] -path_delay min -digits 1
report_checks -through [get_nets stop_write_next] -digits 1
report_checks -through [get_nets stop_write_next_north] -digits 1
report_check_types -max_slew -max_capacitance -violators
report_checks -to [get_pins [$upd_saturated getName]/D] -digits 1
report_checks -to [get_ports upd_saturated] -digits 1
foreach gate $use_gates {
  report_checks -through [get_pins [$gate getName]/Y] -digits 1
}
eco_count slice

eco_route
eco_count slice
eco_write
puts "ECO STOP DONE"
