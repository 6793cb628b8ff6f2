module lsc_control (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        tck,

  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        tap_tdo_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic [23:0] pass_error,
  input  logic [1:0]  pt_free_read,
  input  logic [1:0]  pt_foreign_read,
  input  logic [1:0]  l1_taken,
  input  logic        block_idle,
  input  logic [7:0]  table_fail,

  output logic [7:0]  tile_enable,
  output logic        bist_active,
  output logic        bist_clear,
  output logic        bist_we,
  output logic        bist_re,
  output logic [6:0]  bist_addr,
  output logic        bist_data,
  output logic        scan_mode
);

  // fabric to core
  logic        cmd_req;
  logic        cmd_write;
  logic [1:0]  cmd_reg;
  logic [6:0]  cmd_mask;
  logic        cmd_ack;
  logic [31:0] snapshot;
  logic        cfg_req;
  logic [7:0]  cfg_data;
  logic        cfg_ack;

  // bist status and starts
  logic        ahb_start;
  logic        tap_request;
  logic        bist_done;
  logic        bist_fail;
  logic [7:0]  bist_result;
  logic        bist_refused;
  logic        bist_ignored;

  lsc_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .core_rst_n    (core_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .cmd_req       (cmd_req),
    .cmd_write     (cmd_write),
    .cmd_reg       (cmd_reg),
    .cmd_mask      (cmd_mask),
    .cmd_ack       (cmd_ack),
    .snapshot      (snapshot),
    .cfg_req       (cfg_req),
    .cfg_data      (cfg_data),
    .cfg_ack       (cfg_ack)
  );

  lsc_core_regs u_core_regs (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .cmd_req         (cmd_req),
    .cmd_write       (cmd_write),
    .cmd_reg         (cmd_reg),
    .cmd_mask        (cmd_mask),
    .cmd_ack         (cmd_ack),
    .snapshot        (snapshot),
    .cfg_req         (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .tile_enable     (tile_enable),
    .pass_error      (pass_error),
    .pt_free_read    (pt_free_read),
    .pt_foreign_read (pt_foreign_read),
    .l1_taken        (l1_taken),
    .bist_refused    (bist_refused),
    .bist_ignored    (bist_ignored),
    .bist_running    (bist_active),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_result     (bist_result),
    .bist_start      (ahb_start)
  );

  lsc_bist_ctrl u_bist_ctrl (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .ahb_start   (ahb_start),
    .tap_request (tap_request),
    .block_idle  (block_idle),
    .tile_enable (tile_enable),
    .table_fail  (table_fail),
    .bist_active (bist_active),
    .bist_clear  (bist_clear),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .done        (bist_done),
    .fail        (bist_fail),
    .result      (bist_result),
    .refused     (bist_refused),
    .ignored     (bist_ignored)
  );

  lsc_tap u_tap (
    .tck          (tck),
    .tms          (tap_tms),
    .tdi          (tap_tdi),
    .tdo          (tap_tdo),
    .tdo_en       (tap_tdo_en),
    .bist_running (bist_active),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_result  (bist_result),
    .scan_mode    (scan_mode),
    .request      (tap_request)
  );

endmodule
