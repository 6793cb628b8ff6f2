module lsc_tap (
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [7:0]  bist_result,

  output logic        scan_mode,
  output logic        request
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1C5A0001;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0101;

  localparam logic [3:0] IDCODE   = 4'b0001;
  localparam logic [3:0] BIST     = 4'b0010;
  localparam logic [3:0] SCAN_CFG = 4'b0011;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] data_shift;
  logic [10:0] status_sync;

  // bist status into tck
  lsc_sync #(
    .WIDTH (11)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     ({bist_result, bist_fail, bist_done, bist_running}),
    .q     (status_sync)
  );

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck) begin
    state <= next_state;
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // instruction update, on the falling edge
  // Test-Logic-Reset is entered on the fifth rising edge with tms high, and
  // the falling edge that follows loads IDCODE and clears the test settings
  always_ff @(negedge tck) begin
    if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // data registers share one shift register, entered at the selected length
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:   data_shift <= IDCODE_VALUE;
        BIST:     data_shift <= {20'd0, status_sync, request};
        SCAN_CFG: data_shift <= {31'd0, scan_mode};
        default:  data_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:  data_shift <= {tdi, data_shift[31:1]};
        BIST:    data_shift <= {20'd0, tdi, data_shift[11:1]};
        default: data_shift <= {31'd0, tdi};
      endcase
    end
  end

  // test settings, cleared only by Test-Logic-Reset
  always_ff @(negedge tck) begin
    if (state == TEST_LOGIC_RESET) begin
      scan_mode <= 1'b0;
      request   <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (instruction == SCAN_CFG) begin
        scan_mode <= data_shift[0];
      end
      if (instruction == BIST) begin
        request <= data_shift[0];
      end
    end
  end

  // test data out on the falling edge
  always_ff @(negedge tck) begin
    tdo    <= (state == SHIFT_IR) ? ir_shift[0] : data_shift[0];
    tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
  end

endmodule
