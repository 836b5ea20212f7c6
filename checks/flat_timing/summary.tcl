set folder [lindex $argv 0]
set runs [lrange $argv 1 end]
set failures {}
set columns {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps skew_hierarchy_ps skew_block_ps run_seconds}

puts [format "%-12s %10s %14s %10s %14s %10s %10s %8s" run "setup WNS" "setup TNS" "hold WNS" "hold TNS" "skew all" "skew one" seconds]
set parasitics {}
foreach run $runs {
  set path [file join $folder $run.figures]
  if {![file readable $path]} {
    lappend failures "$run: no figures, see [file join $folder $run.log]"
    continue
  }
  set figures {}
  set in [open $path]
  while {[gets $in line] >= 0} {
    regexp {^(\S+) ?(.*)$} $line -> name value
    if {$name eq "failure"} {
      lappend failures "$run: $value"
    } else {
      dict set figures $name $value
    }
  }
  close $in
  if {![dict exists $figures verdict] || [dict get $figures verdict] ne "PASS"} {
    lappend failures "$run: no passing verdict in $path"
  }
  if {[dict exists $figures parasitics]} {
    dict set parasitics [dict get $figures parasitics] 1
  }
  set row [list $run]
  foreach column $columns {
    lappend row [expr {[dict exists $figures $column] ? [dict get $figures $column] : "-"}]
  }
  puts [format "%-12s %10s %14s %10s %14s %10s %10s %8s" {*}$row]
}
puts "ps; setup is judged at the slow corner, hold at both; skew is the spread of clk at the registers, of all and of the worst slice"
foreach text $failures {
  puts "FAIL: $text"
}

# a run without parasitics is a trial on an early layout and can't pass
if {[llength $failures]} {
  puts "FLAT TIMING FAIL"
} elseif {[dict exists $parasitics none]} {
  puts "FLAT TIMING INCOMPLETE: some runs read no parasitics"
} else {
  puts "FLAT TIMING PASS"
  exit 0
}
exit 1
