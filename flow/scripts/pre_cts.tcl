# register file clock pins off the tree
# the tree builder would put the register files on a macro tree of their own, clocked well before the flops,
# so their pins wait here and join the register tree one level above the leaves once it is built
set block [ord::get_db_block]
set ::macro_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
  foreach name {wclk rclk} {
    set pin [$inst findITerm $name]
    lappend ::macro_clocks $pin [$pin getNet]
    $pin disconnect
  }
}
puts "clock tree: [expr {[llength $::macro_clocks] / 2}] register file clock pins held off the tree"
