# Placed design checks

# Print a fault and count it
set faults 0
proc fault {message} {
  puts "FAULT: $message"
  incr ::faults
}

# Read the placed design and the slow corner
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(CHECK_MODE)
puts "Checking [$block getName] in mode $mode"

# Read the constraints, and fault every object that they name and the design lacks
set ::env(SIGNOFF_MODE) $mode
utl::redirectStringBegin
set read_failed [catch {read_sdc $::env(CHECK_SDC)} read_error]
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {$read_failed} {
  fault "constraints: $read_error"
}
set missing 0
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found} $line]} {
    fault "constraints name an object that the design lacks: [string trim $line]"
    incr missing
  }
}
puts "Constraints read, $missing objects not found"

# Check that every endpoint is timed and every register clocked
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::redirectStringEnd]
set listed 0
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> warning]} {
    fault "timing setup: [string trim $warning]"
  } elseif {[string trim $line] ne "" && $listed < 20} {
    puts "  [string trim $line]"
    incr listed
  }
}
puts "Timing setup checked"

# Hold every macro to the core, the manufacturing grid, its pin tracks and R0 or MY
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set allowed $::env(CHECK_ORIENTATIONS)
set macros {}
set pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fault "macros: the design holds none"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni $allowed} {
    fault "macro $name is placed $orient, only [join $allowed { or }] are allowed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault [format "macro %s at (%.3f, %.3f) to (%.3f, %.3f) reaches outside the core" $name \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name at ($x, $y) is off the manufacturing grid of $grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }

  # Require each signal pin on a track of its layer, across the preferred direction
  set off_track {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set tracks [$block findTrackGrid $layer]
        if {$tracks eq "NULL"} {
          fault "macro $name has pins on [$layer getName], which has no tracks"
          break
        }
        incr pins
        set pin_box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
          set grid_lines [$tracks getGridY]
        } else {
          set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
          set grid_lines [$tracks getGridX]
        }
        if {[lsearch -exact -integer -sorted $grid_lines $center] < 0} {
          lappend off_track [[$iterm getMTerm] getName]
        }
        break
      }
      break
    }
  }
  if {[llength $off_track]} {
    fault "macro $name has [llength $off_track] pins off their tracks, such as [lindex $off_track 0]"
  }
}

# Check that no two macros overlap
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fault "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}
puts "Checked [llength $macros] macros and the tracks of $pins pins"

# Check that every shape of each supply joins its grid
foreach net {VDD VSS} {
  utl::redirectStringBegin
  set grid_failed [catch {check_power_grid -net $net -floorplanning} grid_error]
  set grid_log [utl::redirectStringEnd]
  set unconnected [regexp -all -line {Unconnected} $grid_log]
  if {$grid_failed || $unconnected} {
    set first [lindex [regexp -inline -line {.*Unconnected.*} $grid_log] 0]
    fault "supply $net: $unconnected unconnected shapes or instances, $grid_error [string trim $first]"
  } else {
    puts "Supply $net connected"
  }
}

if {$faults} {
  puts "Placed design check failed in mode $mode with $faults faults"
  exit 1
}
puts "Placed design check passed in mode $mode"
