module lsc_tile_mask #(
  parameter int POSITIONS = 8,
  parameter int LANE_BITS = 3
) (
  input  logic                                clk,
  input  logic [POSITIONS-1:0]                active,
  input  logic [POSITIONS-1:0]                head_in,
  input  logic [POSITIONS-1:0][40:0]          tag_in,
  input  logic [POSITIONS-1:0][LANE_BITS-1:0] lane,
  input  logic [POSITIONS-1:0][6:0]           offset,
  input  logic [POSITIONS-1:0][2:0]           size,
  input  logic [POSITIONS-1:0][7:0]           wtag_in,
  output logic [POSITIONS-1:0]                head,
  output logic [POSITIONS-2:0]                joins,
  output logic [POSITIONS-1:0][40:0]          tag,
  output logic [POSITIONS-1:0][7:0]           wtag,
  output logic [POSITIONS-1:0][3:0]           sector,
  output logic [POSITIONS-1:0][127:0]         bytes,
  output logic [POSITIONS-1:0][63:0]          lanes
);

  logic [POSITIONS-1:0][3:0]   sector_next;
  logic [POSITIONS-1:0][127:0] bytes_next;
  logic [POSITIONS-1:0][63:0]  lanes_next;

  for (genvar position = 0; position < POSITIONS; position++) begin : g_position
    logic [3:0]  ignored;
    logic [7:0]  chunk;
    logic [15:0] inner;
    logic [7:0]  code;

    // offset bits below the size are ignored
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_ignored
      assign ignored[bit_index] = size[position] > 3'(bit_index);
    end

    // byte mask as 16-byte chunk and bytes within it
    for (genvar index = 0; index < 8; index++) begin : g_chunk
      assign chunk[index] = active[position] && (offset[position][6:4] == 3'(index));
    end

    for (genvar index = 0; index < 16; index++) begin : g_inner
      assign inner[index] = &(ignored | ~(offset[position][3:0] ^ 4'(index)));
    end

    for (genvar index = 0; index < 128; index++) begin : g_byte
      assign bytes_next[position][index] = chunk[index/16] && inner[index%16];
    end

    for (genvar index = 0; index < 4; index++) begin : g_sector
      assign sector_next[position][index] = active[position] && (offset[position][6:5] == 2'(index));
    end

    // lane code: offset above the size, a one, then zeros
    assign code[0] = size[position] == 3'd0;
    for (genvar index = 1; index < 8; index++) begin : g_code
      assign code[index] = (size[position] == 3'(index)) || ((size[position] < 3'(index)) && offset[position][index-1]);
    end

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      if (slot < POSITIONS) begin : g_present
        assign lanes_next[position][8*slot +: 8] = (active[position] && (lane[position] == LANE_BITS'(slot))) ? code : 8'h00;
      end else begin : g_absent
        assign lanes_next[position][8*slot +: 8] = 8'h00;
      end
    end
  end

  always_ff @(posedge clk) begin
    head <= head_in;
    tag <= tag_in;
    wtag <= wtag_in;
    sector <= sector_next;
    bytes <= bytes_next;
    lanes <= lanes_next;
    for (int position = 0; position < POSITIONS - 1; position++) begin
      joins[position] <= active[position+1] && !head_in[position+1];
    end
  end

endmodule
