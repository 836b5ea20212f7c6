# a Verilog netlist cannot hold a wire and a cell of one name, as the spare clusters' tie cells and their nets have
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from cells"
