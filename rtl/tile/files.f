rtl/lib/lsc_clock_gate.sv
rtl/tile/lsc_tile_input.sv
rtl/tile/lsc_tile_check.sv
rtl/tile/lsc_tile_sort_layer.sv
rtl/tile/lsc_tile_payload.sv
rtl/tile/lsc_tile_gather.sv
rtl/tile/lsc_tile_mask.sv
rtl/tile/lsc_tile_merge.sv
rtl/tile/lsc_tile_hold.sv
rtl/tile/lsc_tile_queue.sv
rtl/tile/lsc_tile.sv
