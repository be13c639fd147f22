# Case layout settings

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MAX_ROUTING_LAYER = M6
export SCAN_CHAIN_PORTS = clk 0 4
export SCAN_EXCLUDE = *_sync.stage*
