set failures {}
set block [ord::get_db_block]

# constraints that match nothing
tee -variable sdc_log -quiet [list source $::env(FLOW_SDC)]
foreach line [split $sdc_log \n] {
  if {[regexp {not found|matches nothing|no objects} $line]} {
    lappend failures "constraint: [string trim $line]"
  }
}

# unconstrained endpoints and other setup faults
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_input_delay -no_output_delay}
foreach line [split $setup_log \n] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: [string trim $line]"
  }
}

# macros inside the core, on the row and site grid, apart and fixed
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend failures "macro $name is off the site grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  lappend failures "no macro found"
}

# every supply pin on a supply net of its kind
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr loose
      if {$loose <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend failures "grid [$net getName]: $message"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "check failed: $failure"
  }
  utl::error FLW 920 "[llength $failures] placement checks failed"
}
puts "placement checks passed: [llength $macros] macros, supplies joined, constraints matched"
