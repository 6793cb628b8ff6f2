module lsc_bist_ctrl #(
  parameter int QUIET_CYCLES = 8,
  parameter int LEAD_CYCLES  = 8,
  parameter int DRAIN_CYCLES = 16
) (
  input  logic       clk,
  input  logic       core_rst_n,

  input  logic       ahb_start,
  input  logic       tap_request,
  input  logic       block_idle,
  input  logic [7:0] tile_enable,
  input  logic [7:0] table_fail,

  output logic       bist_active,
  output logic       bist_clear,
  output logic       bist_we,
  output logic       bist_re,
  output logic [6:0] bist_addr,
  output logic       bist_data,

  output logic       done,
  output logic       fail,
  output logic [7:0] result,
  output logic       refused,
  output logic       ignored
);

  typedef enum logic [2:0] {
    LEAD,
    MARCH,
    GAP,
    DRAIN,
    FINISH
  } phase_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // tap start
  logic tap_rise;
  logic tap_start;

  // the TAP reads no acknowledge, its request is a plain level
  /* verilator lint_off PINCONNECTEMPTY */
  lsc_req_rx u_tap_rx (
    .clk   (clk),
    .rst_n (core_rst_n),
    .req   (tap_request),
    .ack   (),
    .rise  (tap_rise)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // registered inputs from the strip
  logic       block_idle_q;
  logic [7:0] table_fail_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tap_start    <= 1'b0;
      block_idle_q <= 1'b0;
      table_fail_q <= 8'd0;
    end else begin
      tap_start    <= tap_rise;
      block_idle_q <= block_idle;
      table_fail_q <= table_fail;
    end
  end

  // a pass taken just as the tiles are disabled shows in block_idle_q about
  // six cycles later, so a start is held until the tiles have been off for
  // QUIET_CYCLES and is only then accepted or refused
  logic [3:0] disabled_cycles;
  logic       disabled;
  logic       enabled;

  assign enabled  = (tile_enable != 8'd0);
  assign disabled = (disabled_cycles == 4'(QUIET_CYCLES));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      disabled_cycles <= 4'd0;
    end else if (enabled) begin
      disabled_cycles <= 4'd0;
    end else if (!disabled) begin
      disabled_cycles <= disabled_cycles + 4'd1;
    end
  end

  // start arbitration
  logic start;
  logic fresh;
  logic pending;
  logic decide;
  logic accept;

  assign start  = ahb_start | tap_start;
  assign fresh  = start & ~bist_active & ~pending;
  assign decide = (fresh | pending) & disabled;
  assign accept = decide & block_idle_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
    end else if (fresh && !enabled && !disabled) begin
      pending <= 1'b1;
    end else if (enabled || disabled) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      refused <= 1'b0;
      ignored <= 1'b0;
    end else begin
      refused <= ((fresh | pending) & enabled) | (decide & ~block_idle_q);
      ignored <= start & bist_active;
    end
  end

  // march element decode
  phase_t     phase;
  logic [2:0] element;
  logic [6:0] address;
  logic       second;
  logic [4:0] count;

  logic has_read;
  logic has_write;
  logic op_read;
  logic op_write;
  logic op_last;
  logic read_value;
  logic write_value;
  logic down;
  logic next_down;
  logic address_last;

  assign has_read     = element != 3'd0;
  assign has_write    = element != LAST_ELEMENT;
  assign op_read      = has_read & ~second;
  assign op_write     = has_write & (second | ~has_read);
  assign op_last      = second | ~(has_read & has_write);
  assign read_value   = (element == 3'd2) | (element == 3'd4);
  assign write_value  = (element == 3'd1) | (element == 3'd3);
  assign down         = (element == 3'd3) | (element == 3'd4);
  assign next_down    = (element == 3'd2) | (element == 3'd3);
  assign address_last = down ? (address == 7'd0) : (address == 7'd127);

  // sequencer
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_active <= 1'b0;
      done        <= 1'b0;
      phase       <= LEAD;
      element     <= 3'd0;
      address     <= 7'd0;
      second      <= 1'b0;
      count       <= 5'd0;
    end else if (accept) begin
      bist_active <= 1'b1;
      done        <= 1'b0;
      phase       <= LEAD;
      element     <= 3'd0;
      address     <= 7'd0;
      second      <= 1'b0;
      count       <= 5'(LEAD_CYCLES - 1);
    end else if (bist_active) begin
      case (phase)
        // no commands at first, so reads taken before the ports saw bist_active finish
        LEAD: begin
          if (count == 5'd0) begin
            phase <= MARCH;
          end else begin
            count <= count - 5'd1;
          end
        end
        MARCH: begin
          if (!op_last) begin
            second <= 1'b1;
          end else if (!address_last) begin
            second  <= 1'b0;
            address <= down ? address - 7'd1 : address + 7'd1;
          end else if (element == LAST_ELEMENT) begin
            second <= 1'b0;
            phase  <= DRAIN;
            count  <= 5'(DRAIN_CYCLES - 1);
          end else begin
            second  <= 1'b0;
            phase   <= GAP;
            element <= element + 3'd1;
            address <= next_down ? 7'd127 : 7'd0;
          end
        end
        // one idle cycle between elements, because the next element may start
        // by reading the address written last
        GAP: begin
          phase <= MARCH;
        end
        // the command pipeline and comparators finish before the result is taken
        DRAIN: begin
          if (count == 5'd0) begin
            phase <= FINISH;
          end else begin
            count <= count - 5'd1;
          end
        end
        default: begin
          bist_active <= 1'b0;
          done        <= 1'b1;
        end
      endcase
    end
  end

  // results settle one cycle before done rises, so the TAP never sees done with stale bits
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fail   <= 1'b0;
      result <= 8'd0;
    end else if (accept) begin
      fail   <= 1'b0;
      result <= 8'd0;
    end else if (bist_active && phase == DRAIN && count == 5'd0) begin
      fail   <= |table_fail_q;
      result <= table_fail_q;
    end
  end

  // command bus
  logic issue;

  assign issue = bist_active & (phase == MARCH);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_clear <= 1'b0;
      bist_we    <= 1'b0;
      bist_re    <= 1'b0;
      bist_addr  <= 7'd0;
      bist_data  <= 1'b0;
    end else begin
      bist_clear <= accept;
      bist_we    <= issue & op_write;
      bist_re    <= issue & op_read;
      if (issue) begin
        bist_addr <= address;
        bist_data <= op_read ? read_value : write_value;
      end
    end
  end

endmodule
