module lsc_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,

  // every access is taken as a word access, so size and byte lanes are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        cmd_req,
  output logic        cmd_write,
  output logic [1:0]  cmd_reg,
  output logic [6:0]  cmd_mask,
  input  logic        cmd_ack,
  input  logic [31:0] snapshot,

  output logic        cfg_req,
  output logic [7:0]  cfg_data,
  input  logic        cfg_ack
);

  localparam logic [31:0] ID_VALUE = 32'h4C534301;

  localparam logic [2:0] WORD_ID          = 3'd0;
  localparam logic [2:0] WORD_CTRL        = 3'd1;
  localparam logic [2:0] WORD_STATUS      = 3'd2;
  localparam logic [2:0] WORD_BIST_CTRL   = 3'd3;
  localparam logic [2:0] WORD_BIST_STATUS = 3'd4;
  localparam logic [2:0] WORD_COUNT0      = 3'd5;
  localparam logic [2:0] WORD_COUNT1      = 3'd6;

  localparam logic [1:0] CORE_STATUS = 2'd0;
  localparam logic [1:0] CORE_BIST   = 2'd1;
  localparam logic [1:0] CORE_COUNT0 = 2'd2;
  localparam logic [1:0] CORE_COUNT1 = 2'd3;

  typedef enum logic [1:0] {
    READY,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } bus_state_t;

  logic       core_rst_n_sync;
  logic       core_down;

  bus_state_t state;
  logic       launched;
  logic       access_write;
  logic [1:0] access_reg;
  logic       ctrl_write_pending;
  logic [7:0] ctrl;
  logic       cfg_dirty;

  // core reset state
  lsc_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_n_sync)
  );

  assign core_down = ~core_rst_n_sync;

  // address phase decode
  logic       address_phase;
  logic       mapped;
  logic [2:0] word;
  logic       core_read;
  logic       core_write;
  logic       needs_core;
  logic [1:0] core_reg;
  logic [7:0] ctrl_next;
  logic [31:0] fabric_rdata;

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word          = ahb_haddr[4:2];
  assign mapped        = (ahb_haddr[11:5] == 7'd0);

  always_comb begin
    core_read  = 1'b0;
    core_write = 1'b0;
    core_reg   = CORE_STATUS;
    case (word)
      WORD_STATUS: begin
        core_read  = 1'b1;
        core_write = 1'b1;
        core_reg   = CORE_STATUS;
      end
      WORD_BIST_CTRL: begin
        core_write = 1'b1;
        core_reg   = CORE_BIST;
      end
      WORD_BIST_STATUS: begin
        core_read = 1'b1;
        core_reg  = CORE_BIST;
      end
      WORD_COUNT0: begin
        core_read  = 1'b1;
        core_write = 1'b1;
        core_reg   = CORE_COUNT0;
      end
      WORD_COUNT1: begin
        core_read  = 1'b1;
        core_write = 1'b1;
        core_reg   = CORE_COUNT1;
      end
      default: begin
      end
    endcase
  end

  assign needs_core = mapped & (ahb_hwrite ? core_write : core_read);

  // a read of CTRL right behind a write of it sees the new value
  assign ctrl_next = ctrl_write_pending ? ahb_hwdata[7:0] : ctrl;

  always_comb begin
    fabric_rdata = 32'd0;
    if (mapped && !ahb_hwrite) begin
      case (word)
        WORD_ID:   fabric_rdata = ID_VALUE;
        WORD_CTRL: fabric_rdata = {24'd0, ctrl_next};
        default:   fabric_rdata = 32'd0;
      endcase
    end
  end

  // core access channel
  logic cfg_settled;
  logic cmd_ack_sync;
  logic cmd_idle;
  logic cmd_done;
  logic cmd_launch;
  logic bist_noop;

  assign cmd_idle = ~cmd_req & ~cmd_ack_sync;
  assign cmd_done = cmd_req & cmd_ack_sync;

  // a BIST_CTRL write of 0 starts nothing, so it does not wait for the core
  assign bist_noop = access_write & (access_reg == CORE_BIST) & ~ahb_hwdata[0];

  // a core access waits until the core holds the newest CTRL, so a BIST start
  // written right after CTRL is judged on the new tile enables
  assign cmd_launch = (state == WAIT) & ~launched & ~bist_noop & ~core_down & cmd_idle & cfg_settled;

  lsc_req_tx u_cmd_tx (
    .clk      (hclk),
    .rst_n    (hresetn),
    .launch   (cmd_launch),
    .ack      (cmd_ack),
    .req      (cmd_req),
    .ack_sync (cmd_ack_sync)
  );

  // held while the request is up
  always_ff @(posedge hclk) begin
    if (cmd_launch) begin
      cmd_write <= access_write;
      cmd_reg   <= access_reg;
      cmd_mask  <= ahb_hwdata[6:0];
    end
  end

  // bus state
  bus_state_t next_state;

  always_comb begin
    next_state = state;
    case (state)
      READY, ERROR_SECOND: begin
        if (address_phase && needs_core) begin
          next_state = WAIT;
        end else begin
          next_state = READY;
        end
      end
      WAIT: begin
        if (!launched && bist_noop) begin
          next_state = READY;
        end else if (core_down) begin
          next_state = ERROR_FIRST;
        end else if (launched && cmd_done) begin
          next_state = READY;
        end
      end
      default: begin
        next_state = ERROR_SECOND;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state    <= READY;
      launched <= 1'b0;
    end else begin
      state    <= next_state;
      launched <= (next_state == WAIT) & (launched | cmd_launch);
    end
  end

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      access_write <= ahb_hwrite;
      access_reg   <= core_reg;
    end
  end

  // registered bus outputs
  // hresetn is synchronous to hclk and clears this domain without a
  // synchronizer, so an access in the first cycle after it is answered.
  // hreadyout is high from the first edge of the reset.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
    end else begin
      ahb_hreadyout <= (next_state == READY) | (next_state == ERROR_SECOND);
      ahb_hresp     <= (next_state == ERROR_FIRST) | (next_state == ERROR_SECOND);
      if (state == WAIT) begin
        if (next_state == READY && launched && !access_write) begin
          ahb_hrdata <= snapshot;
        end
      end else if (address_phase) begin
        ahb_hrdata <= fabric_rdata;
      end
    end
  end

  // control register
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_write_pending <= 1'b0;
      ctrl               <= 8'd0;
    end else begin
      ctrl_write_pending <= address_phase & ahb_hwrite & mapped & (word == WORD_CTRL);
      if (ctrl_write_pending) begin
        ctrl <= ahb_hwdata[7:0];
      end
    end
  end

  // configuration copy into the core
  logic cfg_ack_sync;
  logic cfg_launch;

  assign cfg_launch  = cfg_dirty & ~cfg_req & ~cfg_ack_sync & ~core_down & ~ctrl_write_pending;
  assign cfg_settled = ~cfg_dirty & ~ctrl_write_pending & (~cfg_req | cfg_ack_sync);

  lsc_req_tx u_cfg_tx (
    .clk      (hclk),
    .rst_n    (hresetn),
    .launch   (cfg_launch),
    .ack      (cfg_ack),
    .req      (cfg_req),
    .ack_sync (cfg_ack_sync)
  );

  // the core's copy is cleared by its own reset, so it is sent again after one
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cfg_dirty <= 1'b1;
    end else if (ctrl_write_pending || core_down) begin
      cfg_dirty <= 1'b1;
    end else if (cfg_launch) begin
      cfg_dirty <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (cfg_launch) begin
      cfg_data <= ctrl;
    end
  end

endmodule
