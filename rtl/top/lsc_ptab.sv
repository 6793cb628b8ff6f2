module lsc_ptab (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_shift,

  // lane map write from the tile
  input  logic        write_grant,
  input  logic        tile_req_valid,
  input  logic [63:0] tile_req_lanes,
  input  logic [6:0]  write_entry,

  // read from the port
  input  logic        read_valid,
  input  logic [6:0]  read_entry,
  output logic [63:0] read_data,

  // bist commands
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [6:0]  bist_addr,
  input  logic        bist_data,
  output logic        fail
);

  logic        stage_valid;
  logic [6:0]  stage_entry;
  logic [63:0] stage_lanes;
  logic        read_valid_q;
  logic [6:0]  read_entry_q;
  logic        compare_valid;
  logic        compare_expect;
  logic        ram_wen;
  logic [6:0]  ram_waddr;
  logic [63:0] ram_wdata;
  logic        ram_ren;
  logic [6:0]  ram_raddr;
  logic [63:0] ram_rdata;
  logic        mismatch;

  // staging beside the ram
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= write_grant & tile_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_entry <= write_entry;
    stage_lanes <= tile_req_lanes;
  end

  // read address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_entry_q <= read_entry;
  end

  // bist multiplexers
  // the qualified scan enable also blocks bist writes, so a shift never
  // changes the table
  always_comb begin
    if (bist_active) begin
      ram_wen   = bist_we & ~scan_shift;
      ram_waddr = bist_addr;
      ram_wdata = {64{bist_data}};
      ram_ren   = bist_re;
      ram_raddr = bist_addr;
    end else begin
      ram_wen   = stage_valid & ~scan_shift;
      ram_waddr = stage_entry;
      ram_wdata = stage_lanes;
      ram_ren   = read_valid_q;
      ram_raddr = read_entry_q;
    end
  end

  fakeregfile_128x64 u_ram (
    .rdata_out (ram_rdata),
    .wdata_in  (ram_wdata),
    .raddr_in  (ram_raddr),
    .waddr_in  (ram_waddr),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (ram_wen),
    .ren_in    (ram_ren),
    .wclk      (clk),
    .rclk      (clk)
  );

  assign read_data = ram_rdata;

  // no table write during a shift
  no_write_in_shift: assert property (@(posedge clk) scan_shift |-> !ram_wen);

  // comparator and sticky fail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= bist_active & bist_re;
    end
  end

  always_ff @(posedge clk) begin
    compare_expect <= bist_data;
  end

  assign mismatch = compare_valid & (ram_rdata != {64{compare_expect}});

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
