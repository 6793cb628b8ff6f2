module lsc_tile_check #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   fresh,
  input  logic [LANES-1:0]       requested,
  input  logic [LANES-1:0]       inactive,
  input  logic [LANES-1:0][3:0]  offset,
  input  logic [LANES-1:0][2:0]  size,
  input  logic [LANES-1:0][7:0]  wtag,
  output logic [2:0]             pass_error
);

  logic [LANES-1:0] misaligned;
  logic [LANES-1:0] oversize;
  logic [7:0]       any_one;
  logic [7:0]       all_one;
  logic [2:0]       pass_error_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0] low_bits;

    assign low_bits[0] = size[lane] != 3'd0;
    assign low_bits[1] = size[lane] > 3'd1;
    assign low_bits[2] = size[lane] > 3'd2;
    assign low_bits[3] = size[lane] > 3'd3;
    assign misaligned[lane] = !inactive[lane] && |(offset[lane] & low_bits);
    assign oversize[lane] = requested[lane] && (size[lane] > 3'd4);
  end

  // active warp tags agree when their or equals their and
  always_comb begin
    any_one = '0;
    all_one = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      any_one = any_one | ({8{!inactive[lane]}} & wtag[lane]);
      all_one = all_one & ({8{inactive[lane]}} | wtag[lane]);
    end
  end

  assign pass_error_next[0] = |misaligned;
  assign pass_error_next[1] = |oversize;
  assign pass_error_next[2] = |(any_one & ~all_one);

  always_ff @(posedge clk) begin
    if (reset || !fresh) begin
      pass_error <= '0;
    end else begin
      pass_error <= pass_error_next;
    end
  end

endmodule
