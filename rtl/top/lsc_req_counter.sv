module lsc_req_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] value
);

  logic [15:0] low;
  logic [15:0] high;
  logic        carry;

  // the carry into the upper half is registered to keep the adder short
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      low   <= 16'd0;
      high  <= 16'd0;
      carry <= 1'b0;
    end else begin
      if (increment) begin
        low <= low + 16'd1;
      end
      if (carry) begin
        high <= high + 16'd1;
      end
      carry <= increment & (low == 16'hFFFF);
    end
  end

  assign value = {high + 16'(carry), low};

endmodule
