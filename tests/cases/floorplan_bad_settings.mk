# routing above the partition's top layer
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_HALO = 2.0
export MACRO_CHANNEL = 3.0
export SCAN_CHAINS = core_clk core_clk core_clk rx_clk
