# Layout targets: SLVT share and top routing layer

set faults 0
proc fault {message} {
  puts "FAULT: $message"
  incr ::faults
}

set db_file $::env(TARGET_DB)
if {![file readable $db_file]} {
  puts "LAYOUT TARGETS FAIL: cannot read $db_file"
  exit 2
}
if {[file extension $db_file] eq ".def"} {
  foreach lef $::env(TARGET_LEFS) {
    read_lef $lef
  }
  read_def $db_file
} else {
  read_db $db_file
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set level [$block getName]
puts "Layout targets of $level from $db_file"

# Count the SLVT share of the standard cells, leaving out taps, fill and macros
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set cells 0
set slvt 0
set lvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  } elseif {[string match *_ASAP7_75t_L [$master getName]]} {
    incr lvt
  }
}
if {$cells == 0} {
  fault "no standard cells in $level"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  set limit [expr {100.0 * $::env(TARGET_SLVT_SHARE)}]
  puts [format "SLVT: %d of %d cells, %.1f%% (at most %.1f%%)" $slvt $cells $share $limit]
  puts [format "LVT: %d of %d cells, %.1f%%; RVT and others: %d" $lvt $cells [expr {100.0 * $lvt / $cells}] \
    [expr {$cells - $lvt - $slvt}]]
  if {$share > $limit} {
    fault [format "SLVT share %.1f%% is over %.1f%%" $share $limit]
  }
}

# Find the highest routing layer of the signal wires, special wires and pins
set top_layer [$tech findLayer $::env(TARGET_TOP_LAYER)]
if {$top_layer eq "NULL"} {
  puts "LAYOUT TARGETS FAIL: no layer $::env(TARGET_TOP_LAYER)"
  exit 2
}
set top_level [$top_layer getRoutingLevel]
set above [dict create]
proc note_layer {layer owner} {
  if {$layer ne "NULL" && [$layer getRoutingLevel] > $::top_level} {
    dict lappend ::above [$layer getName] $owner
  }
}

set decoder [odb::dbWireDecoder]
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $decoder begin $wire
    while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      note_layer [$decoder getLayer] [$net getName]
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        continue
      }
      note_layer [$box getTechLayer] [$net getName]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      note_layer [$box getTechLayer] "pin [$bterm getName]"
    }
  }
}
puts "Scanned $routed routed nets and [llength [$block getBTerms]] pins against $::env(TARGET_TOP_LAYER)"
if {$routed == 0} {
  puts "Note: $level has no routed wires yet, so only special wires and pins were scanned"
}
dict for {layer owners} $above {
  set owners [lsort -unique $owners]
  fault "[llength $owners] nets or pins use $layer, above $::env(TARGET_TOP_LAYER), such as [lindex $owners 0]"
}

if {$faults} {
  puts "LAYOUT TARGETS FAIL: $level, $faults faults"
  exit 1
}
puts "LAYOUT TARGETS PASS: $level"
