set failed 0

proc judge {ok name figure limit {detail ""}} {
  if {!$ok} { incr ::failed }
  puts [format "%-5s %-32s %-22s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure $limit $detail]
}

# a figures file of one of the checks as a dict, empty when it is missing
proc figures {path} {
  set found {}
  if {![file readable $path]} { return $found }
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[regexp {^(\S+) ?(.*)$} $line -> name value] && $name ne "failure"} {
      dict set found $name $value
    }
  }
  close $in
  return $found
}

proc text {figures name} {
  if {![dict exists $figures $name]} { return "" }
  return [dict get $figures $name]
}

# a figure that must be a number, empty otherwise
proc number {figures name} {
  if {![dict exists $figures $name]} { return "" }
  set value [dict get $figures $name]
  if {![string is double -strict $value]} { return "" }
  return $value
}

# limits and settings, which must all be numbers
foreach name {UTILIZATION UTILIZATION_TOLERANCE CHANNEL_MAX SLICE_SKEW_MAX HIERARCHY_SKEW_MAX SLVT_MAX
              OUTLINE_MIN OUTLINE_MAX LATENCY_MAX SLICE_COUNT} {
  if {![info exists ::env(TARGETS_$name)] || ![string is double -strict $::env(TARGETS_$name)]} {
    puts "FAIL  TARGETS_$name is not a number"
    puts "TARGETS FAIL"
    exit 1
  }
}

# each level's layout figures, none when they come from another design
set slice [figures $::env(TARGETS_SLICE_LAYOUT)]
set top [figures $::env(TARGETS_TOP_LAYOUT)]
if {[text $slice design] ne "eye_slice"} { set slice {} }
if {[text $top design] ne "skomer_eye"} { set top {} }

# slice utilization, cells and macros over the core as the floorplan check counts it
set target $::env(TARGETS_UTILIZATION)
set tolerance $::env(TARGETS_UTILIZATION_TOLERANCE)
set limit "$target +- $tolerance %"
set utilization [number $slice utilization_pct]
if {$utilization eq ""} {
  judge 0 "slice utilization" "no figure" $limit $::env(TARGETS_SLICE_LAYOUT)
} else {
  judge [expr {abs($utilization - $target) <= $tolerance}] "slice utilization" "$utilization %" $limit \
    "cells and macros over the core"
  puts "note: standard cells over the core less macros and their halos are [text $slice free_utilization_pct] % of it"
}

# channels between neighbouring slices, which must stand side by side
set limit "at most $::env(TARGETS_CHANNEL_MAX) um"
set count [number $top blocks]
if {$count eq "" || ![dict exists $top block_gaps]} {
  judge 0 "channels between slices" "no figure" $limit $::env(TARGETS_TOP_LAYOUT)
} elseif {$count != $::env(TARGETS_SLICE_COUNT)} {
  judge 0 "channels between slices" "$count slices" $limit "$::env(TARGETS_SLICE_COUNT) expected"
} else {
  set widest ""
  set narrowest ""
  set apart {}
  foreach gap [split [dict get $top block_gaps] ,] {
    lassign $gap pair width beside
    if {$beside <= 0} { lappend apart $pair }
    if {$widest eq "" || $width > [lindex $widest 1]} { set widest [list $pair $width] }
    if {$narrowest eq "" || $width < [lindex $narrowest 1]} { set narrowest [list $pair $width] }
  }
  set ok [expr {![llength $apart] && [lindex $widest 1] <= $::env(TARGETS_CHANNEL_MAX) && [lindex $narrowest 1] >= 0}]
  set detail "widest [lindex $widest 0], narrowest [lindex $narrowest 0] [lindex $narrowest 1] um"
  if {[llength $apart]} { append detail ", not side by side: $apart" }
  judge $ok "channels between slices" "[lindex $widest 1] um" $limit $detail
}

# skew in the slice alone, the worst corner
set limit "at most $::env(TARGETS_SLICE_SKEW_MAX) ps"
set worst ""
set missing {}
foreach path $::env(TARGETS_SLICE_SKEW) {
  set run [figures $path]
  set skew [number $run skew_ps]
  if {$skew eq "" || [text $run parasitics] ne "spef"} {
    lappend missing $path
  } elseif {$worst eq "" || $skew > [lindex $worst 0]} {
    set worst [list $skew [file rootname [file tail $path]]]
  }
}
if {[llength $missing] || $worst eq ""} {
  judge 0 "skew within a slice" "no figure" $limit \
    "no skew from parasitics in [llength $missing] of [llength $::env(TARGETS_SLICE_SKEW)] runs, the first [lindex $missing 0]"
} else {
  judge [expr {[lindex $worst 0] <= $::env(TARGETS_SLICE_SKEW_MAX)}] "skew within a slice" "[lindex $worst 0] ps" $limit \
    "the slice alone, [lindex $worst 1]"
}

# skew across the hierarchy from the flat runs, which must be newer than their inputs
set limit "at most $::env(TARGETS_HIERARCHY_SKEW_MAX) ps"
set worst ""
set missing {}
set stale {}
foreach path $::env(TARGETS_FLAT) {
  set run [figures $path]
  set skew [number $run skew_hierarchy_ps]
  if {$skew eq "" || [text $run parasitics] ne "spef"} {
    lappend missing $path
    continue
  }
  foreach input $::env(TARGETS_FLAT_INPUTS) {
    if {![file exists $input] || [file mtime $input] > [file mtime $path]} { lappend stale $path }
  }
  if {$worst eq "" || $skew > [lindex $worst 0]} {
    set worst [list $skew [file rootname [file tail $path]] [text $run skew_block_ps]]
  }
}
if {[llength $missing] || $worst eq ""} {
  judge 0 "skew across the hierarchy" "no figure" $limit \
    "no skew from parasitics in [llength $missing] of [llength $::env(TARGETS_FLAT)] flat runs, the first [lindex $missing 0]"
} elseif {[llength $stale]} {
  judge 0 "skew across the hierarchy" "[lindex $worst 0] ps" $limit "older than its netlists or parasitics: [lsort -unique $stale]"
} else {
  judge [expr {[lindex $worst 0] <= $::env(TARGETS_HIERARCHY_SKEW_MAX)}] "skew across the hierarchy" "[lindex $worst 0] ps" $limit \
    "flat, [lindex $worst 1], [lindex $worst 2] ps inside one slice"
}

# SLVT share of each level's own cells and of the whole design
set limit "at most $::env(TARGETS_SLVT_MAX) % of cells"
set counts {}
foreach {level layout} [list slice $slice top $top] {
  set total 0
  foreach vt {lvt rvt slvt unknown_vt} {
    set count [number $layout cells_$vt]
    if {$count eq ""} { set total "" ; break }
    dict set counts $level $vt $count
    incr total $count
  }
  if {$total eq "" || $total == 0} {
    judge 0 "SLVT share, $level" "no figure" $limit
    dict unset counts $level
    continue
  }
  dict set counts $level total $total
  set share [expr {100.0 * [dict get $counts $level slvt] / $total}]
  judge [expr {$share <= $::env(TARGETS_SLVT_MAX) && [dict get $counts $level unknown_vt] == 0}] "SLVT share, $level" \
    [format "%.1f %%" $share] $limit "[dict get $counts $level slvt] of $total, [dict get $counts $level unknown_vt] of no known Vt"
}
if {[dict exists $counts slice] && [dict exists $counts top]} {
  set copies $::env(TARGETS_SLICE_COUNT)
  set slvt [expr {[dict get $counts top slvt] + $copies * [dict get $counts slice slvt]}]
  set total [expr {[dict get $counts top total] + $copies * [dict get $counts slice total]}]
  set share [expr {100.0 * $slvt / $total}]
  judge [expr {$share <= $::env(TARGETS_SLVT_MAX)}] "SLVT share, whole design" [format "%.1f %%" $share] $limit \
    "$slvt of $total, the top and $copies slices"
} else {
  judge 0 "SLVT share, whole design" "no figure" $limit
}

# outline of the top, long axis west to east
set limit "$::env(TARGETS_OUTLINE_MIN) to $::env(TARGETS_OUTLINE_MAX), wider than high"
set width [number $top die_width_um]
set height [number $top die_height_um]
if {$width eq "" || $height eq "" || $height <= 0} {
  judge 0 "outline of the top" "no figure" $limit $::env(TARGETS_TOP_LAYOUT)
} else {
  set ratio [expr {$width / $height}]
  judge [expr {$width > $height && $ratio >= $::env(TARGETS_OUTLINE_MIN) && $ratio <= $::env(TARGETS_OUTLINE_MAX)}] \
    "outline of the top" [format "%.3f : 1" $ratio] $limit [format "%.3f x %.3f um" $width $height]
}

# pass-through latency from the simulation's log, one constant figure
set limit "at most $::env(TARGETS_LATENCY_MAX) cycles, constant"
set log $::env(TARGETS_LATENCY_LOG)
set stated {}
set seen {}
set bad {}
if {[file readable $log]} {
  set in [open $log]
  while {[gets $in line] >= 0} {
    if {[regexp {^FIGURE pass_through_latency_cycles(.*)$} $line -> value]} {
      set value [string trim $value]
      if {[string is integer -strict $value]} { lappend stated $value } else { lappend bad $line }
    }

    # the simulation's own summary gives the least and the most latency seen, which must agree
    if {[regexp {latency (\d+) to (\d+)} $line -> least most]} {
      lappend seen $least $most
    }
  }
  close $in
}
set values [lsort -integer -unique [concat $stated $seen]]
if {![file readable $log]} {
  judge 0 "pass-through latency" "no log" $limit $log
} elseif {[llength $bad]} {
  judge 0 "pass-through latency" "unread" $limit "[lindex $bad 0] in $log"
} elseif {![llength $stated]} {
  judge 0 "pass-through latency" "no figure" $limit "no FIGURE pass_through_latency_cycles in $log"
} elseif {[llength $values] > 1} {
  judge 0 "pass-through latency" "[join $values ", "] cycles" $limit "not constant, $log"
} else {
  judge [expr {$values <= $::env(TARGETS_LATENCY_MAX)}] "pass-through latency" "$values cycles" $limit $log
}

if {$failed} {
  puts "TARGETS FAIL"
  exit 1
}
puts "TARGETS PASS"
