module cuphea_lsc #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   tck,

  // lanes
  input  logic [7:0]             lane_valid,
  output logic [7:0]             lane_ready,
  input  logic [8*LANES-1:0]     lane_active,
  input  logic [8*LANES*48-1:0]  lane_addr,
  input  logic [8*LANES*3-1:0]   lane_size,
  input  logic [8*LANES*8-1:0]   lane_wtag,

  // l1 requests
  output logic [1:0]             l1_req_valid,
  input  logic [1:0]             l1_req_ready,
  output logic [81:0]            l1_req_tag,
  output logic [7:0]             l1_req_sector,
  output logic [255:0]           l1_req_bytes,
  output logic [19:0]            l1_req_id,
  output logic [15:0]            l1_req_wtag,

  // pending-table reads
  input  logic [1:0]             pt_rd_valid,
  output logic [1:0]             pt_rd_ready,
  input  logic [19:0]            pt_rd_id,
  output logic [1:0]             pt_rd_data_valid,
  output logic [127:0]           pt_rd_data,

  // ahb-lite
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  // tap
  input  logic                   tap_tms,
  input  logic                   tap_tdi,
  output logic                   tap_tdo,
  output logic                   tap_tdo_en,

  // scan
  input  logic                   scan_en,
  // the top's own chains 32 to 35 are stitched after placement, with the
  // same gating as the tiles' chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]            scan_out
);

  logic              scan_mode;
  logic              scan_shift;
  logic              core_rst_n;
  logic [1:0]        reset_stage;
  logic [1:0]        port_rst_n;
  logic [7:0]        tile_rst_n;

  logic [31:0]       tile_scan_in;
  logic [31:0]       tile_scan_out;

  logic [7:0]        tile_enable;
  logic [7:0]        enable_stage;
  logic [7:0]        pass_enable;
  logic [7:0]        tile_lane_valid;
  logic [7:0]        tile_lane_ready;
  logic [7:0]        tile_busy;
  logic [23:0]       pass_error;
  logic [23:0]       error_stage;
  logic [7:0]        tile_req_valid;
  logic [7:0]        tile_req_ready;
  logic [8*41-1:0]   tile_req_tag;
  logic [8*4-1:0]    tile_req_sector;
  logic [8*128-1:0]  tile_req_bytes;
  logic [8*8-1:0]    tile_req_wtag;
  logic [8*64-1:0]   tile_req_lanes;

  logic [8*7-1:0]    table_write_entry;
  logic [7:0]        table_read_valid;
  logic [2*7-1:0]    table_read_entry;
  logic [8*64-1:0]   table_read_data;
  logic [7:0]        table_fail;
  logic [7:0]        fail_stage;

  logic              bist_active;
  logic              bist_clear;
  logic              bist_we;
  logic              bist_re;
  logic [6:0]        bist_addr;
  logic              bist_data;
  logic [3:0]        stage_active;
  logic [3:0]        stage_clear;
  logic [3:0]        stage_we;
  logic [3:0]        stage_re;
  logic [3:0][6:0]   stage_addr;
  logic [3:0]        stage_data;

  logic [1:0]        l1_taken;
  logic [1:0]        pt_free_read;
  logic [1:0]        pt_foreign_read;
  logic [1:0]        taken_stage;
  logic [1:0]        free_read_stage;
  logic [1:0]        foreign_read_stage;
  logic [1:0]        port_idle;
  logic              block_idle;

  // qualified scan enable
  // the tiles take it as their scan enable too, so that scan_en alone never
  // opens a clock gate or switches a scan flop
  assign scan_shift = scan_en & scan_mode;

  // core reset
  // two synchronizer flops, then one copy per sm and one per tile and port,
  // so that each final flop sits beside what it resets
  lsc_sync u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_rst_n)
  );

  always_ff @(posedge clk) begin
    reset_stage <= {2{core_rst_n}};
    port_rst_n  <= reset_stage;
    tile_rst_n  <= {{4{reset_stage[1]}}, {4{reset_stage[0]}}};
  end

  // bist commands along the strip, one stage for every two tiles
  // the valid bits take the reset copy beside their tiles, so that no
  // unknown select reaches a table's multiplexers after power-up
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!tile_rst_n[2*k]) begin
        stage_active[k] <= 1'b0;
        stage_clear[k]  <= 1'b0;
        stage_we[k]     <= 1'b0;
        stage_re[k]     <= 1'b0;
      end else if (k == 0) begin
        stage_active[k] <= bist_active;
        stage_clear[k]  <= bist_clear;
        stage_we[k]     <= bist_we;
        stage_re[k]     <= bist_re;
      end else begin
        stage_active[k] <= stage_active[k-1];
        stage_clear[k]  <= stage_clear[k-1];
        stage_we[k]     <= stage_we[k-1];
        stage_re[k]     <= stage_re[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_addr[0] <= bist_addr;
    stage_data[0] <= bist_data;
    for (int k = 1; k < 4; k++) begin
      stage_addr[k] <= stage_addr[k-1];
      stage_data[k] <= stage_data[k-1];
    end
  end

  // strip stages
  // one register between the control block at the south end and the far
  // tiles, tables and ports, so that no wire between registers runs the
  // length of the column. Their events reach the status bits and counters
  // one cycle later.
  always_ff @(posedge clk) begin
    enable_stage       <= tile_enable;
    error_stage        <= pass_error;
    fail_stage         <= table_fail;
    taken_stage        <= l1_taken;
    free_read_stage    <= pt_free_read;
    foreign_read_stage <= pt_foreign_read;
  end

  // pass enables
  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      pass_enable[t] <= tile_rst_n[t] & enable_stage[t] & ~stage_active[t/2] & ~scan_shift;
    end
  end

  // lane_valid is gated as well as lane_ready, so that a tile never takes a
  // pass that the port did not show
  assign lane_ready      = tile_lane_ready & ~{8{scan_shift}};
  assign tile_lane_valid = lane_valid & ~{8{scan_shift}};

  // tile scan chains
  // gated by the qualified scan enable, so that func and bist see constants
  // on these wires and only shift times them
  assign tile_scan_in   = scan_in[31:0] & {32{scan_shift}};
  assign scan_out[31:0] = tile_scan_out & {32{scan_shift}};

  // tiles, hardened with their default lane count, which LANES must equal
  lsc_tile u_tile0 (
    .clk         (clk),
    .rst_n       (tile_rst_n[0]),
    .scan_en     (scan_shift),
    .scan_in     (tile_scan_in[3:0]),
    .scan_out    (tile_scan_out[3:0]),
    .lane_valid  (tile_lane_valid[0]),
    .lane_ready  (tile_lane_ready[0]),
    .lane_active (lane_active[0*LANES +: LANES]),
    .lane_addr   (lane_addr[0*LANES*48 +: LANES*48]),
    .lane_size   (lane_size[0*LANES*3 +: LANES*3]),
    .lane_wtag   (lane_wtag[0*LANES*8 +: LANES*8]),
    .pass_enable (pass_enable[0]),
    .busy        (tile_busy[0]),
    .pass_error  (pass_error[2:0]),
    .req_valid   (tile_req_valid[0]),
    .req_ready   (tile_req_ready[0]),
    .req_tag     (tile_req_tag[40:0]),
    .req_sector  (tile_req_sector[3:0]),
    .req_bytes   (tile_req_bytes[127:0]),
    .req_wtag    (tile_req_wtag[7:0]),
    .req_lanes   (tile_req_lanes[63:0])
  );

  lsc_tile u_tile1 (
    .clk         (clk),
    .rst_n       (tile_rst_n[1]),
    .scan_en     (scan_shift),
    .scan_in     (tile_scan_in[7:4]),
    .scan_out    (tile_scan_out[7:4]),
    .lane_valid  (tile_lane_valid[1]),
    .lane_ready  (tile_lane_ready[1]),
    .lane_active (lane_active[1*LANES +: LANES]),
    .lane_addr   (lane_addr[1*LANES*48 +: LANES*48]),
    .lane_size   (lane_size[1*LANES*3 +: LANES*3]),
    .lane_wtag   (lane_wtag[1*LANES*8 +: LANES*8]),
    .pass_enable (pass_enable[1]),
    .busy        (tile_busy[1]),
    .pass_error  (pass_error[5:3]),
    .req_valid   (tile_req_valid[1]),
    .req_ready   (tile_req_ready[1]),
    .req_tag     (tile_req_tag[81:41]),
    .req_sector  (tile_req_sector[7:4]),
    .req_bytes   (tile_req_bytes[255:128]),
    .req_wtag    (tile_req_wtag[15:8]),
    .req_lanes   (tile_req_lanes[127:64])
  );

  lsc_tile u_tile2 (
    .clk         (clk),
    .rst_n       (tile_rst_n[2]),
    .scan_en     (scan_shift),
    .scan_in     (tile_scan_in[11:8]),
    .scan_out    (tile_scan_out[11:8]),
    .lane_valid  (tile_lane_valid[2]),
    .lane_ready  (tile_lane_ready[2]),
    .lane_active (lane_active[2*LANES +: LANES]),
    .lane_addr   (lane_addr[2*LANES*48 +: LANES*48]),
    .lane_size   (lane_size[2*LANES*3 +: LANES*3]),
    .lane_wtag   (lane_wtag[2*LANES*8 +: LANES*8]),
    .pass_enable (pass_enable[2]),
    .busy        (tile_busy[2]),
    .pass_error  (pass_error[8:6]),
    .req_valid   (tile_req_valid[2]),
    .req_ready   (tile_req_ready[2]),
    .req_tag     (tile_req_tag[122:82]),
    .req_sector  (tile_req_sector[11:8]),
    .req_bytes   (tile_req_bytes[383:256]),
    .req_wtag    (tile_req_wtag[23:16]),
    .req_lanes   (tile_req_lanes[191:128])
  );

  lsc_tile u_tile3 (
    .clk         (clk),
    .rst_n       (tile_rst_n[3]),
    .scan_en     (scan_shift),
    .scan_in     (tile_scan_in[15:12]),
    .scan_out    (tile_scan_out[15:12]),
    .lane_valid  (tile_lane_valid[3]),
    .lane_ready  (tile_lane_ready[3]),
    .lane_active (lane_active[3*LANES +: LANES]),
    .lane_addr   (lane_addr[3*LANES*48 +: LANES*48]),
    .lane_size   (lane_size[3*LANES*3 +: LANES*3]),
    .lane_wtag   (lane_wtag[3*LANES*8 +: LANES*8]),
    .pass_enable (pass_enable[3]),
    .busy        (tile_busy[3]),
    .pass_error  (pass_error[11:9]),
    .req_valid   (tile_req_valid[3]),
    .req_ready   (tile_req_ready[3]),
    .req_tag     (tile_req_tag[163:123]),
    .req_sector  (tile_req_sector[15:12]),
    .req_bytes   (tile_req_bytes[511:384]),
    .req_wtag    (tile_req_wtag[31:24]),
    .req_lanes   (tile_req_lanes[255:192])
  );

  lsc_tile u_tile4 (
    .clk         (clk),
    .rst_n       (tile_rst_n[4]),
    .scan_en     (scan_shift),
    .scan_in     (tile_scan_in[19:16]),
    .scan_out    (tile_scan_out[19:16]),
    .lane_valid  (tile_lane_valid[4]),
    .lane_ready  (tile_lane_ready[4]),
    .lane_active (lane_active[4*LANES +: LANES]),
    .lane_addr   (lane_addr[4*LANES*48 +: LANES*48]),
    .lane_size   (lane_size[4*LANES*3 +: LANES*3]),
    .lane_wtag   (lane_wtag[4*LANES*8 +: LANES*8]),
    .pass_enable (pass_enable[4]),
    .busy        (tile_busy[4]),
    .pass_error  (pass_error[14:12]),
    .req_valid   (tile_req_valid[4]),
    .req_ready   (tile_req_ready[4]),
    .req_tag     (tile_req_tag[204:164]),
    .req_sector  (tile_req_sector[19:16]),
    .req_bytes   (tile_req_bytes[639:512]),
    .req_wtag    (tile_req_wtag[39:32]),
    .req_lanes   (tile_req_lanes[319:256])
  );

  lsc_tile u_tile5 (
    .clk         (clk),
    .rst_n       (tile_rst_n[5]),
    .scan_en     (scan_shift),
    .scan_in     (tile_scan_in[23:20]),
    .scan_out    (tile_scan_out[23:20]),
    .lane_valid  (tile_lane_valid[5]),
    .lane_ready  (tile_lane_ready[5]),
    .lane_active (lane_active[5*LANES +: LANES]),
    .lane_addr   (lane_addr[5*LANES*48 +: LANES*48]),
    .lane_size   (lane_size[5*LANES*3 +: LANES*3]),
    .lane_wtag   (lane_wtag[5*LANES*8 +: LANES*8]),
    .pass_enable (pass_enable[5]),
    .busy        (tile_busy[5]),
    .pass_error  (pass_error[17:15]),
    .req_valid   (tile_req_valid[5]),
    .req_ready   (tile_req_ready[5]),
    .req_tag     (tile_req_tag[245:205]),
    .req_sector  (tile_req_sector[23:20]),
    .req_bytes   (tile_req_bytes[767:640]),
    .req_wtag    (tile_req_wtag[47:40]),
    .req_lanes   (tile_req_lanes[383:320])
  );

  lsc_tile u_tile6 (
    .clk         (clk),
    .rst_n       (tile_rst_n[6]),
    .scan_en     (scan_shift),
    .scan_in     (tile_scan_in[27:24]),
    .scan_out    (tile_scan_out[27:24]),
    .lane_valid  (tile_lane_valid[6]),
    .lane_ready  (tile_lane_ready[6]),
    .lane_active (lane_active[6*LANES +: LANES]),
    .lane_addr   (lane_addr[6*LANES*48 +: LANES*48]),
    .lane_size   (lane_size[6*LANES*3 +: LANES*3]),
    .lane_wtag   (lane_wtag[6*LANES*8 +: LANES*8]),
    .pass_enable (pass_enable[6]),
    .busy        (tile_busy[6]),
    .pass_error  (pass_error[20:18]),
    .req_valid   (tile_req_valid[6]),
    .req_ready   (tile_req_ready[6]),
    .req_tag     (tile_req_tag[286:246]),
    .req_sector  (tile_req_sector[27:24]),
    .req_bytes   (tile_req_bytes[895:768]),
    .req_wtag    (tile_req_wtag[55:48]),
    .req_lanes   (tile_req_lanes[447:384])
  );

  lsc_tile u_tile7 (
    .clk         (clk),
    .rst_n       (tile_rst_n[7]),
    .scan_en     (scan_shift),
    .scan_in     (tile_scan_in[31:28]),
    .scan_out    (tile_scan_out[31:28]),
    .lane_valid  (tile_lane_valid[7]),
    .lane_ready  (tile_lane_ready[7]),
    .lane_active (lane_active[7*LANES +: LANES]),
    .lane_addr   (lane_addr[7*LANES*48 +: LANES*48]),
    .lane_size   (lane_size[7*LANES*3 +: LANES*3]),
    .lane_wtag   (lane_wtag[7*LANES*8 +: LANES*8]),
    .pass_enable (pass_enable[7]),
    .busy        (tile_busy[7]),
    .pass_error  (pass_error[23:21]),
    .req_valid   (tile_req_valid[7]),
    .req_ready   (tile_req_ready[7]),
    .req_tag     (tile_req_tag[327:287]),
    .req_sector  (tile_req_sector[31:28]),
    .req_bytes   (tile_req_bytes[1023:896]),
    .req_wtag    (tile_req_wtag[63:56]),
    .req_lanes   (tile_req_lanes[511:448])
  );

  // pending-request tables
  lsc_ptab u_ptab0 (
    .clk            (clk),
    .rst_n          (tile_rst_n[0]),
    .scan_shift     (scan_shift),
    .write_grant    (tile_req_ready[0]),
    .tile_req_valid (tile_req_valid[0]),
    .tile_req_lanes (tile_req_lanes[63:0]),
    .write_entry    (table_write_entry[6:0]),
    .read_valid     (table_read_valid[0]),
    .read_entry     (table_read_entry[6:0]),
    .read_data      (table_read_data[63:0]),
    .bist_active    (stage_active[0]),
    .bist_clear     (stage_clear[0]),
    .bist_we        (stage_we[0]),
    .bist_re        (stage_re[0]),
    .bist_addr      (stage_addr[0]),
    .bist_data      (stage_data[0]),
    .fail           (table_fail[0])
  );

  lsc_ptab u_ptab1 (
    .clk            (clk),
    .rst_n          (tile_rst_n[1]),
    .scan_shift     (scan_shift),
    .write_grant    (tile_req_ready[1]),
    .tile_req_valid (tile_req_valid[1]),
    .tile_req_lanes (tile_req_lanes[127:64]),
    .write_entry    (table_write_entry[13:7]),
    .read_valid     (table_read_valid[1]),
    .read_entry     (table_read_entry[6:0]),
    .read_data      (table_read_data[127:64]),
    .bist_active    (stage_active[0]),
    .bist_clear     (stage_clear[0]),
    .bist_we        (stage_we[0]),
    .bist_re        (stage_re[0]),
    .bist_addr      (stage_addr[0]),
    .bist_data      (stage_data[0]),
    .fail           (table_fail[1])
  );

  lsc_ptab u_ptab2 (
    .clk            (clk),
    .rst_n          (tile_rst_n[2]),
    .scan_shift     (scan_shift),
    .write_grant    (tile_req_ready[2]),
    .tile_req_valid (tile_req_valid[2]),
    .tile_req_lanes (tile_req_lanes[191:128]),
    .write_entry    (table_write_entry[20:14]),
    .read_valid     (table_read_valid[2]),
    .read_entry     (table_read_entry[6:0]),
    .read_data      (table_read_data[191:128]),
    .bist_active    (stage_active[1]),
    .bist_clear     (stage_clear[1]),
    .bist_we        (stage_we[1]),
    .bist_re        (stage_re[1]),
    .bist_addr      (stage_addr[1]),
    .bist_data      (stage_data[1]),
    .fail           (table_fail[2])
  );

  lsc_ptab u_ptab3 (
    .clk            (clk),
    .rst_n          (tile_rst_n[3]),
    .scan_shift     (scan_shift),
    .write_grant    (tile_req_ready[3]),
    .tile_req_valid (tile_req_valid[3]),
    .tile_req_lanes (tile_req_lanes[255:192]),
    .write_entry    (table_write_entry[27:21]),
    .read_valid     (table_read_valid[3]),
    .read_entry     (table_read_entry[6:0]),
    .read_data      (table_read_data[255:192]),
    .bist_active    (stage_active[1]),
    .bist_clear     (stage_clear[1]),
    .bist_we        (stage_we[1]),
    .bist_re        (stage_re[1]),
    .bist_addr      (stage_addr[1]),
    .bist_data      (stage_data[1]),
    .fail           (table_fail[3])
  );

  lsc_ptab u_ptab4 (
    .clk            (clk),
    .rst_n          (tile_rst_n[4]),
    .scan_shift     (scan_shift),
    .write_grant    (tile_req_ready[4]),
    .tile_req_valid (tile_req_valid[4]),
    .tile_req_lanes (tile_req_lanes[319:256]),
    .write_entry    (table_write_entry[34:28]),
    .read_valid     (table_read_valid[4]),
    .read_entry     (table_read_entry[13:7]),
    .read_data      (table_read_data[319:256]),
    .bist_active    (stage_active[2]),
    .bist_clear     (stage_clear[2]),
    .bist_we        (stage_we[2]),
    .bist_re        (stage_re[2]),
    .bist_addr      (stage_addr[2]),
    .bist_data      (stage_data[2]),
    .fail           (table_fail[4])
  );

  lsc_ptab u_ptab5 (
    .clk            (clk),
    .rst_n          (tile_rst_n[5]),
    .scan_shift     (scan_shift),
    .write_grant    (tile_req_ready[5]),
    .tile_req_valid (tile_req_valid[5]),
    .tile_req_lanes (tile_req_lanes[383:320]),
    .write_entry    (table_write_entry[41:35]),
    .read_valid     (table_read_valid[5]),
    .read_entry     (table_read_entry[13:7]),
    .read_data      (table_read_data[383:320]),
    .bist_active    (stage_active[2]),
    .bist_clear     (stage_clear[2]),
    .bist_we        (stage_we[2]),
    .bist_re        (stage_re[2]),
    .bist_addr      (stage_addr[2]),
    .bist_data      (stage_data[2]),
    .fail           (table_fail[5])
  );

  lsc_ptab u_ptab6 (
    .clk            (clk),
    .rst_n          (tile_rst_n[6]),
    .scan_shift     (scan_shift),
    .write_grant    (tile_req_ready[6]),
    .tile_req_valid (tile_req_valid[6]),
    .tile_req_lanes (tile_req_lanes[447:384]),
    .write_entry    (table_write_entry[48:42]),
    .read_valid     (table_read_valid[6]),
    .read_entry     (table_read_entry[13:7]),
    .read_data      (table_read_data[447:384]),
    .bist_active    (stage_active[3]),
    .bist_clear     (stage_clear[3]),
    .bist_we        (stage_we[3]),
    .bist_re        (stage_re[3]),
    .bist_addr      (stage_addr[3]),
    .bist_data      (stage_data[3]),
    .fail           (table_fail[6])
  );

  lsc_ptab u_ptab7 (
    .clk            (clk),
    .rst_n          (tile_rst_n[7]),
    .scan_shift     (scan_shift),
    .write_grant    (tile_req_ready[7]),
    .tile_req_valid (tile_req_valid[7]),
    .tile_req_lanes (tile_req_lanes[511:448]),
    .write_entry    (table_write_entry[55:49]),
    .read_valid     (table_read_valid[7]),
    .read_entry     (table_read_entry[13:7]),
    .read_data      (table_read_data[511:448]),
    .bist_active    (stage_active[3]),
    .bist_clear     (stage_clear[3]),
    .bist_we        (stage_we[3]),
    .bist_re        (stage_re[3]),
    .bist_addr      (stage_addr[3]),
    .bist_data      (stage_data[3]),
    .fail           (table_fail[7])
  );

  // sm ports
  // both ports take the bist select from the same stage, so that their
  // read ready outputs fall and rise together
  lsc_sm_port #(
    .SM (1'b0)
  ) u_port0 (
    .clk               (clk),
    .rst_n             (port_rst_n[0]),
    .bist_active       (stage_active[1]),
    .scan_shift        (scan_shift),
    .tile_busy         (tile_busy[3:0]),
    .tile_req_valid    (tile_req_valid[3:0]),
    .tile_req_ready    (tile_req_ready[3:0]),
    .tile_req_tag      (tile_req_tag[4*41-1:0]),
    .tile_req_sector   (tile_req_sector[4*4-1:0]),
    .tile_req_bytes    (tile_req_bytes[4*128-1:0]),
    .tile_req_wtag     (tile_req_wtag[4*8-1:0]),
    .table_write_entry (table_write_entry[4*7-1:0]),
    .table_read_valid  (table_read_valid[3:0]),
    .table_read_entry  (table_read_entry[6:0]),
    .table_read_data   (table_read_data[4*64-1:0]),
    .l1_req_valid      (l1_req_valid[0]),
    .l1_req_ready      (l1_req_ready[0]),
    .l1_req_tag        (l1_req_tag[40:0]),
    .l1_req_sector     (l1_req_sector[3:0]),
    .l1_req_bytes      (l1_req_bytes[127:0]),
    .l1_req_id         (l1_req_id[9:0]),
    .l1_req_wtag       (l1_req_wtag[7:0]),
    .pt_rd_valid       (pt_rd_valid[0]),
    .pt_rd_ready       (pt_rd_ready[0]),
    .pt_rd_id          (pt_rd_id[9:0]),
    .pt_rd_data_valid  (pt_rd_data_valid[0]),
    .pt_rd_data        (pt_rd_data[63:0]),
    .l1_taken          (l1_taken[0]),
    .pt_free_read      (pt_free_read[0]),
    .pt_foreign_read   (pt_foreign_read[0]),
    .idle              (port_idle[0])
  );

  lsc_sm_port #(
    .SM (1'b1)
  ) u_port1 (
    .clk               (clk),
    .rst_n             (port_rst_n[1]),
    .bist_active       (stage_active[1]),
    .scan_shift        (scan_shift),
    .tile_busy         (tile_busy[7:4]),
    .tile_req_valid    (tile_req_valid[7:4]),
    .tile_req_ready    (tile_req_ready[7:4]),
    .tile_req_tag      (tile_req_tag[8*41-1:4*41]),
    .tile_req_sector   (tile_req_sector[8*4-1:4*4]),
    .tile_req_bytes    (tile_req_bytes[8*128-1:4*128]),
    .tile_req_wtag     (tile_req_wtag[8*8-1:4*8]),
    .table_write_entry (table_write_entry[8*7-1:4*7]),
    .table_read_valid  (table_read_valid[7:4]),
    .table_read_entry  (table_read_entry[13:7]),
    .table_read_data   (table_read_data[8*64-1:4*64]),
    .l1_req_valid      (l1_req_valid[1]),
    .l1_req_ready      (l1_req_ready[1]),
    .l1_req_tag        (l1_req_tag[81:41]),
    .l1_req_sector     (l1_req_sector[7:4]),
    .l1_req_bytes      (l1_req_bytes[255:128]),
    .l1_req_id         (l1_req_id[19:10]),
    .l1_req_wtag       (l1_req_wtag[15:8]),
    .pt_rd_valid       (pt_rd_valid[1]),
    .pt_rd_ready       (pt_rd_ready[1]),
    .pt_rd_id          (pt_rd_id[19:10]),
    .pt_rd_data_valid  (pt_rd_data_valid[1]),
    .pt_rd_data        (pt_rd_data[127:64]),
    .l1_taken          (l1_taken[1]),
    .pt_free_read      (pt_free_read[1]),
    .pt_foreign_read   (pt_foreign_read[1]),
    .idle              (port_idle[1])
  );

  always_ff @(posedge clk) begin
    block_idle <= &port_idle;
  end

  // control, registers, bist and tap
  lsc_control u_control (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .tck             (tck),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .tap_tdo_en      (tap_tdo_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .pass_error      (error_stage),
    .pt_free_read    (free_read_stage),
    .pt_foreign_read (foreign_read_stage),
    .l1_taken        (taken_stage),
    .block_idle      (block_idle),
    .table_fail      (fail_stage),
    .tile_enable     (tile_enable),
    .bist_active     (bist_active),
    .bist_clear      (bist_clear),
    .bist_we         (bist_we),
    .bist_re         (bist_re),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .scan_mode       (scan_mode)
  );

  assign scan_out[35:32] = 4'd0;

endmodule
