source [file join [file dirname [info script]] .. flat_timing session.tcl]

set corner $::env(SKEW_CORNER)
set title "SLICE SKEW $corner"
set figures_file $::env(SKEW_FIGURES)
file delete $figures_file

read_liberty_list $::env(SKEW_LIBERTY_LIST)
set netlist $::env(SKEW_NETLIST)
readable $netlist
step "read_verilog $netlist" { read_verilog $netlist }
step "link_design $::env(SKEW_MODULE)" { link_design -no_black_boxes $::env(SKEW_MODULE) }
if {[llength $failures]} { finish $title }

if {$::env(SKEW_PARASITICS) eq "none"} {
  puts "note: no parasitics read, so the clock wires count by pin load only"
  figure parasitics none
} else {
  set spef $::env(SKEW_SPEF)
  readable $spef
  step "read_spef $spef" { read_spef $spef }
  check_annotation
  figure parasitics spef
}

# the slice's own functional constraints, with the clock tree built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set sdc $::env(SKEW_SDC)
readable $sdc
step "source $sdc" { source $sdc }
if {[llength $failures]} { finish $title }

report_worst_slack -max
if {[catch {register_latencies clk} latencies]} {
  fail "clock skew: $latencies"
} else {
  lassign [latency_spread $latencies] spread earliest latest
  figure registers [dict size $latencies]
  figure skew_ps [format %.2f $spread]
  figure skew_pins "$earliest $latest"
}
finish $title
