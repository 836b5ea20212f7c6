source $::env(PROJECT_DIR)/flow/scripts/eco_stop.tcl
source $::env(SCRIPTS_DIR)/util.tcl
eco_load $::env(RESULTS_DIR)/eco_stop_slices.odb
source $::env(ECO_CONES)

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "eye_slice"} {
    lappend slices $inst
  }
}

remove_fillers
global_route -start_incremental

# the stop register and the slices' stop inputs, from the patched sources' netlist
set stop_hold ""
foreach target [dict keys $eco_cones] {
  set inst [eco_restore $target 0]
  if {[string first : $target] > 0} {
    lappend eco_endpoints [$inst findITerm [lindex [split $target :] end]]
  } elseif {[lsearch -exact $eco_added $inst] >= 0} {
    set stop_hold $inst
    eco_flop $stop_hold
  }
}

eco_use_spares

# the reset's root gate is small and heads the reset tree's longest paths, where the new gate's wire cost 23 ps
# at the slow corner, so the header's term takes a buffer of its own beside that gate
set reset_root [[$block findNet core_reset] getFirstDriverInst]
set reset_tap [eco_cell header_reset BUFx2_ASAP7_75t_L [eco_point $reset_root]]
eco_connect $reset_tap A [$block findNet core_reset]

# the sweep header's bit 58 takes the stop register where the base revision loaded 0
# a header is loaded out of reset when start and link_up meet, so the base input only gains that term
# the register takes its name in the patched sources' netlist, where no reset to 0 is inferred from the header
set header [$block findInst {pack/beat_data\[58\]$_SDFFCE_PP0P_}]
dict unset eco_before [$header getName]
$header rename {pack/beat_data\[58\]$_DFFE_PP_}
dict set eco_before [$header getName] [$header getLocation]
set start [$block findInst {pack/start$_SDFF_PP0_}]
set base_input [[$header findITerm D] getNet]
set loaded [eco_cell header_saturated NOR3x1_ASAP7_75t_L [eco_point $header]]
eco_connect $loaded A [[$start findITerm QN] getNet]
eco_connect $loaded B [eco_output $reset_tap Y header_reset]
eco_connect $loaded C [[$stop_hold findITerm QN] getNet]
set header_gate [eco_cell header_saturated_or AO21x1_ASAP7_75t_L [eco_point $header]]
eco_connect $header_gate A1 [eco_output $loaded Y header_saturated]
eco_connect $header_gate A2 [$block findNet link_up]
eco_connect $header_gate B $base_input
eco_connect $header D [eco_output $header_gate Y header_saturated_next]
lappend eco_endpoints [$header findITerm D]

# the stop net runs the length of the spine, so each half of the row gets a repeater of its own
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
set ordered {}
foreach slice $slices {
  lappend ordered [list [lindex [$slice getLocation] 0] $slice]
}
set ordered [lsort -integer -index 0 $ordered]
set half [expr {[llength $ordered] / 2}]
foreach side {west east} group [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]] {
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach item $group {
    set iterm [[lindex $item 1] findITerm ctl_stop]
    lappend pins [get_pins [$iterm getName]]
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $group] - 4 * $dbu}]]
  set net [[[[lindex $group 0 1] findITerm ctl_stop] getNet] getName]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net] -load_pins $pins \
    -buffer_name stop_$side -net_name stop_$side -location [list $x $y]
  set repeater [[[[lindex $group 0 1] findITerm ctl_stop] getNet] getFirstDriverInst]
  lappend eco_added $repeater
  eco_touch [[$repeater findITerm A] getNet]
  eco_touch [[$repeater findITerm Y] getNet]
}

eco_place
eco_drive

# a slice's flag leaves through the slice's own output stage, which drove 112 um of spine to the OR at 390 ps on the
# routed top, so every flag takes a buffer just below its pin
foreach slice $slices {
  set iterm [$slice findITerm upd_saturated]
  set pins {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend pins [get_pins [$load getName]]
    }
  }
  lassign [$iterm getAvgXY] found x y
  set y [expr {$y - 4 * $dbu}]
  set name [$slice getName]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$iterm getNet] getName]] -load_pins $pins \
    -buffer_name flag_$name -net_name flag_$name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other getInst] ne $slice} {
      set buffer [$other getInst]
    }
  }
  lappend eco_added $buffer
  dict set eco_near $buffer [list $x $y]
  eco_touch [[$buffer findITerm A] getNet]
  eco_touch [[$buffer findITerm Y] getNet]
}
eco_place

# both legs of the stop path before routing, each with half a cycle at the slice boundary
estimate_parasitics -placement
proc leg_slack {from to {side max}} {
  set paths [find_timing_paths -path_delay $side -from $from -to $to]
  if {![llength $paths]} {
    return "untimed"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
set stop_cell [get_cells [$stop_hold getName]]
foreach slice $slices {
  set name [$slice getName]
  puts "eco: $name upward [leg_slack [get_pins $name/upd_saturated] $stop_cell] ps,\
    downward [leg_slack $stop_cell [get_pins $name/ctl_stop]] ps, hold at ctl_stop [leg_slack $stop_cell [get_pins $name/ctl_stop] min] ps"
}
report_checks -from [get_pins */upd_saturated] -to $stop_cell -digits 1
report_checks -from $stop_cell -to [get_pins */ctl_stop] -digits 1

# the slice's timing view reads hold at its inputs up to 16 ps better than flat timing, as the clock tree stage found
set eco_block_hold_margin 16
eco_hold
eco_place
eco_count top
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators

eco_route
eco_write
puts "ECO STOP DONE"
