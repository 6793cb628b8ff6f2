`timescale 1ns/1ps

module lsc_fourstate_netlist_tb;

  localparam int TILES = 8;
  localparam int LANES = 8;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [TILES-1:0] lane_valid = '0;
  wire [TILES-1:0] lane_ready;
  logic [TILES*LANES-1:0] lane_active = '0;
  logic [TILES*LANES*48-1:0] lane_addr = '0;
  logic [TILES*LANES*3-1:0] lane_size = '0;
  logic [TILES*LANES*8-1:0] lane_wtag = '0;
  wire [1:0] l1_req_valid;
  logic [1:0] l1_req_ready = 2'b11;
  wire [81:0] l1_req_tag;
  wire [7:0] l1_req_sector;
  wire [255:0] l1_req_bytes;
  wire [19:0] l1_req_id;
  wire [15:0] l1_req_wtag;
  logic [1:0] pt_rd_valid = '0;
  wire [1:0] pt_rd_ready;
  logic [19:0] pt_rd_id = '0;
  wire [1:0] pt_rd_data_valid;
  wire [127:0] pt_rd_data;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  wire tap_tdo;
  wire tap_tdo_en;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;
  int unknowns = 0;
  int tap_start = -1;
  string tap_reset;

  localparam logic [3:0] BIST = 4'b0010;

  cuphea_lsc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .tck              (tck),
    .lane_valid       (lane_valid),
    .lane_ready       (lane_ready),
    .lane_active      (lane_active),
    .lane_addr        (lane_addr),
    .lane_size        (lane_size),
    .lane_wtag        (lane_wtag),
    .l1_req_valid     (l1_req_valid),
    .l1_req_ready     (l1_req_ready),
    .l1_req_tag       (l1_req_tag),
    .l1_req_sector    (l1_req_sector),
    .l1_req_bytes     (l1_req_bytes),
    .l1_req_id        (l1_req_id),
    .l1_req_wtag      (l1_req_wtag),
    .pt_rd_valid      (pt_rd_valid),
    .pt_rd_ready      (pt_rd_ready),
    .pt_rd_id         (pt_rd_id),
    .pt_rd_data_valid (pt_rd_data_valid),
    .pt_rd_data       (pt_rd_data),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .tap_tms          (tap_tms),
    .tap_tdi          (tap_tdi),
    .tap_tdo          (tap_tdo),
    .tap_tdo_en       (tap_tdo_en),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  always #0.4715 clk = ~clk;
  always #1.0 hclk = ~hclk;

  task automatic expect_known(string name, logic [7:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++)
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        unknowns++;
        $display("FOURSTATE X %0s[%0d] is %b at %0.3f ns", name, bit_index, value[bit_index], $realtime);
      end
  endtask

  task automatic tck_pulse();
    #10 tck = 1'b1;
    #10 tck = 1'b0;
  endtask

  task automatic check_outputs(string when);
    $display("FOURSTATE check %0s: lane_ready %b l1_req_valid %b pt_rd_ready %b pt_rd_data_valid %b hreadyout %b hresp %b tdo_en %b",
             when, lane_ready, l1_req_valid, pt_rd_ready, pt_rd_data_valid, ahb_hreadyout, ahb_hresp, tap_tdo_en);
    expect_known("lane_ready", lane_ready, TILES);
    expect_known("l1_req_valid", {6'd0, l1_req_valid}, 2);
    expect_known("pt_rd_ready", {6'd0, pt_rd_ready}, 2);
    expect_known("pt_rd_data_valid", {6'd0, pt_rd_data_valid}, 2);
    expect_known("ahb_hreadyout", {7'd0, ahb_hreadyout}, 1);
    expect_known("ahb_hresp", {7'd0, ahb_hresp}, 1);
    expect_known("tap_tdo_en", {7'd0, tap_tdo_en}, 1);
  endtask

  // In four-state gates the TAP controller never leaves X, because with
  // tap_tms high every bit of its next state still depends on its present
  // state. With +tap_state=N the bench therefore loads the four state flops
  // with N through their D pins on one TCK pulse ahead of the TAP reset, and
  // the runs cover all 16 values. The pulse holds the D pins through both
  // edges, since some TAP registers are clocked on the falling edge. Every
  // other flop starts unknown. The module tap_load, written from the
  // netlist's flop names, does the forcing.
  lsc_fourstate_tap_load tap_load ();

  task automatic load_tap(bit settings);
    tap_load.hold_state(4'(tap_start));
    if (settings)
      tap_load.hold_settings(BIST, 1'b0, 1'b0);
    #10 tck = 1'b1;
    #10 tck = 1'b0;
    #1;
    tap_load.release_state();
    if (settings)
      tap_load.release_settings();
    if (tap_load.misloaded() != 0)
      $fatal(1, "FOURSTATE %0d TAP flops did not take the loaded value", tap_load.misloaded());
  endtask

  task automatic release_resets();
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("tap_reset=%s", tap_reset))
      tap_reset = "before";
    if (tap_reset != "before" && tap_reset != "after")
      $fatal(1, "FOURSTATE +tap_reset=%0s is neither before nor after", tap_reset);
    void'($value$plusargs("tap_state=%d", tap_start));

    if (tap_reset == "before") begin
      // The TAP is reset while rst_n is low. A BIST request that is still
      // unknown when the core reset ends makes the BIST start unknown in gates.
      if (tap_start >= 0) begin
        $display("FOURSTATE TAP state flops loaded with %0d, TAP reset before rst_n", tap_start);
        load_tap(1'b0);
      end else begin
        $display("FOURSTATE TAP flops left unknown, TAP reset before rst_n");
      end
      repeat (5) tck_pulse();
      #10;
      release_resets();
      repeat (60) @(negedge clk);
      check_outputs("after the TAP, rst_n and hresetn");
    end else begin
      // The core and fabric resets end with TCK idle, and the TAP is reset
      // 100 core cycles later. The TAP starts as after a power-up under
      // BIST: the instruction is loaded with BIST and request and scan_mode
      // with 0, so that the core reset ends on a known request and an
      // Update-DR would load request. The shift register stays unknown, so
      // that a TAP reset which passes such an Update-DR shows as an unknown
      // request and BIST start. Flops that hold an Update-DR until tap_tms
      // is low stay unknown too, since tap_tms stays high.
      if (tap_start >= 0) begin
        $display("FOURSTATE TAP state flops loaded with %0d, instruction BIST, request 0, scan_mode 0, TAP reset after rst_n",
                 tap_start);
        load_tap(1'b1);
      end else begin
        $display("FOURSTATE TAP flops left unknown, TAP reset after rst_n");
      end
      #100;
      release_resets();
      repeat (100) @(negedge clk);
      check_outputs("after rst_n and hresetn, TAP not reset");
      repeat (5) tck_pulse();
      repeat (60) @(negedge clk);
      check_outputs("after the TAP reset");
    end

    if (unknowns != 0) begin
      $display("FOURSTATE FAIL: %0d unknown control outputs", unknowns);
      $error("unknown control outputs after reset");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
