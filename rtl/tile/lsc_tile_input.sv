module lsc_tile_input #(
  parameter int LANES = 8,
  parameter int POSITIONS = 8
) (
  input  logic                        skid_clk,
  input  logic                        input_clk,
  input  logic                        use_skid,
  input  logic [LANES-1:0]            lane_active,
  input  logic [LANES*48-1:0]         lane_addr,
  input  logic [LANES*3-1:0]          lane_size,
  input  logic [LANES*8-1:0]          lane_wtag,
  output logic [POSITIONS-1:0][41:0]  key,
  output logic [LANES-1:0]            active,
  output logic [LANES-1:0][17:0]      payload
);

  logic [LANES-1:0]        skid_active;
  logic [LANES*48-1:0]     skid_addr;
  logic [LANES*3-1:0]      skid_size;
  logic [LANES*8-1:0]      skid_wtag;

  logic [LANES-1:0]        pass_active;
  logic [LANES*48-1:0]     pass_addr;
  logic [LANES*3-1:0]      pass_size;
  logic [LANES*8-1:0]      pass_wtag;

  logic [LANES-1:0]        lane_inactive;
  logic [LANES-1:0]        inactive_next;
  logic [LANES-1:0][40:0]  lane_tag;
  logic [LANES-1:0][40:0]  tag_next;
  logic [LANES-1:0][17:0]  payload_next;

  // skid register
  always_ff @(posedge skid_clk) begin
    skid_active <= lane_active;
    skid_addr <= lane_addr;
    skid_size <= lane_size;
    skid_wtag <= lane_wtag;
  end

  assign pass_active = use_skid ? skid_active : lane_active;
  assign pass_addr = use_skid ? skid_addr : lane_addr;
  assign pass_size = use_skid ? skid_size : lane_size;
  assign pass_wtag = use_skid ? skid_wtag : lane_wtag;

  // line tags
  // The inactive flag is registered beside the tag and applied after the
  // register: in front of it, the size compare and its 42-bit select took
  // about 400 ps of the lane inputs' budget at the tile pins.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [47:0] addr;
    logic [2:0]  size;

    assign addr = pass_addr[48*lane +: 48];
    assign size = pass_size[3*lane +: 3];
    assign inactive_next[lane] = !pass_active[lane] || (size > 3'd4);
    assign tag_next[lane] = addr[47:7];
    assign payload_next[lane] = {addr[6:0], size, pass_wtag[8*lane +: 8]};
  end

  always_ff @(posedge input_clk) begin
    lane_inactive <= inactive_next;
    lane_tag <= tag_next;
    active <= pass_active;
    payload <= payload_next;
  end

  // inactive and absent lanes sort last
  for (genvar position = 0; position < POSITIONS; position++) begin : g_key
    if (position < LANES) begin : g_present
      assign key[position] = lane_inactive[position] ? '1 : {1'b0, lane_tag[position]};
    end else begin : g_absent
      assign key[position] = '1;
    end
  end

endmodule
