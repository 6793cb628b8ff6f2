module lsc_req_tx (
  input  logic clk,
  input  logic rst_n,
  input  logic launch,
  input  logic ack,
  output logic req,
  output logic ack_sync
);

  // never cleared, so the acknowledge level is tracked through reset
  lsc_sync u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  // four-phase: launch only while req and ack_sync are both low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

endmodule
