set failures {}
set figures {}
set start [clock seconds]

proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

proc figure {name value} {
  dict set ::figures $name $value
  puts "FIGURE $name $value"
}

# write the figures with the verdict and every failure, then stop
proc finish {title} {
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  figure verdict $verdict
  figure run_seconds [expr {[clock seconds] - $::start}]
  set out [open $::figures_file w]
  dict for {name value} $::figures {
    puts $out "$name $value"
  }
  foreach text $::failures {
    puts $out "failure $text"
  }
  close $out
  puts "$title $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# run a step and fail on an error or on any warning, since a file read in part times another design
proc step {label script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  set warnings [regexp -all -line -inline {^.*(?:Warning|Error).*$} $output]
  if {$code} {
    fail "$label: $message"
  } elseif {[llength $warnings]} {
    fail "$label: [llength $warnings] warnings, the first: [string trim [lindex $warnings 0]]"
  }
}

proc readable {path} {
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    fail "can't read '$path'"
    finish $::title
  }
}

# the Liberty files listed one a line
proc read_liberty_list {list_file} {
  readable $list_file
  set files [string trim [read [open $list_file]]]
  if {![llength $files]} {
    fail "no Liberty files listed in $list_file"
    finish $::title
  }

  # the kit repeats this warning for every cell with a timing group on an output pin
  suppress_msg 1212
  foreach file $files {
    readable $file
    step "read_liberty $file" { read_liberty $file }
  }
}

# drivers left without parasitics matter only where they have loads, and spare cells and unused ports have none
proc driven_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [$pin net]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {$net in {"" NULL}} { return 0 }
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} { incr loads }
  }
  $pins finish
  return $loads
}

# fail where a driver with loads has no parasitics or only some
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $annotation -> count unannotated partial_count partial]} {
    puts $annotation
    fail "report_parasitic_annotation gave no count of drivers without parasitics"
    return
  }
  set missing {}
  foreach driver [concat $unannotated $partial] {
    if {[driven_loads $driver]} { lappend missing $driver }
  }
  figure unannotated_drivers [llength $missing]
  if {[llength $missing]} {
    fail "[llength $missing] drivers with loads and without whole parasitics, the first: [lrange $missing 0 4]"
  }
}

# latency of the rising edge at every register of a clock, midway between early and late
# register files are left out, because their clock pins are on a branch of their own that is built ahead of the flops
proc register_latencies {clock} {
  set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
  if {[llength $falling]} {
    error "[llength $falling] registers take the falling edge of $clock, for example [get_full_name [lindex $falling 0]]"
  }
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_lib_cells -of_objects [$pin instance]] is_memory]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
      error "[get_full_name $pin] has no arrival of $clock"
    }
    dict set latencies [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  if {![dict size $latencies]} {
    error "$clock reaches no register"
  }
  return $latencies
}

# spread of latencies as {spread earliest latest}, the pins named
proc latency_spread {latencies} {
  set earliest ""
  set latest ""
  dict for {pin latency} $latencies {
    if {$earliest eq "" || $latency < [dict get $latencies $earliest]} { set earliest $pin }
    if {$latest eq "" || $latency > [dict get $latencies $latest]} { set latest $pin }
  }
  return [list [expr {[dict get $latencies $latest] - [dict get $latencies $earliest]}] $earliest $latest]
}
