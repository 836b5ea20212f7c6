# clock arrivals from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# register files a little ahead of the flops, so that their 50 ps input hold needs few buffers
# each one climbs from its nearest leaf buffer's input toward the root until its clock pins arrive early enough
set macro_lead 30
set block [ord::get_db_block]
if {[llength $::macro_clocks]} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[get_name $pin] ni {wclk rclk}} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  set target [expr {$total / $count - $macro_lead}]
  puts "clock tree: flops' mean arrival [format %.1f [expr {$total / $count}]] ps, register files aimed at [format %.1f $target] ps"

  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} continue
    lappend leaves $inst
  }

  set macros {}
  foreach {pin net} $::macro_clocks {
    dict lappend macros [$pin getInst] $pin
  }
  dict for {macro pins} $macros {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set nearest ""
    set best 1e30
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    if {$nearest eq ""} {
      error "clock tree: no leaf buffer near [$macro getName]"
    }

    # a small buffer of its own beside the clock pins, fed one level higher each time it arrives too late, at most two levels up
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "clkbuf_macro_[$macro getId]"]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "clknet_macro_[$macro getId]"]
    [$buffer findITerm Y] connect $output
    foreach pin $pins {
      $pin connect $output
    }
    set input [$buffer findITerm A]
    set driver $nearest
    for {set level 0} {1} {incr level} {
      set net [[$driver findITerm A] getNet]
      $input connect $net
      estimate_parasitics -placement
      set arrival [get_property [get_pins [$macro getName]/wclk] arrival_max_rise]
      set upper ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
          set upper [$iterm getInst]
        }
      }
      if {$arrival <= $target || $upper eq "" || $level == 2} break
      $input disconnect
      set driver $upper
    }
    if {[$input getNet] eq "NULL"} {
      error "clock tree: [$macro getName] left without a clock"
    }
    puts "clock tree: [$macro getName] from [$net getName], arrival [format %.1f $arrival] ps"
  }
  global_connect
}

# slices late enough to match the latest one
# the tree builder balances the slices' clock pins only coarsely against the clock gates on the macro tree, and their
# arrivals spread by about 90 ps at SS, so each early slice gets delay buffers beside its clock pin, one at a time
set slices [get_cells -quiet -filter "ref_name == eye_slice" *]
if {[llength $slices]} {
  set latest 0.0
  foreach slice $slices {
    set latest [expr {max($latest, [get_property [get_pins [get_full_name $slice]/clk] arrival_max_rise])}]
  }
  set buffers 0
  foreach slice $slices {
    set name [get_full_name $slice]
    set inst [$block findInst $name]
    lassign [[$inst findITerm clk] getAvgXY] found x y
    for {set count 0} {$count < $::env(SLICE_CLOCK_BUFFERS_MAX)} {incr count} {
      set arrival [get_property [get_pins $name/clk] arrival_max_rise]
      if {$arrival >= $latest - $::env(SLICE_CLOCK_TOLERANCE)} break
      set net [get_nets -of_objects [get_pins $name/clk]]
      insert_buffer -buffer_cell $::env(SLICE_CLOCK_BUFFER) -net [get_full_name $net] -load_pins [get_pins $name/clk] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_slice_${name}_$count -net_name clknet_slice_${name}_$count
      estimate_parasitics -placement
      incr buffers
    }
    puts "clock tree: $name clock pin at [format %.1f [get_property [get_pins $name/clk] arrival_max_rise]] ps, latest slice [format %.1f $latest] ps"
  }
  puts "clock tree: $buffers delay buffers ahead of slice clock pins"
}

# port budgets now count from the built tree, so read the constraints again before repair
source $::env(FLOW_SDC)

# inputs whose hold needs more margin than the rest, as if their data could come earlier than sign-off allows
# the stage's written constraints keep it, so the repairs after global and detailed routing hold it too
if {[info exists ::env(PORT_HOLD_MARGIN)]} {
  set ports [get_ports $::env(PORT_HOLD_PORTS)]
  set_input_delay {*}[at_mean_arrival clk] -min -$::env(PORT_HOLD_MARGIN) $ports
  puts "hold: [llength $ports] inputs repaired with $::env(PORT_HOLD_MARGIN) ps more margin"
}

# the slice's timing view reads hold at its inputs up to 16 ps better than flat timing (ctl_swp_addr[8]: +7.8 ps
# against -8.1 ps), since its one table a check does not hold the earliest path, so slice inputs get 16 ps more
set slice_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == eye_slice" *] -filter "name == clk"]
if {[llength $slice_clocks]} {
  set_clock_uncertainty -hold [expr {8 + 16}] $slice_clocks
  puts "hold: [llength $slice_clocks] slice clock pins repaired with 16 ps more margin"
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
