export DESIGN_NAME = lsc_tile
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export SCAN_CHAINS = 4
