module lsc_tile #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,
  input  logic                lane_valid,
  output logic                lane_ready,
  input  logic [LANES-1:0]    lane_active,
  input  logic [LANES*48-1:0] lane_addr,
  input  logic [LANES*3-1:0]  lane_size,
  input  logic [LANES*8-1:0]  lane_wtag,
  input  logic                pass_enable,
  output logic                busy,
  output logic [2:0]          pass_error,
  output logic                req_valid,
  input  logic                req_ready,
  output logic [40:0]         req_tag,
  output logic [3:0]          req_sector,
  output logic [127:0]        req_bytes,
  output logic [7:0]          req_wtag,
  output logic [63:0]         req_lanes
);

  localparam int POSITIONS = (LANES > 4) ? 8 : 4;
  localparam int LANE_BITS = $clog2(POSITIONS);
  localparam int COUNT_BITS = $clog2(POSITIONS + 1);
  localparam int LAYERS = LANE_BITS * (LANE_BITS + 1) / 2;
  localparam int STAGES = LAYERS + 4;
  localparam int ELEMENT_BITS = 42 + LANE_BITS;
  localparam int RECORD_BITS = 245;

  logic tile_rst_n;
  logic reset;
  logic accept;
  logic advance;
  logic stage_enable;
  logic skid_enable;
  logic queue_head_enable;
  logic queue_tail_enable;
  logic skid_valid;
  logic skid_valid_next;
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_valid_next;
  logic input_fresh;
  logic hold_empty;
  logic hold_last;
  logic hold_move;
  logic queue_full;

  logic skid_clk;
  logic input_clk;
  logic payload_clk;
  logic [LAYERS-1:0] sort_clk;
  logic gather_clk;
  logic mask_clk;
  logic merge_clk;
  logic hold_clk;
  logic queue_head_clk;
  logic queue_tail_clk;

  logic [POSITIONS-1:0][41:0]  input_key;
  logic [LANES-1:0]            input_active;
  logic [LANES-1:0][17:0]      input_payload;
  logic [LANES-1:0][17:0]      sorted_payload;
  logic [POSITIONS-1:0][ELEMENT_BITS-1:0] element [LAYERS+1];

  logic [POSITIONS-1:0]                gather_active;
  logic [POSITIONS-1:0]                gather_head;
  logic [POSITIONS-1:0][40:0]          gather_tag;
  logic [POSITIONS-1:0][LANE_BITS-1:0] gather_lane;
  logic [POSITIONS-1:0][6:0]           gather_offset;
  logic [POSITIONS-1:0][2:0]           gather_size;
  logic [POSITIONS-1:0][7:0]           gather_wtag;

  logic [POSITIONS-1:0]         mask_head;
  logic [POSITIONS-2:0]         mask_joins;
  logic [POSITIONS-1:0][40:0]   mask_tag;
  logic [POSITIONS-1:0][7:0]    mask_wtag;
  logic [POSITIONS-1:0][3:0]    mask_sector;
  logic [POSITIONS-1:0][127:0]  mask_bytes;
  logic [POSITIONS-1:0][63:0]   mask_lanes;

  logic [COUNT_BITS-1:0]                 merge_count;
  logic [POSITIONS-1:0][LANE_BITS-1:0]   merge_order;
  logic [POSITIONS-1:0][RECORD_BITS-1:0] merge_record;
  logic [RECORD_BITS-1:0]                hold_request;
  logic [RECORD_BITS-1:0]                queue_request;

  // chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_unused;
  assign scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // reset pipeline
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  assign reset = !tile_rst_n;

  // pipeline control
  assign accept = lane_valid && lane_ready;
  assign hold_move = !hold_empty && (!queue_full || req_ready);
  assign advance = hold_empty || (hold_last && (!queue_full || req_ready));

  always_comb begin
    skid_valid_next = skid_valid;
    stage_valid_next = stage_valid;
    if (reset) begin
      skid_valid_next = 1'b0;
      stage_valid_next = '0;
    end else if (advance) begin
      skid_valid_next = 1'b0;
      stage_valid_next = {stage_valid[STAGES-2:0], skid_valid || accept};
    end else begin
      skid_valid_next = skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    skid_valid <= skid_valid_next;
    stage_valid <= stage_valid_next;
    input_fresh <= !reset && advance && (skid_valid || accept);
  end

  // raw rst_n, so no pass is taken once the top is in reset
  always_ff @(posedge clk) begin
    lane_ready <= rst_n && pass_enable && !skid_valid_next;
  end

  // anything held now is still in the tile or in the queue after the edge
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= accept || skid_valid || (|stage_valid[STAGES-2:0])
        || (stage_valid[STAGES-1] && (merge_count != '0))
        || !hold_empty || queue_full || (req_valid && !req_ready);
    end
  end

  // clock gates
  assign stage_enable = advance || reset;
  assign skid_enable = (lane_ready && !advance) || reset;
  assign queue_head_enable = ((!req_valid || req_ready) && (queue_full || !hold_empty)) || reset;
  assign queue_tail_enable = (req_valid && hold_move) || reset;

  lsc_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_enable),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  lsc_clock_gate u_input_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  lsc_clock_gate u_payload_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_sort_gate
    lsc_clock_gate u_sort_gate (
      .clk(clk),
      .enable(stage_enable),
      .test_enable(scan_en),
      .gated_clk(sort_clk[layer])
    );
  end

  lsc_clock_gate u_gather_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(gather_clk)
  );

  lsc_clock_gate u_mask_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(mask_clk)
  );

  lsc_clock_gate u_merge_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  lsc_clock_gate u_hold_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  lsc_clock_gate u_queue_head_gate (
    .clk(clk),
    .enable(queue_head_enable),
    .test_enable(scan_en),
    .gated_clk(queue_head_clk)
  );

  lsc_clock_gate u_queue_tail_gate (
    .clk(clk),
    .enable(queue_tail_enable),
    .test_enable(scan_en),
    .gated_clk(queue_tail_clk)
  );

  // t1 and skid
  lsc_tile_input #(
    .LANES(LANES),
    .POSITIONS(POSITIONS)
  ) u_input (
    .skid_clk(skid_clk),
    .input_clk(input_clk),
    .use_skid(skid_valid),
    .lane_active(lane_active),
    .lane_addr(lane_addr),
    .lane_size(lane_size),
    .lane_wtag(lane_wtag),
    .key(input_key),
    .active(input_active),
    .payload(input_payload)
  );

  // pass errors
  logic [LANES-1:0]      check_inactive;
  logic [LANES-1:0][3:0] check_offset;
  logic [LANES-1:0][2:0] check_size;
  logic [LANES-1:0][7:0] check_wtag;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    assign check_inactive[lane] = input_key[lane][41];
    assign check_offset[lane] = input_payload[lane][14:11];
    assign check_size[lane] = input_payload[lane][10:8];
    assign check_wtag[lane] = input_payload[lane][7:0];
  end

  lsc_tile_check #(
    .LANES(LANES)
  ) u_check (
    .clk(clk),
    .reset(reset),
    .fresh(input_fresh),
    .requested(input_active),
    .inactive(check_inactive),
    .offset(check_offset),
    .size(check_size),
    .wtag(check_wtag),
    .pass_error(pass_error)
  );

  // t2 to t7, bitonic sort
  for (genvar position = 0; position < POSITIONS; position++) begin : g_element
    assign element[0][position] = {input_key[position], LANE_BITS'(position)};
  end

  for (genvar block = 1; block <= LANE_BITS; block++) begin : g_block
    for (genvar span = block; span >= 1; span--) begin : g_span
      localparam int LAYER = block * (block - 1) / 2 + (block - span);

      lsc_tile_sort_layer #(
        .POSITIONS(POSITIONS),
        .LANE_BITS(LANE_BITS),
        .WIDTH(ELEMENT_BITS),
        .BLOCK(1 << block),
        .SPAN(1 << (span - 1))
      ) u_layer (
        .clk(sort_clk[LAYER]),
        .element_in(element[LAYER]),
        .element_out(element[LAYER+1])
      );
    end
  end

  lsc_tile_payload #(
    .LANES(LANES),
    .WIDTH(18),
    .DEPTH(LAYERS)
  ) u_payload (
    .clk(payload_clk),
    .payload_in(input_payload),
    .payload_out(sorted_payload)
  );

  // t8, heads and gather
  lsc_tile_gather #(
    .LANES(LANES),
    .POSITIONS(POSITIONS),
    .LANE_BITS(LANE_BITS)
  ) u_gather (
    .clk(gather_clk),
    .element(element[LAYERS]),
    .payload(sorted_payload),
    .active(gather_active),
    .head(gather_head),
    .tag(gather_tag),
    .lane(gather_lane),
    .offset(gather_offset),
    .size(gather_size),
    .wtag(gather_wtag)
  );

  // t9, masks and lane codes
  lsc_tile_mask #(
    .POSITIONS(POSITIONS),
    .LANE_BITS(LANE_BITS)
  ) u_mask (
    .clk(mask_clk),
    .active(gather_active),
    .head_in(gather_head),
    .tag_in(gather_tag),
    .lane(gather_lane),
    .offset(gather_offset),
    .size(gather_size),
    .wtag_in(gather_wtag),
    .head(mask_head),
    .joins(mask_joins),
    .tag(mask_tag),
    .wtag(mask_wtag),
    .sector(mask_sector),
    .bytes(mask_bytes),
    .lanes(mask_lanes)
  );

  // t10, segmented or
  lsc_tile_merge #(
    .POSITIONS(POSITIONS),
    .POSITION_BITS(LANE_BITS),
    .COUNT_BITS(COUNT_BITS),
    .RECORD_BITS(RECORD_BITS)
  ) u_merge (
    .clk(merge_clk),
    .head(mask_head),
    .joins(mask_joins),
    .tag(mask_tag),
    .wtag(mask_wtag),
    .sector(mask_sector),
    .bytes(mask_bytes),
    .lanes(mask_lanes),
    .count(merge_count),
    .order(merge_order),
    .record(merge_record)
  );

  // t11, holding register
  lsc_tile_hold #(
    .POSITIONS(POSITIONS),
    .POSITION_BITS(LANE_BITS),
    .COUNT_BITS(COUNT_BITS),
    .RECORD_BITS(RECORD_BITS)
  ) u_hold (
    .clk(clk),
    .hold_clk(hold_clk),
    .reset(reset),
    .load(advance),
    .move(hold_move),
    .in_valid(stage_valid[STAGES-1]),
    .count(merge_count),
    .order_in(merge_order),
    .record_in(merge_record),
    .empty(hold_empty),
    .last(hold_last),
    .request(hold_request)
  );

  // t12, request queue
  lsc_tile_queue #(
    .RECORD_BITS(RECORD_BITS)
  ) u_queue (
    .clk(clk),
    .head_clk(queue_head_clk),
    .tail_clk(queue_tail_clk),
    .reset(reset),
    .push(hold_move),
    .ready(req_ready),
    .request_in(hold_request),
    .valid(req_valid),
    .full(queue_full),
    .request(queue_request)
  );

  assign req_tag = queue_request[244:204];
  assign req_sector = queue_request[203:200];
  assign req_bytes = queue_request[199:72];
  assign req_wtag = queue_request[71:64];
  assign req_lanes = queue_request[63:0];

endmodule
