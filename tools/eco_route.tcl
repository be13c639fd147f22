# Routing of an ECO on a routed design

# Open a session of edits that the router follows
proc eco_route_open {} {
  follow_edits
}

# Place and route what the edits changed, mend the markers left, and return the count of violations
proc eco_route_finish {drc_report} {
  set result [follow_edits -detailed -route_args [list -output_drc $drc_report]]
  puts "Router after the edits: $result"
  set left [finish_route -verbose]
  puts "Router markers left after mending: $left"
  return $left
}

# Repair setup and hold on extracted wires where the edits cost slack, and route the changes
proc eco_repair {setup_margin hold_margin rcx_rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rcx_rules]
  set left [finish_route -verbose]
  puts "Router markers left after repair: $left"
  return $left
}

# Ask the router to keep the given nets on a range of layers
proc eco_route_layers {nets layers} {
  if {[llength $nets] > 0} {
    set_net_routing -layers $layers [get_nets [lmap net $nets {$net getName}]]
  }
}
