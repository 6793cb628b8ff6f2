rtl/lib/lsc_sync.sv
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
rtl/top/lsc_req_tx.sv
rtl/top/lsc_req_rx.sv
rtl/top/lsc_ahb_regs.sv
rtl/top/lsc_req_counter.sv
rtl/top/lsc_core_regs.sv
rtl/top/lsc_bist_ctrl.sv
rtl/top/lsc_tap.sv
rtl/top/lsc_control.sv
rtl/top/lsc_ptab.sv
rtl/top/lsc_sm_port.sv
rtl/top/cuphea_lsc.sv
