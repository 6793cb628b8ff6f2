module lsc_tile_hold #(
  parameter int POSITIONS = 8,
  parameter int POSITION_BITS = 3,
  parameter int COUNT_BITS = 4,
  parameter int RECORD_BITS = 245
) (
  input  logic                                    clk,
  input  logic                                    hold_clk,
  input  logic                                    reset,
  input  logic                                    load,
  input  logic                                    move,
  input  logic                                    in_valid,
  input  logic [COUNT_BITS-1:0]                   count,
  input  logic [POSITIONS-1:0][POSITION_BITS-1:0] order_in,
  input  logic [POSITIONS-1:0][RECORD_BITS-1:0]   record_in,
  output logic                                    empty,
  output logic                                    last,
  output logic [RECORD_BITS-1:0]                  request
);

  logic [POSITIONS-1:0][RECORD_BITS-1:0]   record;
  logic [POSITIONS-1:1][POSITION_BITS-1:0] order;
  logic [POSITIONS-1:0][POSITION_BITS-1:0] order_list;
  logic [COUNT_BITS-1:0]                   left;
  logic [POSITION_BITS-1:0]                position;
  logic [POSITION_BITS-1:0]                index;

  always_ff @(posedge hold_clk) begin
    record <= record_in;
    order <= order_in[POSITIONS-1:1];
  end

  // entry 0 went to the position register at the load
  assign order_list = {order, POSITION_BITS'(0)};

  // occupancy, with its flags registered for the clock gate enables
  always_ff @(posedge clk) begin
    if (reset) begin
      left <= '0;
      empty <= 1'b1;
      last <= 1'b0;
    end else if (load) begin
      left <= in_valid ? count : '0;
      empty <= !in_valid || (count == '0);
      last <= in_valid && (count == COUNT_BITS'(1));
    end else if (move) begin
      left <= left - 1'b1;
      empty <= last;
      last <= left == COUNT_BITS'(2);
    end
  end

  // a move of the last request always comes with a load
  always_ff @(posedge clk) begin
    if (load) begin
      position <= order_in[0];
      index <= POSITION_BITS'(1);
    end else if (move) begin
      position <= order_list[index];
      index <= index + 1'b1;
    end
  end

  // drain tree, upper and lower halves meet at the last level
  for (genvar level = 0; level <= POSITION_BITS; level++) begin : g_level
    logic [RECORD_BITS-1:0] choice [POSITIONS >> level];

    for (genvar node = 0; node < (POSITIONS >> level); node++) begin : g_node
      if (level == 0) begin : g_leaf
        assign choice[node] = record[node];
      end else begin : g_mux
        assign choice[node] = position[level-1] ? g_level[level-1].choice[2*node+1] : g_level[level-1].choice[2*node];
      end
    end
  end

  assign request = g_level[POSITION_BITS].choice[0];

endmodule
