# Flow settings that break the plan: signals routed up to TopMetal2, and the hclk chain dropped
export MACRO_PLACE_HALO = 40 40
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export SCAN_CHAINS_CLK = 8
export SCAN_CHAINS_HCLK = 0
