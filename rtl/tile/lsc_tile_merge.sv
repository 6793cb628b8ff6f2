module lsc_tile_merge #(
  parameter int POSITIONS = 8,
  parameter int POSITION_BITS = 3,
  parameter int COUNT_BITS = 4,
  parameter int RECORD_BITS = 245
) (
  input  logic                                    clk,
  input  logic [POSITIONS-1:0]                    head,
  input  logic [POSITIONS-2:0]                    joins,
  input  logic [POSITIONS-1:0][40:0]              tag,
  input  logic [POSITIONS-1:0][7:0]               wtag,
  input  logic [POSITIONS-1:0][3:0]               sector,
  input  logic [POSITIONS-1:0][127:0]             bytes,
  input  logic [POSITIONS-1:0][63:0]              lanes,
  output logic [COUNT_BITS-1:0]                   count,
  output logic [POSITIONS-1:0][POSITION_BITS-1:0] order,
  output logic [POSITIONS-1:0][RECORD_BITS-1:0]   record
);

  localparam int HALF = POSITIONS / 2;

  logic [POSITIONS-1:0][195:0] own;
  logic [POSITIONS-1:0][195:0] segment;
  logic [1:0][HALF-1:0][COUNT_BITS-1:0] rank;
  logic [1:0][COUNT_BITS-1:0] half_count;
  logic [1:0][HALF-1:0][POSITION_BITS-1:0] half_order;
  logic [COUNT_BITS-1:0] count_next;
  logic [POSITIONS-1:0][POSITION_BITS-1:0] order_next;

  // ripple from each segment's last position to its head
  for (genvar position = 0; position < POSITIONS; position++) begin : g_position
    assign own[position] = {sector[position], bytes[position], lanes[position]};

    if (position == POSITIONS - 1) begin : g_last
      assign segment[position] = own[position];
    end else begin : g_inner
      assign segment[position] = own[position] | ({196{joins[position]}} & segment[position+1]);
    end
  end

  // head list per half, upper half shifted by the lower count
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar slot = 0; slot < HALF; slot++) begin : g_rank
      if (slot == 0) begin : g_first
        assign rank[half][slot] = '0;
      end else begin : g_count
        assign rank[half][slot] = COUNT_BITS'($countones(head[HALF*half +: slot]));
      end
    end

    assign half_count[half] = COUNT_BITS'($countones(head[HALF*half +: HALF]));

    always_comb begin
      half_order[half] = '0;
      for (int entry = 0; entry < HALF; entry++) begin
        for (int slot = 0; slot < HALF; slot++) begin
          if (head[HALF*half + slot] && (rank[half][slot] == COUNT_BITS'(entry))) begin
            half_order[half][entry] = half_order[half][entry] | POSITION_BITS'(HALF*half + slot);
          end
        end
      end
    end
  end

  assign count_next = half_count[0] + half_count[1];

  always_comb begin
    order_next = '0;
    for (int entry = 0; entry < HALF; entry++) begin
      order_next[entry] = half_order[0][entry];
    end
    for (int shift = 0; shift <= HALF; shift++) begin
      if (half_count[0] == COUNT_BITS'(shift)) begin
        for (int entry = 0; entry < HALF; entry++) begin
          order_next[entry+shift] = order_next[entry+shift] | half_order[1][entry];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    count <= count_next;
    order <= order_next;
    for (int position = 0; position < POSITIONS; position++) begin
      record[position] <= {tag[position], segment[position][195:192], segment[position][191:64], wtag[position], segment[position][63:0]};
    end
  end

endmodule
