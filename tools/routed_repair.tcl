# Repair on routed wires

# Repair setup, hold and limits on extracted wires, route the changes and extract
# again. Rounds that lose are undone by the router itself.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
