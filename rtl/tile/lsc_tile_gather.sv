module lsc_tile_gather #(
  parameter int LANES = 8,
  parameter int POSITIONS = 8,
  parameter int LANE_BITS = 3
) (
  input  logic                                   clk,
  input  logic [POSITIONS-1:0][42+LANE_BITS-1:0] element,
  input  logic [LANES-1:0][17:0]                 payload,
  output logic [POSITIONS-1:0]                   active,
  output logic [POSITIONS-1:0]                   head,
  output logic [POSITIONS-1:0][40:0]             tag,
  output logic [POSITIONS-1:0][LANE_BITS-1:0]    lane,
  output logic [POSITIONS-1:0][6:0]              offset,
  output logic [POSITIONS-1:0][2:0]              size,
  output logic [POSITIONS-1:0][7:0]              wtag
);

  logic [POSITIONS-1:0][17:0] lane_payload;
  logic [POSITIONS-1:0][17:0] gathered;
  logic [POSITIONS-1:0]       head_next;

  for (genvar slot = 0; slot < POSITIONS; slot++) begin : g_slot
    if (slot < LANES) begin : g_present
      assign lane_payload[slot] = payload[slot];
    end else begin : g_absent
      assign lane_payload[slot] = '0;
    end
  end

  // head marking and payload gather
  for (genvar position = 0; position < POSITIONS; position++) begin : g_position
    logic inactive;

    assign inactive = element[position][42+LANE_BITS-1];
    assign gathered[position] = lane_payload[element[position][LANE_BITS-1:0]];

    if (position == 0) begin : g_first
      assign head_next[position] = !inactive;
    end else begin : g_next
      assign head_next[position] = !inactive && (element[position][40+LANE_BITS:LANE_BITS] != element[position-1][40+LANE_BITS:LANE_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < POSITIONS; position++) begin
      active[position] <= !element[position][42+LANE_BITS-1];
      head[position] <= head_next[position];
      tag[position] <= element[position][40+LANE_BITS:LANE_BITS];
      lane[position] <= element[position][LANE_BITS-1:0];
      offset[position] <= gathered[position][17:11];
      size[position] <= gathered[position][10:8];
      wtag[position] <= gathered[position][7:0];
    end
  end

endmodule
