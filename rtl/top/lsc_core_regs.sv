module lsc_core_regs (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        cmd_req,
  input  logic        cmd_write,
  input  logic [1:0]  cmd_reg,
  input  logic [6:0]  cmd_mask,
  output logic        cmd_ack,
  output logic [31:0] snapshot,

  input  logic        cfg_req,
  input  logic [7:0]  cfg_data,
  output logic        cfg_ack,
  output logic [7:0]  tile_enable,

  input  logic [23:0] pass_error,
  input  logic [1:0]  pt_free_read,
  input  logic [1:0]  pt_foreign_read,
  input  logic [1:0]  l1_taken,

  input  logic        bist_refused,
  input  logic        bist_ignored,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [7:0]  bist_result,
  output logic        bist_start
);

  localparam logic [1:0] CORE_STATUS = 2'd0;
  localparam logic [1:0] CORE_BIST   = 2'd1;
  localparam logic [1:0] CORE_COUNT0 = 2'd2;
  localparam logic [1:0] CORE_COUNT1 = 2'd3;

  logic cmd_rise;
  logic cfg_rise;

  // request receivers
  lsc_req_rx u_cmd_rx (
    .clk   (clk),
    .rst_n (core_rst_n),
    .req   (cmd_req),
    .ack   (cmd_ack),
    .rise  (cmd_rise)
  );

  lsc_req_rx u_cfg_rx (
    .clk   (clk),
    .rst_n (core_rst_n),
    .req   (cfg_req),
    .ack   (cfg_ack),
    .rise  (cfg_rise)
  );

  // core copy of CTRL
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tile_enable <= 8'd0;
    end else if (cfg_rise) begin
      tile_enable <= cfg_data;
    end
  end

  // event inputs
  logic [23:0] pass_error_q;
  logic [1:0]  free_read_q;
  logic [1:0]  foreign_read_q;
  logic [1:0]  taken_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pass_error_q   <= 24'd0;
      free_read_q    <= 2'd0;
      foreign_read_q <= 2'd0;
      taken_q        <= 2'd0;
    end else begin
      pass_error_q   <= pass_error;
      free_read_q    <= pt_free_read;
      foreign_read_q <= pt_foreign_read;
      taken_q        <= l1_taken;
    end
  end

  logic [2:0] pass_error_any;

  always_comb begin
    pass_error_any = 3'd0;
    for (int t = 0; t < 8; t++) begin
      pass_error_any = pass_error_any | pass_error_q[3*t +: 3];
    end
  end

  // commands, registered like the events so a clear meets the events of its own cycle
  logic [6:0] status_clear;
  logic       count0_clear;
  logic       count1_clear;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_clear <= 7'd0;
      count0_clear <= 1'b0;
      count1_clear <= 1'b0;
      bist_start   <= 1'b0;
    end else begin
      status_clear <= (cmd_rise && cmd_write && cmd_reg == CORE_STATUS) ? cmd_mask : 7'd0;
      count0_clear <= cmd_rise & cmd_write & (cmd_reg == CORE_COUNT0);
      count1_clear <= cmd_rise & cmd_write & (cmd_reg == CORE_COUNT1);
      bist_start   <= cmd_rise & cmd_write & (cmd_reg == CORE_BIST);
    end
  end

  // sticky status
  logic [6:0] status;
  logic [6:0] status_set;

  assign status_set = {bist_ignored, bist_refused, |foreign_read_q, |free_read_q, pass_error_any};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status <= 7'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // request counters
  logic [31:0] count0;
  logic [31:0] count1;

  lsc_req_counter u_count0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .clear     (count0_clear),
    .increment (taken_q[0]),
    .value     (count0)
  );

  lsc_req_counter u_count1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .clear     (count1_clear),
    .increment (taken_q[1]),
    .value     (count1)
  );

  // snapshot, loaded on the edge that raises the acknowledge and then held
  // until the next request, so the fabric can sample it after its synchronizer
  logic [31:0] snapshot_next;

  always_comb begin
    case (cmd_reg)
      CORE_STATUS: snapshot_next = {25'd0, status};
      CORE_BIST:   snapshot_next = {16'd0, bist_result, 5'd0, bist_fail, bist_done, bist_running};
      CORE_COUNT0: snapshot_next = count0;
      default:     snapshot_next = count1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (cmd_rise && !cmd_write) begin
      snapshot <= snapshot_next;
    end
  end

endmodule
