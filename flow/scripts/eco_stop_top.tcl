source $::env(PROJECT_DIR)/flow/scripts/eco_stop.tcl
source $::env(SCRIPTS_DIR)/util.tcl
eco_load $::env(RESULTS_DIR)/eco_stop_slices.odb

# one standing cell by its name
proc eco_find {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] cells match $pattern, not one"
  }
  return [lindex $found 0]
}

proc eco_inverted {pattern} {
  set net [[[eco_find $pattern] findITerm QN] getNet]
  eco_touch $net
  return $net
}

# a spare BUFx4 beside a net's driver takes over the pins that the change adds far away
# these branches run 130 to 290 um along the spine, and from a flop or a two-input gate they reached 0.59 ns of slew at SS
proc eco_drive {net pins name at} {
  set buffer [eco_spare BUFx4 $at]
  eco_connect $buffer A $net
  set output [eco_output $buffer Y $name]
  foreach iterm $pins {
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $output
  }
  lappend ::eco_drives [list $buffer $output $pins $name]
  return $output
}
set ::eco_drives {}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "eye_slice"} {
    lappend slices [list [lindex [$inst getLocation] 0] $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
set flags {}
set stops {}
foreach item $slices {
  set slice [lindex $item 1]
  lappend flags [$slice findITerm upd_saturated]
  lappend stops [$slice findITerm ctl_stop]
}

# stop register at the middle of the spine, from the spares there
set stop_hold [eco_spare SDFHx* [eco_middle $stops]]
set hold_n [[$stop_hold findITerm QN] getNet]
eco_touch $hold_n
lappend eco_endpoints [$stop_hold findITerm D]

# the flags' OR along the spine, a NOR of each pair under it, a NAND of each half and a NOR at the register
set pairs {}
set pair_gates {}
foreach {first second} {0 1 2 3 4 5 6 7} {
  set pins [list [lindex $flags $first] [lindex $flags $second]]
  set gate [eco_spare NOR2x* [eco_middle $pins]]
  foreach pin $pins input {A B} {
    eco_connect $gate $input [eco_output [$pin getInst] upd_saturated saturated_[[$pin getInst] getName]]
  }
  lappend pairs [eco_output $gate Y saturated_none_$first$second]
  lappend pair_gates $gate
}
set halves {}
set half_gates {}
foreach {first second} $pairs {west_gate east_gate} $pair_gates name {west east} {
  set gate [eco_spare NAND2x* [eco_middle [list $west_gate $east_gate]]]
  eco_connect $gate A $first
  eco_connect $gate B $second
  lappend halves [eco_output $gate Y saturated_$name]
  lappend half_gates $gate
}
set none [eco_spare NOR2x* $stop_hold]
eco_connect $none A [lindex $halves 0]
eco_connect $none B [lindex $halves 1]
set none_net [eco_output $none Y saturated_none]

# release on the reset, while clearing, and at the end of a sweep with clear
# the reset comes from the spare buffer that the base holds beside the reset's root driver
set reset_tap [$block findInst spare_reset]
$reset_tap setDoNotTouch 0
lappend eco_used $reset_tap
set reset_net [eco_output $reset_tap Y stop_reset]

set swept [eco_spare NOR2x* $stop_hold]
eco_connect $swept A [eco_inverted {sweep/sweep_done*}]
eco_connect $swept B [eco_inverted {decode/sweep_clear*}]
set swept_net [eco_output $swept Y stop_swept]

set kept [eco_spare AOI21x1 $stop_hold]
eco_connect $kept A1 $hold_n
eco_connect $kept A2 $none_net
eco_connect $kept B $swept_net
set kept_net [eco_output $kept Y stop_kept]

# synthesis codes the decoder's states one-hot, with the clearing state, which reset sets, in bit 0
set clearing_net [eco_inverted {decode/state\\\[0\\\]*}]

set held [eco_spare NAND2x* $stop_hold]
eco_connect $held A $kept_net
eco_connect $held B $clearing_net
set next [eco_spare NOR2x* $stop_hold]
eco_connect $next A $reset_net
eco_connect $next B [eco_output $held Y stop_held_n]
eco_connect $stop_hold D [eco_output $next Y stop_next]

# the stop net to the slices, an inverter for each half of the row
set stop_drivers {}
foreach name {west east} group [list [lrange $stops 0 3] [lrange $stops 4 7]] {
  set driver [eco_spare INVx2 [eco_middle $group]]
  eco_connect $driver A $hold_n
  lappend stop_drivers $driver
  set net [eco_output $driver Y stop_$name]
  foreach pin $group {
    eco_connect [$pin getInst] ctl_stop $net
    lappend eco_endpoints $pin
  }
}

# the sweep header's bit 58 takes the stop register where the base revision loaded 0, from the packer's spares
# a header is loaded out of reset when start and link_up meet, so the base input only gains that term
set header [eco_find {pack/beat_data\\\[58\\\]*}]
set base_input [[$header findITerm D] getNet]
set started [eco_spare NOR2x* $header]
eco_connect $started A [eco_inverted {pack/start$*}]
eco_connect $started B $hold_n
set linked [eco_spare NAND2x* $header]
eco_connect $linked A [eco_output $started Y header_stop]
eco_connect $linked B [$block findNet link_up]
set loaded [eco_spare NOR2x* $header]
eco_connect $loaded A [eco_output $linked Y header_linked_n]
eco_connect $loaded B $reset_net
set header_gate [eco_spare OR2x* $header]
eco_connect $header_gate A [eco_output $loaded Y header_saturated]
eco_connect $header_gate B $base_input
eco_connect $header D [eco_output $header_gate Y header_saturated_next]
lappend eco_endpoints [$header findITerm D]

# buffers for the long branches, the two halves' gates first, so that each takes the spare buffer beside it
foreach half $halves driver $half_gates pin {A B} name {west east} {
  eco_drive $half [list [$none findITerm $pin]] saturated_${name}_far $driver
}
eco_drive $reset_net [eco_loads $reset_net] stop_reset_far $reset_tap
foreach pattern {{decode/state\\\[0\\\]*} {decode/sweep_clear*}} name {stop_clearing_far stop_sweep_clear_far} {
  set flop [eco_find $pattern]
  set net [[$flop findITerm QN] getNet]
  set far {}
  foreach iterm [eco_loads $net] {
    if {[lsearch -exact $::eco_used [$iterm getInst]] >= 0} {
      lappend far $iterm
    }
  }
  eco_drive $net $far $name $flop
}
eco_drive $hold_n [list [[lindex $stop_drivers 0] findITerm A]] stop_hold_west $stop_hold
eco_drive $hold_n [list [[lindex $stop_drivers 1] findITerm A] [$started findITerm B]] stop_hold_east $stop_hold

# a pin more than 150 um from its branch's buffer takes a second buffer half-way
# three branches of 170 to 180 um from one BUFx4 read 0.34 to 0.45 ns of slew at SS, and the spine has one BUFx4 left
foreach drive $::eco_drives {
  lassign $drive buffer net pins name
  lassign [eco_point $buffer] buffer_x buffer_y
  set far {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > 150 * $dbu} {
      lappend far $iterm
    }
  }
  if {![llength $far]} continue
  set middle [eco_middle [list $buffer [eco_middle $far]]]
  if {[catch {eco_spare BUFx4 $middle} repeater]} {
    set repeater [eco_spare BUFx2 $middle]
  }
  eco_connect $repeater A $net
  set output [eco_output $repeater Y ${name}_half]
  foreach iterm $far {
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $output
  }
}

# both legs of the stop path before routing, each with half a cycle at the slice boundary
eco_timing
proc leg_slack {from to {side max}} {
  set paths [find_timing_paths -path_delay $side -from $from -to $to]
  if {![llength $paths]} {
    return "untimed"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
set stop_cell [get_cells [$stop_hold getName]]
foreach item $slices {
  set name [[lindex $item 1] getName]
  puts "eco: $name upward [leg_slack [get_pins $name/upd_saturated] $stop_cell] ps,\
    downward [leg_slack $stop_cell [get_pins $name/ctl_stop]] ps, hold at ctl_stop [leg_slack $stop_cell [get_pins $name/ctl_stop] min] ps"
}
report_checks -from [get_pins */upd_saturated] -to $stop_cell -digits 1
report_checks -from $stop_cell -to [get_pins */ctl_stop] -digits 1
report_checks -to [get_pins [$stop_hold getName]/D] -digits 1
report_checks -to [get_pins [$header getName]/D] -digits 1

# the slice's timing view reads hold at its inputs up to 16 ps better than flat timing, as the clock tree stage found
eco_hold 16
report_check_types -max_slew -max_capacitance -violators
eco_count top

eco_route
eco_count top
eco_write
puts "ECO STOP DONE"
