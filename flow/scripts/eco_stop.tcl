# procedures shared by the saturation-stop ECO of the slice and of the top
# every cell that the change adds, reuses from the spares or rewires is recorded, and every net whose pins change
set ::eco_added {}
set ::eco_reused {}
set ::eco_nets {}
set ::eco_near {}
set ::eco_legal {}
set ::eco_endpoints {}
set ::eco_ports {}
set ::eco_block_hold_margin 0

proc eco_load {odb} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  source $::env(LAYER_PARASITICS_FILE)
  set ::block [ord::get_db_block]
  set ::db [ord::get_db]
  set ::dbu [$::block getDbUnitsPerMicron]

  # everything that stands now, to count what the change moves
  set ::eco_before {}
  foreach inst [$::block getInsts] {
    dict set ::eco_before [$inst getName] [$inst getLocation]
  }
}

proc eco_touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_nets $net] < 0} {
    lappend ::eco_nets $net
  }
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  eco_touch $net
  return $net
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_output {inst pin name} {
  set net [eco_net $name]
  eco_connect $inst $pin $net
  return $net
}

proc eco_base_name {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} base
  return $base
}

proc eco_point {item} {
  if {[llength $item] == 2 && [string is double -strict [lindex $item 0]]} {
    return $item
  }
  set box [$item getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# an unused spare of the same function within reach of a point, cleared of its tie, or none
proc eco_spare {master point} {
  lassign $point x y
  set base [eco_base_name $master]
  set best ""
  set best_distance [expr {30 * $::dbu}]
  foreach inst [$::block getInsts] {
    set spare [$inst getName]
    if {![string match spare_* $spare] || [string match *_tie $spare] || [lsearch -exact $::eco_reused $inst] >= 0} continue
    if {[eco_base_name [[$inst getMaster] getName]] ne $base} continue
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
      }
    }
    lappend ::eco_reused $best
  }
  return $best
}

# a spare of the same function near the point, else a new cell there
proc eco_cell {name master point {module NULL}} {
  set spare [eco_spare $master $point]
  if {$spare ne ""} {
    return $spare
  }
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  if {$module eq "NULL"} {
    set inst [odb::dbInst_create $::block $cell $name]
  } else {
    set inst [odb::dbInst_create $::block $cell $name 0 $module]
  }
  lassign $point x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::eco_added $inst
  return $inst
}

# new gates move onto spares of their function that stand near the place they would take
proc eco_use_spares {} {
  foreach inst $::eco_added {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [dict exists $::eco_near $inst]} continue
    set spare [eco_spare $master [$inst getLocation]]
    if {$spare eq ""} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      $iterm disconnect
      [$spare findITerm [[$iterm getMTerm] getName]] connect $net
    }
    puts "eco: [$inst getName] ([eco_base_name $master]) on [$spare getName]"
    set ::eco_added [lsearch -all -inline -not -exact $::eco_added $inst]
    odb::dbInst_destroy $inst
  }
}

# the clock port behind a leaf, through buffers and inverters only, and none behind a clock gate
proc eco_clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# the nearest scan flop on an ungated clock leaf, whose leaf, scan enable and place in the chain a new flop takes
proc eco_neighbour {point} {
  lassign $point x y
  set best ""
  set best_distance 1e30
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $::eco_added $inst] >= 0} continue
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance >= $best_distance} continue
    set clock [[$inst findITerm CLK] getNet]
    if {![info exists ::eco_port($clock)]} {
      set ::eco_port($clock) [eco_clock_port $clock]
    }
    if {$::eco_port($clock) ne "clk"} continue
    set best $inst
    set best_distance $distance
  }
  return $best
}

# a new scan flop on its neighbour's clock leaf, spliced into the chain just ahead of it
# the neighbour's scan input is one pin, while its output may reach the next link through hold buffers
proc eco_flop {flop} {
  set neighbour [eco_neighbour [eco_point $flop]]
  eco_connect $flop CLK [[$neighbour findITerm CLK] getNet]
  eco_connect $flop SE [[$neighbour findITerm SE] getNet]

  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [eco_output $flop QN "[$flop getName]_scan"]
  }
  eco_connect $flop SI [[$neighbour findITerm SI] getNet]
  eco_connect $neighbour SI $output
  lappend ::eco_endpoints [$flop findITerm D] [$flop findITerm SI] [$neighbour findITerm SI]
  puts "eco: [$flop getName] on [[[$neighbour findITerm CLK] getNet] getName], in the chain ahead of [$neighbour getName]"
}

# fan-in cones from a netlist's table (flow/scripts/eco_cone.py), for a register or for a macro's input pin
# with trust, a standing cell of a netlist name is that cell, as for the base netlist, whose removed gates are made again
# without it, as for a resynthesized netlist, only registers, macros and ports match by name, and every gate is made anew
set ::eco_made {}
set ::eco_serial 0

proc eco_restore {target {trust 1}} {
  set table {}
  foreach {name master pins} [dict get $::eco_cones $target] {
    dict set table $name [list $master $pins]
  }
  set first [llength $::eco_added]
  set colon [string last : $target]
  if {$colon > 0} {
    set name [string range $target 0 [expr {$colon - 1}]]
    set pin [string range $target [expr {$colon + 1}] end]
    set inst [$::block findInst $name]
    lassign [dict get [lindex [dict get $table $name] 1] $pin] net source
    eco_connect $inst $pin [eco_source $table $source $trust $net]
  } else {
    set inst [$::block findInst $target]
    if {$inst eq "NULL"} {
      set inst [eco_restore_cell $table $target $trust 1]
    } else {
      # a changed register keeps its cell and place, and its inputs are made again
      foreach {pin connection} [lindex [dict get $table $target] 1] {
        lassign $connection net source
        if {$pin eq "CLK" || [[$inst findITerm $pin] isOutputSignal]} continue
        eco_connect $inst $pin [eco_source $table $source $trust $net]
      }
    }
  }
  foreach pass {1 2} {
    foreach cell [lrange $::eco_added $first end] {
      eco_centroid $cell
    }
  }
  return $inst
}

proc eco_unique_net {inst pin name} {
  if {[$::block findNet $name] ne "NULL"} {
    set name "${name}_eco[incr ::eco_serial]"
  }
  return [eco_output $inst $pin $name]
}

proc eco_source {table source trust net} {
  lassign $source driver driver_pin
  if {![llength $source]} {
    error "eco: $net has no driver in the netlist"
  }
  if {$driver eq ""} {
    return [[$::block findBTerm $driver_pin] getNet]
  }

  # a resynthesized netlist keeps the RTL's signal names, so a named net that stands already carries that signal
  if {!$trust && ![regexp {(^|/)_[0-9]+_$} $net] && [string first \$ $net] < 0} {
    set standing [$::block findNet $net]
    if {$standing ne "NULL"} {
      return $standing
    }
  }
  set inst [eco_restore_cell $table $driver $trust 0]
  set driven [[$inst findITerm $driver_pin] getNet]
  if {$driven eq "NULL"} {
    set driven [eco_unique_net $inst $driver_pin $net]
  }
  return $driven
}

proc eco_restore_cell {table name trust target} {
  if {[dict exists $::eco_made $name]} {
    return [dict get $::eco_made $name]
  }
  lassign [dict get $table $name] master pins
  set flop [regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive flavor]
  set gate [expr {[string match *_ASAP7_75t_* $master] && !$flop && ![string match SDF* $master]}]
  set inst [$::block findInst $name]
  if {$inst ne "NULL" && ($trust || !$gate)} {
    return $inst
  }
  if {!$gate && !$target} {
    error "eco: $name, a register or macro of the netlist, is not in the layout"
  }
  if {$flop} {
    set master SDFHx${drive}_ASAP7_75t_$flavor
  }
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }

  # a new gate of a resynthesized netlist takes a name of its own, since the netlist's may stand for another cell
  set module NULL
  set new_name $name
  if {$gate && !$trust} {
    set new_name "eco_stop_[incr ::eco_serial]"
  } elseif {[string first / $name] > 0} {
    set sibling_path [string range $name 0 [string last / $name]]
    foreach {pin connection} $pins {
      set sibling [$::block findInst [lindex $connection 1 0]]
      if {$sibling ne "NULL" && [string first $sibling_path [$sibling getName]] == 0} {
        set module [$sibling getModule]
        break
      }
    }
  }
  if {$module eq "NULL"} {
    set inst [odb::dbInst_create $::block $cell $new_name]
  } else {
    set inst [odb::dbInst_create $::block $cell $new_name 0 $module]
  }
  $inst setPlacementStatus PLACED
  lappend ::eco_added $inst
  dict set ::eco_made $name $inst

  foreach {pin connection} $pins {
    lassign $connection net source
    if {$pin eq "CLK"} continue
    if {[[$inst findITerm $pin] isOutputSignal]} {
      # a cell in a loop has its output joined already, by a cell that it feeds
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        eco_unique_net $inst $pin $net
      }
    } else {
      eco_connect $inst $pin [eco_source $table $source $trust $net]
    }
  }
  return $inst
}

# the cells and ports that share a net with a cell, over nets of at most 40 pins
proc eco_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

# a new cell starts at the middle of the standing cells and ports that it connects to
proc eco_centroid {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach other [eco_neighbours $inst] {
    if {[lsearch -exact $::eco_added $other] >= 0 && [lindex [$other getLocation] 0] == 0} continue
    lassign [eco_point $other] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}

# new cells are legalized among locked cells, at the place asked for or the middle of what they connect to
proc eco_place {} {
  foreach pass {1 2} {
    foreach inst $::eco_added {
      if {[lsearch -exact $::eco_legal $inst] >= 0} continue
      if {[dict exists $::eco_near $inst]} {
        lassign [dict get $::eco_near $inst] x y
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
      } else {
        eco_centroid $inst
      }
    }
  }

  set locked {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::eco_added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set ::eco_legal $::eco_added
  global_connect
}

# a new gate placed by its logic can end up driving a wire across the die, which it cannot (the release gate of the
# top's stop drove 204 um at 0.66 ns), so each new net whose loads see more than 60% of the kit's 320 ps on placement
# estimates gets a buffer beside its driver, the margin that global routing needed on the base top
proc eco_load_slew {loads} {
  set worst 0
  foreach load $loads {
    set worst [expr {max($worst, [get_property [get_pins [$load getName]] slew_max])}]
  }
  return $worst
}

proc eco_drive {} {
  # every net is judged before the first buffer goes in, since after an insert_buffer the estimates read one
  # long new net of the top at 22 ps in place of 699
  estimate_parasitics -placement
  set slow {}
  foreach inst $::eco_added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] && [eco_load_slew $loads] > 0.6 * 320} {
        lappend slow [list $inst $loads [eco_load_slew $loads]]
      }
    }
  }

  set count 0
  foreach item $slow {
    lassign $item inst loads before
    set worst $before
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set target_x [expr {$sum_x / [llength $loads]}]
    set target_y [expr {$sum_y / [llength $loads]}]
    lassign [$inst getLocation] x y

    # the first buffer stands beside the driver, each further one halfway to the loads
    for {set step 0} {$worst > 0.6 * 320 && $step < 4} {incr step} {
      if {$step > 0} {
        set x [expr {($x + $target_x) / 2}]
        set y [expr {($y + $target_y) / 2}]
      }
      set pins {}
      foreach load $loads {
        lappend pins [get_pins [$load getName]]
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[[lindex $loads 0] getNet] getName]] -load_pins $pins \
        -buffer_name eco_drive_$count -net_name eco_drive_$count \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set buffer [[[lindex $loads 0] getNet] getFirstDriverInst]
      lappend ::eco_added $buffer
      dict set ::eco_near $buffer [list $x $y]
      eco_touch [[$buffer findITerm A] getNet]
      eco_touch [[$buffer findITerm Y] getNet]
      incr count
      estimate_parasitics -placement
      set worst [eco_load_slew $loads]
    }
    puts "eco: [$inst getName] drove [format %.1f $before] ps at its loads, [format %.1f $worst] ps buffered"
  }
  puts "eco: $count drive buffers"
}

# hold at the change's own endpoints, on paths from its own cells, mended by slow buffers in front of the pin
# an endpoint that the change only rewired keeps the base revision's hold where its worst path is not new
proc eco_min_path {iterm} {
  set paths [find_timing_paths -path_delay min -through [get_pins [$iterm getName]]]
  if {![llength $paths]} {
    return {1e30 {}}
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  return [list [get_property $path slack] $start]
}

proc eco_changed {} {
  set names {}
  foreach inst [concat $::eco_added $::eco_reused] {
    dict set names [string map {\\ ""} [$inst getName]] 1
  }
  foreach port $::eco_ports {
    dict set names $port 1
  }
  return $names
}

proc eco_hold {} {
  estimate_parasitics -placement
  set changed [eco_changed]
  set count 0
  foreach iterm $::eco_endpoints {
    lassign [eco_min_path $iterm] slack start
    set start_inst [expr {[string first / $start] > 0 ? [string range $start 0 [expr {[string last / $start] - 1}]] : $start}]
    set own [expr {[lsearch -exact [concat $::eco_added $::eco_reused] [$iterm getInst]] >= 0}]
    if {!$own && ![dict exists $changed $start_inst]} continue
    set margin $::env(HOLD_SLACK_MARGIN)
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set margin [expr {$margin + $::eco_block_hold_margin}]
    }
    while {$slack < $margin && $count < 40} {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set net [$iterm getNet]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
        -load_pins [get_pins [$iterm getName]] -buffer_name eco_hold_$count -net_name eco_hold_$count \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          lappend ::eco_added [$driver getInst]
          eco_touch [[[$driver getInst] findITerm A] getNet]
        }
      }
      eco_touch [$iterm getNet]
      incr count
      estimate_parasitics -placement
      set new_slack [lindex [eco_min_path $iterm] 0]
      puts "eco: hold at [$iterm getName] from $start_inst [format %.1f $slack] ps, [format %.1f $new_slack] ps with a buffer more"
      set slack $new_slack
    }
  }
  puts "eco: $count hold buffers"
}

proc eco_count {level} {
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] ne [$inst getLocation]} {
      puts "eco: moved $name"
      incr moved
    }
  }
  set removed 0
  dict for {name location} $::eco_before {
    if {[$::block findInst $name] eq "NULL" && ![string match FILLER* $name]} {
      incr removed
    }
  }
  set added [llength $::eco_added]
  puts "eco: $level cells added $added, spares used [llength $::eco_reused], moved $moved, removed $removed, nets rewired [llength $::eco_nets]"
  puts "eco: $level added or moved [expr {$added + $moved}] of at most $::env(ECO_CELL_LIMIT)"
  if {$added + $moved > $::env(ECO_CELL_LIMIT)} {
    error "eco: $level changes [expr {$added + $moved}] cells, more than $::env(ECO_CELL_LIMIT)"
  }
}

source $::env(PROJECT_DIR)/flow/scripts/eco_route.tcl
proc eco_route {} {
  eco_route_nets $::env(REPORTS_DIR)/eco_stop_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# the flow's constraints, read on the changed layout with the tree's arrivals, go to the final report
# the change's endpoints are listed for the report, which reads the written layout in a session of its own
proc eco_write {} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  set file [open $::env(RESULTS_DIR)/eco_stop_endpoints.txt w]
  foreach iterm $::eco_endpoints {
    puts $file [$iterm getName]
  }
  close $file
}
