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
  logic [3:0] tap_load;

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

  // In four-state gates the TAP controller never leaves X, because with
  // tap_tms high every bit of its next state still depends on its present
  // state. With +tap_state=N the bench therefore loads the four state flops
  // with N through their D pins on one TCK edge ahead of the TAP reset, and
  // the runs cover all 16 values. Every other flop starts unknown.
  task automatic load_tap_state();
    tap_load = 4'(tap_start);
    force dut.\u_control.u_tap.state[0]$_DFF_P_ .D = tap_load[0];
    force dut.\u_control.u_tap.state[1]$_DFF_P_ .D = tap_load[1];
    force dut.\u_control.u_tap.state[2]$_DFF_P_ .D = tap_load[2];
    force dut.\u_control.u_tap.state[3]$_DFF_P_ .D = tap_load[3];
    #10 tck = 1'b1;
    #1;
    release dut.\u_control.u_tap.state[0]$_DFF_P_ .D;
    release dut.\u_control.u_tap.state[1]$_DFF_P_ .D;
    release dut.\u_control.u_tap.state[2]$_DFF_P_ .D;
    release dut.\u_control.u_tap.state[3]$_DFF_P_ .D;
    #9 tck = 1'b0;
  endtask

  initial begin
    // The TAP is reset while rst_n is low. A BIST request that is still
    // unknown when the core reset ends makes the BIST start unknown in gates.
    if ($value$plusargs("tap_state=%d", tap_start)) begin
      $display("FOURSTATE TAP state flops loaded with %0d", tap_start);
      load_tap_state();
    end else begin
      $display("FOURSTATE TAP state flops left unknown");
    end
    repeat (5) tck_pulse();
    #10;

    // core reset, then the fabric's
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (60) @(negedge clk);

    $display("FOURSTATE check after the TAP, rst_n and hresetn: lane_ready %b l1_req_valid %b pt_rd_ready %b pt_rd_data_valid %b hreadyout %b hresp %b tdo_en %b",
             lane_ready, l1_req_valid, pt_rd_ready, pt_rd_data_valid, ahb_hreadyout, ahb_hresp, tap_tdo_en);
    expect_known("lane_ready", lane_ready, TILES);
    expect_known("l1_req_valid", {6'd0, l1_req_valid}, 2);
    expect_known("pt_rd_ready", {6'd0, pt_rd_ready}, 2);
    expect_known("pt_rd_data_valid", {6'd0, pt_rd_data_valid}, 2);
    expect_known("ahb_hreadyout", {7'd0, ahb_hreadyout}, 1);
    expect_known("ahb_hresp", {7'd0, ahb_hresp}, 1);
    expect_known("tap_tdo_en", {7'd0, tap_tdo_en}, 1);

    if (unknowns != 0) begin
      $display("FOURSTATE FAIL: %0d unknown control outputs", unknowns);
      $error("unknown control outputs after reset");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
