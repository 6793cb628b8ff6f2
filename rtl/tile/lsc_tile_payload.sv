module lsc_tile_payload #(
  parameter int LANES = 8,
  parameter int WIDTH = 18,
  parameter int DEPTH = 6
) (
  input  logic                         clk,
  input  logic [LANES-1:0][WIDTH-1:0]  payload_in,
  output logic [LANES-1:0][WIDTH-1:0]  payload_out
);

  logic [LANES-1:0][WIDTH-1:0] line [DEPTH];

  always_ff @(posedge clk) begin
    line[0] <= payload_in;
    for (int stage = 1; stage < DEPTH; stage++) begin
      line[stage] <= line[stage-1];
    end
  end

  assign payload_out = line[DEPTH-1];

endmodule
