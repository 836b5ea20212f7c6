# writes the slice netlist with the clock pin of its first register left unconnected
lassign $argv source target
set in [open $source]
set text [read $in]
close $in
if {![regexp -indices {\.CLK\([^)]*\)} $text where]} {
  puts "no clock pin connection in $source"
  exit 1
}
puts "disconnected [string range $text {*}$where] at line [llength [split [string range $text 0 [lindex $where 0]] "\n"]]"
set text [string replace $text {*}$where ".CLK()"]
file mkdir [file dirname $target]
set out [open $target w]
puts -nonewline $out $text
close $out
