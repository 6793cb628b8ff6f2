module lsc_tile_sort_layer #(
  parameter int POSITIONS = 8,
  parameter int LANE_BITS = 3,
  parameter int WIDTH = 45,
  parameter int BLOCK = 2,
  parameter int SPAN = 1
) (
  input  logic                             clk,
  input  logic [POSITIONS-1:0][WIDTH-1:0]  element_in,
  output logic [POSITIONS-1:0][WIDTH-1:0]  element_out
);

  localparam int SORTED_BITS = $clog2(BLOCK);

  logic [WIDTH-1:0] exchanged [POSITIONS];

  // keys are distinct because they end in the lane number
  for (genvar low = 0; low < POSITIONS; low++) begin : g_pair
    if ((low & SPAN) == 0) begin : g_compare
      localparam int HIGH = low + SPAN;
      localparam bit ASCENDING = (low & BLOCK) == 0;

      logic greater;
      logic swap;

      assign greater = element_in[low] > element_in[HIGH];
      assign swap = ASCENDING ? greater : !greater;
      assign exchanged[low] = swap ? element_in[HIGH] : element_in[low];
      assign exchanged[HIGH] = swap ? element_in[low] : element_in[HIGH];
    end
  end

  // lane bits above the block stay those of the position, so they are not stored
  for (genvar position = 0; position < POSITIONS; position++) begin : g_position
    always_ff @(posedge clk) begin
      element_out[position][WIDTH-1:LANE_BITS] <= exchanged[position][WIDTH-1:LANE_BITS];
      element_out[position][SORTED_BITS-1:0] <= exchanged[position][SORTED_BITS-1:0];
    end

    if (SORTED_BITS < LANE_BITS) begin : g_fixed
      localparam logic [LANE_BITS-1:0] LANE = LANE_BITS'(position);

      assign element_out[position][LANE_BITS-1:SORTED_BITS] = LANE[LANE_BITS-1:SORTED_BITS];
    end
  end

endmodule
