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

# A path that ends a few nanometres beyond its last point, in line with it and with no extension, loses that end in
# the GDS writer, and sign-off then finds it missing from the GDS. The routed repair's scratch route leaves a few such
# ends, so the point before each is taken out, which leaves one straight segment of the same metal.
set stub_max 5
set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]
set removed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }

  # decode the wire into steps
  set steps {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set step [list $opcode]
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        lappend step [$decoder getLayer] [$decoder getWireType]
      } $odb::dbWireDecoder_JUNCTION {
        lappend step [$decoder getJunctionValue] [$decoder getWireType]
      } $odb::dbWireDecoder_SHORT {
        lappend step [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]
      } $odb::dbWireDecoder_VWIRE {
        lappend step [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]
      } $odb::dbWireDecoder_POINT {
        lappend step [$decoder getJunctionId] [$decoder getPoint]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend step [$decoder getJunctionId] [$decoder getPoint_ext]
      } $odb::dbWireDecoder_VIA {
        lappend step [$decoder getJunctionId] [$decoder getVia]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend step [$decoder getJunctionId] [$decoder getTechVia]
      } $odb::dbWireDecoder_RULE {
        lappend step [$decoder getRule]
      } $odb::dbWireDecoder_ITERM {
        lappend step [$decoder getITerm]
      } $odb::dbWireDecoder_BTERM {
        lappend step [$decoder getBTerm]
      } default {
        set steps {}
        break
      }
    lappend steps $step
  }

  # an end point with no extension, within stub_max of the plain point before it and in line with the one before that
  set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set vias [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  set annotations [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM]
  set used {}
  foreach step $steps {
    if {[lindex $step 0] in [lrange $starts 1 end]} {
      lappend used [lindex $step 1]
    }
  }
  set skip {}
  set count [llength $steps]
  for {set i 0} {$i < $count} {incr i} {
    set step [lindex $steps $i]
    if {[lindex $step 0] != $odb::dbWireDecoder_POINT_EXT || [lindex $step 2 2] != 0} {
      continue
    }
    set next $i
    while {[incr next] < $count && [lindex $steps $next 0] in $annotations} {}
    if {$next < $count && [lindex $steps $next 0] ni $starts} {
      continue
    }
    set before $i
    while {[incr before -1] >= 0 && [lindex $steps $before 0] in $annotations} {}
    if {$before < 0 || [lindex $steps $before 0] != $odb::dbWireDecoder_POINT || [lindex $steps $before 1] in $used} {
      continue
    }
    set first $before
    while {[incr first -1] >= 0 && [lindex $steps $first 0] ni $points} {
      if {[lindex $steps $first 0] in $starts} {
        set first -1
        break
      }
    }
    if {$first < 0} {
      continue
    }
    lassign [lindex $steps $i 2] x y
    lassign [lindex $steps $before 2] bx by
    lassign [lindex $steps $first 2] fx fy
    set in_line [expr {($x == $bx && $bx == $fx) || ($y == $by && $by == $fy)}]
    if {$in_line && abs($x - $bx) + abs($y - $by) < $stub_max} {
      lappend skip $before
    }
  }
  if {![llength $skip]} {
    continue
  }

  # encode the wire again without those points, with each branch starting on its junction's new id
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  array unset junctions
  array unset places
  set start {}
  for {set i 0} {$i < $count} {incr i} {
    set step [lindex $steps $i]
    set opcode [lindex $step 0]
    if {$i in $skip} {
      incr removed
      continue
    }
    if {$opcode == $odb::dbWireDecoder_RULE} {
      continue
    }
    if {$opcode in $starts} {
      set rule {}
      if {[lindex $steps [expr {$i + 1}] 0] == $odb::dbWireDecoder_RULE} {
        set rule [list [lindex $steps [expr {$i + 1}] 1]]
      }
      if {$opcode == $odb::dbWireDecoder_PATH} {
        $encoder newPath [lindex $step 1] [lindex $step 2] {*}$rule
        continue
      }
      set start [list $opcode $junctions([lindex $step 1]) [lrange $step 2 end] $rule]
      continue
    }
    if {$start ne ""} {
      # the decoder repeats a branch's junction as its first point, which the encoder takes from the junction
      lassign $start kind junction fields rule
      set start {}
      set here $places($junction)
      set point [lindex $step 2]
      if {$kind == $odb::dbWireDecoder_JUNCTION && $opcode == $odb::dbWireDecoder_POINT_EXT} {
        $encoder newPathExt $junction [lindex $point 2] {*}$fields {*}$rule
      } elseif {$kind == $odb::dbWireDecoder_JUNCTION} {
        $encoder newPath $junction {*}$fields {*}$rule
      } elseif {$kind == $odb::dbWireDecoder_SHORT} {
        $encoder newPathShort $junction {*}$fields {*}$rule
      } else {
        $encoder newPathVirtualWire $junction {*}$fields {*}$rule
      }
      if {$opcode in $points && [lrange $point 0 1] eq $places($junction)} {
        set junctions([lindex $step 1]) $junction
        continue
      }
    }
    switch -- $opcode \
      $odb::dbWireDecoder_POINT {
        set id [$encoder addPoint {*}[lindex $step 2]]
        set junctions([lindex $step 1]) $id
        set here [lrange [lindex $step 2] 0 1]
        set places($id) $here
      } $odb::dbWireDecoder_POINT_EXT {
        set id [$encoder addPoint {*}[lindex $step 2]]
        set junctions([lindex $step 1]) $id
        set here [lrange [lindex $step 2] 0 1]
        set places($id) $here
      } $odb::dbWireDecoder_VIA {
        set id [$encoder addVia [lindex $step 2]]
        set junctions([lindex $step 1]) $id
        set places($id) $here
      } $odb::dbWireDecoder_TECH_VIA {
        set id [$encoder addTechVia [lindex $step 2]]
        set junctions([lindex $step 1]) $id
        set places($id) $here
      } $odb::dbWireDecoder_ITERM {
        $encoder addITerm [lindex $step 1]
      } $odb::dbWireDecoder_BTERM {
        $encoder addBTerm [lindex $step 1]
      }
  }
  $encoder end
}
puts "final: $removed points before a short wire end taken out"
