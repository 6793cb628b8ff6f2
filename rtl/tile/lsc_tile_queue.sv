module lsc_tile_queue #(
  parameter int RECORD_BITS = 245
) (
  input  logic                   clk,
  input  logic                   head_clk,
  input  logic                   tail_clk,
  input  logic                   reset,
  input  logic                   push,
  input  logic                   ready,
  input  logic [RECORD_BITS-1:0] request_in,
  output logic                   valid,
  output logic                   full,
  output logic [RECORD_BITS-1:0] request
);

  logic                   pop;
  logic                   valid_next;
  logic                   full_next;
  logic [RECORD_BITS-1:0] tail;

  assign pop = valid && ready;

  always_comb begin
    if (reset) begin
      valid_next = 1'b0;
      full_next = 1'b0;
    end else begin
      valid_next = (valid && !pop) || full || push;
      full_next = full ? (!pop || push) : (valid && !pop && push);
    end
  end

  always_ff @(posedge clk) begin
    valid <= valid_next;
    full <= full_next;
  end

  always_ff @(posedge head_clk) begin
    request <= full ? tail : request_in;
  end

  always_ff @(posedge tail_clk) begin
    tail <= request_in;
  end

endmodule
