set figures_file $::env(LAYOUT_FIGURES)
file delete $figures_file
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set figures {}

proc figure {name value} {
  dict set ::figures $name $value
  puts "FIGURE $name $value"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc has_signal_pins {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { return 1 }
  }
  return 0
}

# area of a union of rectangles {x0 y0 x1 y1}, by cutting the plane at every edge
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set total 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set bottom [lindex $ys $j]
      set top [lindex $ys $j+1]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $left && $x1 >= $right && $y0 <= $bottom && $y1 >= $top} {
          set total [expr {$total + ($right - $left) * ($top - $bottom)}]
          break
        }
      }
    }
  }
  return $total
}

figure design [$block getName]
figure die_width_um [format %.3f [um [expr {[$die xMax] - [$die xMin]}]]]
figure die_height_um [format %.3f [um [expr {[$die yMax] - [$die yMin]}]]]
set core_area [area $core]
figure core_area_um2 [format %.3f $core_area]

# areas as the floorplan check counts them, fillers and decaps left out
set all_area 0.0
set standard_area 0.0
set macro_area 0.0
set kept {}
set halo $::env(LAYOUT_MACRO_HALO)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set all_area [expr {$all_area + [area $box]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $box]}]
    lappend kept [list \
      [expr {max([um [$core xMin]], [um [$box xMin]] - $halo)}] \
      [expr {max([um [$core yMin]], [um [$box yMin]] - $halo)}] \
      [expr {min([um [$core xMax]], [um [$box xMax]] + $halo)}] \
      [expr {min([um [$core yMax]], [um [$box yMax]] + $halo)}]]
  } else {
    set standard_area [expr {$standard_area + [area $box]}]
  }
}
figure cell_area_um2 [format %.3f $all_area]
figure standard_area_um2 [format %.3f $standard_area]
figure macro_area_um2 [format %.3f $macro_area]
figure macro_halo_area_um2 [format %.3f [union_area $kept]]
figure utilization_pct [format %.2f [expr {100.0 * $all_area / $core_area}]]
figure free_utilization_pct [format %.2f [expr {100.0 * $standard_area / ($core_area - [union_area $kept])}]]

# cells by threshold voltage, taps and fillers left out as in the netlist
set counts {LVT 0 RVT 0 SLVT 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![has_signal_pins $master]} continue
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    default { lappend unknown [$master getName] }
  }
}
dict for {vt count} $counts {
  figure cells_[string tolower $vt] $count
}
figure cells_unknown_vt [llength $unknown]
if {[llength $unknown]} {
  puts "cells of no known threshold voltage: [lrange [lsort -unique $unknown] 0 9]"
}

# instances of hardened blocks, west to east, with the gaps between neighbours
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $::env(LAYOUT_BLOCK)} {
    set box [$inst getBBox]
    lappend placed [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
  }
}
set placed [lsort -real -index 0 $placed]
figure blocks [llength $placed]
set gaps {}
set previous ""
foreach entry $placed {
  lassign $entry x0 y0 x1 y1 name
  puts [format "block %s at %.3f %.3f to %.3f %.3f" $name $x0 $y0 $x1 $y1]
  if {$previous ne ""} {
    lassign $previous px0 py0 px1 py1 pname
    lappend gaps [format "%s-%s %.3f %.3f" $pname $name [expr {$x0 - $px1}] [expr {min($y1, $py1) - max($y0, $py0)}]]
  }
  set previous $entry
}
figure block_gaps [join $gaps ,]

set out [open $figures_file w]
dict for {name value} $figures {
  puts $out "$name $value"
}
close $out
puts "LAYOUT FIGURES WRITTEN: [$block getName]"
