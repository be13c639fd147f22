# Clock tree preparation

# Price clock wires as M5, where the tree is routed, not at the platform's average
set_wire_rc -clock -layer M5

# Take the macro clock gates off the clock before the tree is built. The tree builder
# would put the macros on a tree of their own, clocked far from the registers.
set block [ord::get_db_block]
set ::macro_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set drives_macro 0
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {!$drives_macro} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  lappend ::macro_gates [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect

  # Size the gate for the macro's 25 fF clock pin, which a one-times gate drives with a 390 ps edge
  $inst swapMaster [[ord::get_db] findMaster $::env(MACRO_GATE_CELL)]
}
utl::info FLW 951 "Took [llength $::macro_gates] macro clock gates off the clock for the tree."
