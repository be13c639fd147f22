# Netlist for the equivalence check

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Take off the ports that the reference leaves out
set dropped {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pattern $::env(NETLIST_DROP_PORTS) {
    if {[string match $pattern $name]} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
      lappend dropped $name
      break
    }
  }
}
puts "Dropped [llength $dropped] ports: $dropped"

# Leave out the tap, fill and end cells, which have no function
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
puts "Left out $physical"
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
