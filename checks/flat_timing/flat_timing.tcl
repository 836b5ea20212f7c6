source [file join [file dirname [info script]] session.tcl]

set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set title "FLAT TIMING $corner $mode"
set figures_file $::env(FLAT_FIGURES)
file delete $figures_file

# liberty for the corner
read_liberty_list $::env(FLAT_LIBERTY_LIST)

# netlists, the slice as a module of its own netlist and not as its timing model
set block_netlist $::env(FLAT_BLOCK_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set block_module $::env(FLAT_BLOCK_MODULE)
set top_module $::env(FLAT_TOP_MODULE)
readable $block_netlist
readable $top_netlist
if {[llength [get_lib_cells -quiet */$block_module]]} {
  fail "$block_module has a Liberty cell, so the flat run would time its model"
}
step "read_verilog $block_netlist" { read_verilog $block_netlist }
step "read_verilog $top_netlist" { read_verilog $top_netlist }
step "link_design $top_module" { link_design -no_black_boxes $top_module }
if {[llength $failures]} { finish $title }

set blocks {}
foreach cell [get_cells -filter "ref_name == $block_module" *] {
  lappend blocks [get_full_name $cell]
}
set blocks [lsort -dictionary $blocks]
figure block_instances [llength $blocks]
if {[llength $blocks] != $::env(FLAT_BLOCK_COUNT)} {
  fail "[llength $blocks] instances of $block_module, $::env(FLAT_BLOCK_COUNT) expected"
}
figure leaf_cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]

# inputs of leaf cells that no net reaches
set floating {}
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
  if {[$pin net] eq "NULL" && [[$pin instance] is_leaf]} {
    lappend floating [get_full_name $pin]
  }
}
figure floating_inputs [llength $floating]
if {[llength $floating]} {
  fail "[llength $floating] leaf inputs unconnected, the first: [lrange $floating 0 4]"
}

# parasitics, one file with each net that crosses a slice pin stitched from its top and slice parts
# read_spef -path is not used, because it drops every coupling on the slice's port node, which is the slice pin
# and so belongs to the top's net, and a slice output's long wire to its pin loses most of its capacitance
if {$::env(FLAT_PARASITICS) eq "none"} {
  puts "note: no parasitics read, so wires count by pin load only and the figures are not sign-off figures"
  figure parasitics none
} else {
  readable $::env(FLAT_TOP_SPEF)
  readable $::env(FLAT_BLOCK_SPEF)
  set stitch_figures $::env(FLAT_STITCH_FIGURES)
  readable $stitch_figures
  set in [open $stitch_figures]
  while {[gets $in line] >= 0} {
    if {![regexp {^(\w+) (\d+)$} $line -> name value]} {
      fail "unparsed line in $stitch_figures: $line"
      continue
    }
    figure $name $value
  }
  close $in
  foreach name {stitched_nets stitched_block_ports} {
    if {![dict exists $figures $name] || [dict get $figures $name] == 0} {
      fail "no $name in $stitch_figures"
    }
  }
  if {[llength $failures]} { finish $title }
  set spef $::env(FLAT_SPEF)
  readable $spef
  step "read_spef $spef" { read_spef $spef }
  check_annotation

  # each stitched net must carry the capacitance of its top and slice parts, couplings grounded
  set stitched_nets $::env(FLAT_STITCHED_NETS)
  readable $stitched_nets
  set in [open $stitched_nets]
  set short {}
  set checked 0
  while {[gets $in line] >= 0} {
    if {![regexp {^(\S+) (\d+) (\S+)$} $line -> name parts expected] || ![string is double -strict $expected]} {
      fail "unparsed line in $stitched_nets: $line"
      continue
    }
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      lappend short "$name (no such net)"
      continue
    }
    set wire [$net wire_capacitance [sta::cmd_scene] max]
    if {abs($wire - $expected) > 1e-3 * $expected + 1e-19} {
      lappend short [format "%s (%.3f fF, SPEF %.3f fF)" $name [expr {$wire * 1e15}] [expr {$expected * 1e15}]]
    }
    incr checked
  }
  close $in
  figure stitched_nets_checked $checked
  if {$checked != [dict get $figures stitched_nets]} {
    fail "$checked stitched nets listed in $stitched_nets, [dict get $figures stitched_nets] stitched"
  }
  figure stitched_nets_short [llength $short]
  if {[llength $short]} {
    fail "[llength $short] stitched nets read without all their capacitance, the first: [lrange $short 0 2]"
  }
  figure parasitics spef
}
if {[llength $failures]} { finish $title }

# constraints of the mode, with the clock tree built
set ::clock_tree_built 1
set sdc $::env(FLAT_SDC)
readable $sdc
step "source $sdc ($mode)" { source $sdc }
if {[llength $failures]} { finish $title }

# the register file has a typical view only, so the slice's constraints give it twice the derate, and so does the flat run
set register_files [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $register_files]} {
  set_timing_derate -early 0.90 -cell_delay $register_files
  set_timing_derate -late 1.10 -cell_delay $register_files
}

# OpenSTA passes no rising edge through an ICG whose test enable is held at 1, which leaves its registers without a clock,
# so in shift the gates' test enables are held at 0 instead, and with their enables free they pass the clock as in shift
if {$mode eq "shift"} {
  suppress_msg 1521
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  foreach gate $gates {
    set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
  }
  figure clock_gates_opened [llength $gates]
}

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}

# setup is judged at the slow corner, hold at both
set ::sta_report_default_digits 2
if {$corner eq "slow"} {
  figure setup_wns_ps [format %.2f [worst_slack -max]]
  figure setup_tns_ps [format %.2f [total_negative_slack -max]]
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
}
figure hold_wns_ps [format %.2f [worst_slack -min]]
figure hold_tns_ps [format %.2f [total_negative_slack -min]]
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout}
foreach kind {setup hold} {
  if {[dict exists $figures ${kind}_wns_ps] && [dict get $figures ${kind}_wns_ps] < 0} {
    fail "$kind WNS [dict get $figures ${kind}_wns_ps] ps, TNS [dict get $figures ${kind}_tns_ps] ps"
  }
}

# every endpoint constrained, every register clocked
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  fail "check_setup: [lindex [split $setup_report "\n"] 0]"
}

# skew of clk across the hierarchy and inside each slice
if {[catch {register_latencies clk} latencies]} {
  fail "clock skew: $latencies"
} else {
  lassign [latency_spread $latencies] spread earliest latest
  figure registers [dict size $latencies]
  figure skew_hierarchy_ps [format %.2f $spread]
  figure skew_hierarchy_pins "$earliest $latest"
  set worst_block ""
  foreach block $blocks {
    set inside [dict filter $latencies key $block/*]
    if {![dict size $inside]} {
      fail "clock skew: no register of clk in $block"
      continue
    }
    lassign [latency_spread $inside] block_spread block_earliest block_latest
    puts [format "skew in %s: %.2f ps over %d registers" $block $block_spread [dict size $inside]]
    if {$worst_block eq "" || $block_spread > $worst_spread} {
      set worst_block $block
      set worst_spread $block_spread
      set worst_pins "$block_earliest $block_latest"
    }
  }
  if {$worst_block ne ""} {
    figure skew_block_ps [format %.2f $worst_spread]
    figure skew_block_instance $worst_block
    figure skew_block_pins $worst_pins
  }
}

finish $title
