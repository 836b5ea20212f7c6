read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set passed {}

proc um {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}

proc judge {ok label} {
  global failures passed
  if {$ok} {
    lappend passed $label
  } else {
    lappend failures $label
  }
}

proc layer_number {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

# the edge that a pin lies on
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc signal_pins {} {
  global block
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend pins $bterm
    }
  }
  return $pins
}

# pins whose names match a pattern must all lie on one side, within a band of the edge's lower part if given
proc check_side {pattern side {band ""}} {
  global die
  set count 0
  set wrong {}
  foreach bterm [signal_pins] {
    if {![string match $pattern [$bterm getName]]} continue
    incr count
    set box [$bterm getBBox]
    if {[pin_side $bterm] ne $side || ($band ne "" && [ord::dbu_to_microns [$box yMax]] > $band)} {
      lappend wrong [$bterm getName]
    }
  }
  judge [expr {$count > 0 && ![llength $wrong]}] \
    "pins $pattern: $count on the $side edge[expr {$band ne "" ? " below $band um" : ""}], [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# utilization of cells and macros over the core
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]

# at the top the slices fill most of the core, so cells are judged against the area left to them
set macro_area 0.0
set standard_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set standard_area [expr {$standard_area + $area}]
  }
}
set free_utilization [expr {100.0 * $standard_area / ($core_area - $macro_area)}]

# keep-outs: no row and no cell within the halo round a macro
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $halo + 1}]
  set right [expr {[$box xMax] + $halo - 1}]
  set bottom [expr {[$box yMin] - $halo + 1}]
  set top [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $right && [$rbox xMax] > $left && [$rbox yMin] < $top && [$rbox yMax] > $bottom} {
      incr intruders
    }
  }
}
judge [expr {[llength $macros] > 0 && $intruders == 0}] "keep-outs: $intruders rows within $::env(MACRO_HALO) um of [llength $macros] macros"

# routing layers
set top_layer [layer_number $::env(MAX_ROUTING_LAYER)]
set high 0
foreach bterm [signal_pins] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} { incr high }
    }
  }
}
judge [expr {$::env(MAX_ROUTING_LAYER) eq $::env(EXPECTED_TOP_LAYER)}] "routing: signals up to $::env(MAX_ROUTING_LAYER), $::env(EXPECTED_TOP_LAYER) allowed"
judge [expr {$high == 0}] "routing: $high signal pin shapes above $::env(MAX_ROUTING_LAYER)"
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
judge [expr {[dict keys $supply_layers] eq [list $::env(EXPECTED_SUPPLY_LAYER)]}] "supply pins on [dict keys $supply_layers], $::env(EXPECTED_SUPPLY_LAYER) expected"

if {$design eq "eye_slice"} {
  judge [expr {abs($utilization - $::env(SLICE_UTILIZATION)) <= $::env(UTILIZATION_TOLERANCE)}] \
    "utilization: [format %.1f $utilization]%, target $::env(SLICE_UTILIZATION) +- $::env(UTILIZATION_TOLERANCE)"

  # every pin south, none in the slots kept for the saturation-stop change
  check_side * south
  set slot_left [ord::microns_to_dbu $::env(ECO_SLOT_LEFT)]
  set slot_right [ord::microns_to_dbu $::env(ECO_SLOT_RIGHT)]
  set in_slots 0
  foreach bterm [signal_pins] {
    set box [$bterm getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$centre > $slot_left && $centre < $slot_right} { incr in_slots }
  }
  set slot_tracks [expr {int(($slot_right - $slot_left) / [[$tech findLayer $::env(IO_PLACER_V)] getPitch])}]
  judge [expr {$in_slots == 0 && $slot_tracks >= 2 * $::env(ECO_PIN_SLOTS)}] \
    "pin slots: $in_slots pins in the $slot_tracks tracks kept from $::env(ECO_SLOT_LEFT) to $::env(ECO_SLOT_RIGHT) um"

  # two columns of four, the west one mirrored so that all pins face the centre
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set columns {west 0 east 0}
  set wrong {}
  foreach macro $macros {
    set box [$macro getBBox]
    set side [expr {[$box xMax] < $middle ? "west" : "east"}]
    dict incr columns $side
    set expected [expr {$side eq "west" ? "MY" : "R0"}]
    if {[$macro getOrient] ne $expected} {
      lappend wrong "[$macro getName] [$macro getOrient]"
    }
  }
  judge [expr {[dict get $columns west] == 4 && [dict get $columns east] == 4 && ![llength $wrong]}] \
    "macros: [dict get $columns west] west (MY), [dict get $columns east] east (R0), wrong: [join $wrong {, }]"
} else {
  judge [expr {$free_utilization <= $::env(TOP_UTILIZATION_MAX)}] \
    "utilization outside the slices: [format %.1f $free_utilization]%, at most $::env(TOP_UTILIZATION_MAX)"

  # one row of slices above the spine, slice0 at the west, channels no wider than allowed
  set slices {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "eye_slice"} {
      lappend slices [list [[$macro getBBox] xMin] $macro]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  set names {}
  set widest 0
  set rows {}
  set previous ""
  foreach entry $slices {
    set macro [lindex $entry 1]
    set box [$macro getBBox]
    lappend names [$macro getName]
    dict set rows [$box yMin] 1
    if {$previous ne ""} {
      set widest [expr {max($widest, [$box xMin] - [$previous xMax])}]
    }
    set previous $box
    if {[$macro getOrient] ne "R0"} {
      lappend failures "slice [$macro getName] is [$macro getOrient], R0 keeps its pins south"
    }
  }
  set expected {}
  for {set index 0} {$index < $::env(SLICE_COUNT)} {incr index} {
    lappend expected slice$index
  }
  judge [expr {$names eq $expected}] "slices west to east: $names"
  judge [expr {[dict size $rows] == 1 && [um [lindex [dict keys $rows] 0]] >= $::env(TOP_SPINE)}] \
    "slices in one row at [um [lindex [dict keys $rows] 0]] um, spine $::env(TOP_SPINE) um"
  judge [expr {[ord::dbu_to_microns $widest] <= $::env(TOP_CHANNEL_MAX)}] \
    "channels: widest [um $widest] um, at most $::env(TOP_CHANNEL_MAX)"

  # pins by interface and edge
  foreach pattern {rst_n smp_in_* rec_in_*} {
    check_side $pattern west $::env(TOP_PIN_BAND)
  }
  foreach pattern {smp_out_* lnk_*} {
    check_side $pattern east $::env(TOP_PIN_BAND)
  }
  foreach pattern {clk test_mode scan_en scan_in* scan_out*} {
    check_side $pattern south
  }
  set clock [$block findBTerm clk]
  set offset [expr {abs(([[$clock getBBox] xMin] + [[$clock getBBox] xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]
  judge [expr {[ord::dbu_to_microns $offset] <= 5}] "clk: [um $offset] um from the middle of the south edge"
}

# scan chains, traced from each scan input through the scan data pins to a scan output
# each hop searches the buffer and inverter tree behind one output, since repair may have buffered it together with functional loads
proc next_hop {net} {
  set front [list $net]
  set seen {}
  while {[llength $front]} {
    set later {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list end [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} { return [list flop [[$inst findITerm QN] getNet]] }

        # a hardened block's chain is checked at its own level, so the trace jumps to the block's matching output
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in(\[[0-9]+\])$} $pin -> index]} {
          return [list block [[$inst findITerm "scan_out$index"] getNet] [$inst getName]]
        }

        set inputs 0
        set outputs {}
        foreach other [$inst getITerms] {
          if {[$other isInputSignal]} { incr inputs }
          if {[$other isOutputSignal]} { lappend outputs $other }
        }
        if {$inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
          lappend later [[lindex $outputs 0] getNet]
        }
      }
    }
    set front $later
  }
  return [list none]
}

proc follow {net} {
  set flops 0
  set blocks {}
  set seen {}
  while {1} {
    lassign [next_hop $net] kind next name
    if {$kind eq "end"} { return [list $flops $next $blocks] }
    if {$kind eq "none" || $next eq "NULL" || [dict exists $seen [$next getName]]} { return [list $flops "" $blocks] }
    if {$kind eq "flop"} { incr flops }
    if {$kind eq "block"} { lappend blocks $name }
    dict set seen [$next getName] 1
    set net $next
  }
}

if {$::env(SCAN_CHAINS) == 0} {
  puts "scan chains: none expected before scan insertion (SCAN_CHAINS = 0)"
} else {
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    lassign [follow [$bterm getNet]] flops end blocks
    set through [expr {[llength $blocks] ? " through [join $blocks {, }]" : ""}]
    judge [expr {($flops > 0 || [llength $blocks] == 1) && $end ne "" && $flops <= $::env(SCAN_CHAIN_MAX)}] \
      "scan chain [$bterm getName]: $flops flops$through to [expr {$end eq "" ? "no scan output" : $end}]"
    incr chains
  }
  judge [expr {$chains == $::env(SCAN_CHAINS)}] "scan chains: $chains, $::env(SCAN_CHAINS) expected"
}

foreach line $passed {
  puts "pass: $line"
}
foreach line $failures {
  puts "FAIL: $line"
}
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL: [llength $failures] of [expr {[llength $failures] + [llength $passed]}]"
  exit 1
}
puts "FLOORPLAN CHECK PASS: [llength $passed] checks on $design"
