module lsc_req_rx (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  output logic ack,
  output logic rise
);

  logic req_sync;
  logic armed;

  // never cleared, so the request level is tracked through reset
  lsc_sync u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  // ack follows the request through reset, so a handshake never stalls
  always_ff @(posedge clk) begin
    ack <= req_sync;
  end

  // a request that is already high when reset ends is acknowledged but not acted on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  assign rise = armed & req_sync & ~ack;

endmodule
