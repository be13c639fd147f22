# Layout picture from DEF

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Remove fill, decap and tap cells, which would cover the placement
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Removed $removed fill, decap and tap cells"

# Show cells and macros without supply and signal wires
set options {}
foreach option {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Misc/Instances/Names"} {
  lappend options -display_option [list $option false]
}

# Frame the die with a small margin, or the window given in microns
set die [$block getDieArea]
set margin [expr {0.05 * [$die dx] / $dbu}]
set left [expr {[$die xMin] / $dbu - $margin}]
set bottom [expr {[$die yMin] / $dbu - $margin}]
set right [expr {[$die xMax] / $dbu + $margin}]
set top [expr {[$die yMax] / $dbu + $margin}]
set width [expr {[$die dx] / $dbu}]
if {[info exists ::env(PICTURE_AREA)]} {
  lassign $::env(PICTURE_AREA) left bottom right top
  set width [expr {$right - $left}]
}
set pixels 1600
if {[info exists ::env(PICTURE_PIXELS)]} {
  set pixels $::env(PICTURE_PIXELS)
}
set resolution [expr {$width / double($pixels)}]

# Find the top by its lanes
set top_level 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cib_lane"} {
    set top_level 1
    break
  }
}

set highlights {}
set labels {}
if {$top_level} {
  source [file join [file dirname [info script]] picture_units.tcl]

  # Hide the routing and cut layers, so that the highlight colors stand out
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend options -display_option [list "Layers/[$layer getName]" false]
    }
  }

  # Sum cells and area by unit. The GUI gives each highlight group a fixed color, and the lanes
  # show it blended with their own fill.
  set keys {
    u_order_queue "order queue" 1 #ffff00
    u_read_engine "read engine" 4 #ff0000
    u_crossbar "crossbar" 2 #00ffff
    u_egress_fifo "egress FIFO" 3 #ff00ff
    u_control "control" 0 #00ff00
    lane "lanes" 7 #6b69c1
    other "other" "" #a0a0a0
    spare "spare cells" 12 #ffc0cb
    spare_in_use "spare cells in use" 8 #ffa500
  }
  set neutral {clock port scan none}
  foreach kind [concat $units lane other spare spare_in_use $neutral] {
    set cells($kind) 0
    set area($kind) 0.0
  }
  foreach inst [$block getInsts] {
    set kind $cell_unit([$inst getId])
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set kinds [list $kind]
    if {$kind in $neutral} {
      lappend kinds other
    }
    if {$kind eq "spare_in_use"} {
      lappend kinds spare
    }
    foreach kind $kinds {
      incr cells($kind)
      set area($kind) [expr {$area($kind) + $cell_area}]
    }
  }
  set own_area 0.0
  foreach kind [concat $units other spare] {
    set own_area [expr {$own_area + $area($kind)}]
  }
  foreach kind [concat $units other spare spare_in_use $neutral] {
    set area_share($kind) [format "%.1f %%" [expr {100.0 * $area($kind) / $own_area}]]
  }
  set area_share(lane) ""

  # Report the units, then the parts of the rest and the spare cells
  puts [format "%-16s %8s %12s %7s" unit cells "area (um2)" share]
  foreach kind [concat $units other $neutral spare spare_in_use lane] {
    puts [format "%-16s %8d %12.1f %7s" $kind $cells($kind) $area($kind) $area_share($kind)]
  }

  # Write the key in a strip right of the layout, in columns of the font size
  proc key_label {column y anchor color text} {
    global labels key_left size resolution
    lappend labels [list -position [list [expr {$key_left + $column * $size * $resolution}] $y] \
      -anchor $anchor -color $color -size $size $text]
  }
  set size [expr {max(12, round($pixels / 70.0))}]
  set line [expr {1.9 * $size * $resolution}]
  set key_left [expr {$right + $size * $resolution}]
  set y [expr {$top - 2 * $line}]
  key_label 17.5 $y "right center" #c0c0c0 cells
  key_label 23.5 $y "right center" #c0c0c0 area
  foreach {kind text group color} $keys {
    if {[string match spare* $kind] && $cells($kind) == 0} {
      continue
    }
    set y [expr {$y - $line}]
    key_label 0 $y "left center" $color "\u25a0"
    key_label 1.5 $y "left center" #ffffff $text
    key_label 17.5 $y "right center" #ffffff [regsub -all {\d(?=(\d{3})+$)} $cells($kind) {&,}]
    key_label 23.5 $y "right center" #ffffff $area_share($kind)
  }

  # Clear the strip of cells where a window leaves die to its right
  if {[info exists ::env(PICTURE_AREA)]} {
    foreach inst [$block getInsts] {
      if {[[$inst getBBox] xMin] >= $right * $dbu} {
        odb::dbInst_destroy $inst
      }
    }
  }
  set right [expr {$right + 26.5 * $size * $resolution}]

  # Highlight the cells of each unit, the lanes and the spare cells
  foreach {kind text group color} $keys {
    if {$group ne ""} {
      set group_of($kind) $group
    }
    set color_of($kind) $color
  }
  foreach inst [$block getInsts] {
    set kind $cell_unit([$inst getId])
    if {[info exists group_of($kind)]} {
      lappend highlights [$inst getName] $group_of($kind)
    }
  }

  # Outline each spare cluster, whose cells share a name up to their function and number
  foreach inst [$block getInsts] {
    if {![string match spare* $cell_unit([$inst getId])]
        || ![regexp {^spare_(.+)_(tie|flop|[a-z0-9]+_[0-9]+)$} [$inst getName] -> cluster]} {
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[info exists cluster_box($cluster)]} {
      lassign $cluster_box($cluster) x0 y0 x1 y1
      set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    set cluster_box($cluster) $corners
  }

  # Box each spare cluster that would be only a few pixels wide
  foreach cluster [lsort [array names cluster_box]] {
    lassign $cluster_box($cluster) x0 y0 x1 y1
    set extent [expr {max($x1 - $x0, $y1 - $y0) / $dbu / $resolution}]
    if {$extent < 40} {
      lappend labels [list -position [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -anchor center -color $color_of(spare) -size [expr {round($extent) + 14}] "\u25a1"]
    }
  }

  # Dot every spare cell, those in use last so that they show over the free ones
  foreach kind {spare spare_in_use} {
    foreach inst [$block getInsts] {
      if {$cell_unit([$inst getId]) eq $kind} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend labels [list -position [list $x $y] -anchor center -color $color_of($kind) -size 6 "\u25a0"]
      }
    }
  }
}

# Draw inside the GUI, which alone holds highlights and labels
gui::show {
  foreach {name group} $highlights {
    gui::highlight_inst $name $group
  }
  foreach label $labels {
    add_label {*}$label
  }
  save_image {*}$options -area [list $left $bottom $right $top] -resolution $resolution $::env(PICTURE_PNG)
} false
puts "Wrote $::env(PICTURE_PNG)"
