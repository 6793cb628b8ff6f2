`timescale 1ns/1ps

package lsc_tb_pkg;
  import lsc_model_pkg::*;

  // status bits
  localparam int MISALIGNED = 0;
  localparam int SIZE_ERROR = 1;
  localparam int MIXED_WTAG = 2;
  localparam int PT_FREE_READ = 3;
  localparam int PT_FOREIGN_READ = 4;
  localparam int BIST_REFUSED = 5;
  localparam int BIST_IGNORED = 6;

  // The pass makers and the failure report are class methods because the
  // simulator copies module functions into every caller, but not methods.
  class bench_log;
    static int errors = 0;
    static int limit = 40;

    static function void fail(string why, longint edge_index);
      errors++;
      if (errors <= limit)
        $display("BENCH FAIL at %0.3f ns, core edge %0d: %s", $realtime, edge_index, why);
      if (errors == limit)
        $display("note: further failures are counted but not printed");
      $error("%s", why);
    endfunction
  endclass

  class stimulus;
    static logic [40:0] work_tags [$];

    static function logic [47:0] random_addr();
      return {$urandom(), $urandom()};
    endfunction

    static function pass_t junk_pass();
      pass_t pass;
      for (int lane = 0; lane < LANES; lane++) begin
        pass.active[lane] = $urandom_range(0, 1);
        pass.addr[lane] = random_addr();
        pass.size[lane] = $urandom_range(0, 7);
        pass.wtag[lane] = $urandom_range(0, 255);
      end
      return pass;
    endfunction

    static function logic [40:0] pick_tag();
      if (work_tags.size() == 0)
        return {$urandom(), $urandom()};
      return work_tags[$urandom_range(0, work_tags.size() - 1)];
    endfunction

    static function logic [47:0] aligned_addr(logic [40:0] tag, logic [2:0] size);
      logic [6:0] offset;
      offset = $urandom_range(0, 127);
      offset = offset & ~((7'd1 << size) - 7'd1);
      return {tag, offset};
    endfunction

    // every lane active, aligned, one warp tag, lanes spread over the given lines
    static function pass_t lines_pass(int lines);
      pass_t pass;
      logic [40:0] tags [$];
      logic [40:0] tag;
      logic [7:0] wtag;
      int order [LANES];
      int swap;
      int other;
      bit known;

      // a small working set may hold fewer distinct lines than asked for
      for (int tries = 0; tags.size() < lines; tries++) begin
        tag = tries < 64 ? pick_tag() : {$urandom(), $urandom()};
        known = 1'b0;
        foreach (tags[i])
          if (tags[i] == tag)
            known = 1'b1;
        if (!known)
          tags.push_back(tag);
      end
      for (int lane = 0; lane < LANES; lane++)
        order[lane] = lane;
      for (int lane = LANES - 1; lane > 0; lane--) begin
        other = $urandom_range(0, lane);
        swap = order[lane];
        order[lane] = order[other];
        order[other] = swap;
      end

      wtag = $urandom_range(0, 255);
      for (int slot = 0; slot < LANES; slot++) begin
        int lane;
        lane = order[slot];
        pass.active[lane] = 1'b1;
        pass.size[lane] = $urandom_range(0, 4);
        pass.wtag[lane] = wtag;
        if (slot < lines)
          pass.addr[lane] = aligned_addr(tags[slot], pass.size[lane]);
        else
          pass.addr[lane] = aligned_addr(tags[$urandom_range(0, lines - 1)], pass.size[lane]);
      end
      return pass;
    endfunction

    static function pass_t empty_pass();
      pass_t pass;
      pass = junk_pass();
      for (int lane = 0; lane < LANES; lane++)
        pass.active[lane] = 1'b0;
      return pass;
    endfunction

    static function pass_t partial_pass(int active_lanes);
      pass_t pass;
      int lanes [$];
      int pick;
      pass = lines_pass(1);
      for (int lane = 0; lane < LANES; lane++)
        lanes.insert($urandom_range(0, lanes.size()), lane);
      for (int i = active_lanes; i < LANES; i++) begin
        pick = lanes[i];
        pass.active[pick] = 1'b0;
        pass.size[pick] = $urandom_range(0, 7);
        pass.wtag[pick] = $urandom_range(0, 255);
        case ($urandom_range(0, 2))
          0: pass.addr[pick] = random_addr();
          1: pass.addr[pick] = {41'h1ff_ffff_ffff, 7'($urandom())};
          default: pass.addr[pick] = pass.addr[lanes[0]] + 48'd128;
        endcase
      end
      return pass;
    endfunction

    // one error of the given kind on a pass of whole lines
    static function pass_t error_pass(int kind);
      pass_t pass;
      int lane;
      pass = lines_pass($urandom_range(1, 4));
      lane = $urandom_range(0, LANES - 1);
      case (kind)
        MISALIGNED: begin
          pass.size[lane] = $urandom_range(1, 4);
          pass.addr[lane][6:0] = pass.addr[lane][6:0] | 7'(1 << $urandom_range(0, pass.size[lane] - 1));
        end
        SIZE_ERROR: pass.size[lane] = $urandom_range(5, 7);
        MIXED_WTAG: pass.wtag[lane] = pass.wtag[lane] ^ 8'($urandom_range(1, 255));
        default: ;
      endcase
      return pass;
    endfunction

    // the same faults on lanes that are not active
    static function pass_t quiet_error_pass();
      pass_t pass;
      pass = lines_pass($urandom_range(1, 4));
      for (int lane = 0; lane < 3; lane++)
        pass.active[lane] = 1'b0;
      pass.size[0] = 3'd6;
      pass.size[1] = 3'd3;
      pass.addr[1][2:0] = 3'b101;
      pass.wtag[2] = pass.wtag[3] + 8'd1;
      return pass;
    endfunction

    static function void make_work_tags(int count);
      logic [40:0] base;
      work_tags.delete();
      base = {$urandom(), $urandom()};
      for (int i = 0; i < count; i++) begin
        case ($urandom_range(0, 3))
          0: work_tags.push_back({$urandom(), $urandom()});
          1: work_tags.push_back(base + $urandom_range(0, 63));
          2: work_tags.push_back(base ^ (41'd1 << $urandom_range(0, 40)));
          default: work_tags.push_back({base[40:20], 20'($urandom())});
        endcase
      end
    endfunction
  endclass

endpackage

module lsc_tb;
  import lsc_model_pkg::*;
  import lsc_tb_pkg::*;

  localparam int TILES = 8;
  localparam int ENTRIES = 128;
  localparam int READ_LATENCY = 4;
  localparam int SWEEP_TRIALS = 13;

  // The specification bounds the reset lengths but not the depth of the reset
  // pipeline, so every port is given this many core cycles after rst_n falls
  // before its outputs are held to the in-reset rules.
  localparam int RESET_ACTS = 10;

  // a core reset is seen on the fabric side through synchronizers
  localparam int FABRIC_ERROR_WAITS = 16;
  localparam int AHB_HANG_WAITS = 64;
  localparam real CTRL_SETTLE_NS = 60.0;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_CTRL = 12'h00C;
  localparam logic [11:0] REG_BIST_STATUS = 12'h010;
  localparam logic [11:0] REG_REQ_COUNT0 = 12'h014;
  localparam logic [11:0] REG_REQ_COUNT1 = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4C53_4301;

  // tap instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST = 4'b0010;
  localparam logic [3:0] IR_SCAN_CFG = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C5A_0001;

  // clocks
  real period_ns;
  real fabric_ns;
  real tck_ns;
  real core_phase_ns;
  real fabric_phase_ns;
  real tck_phase_ns;
  real fabric_step_ns;
  bit tck_on;
  logic clk;
  logic hclk;
  logic tck;

  // ports
  logic rst_n;
  logic hresetn;
  logic [TILES-1:0] lane_valid;
  wire [TILES-1:0] lane_ready;
  logic [TILES*LANES-1:0] lane_active;
  logic [TILES*LANES*48-1:0] lane_addr;
  logic [TILES*LANES*3-1:0] lane_size;
  logic [TILES*LANES*8-1:0] lane_wtag;
  wire [1:0] l1_req_valid;
  logic [1:0] l1_req_ready;
  wire [81:0] l1_req_tag;
  wire [7:0] l1_req_sector;
  wire [255:0] l1_req_bytes;
  wire [19:0] l1_req_id;
  wire [15:0] l1_req_wtag;
  logic [1:0] pt_rd_valid;
  wire [1:0] pt_rd_ready;
  logic [19:0] pt_rd_id;
  wire [1:0] pt_rd_data_valid;
  wire [127:0] pt_rd_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  logic tap_tms;
  logic tap_tdi;
  wire tap_tdo;
  wire tap_tdo_en;
  logic scan_en;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

  // one slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  cuphea_lsc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .tck              (tck),
    .lane_valid       (lane_valid),
    .lane_ready       (lane_ready),
    .lane_active      (lane_active),
    .lane_addr        (lane_addr),
    .lane_size        (lane_size),
    .lane_wtag        (lane_wtag),
    .l1_req_valid     (l1_req_valid),
    .l1_req_ready     (l1_req_ready),
    .l1_req_tag       (l1_req_tag),
    .l1_req_sector    (l1_req_sector),
    .l1_req_bytes     (l1_req_bytes),
    .l1_req_id        (l1_req_id),
    .l1_req_wtag      (l1_req_wtag),
    .pt_rd_valid      (pt_rd_valid),
    .pt_rd_ready      (pt_rd_ready),
    .pt_rd_id         (pt_rd_id),
    .pt_rd_data_valid (pt_rd_data_valid),
    .pt_rd_data       (pt_rd_data),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .tap_tms          (tap_tms),
    .tap_tdi          (tap_tdi),
    .tap_tdo          (tap_tdo),
    .tap_tdo_en       (tap_tdo_en),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // run settings
  string test_name;
  bit bist_allowed;
  int seed;
  real watchdog_ns;
  bit finished;

  // lane driver
  typedef enum int {READY_ALWAYS, READY_ONE_IN_THREE, READY_RANDOM, READY_LOW, READY_PATTERN, READY_BUDGET, READY_AT, READY_PAIR} ready_mode_t;
  pass_t offer_queue [TILES][$];
  bit offer_on [TILES];
  bit pass_taken [TILES];
  int offer_gap_pct;
  bit refill_on;
  int refill_lines_max;
  bit refill_single;
  bit [TILES-1:0] refill_tiles;
  ready_mode_t ready_mode [2];
  int ready_low_pct;
  logic [31:0] ready_pattern [2];
  longint ready_budget [2];
  longint ready_edge [2];
  bit edges_recorded [2];
  longint taken_edges [2][$];

  // pending-table reader
  typedef struct {
    logic [9:0] id;
    longint due;
  } read_t;
  read_t read_queue [2][$];
  bit read_taken [2];
  bit reads_held [2];
  bit auto_read [TILES];
  int read_delay_min;
  int read_delay_max;

  // scoreboard
  typedef struct {
    request_t request;
    longint pass_edge;
    bit first;
    bit latency_seen;
  } expect_t;
  typedef struct {
    longint due;
    logic [63:0] data;
    logic [9:0] id;
    bit optional;
  } return_t;
  expect_t expected [TILES][$];
  return_t returns [2][$];
  bit outstanding [TILES][ENTRIES];
  logic [63:0] table_map [TILES][ENTRIES];
  int outstanding_count [TILES];

  // monitor state
  longint core_edges;
  bit core_judged;
  int reset_samples;
  int release_samples;
  bit l1_quiet [2];
  bit l1_waiting [2];
  logic [40:0] l1_last_tag [2];
  logic [3:0] l1_last_sector [2];
  logic [127:0] l1_last_bytes [2];
  logic [9:0] l1_last_id [2];
  logic [7:0] l1_last_wtag [2];
  bit scan_mode_set;
  bit shift_seen;
  logic [6:0] status_expect;
  logic [6:0] status_unknown;

  // lost port cycles of a lone tile: ready, nothing shown, and its oldest
  // request past the latency bound
  bit slot_check [2];
  int slot_tile [2];
  int slots_lost [2];
  longint slot_first_lost [2];

  // tiles whose lane_ready may fall only in the cycle after a transfer
  logic [TILES-1:0] skid_rule;
  logic [TILES-1:0] lane_ready_last;
  logic [TILES-1:0] lane_taken_last;
  int offers_refused [TILES];

  // statistics
  longint passes_taken [TILES];
  longint requests_taken [2];
  longint reads_taken [2];
  longint count_expect [2];
  longint first_accept_edge [TILES];
  longint last_accept_edge [TILES];
  int latency_worst;
  int latency_count;
  int latency_exact;
  bit util_on;
  longint util_cycles;
  longint util_count [2];
  int snapshot_waits_worst;

  function automatic void fail(string why);
    bench_log::fail(why, core_edges);
  endfunction

  function automatic void note(string text);
    $display("note: %s", text);
  endfunction

  // clock generators
  task automatic core_clock();
    real next;
    next = core_phase_ns;
    forever begin
      #(next - $realtime);
      clk = ~clk;
      next += period_ns / 2.0;
    end
  endtask

  // fabric_step_ns moves the phase of hclk once, to sweep it against clk
  task automatic fabric_clock();
    real next;
    next = fabric_phase_ns;
    forever begin
      #(next - $realtime);
      hclk = ~hclk;
      next += fabric_ns / 2.0 + fabric_step_ns;
      fabric_step_ns = 0.0;
    end
  endtask

  task automatic test_clock();
    #(tck_phase_ns);
    forever begin
      if (!tck_on)
        wait (tck_on);
      #(tck_ns / 2.0);
      tck = 1'b1;
      #(tck_ns / 2.0);
      tck = 1'b0;
    end
  endtask

  // time slots: the design moves on rising edges, the test and drivers after
  // them, and the monitors sample on falling edges
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge hclk);
    #(fabric_ns / 8.0);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
    cycles(1);
  endtask

  // lane fields
  function automatic void put_pass(int tile, pass_t pass);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_active[LANES*tile + lane] = pass.active[lane];
      lane_addr[48*(LANES*tile + lane) +: 48] = pass.addr[lane];
      lane_size[3*(LANES*tile + lane) +: 3] = pass.size[lane];
      lane_wtag[8*(LANES*tile + lane) +: 8] = pass.wtag[lane];
    end
  endfunction

  // core drivers
  always @(posedge clk) begin
    #(period_ns / 4.0);
    drive_core();
  end

  function automatic void drive_core();
    for (int tile = 0; tile < TILES; tile++) begin
      if (pass_taken[tile] && offer_queue[tile].size() != 0)
        void'(offer_queue[tile].pop_front());
      pass_taken[tile] = 1'b0;
      if (refill_on && refill_tiles[tile])
        while (offer_queue[tile].size() < 3)
          offer_queue[tile].push_back(refill_single ? stimulus::lines_pass(1) : stimulus::lines_pass($urandom_range(1, refill_lines_max)));
      if (offer_on[tile] && offer_queue[tile].size() != 0 && $urandom_range(0, 99) >= offer_gap_pct) begin
        lane_valid[tile] = 1'b1;
        put_pass(tile, offer_queue[tile][0]);
      end else begin
        lane_valid[tile] = 1'b0;
        put_pass(tile, stimulus::junk_pass());
      end
    end

    for (int sm = 0; sm < 2; sm++) begin
      case (ready_mode[sm])
        READY_ALWAYS: l1_req_ready[sm] = 1'b1;
        READY_ONE_IN_THREE: l1_req_ready[sm] = ((core_edges + sm) % 3) != 0;
        READY_RANDOM: l1_req_ready[sm] = $urandom_range(0, 99) >= ready_low_pct;
        READY_PATTERN: l1_req_ready[sm] = ready_pattern[sm][core_edges % 32];
        READY_BUDGET: l1_req_ready[sm] = ready_budget[sm] > 0;
        READY_AT: l1_req_ready[sm] = core_edges + 1 == ready_edge[sm];
        READY_PAIR: l1_req_ready[sm] = core_edges + 1 == ready_edge[sm] || core_edges == ready_edge[sm];
        default: l1_req_ready[sm] = 1'b0;
      endcase

      if (read_taken[sm] && read_queue[sm].size() != 0)
        void'(read_queue[sm].pop_front());
      read_taken[sm] = 1'b0;
      if (!reads_held[sm] && read_queue[sm].size() != 0 && read_queue[sm][0].due <= core_edges + 1) begin
        pt_rd_valid[sm] = 1'b1;
        pt_rd_id[10*sm +: 10] = read_queue[sm][0].id;
      end else begin
        pt_rd_valid[sm] = 1'b0;
        pt_rd_id[10*sm +: 10] = $urandom_range(0, 1023);
      end
    end
  endfunction

  function automatic void queue_read(int sm, logic [9:0] id, int delay);
    longint due;
    due = core_edges + delay;
    if (read_queue[sm].size() != 0 && read_queue[sm][read_queue[sm].size() - 1].due > due)
      due = read_queue[sm][read_queue[sm].size() - 1].due;
    read_queue[sm].push_back('{id: id, due: due});
  endfunction

  // core monitor and scoreboard
  always @(posedge clk)
    core_edges++;

  always @(negedge clk)
    if (!finished)
      monitor_core();

  function automatic void core_released();
    for (int tile = 0; tile < TILES; tile++) begin
      expected[tile].delete();
      for (int entry = 0; entry < ENTRIES; entry++)
        outstanding[tile][entry] = 1'b0;
      outstanding_count[tile] = 0;
    end
    for (int sm = 0; sm < 2; sm++) begin
      returns[sm].delete();
      l1_quiet[sm] = 1'b1;
      l1_waiting[sm] = 1'b0;
      count_expect[sm] = 0;
    end
    status_expect = '0;
    status_unknown = '0;
    shift_seen = 1'b0;
  endfunction

  function automatic void take_pass(int tile, longint edge_index);
    pass_t pass;
    request_t requests [$];
    flags_t flags;

    pass = offer_queue[tile][0];
    pass_taken[tile] = 1'b1;
    passes_taken[tile]++;
    if (first_accept_edge[tile] < 0)
      first_accept_edge[tile] = edge_index;
    last_accept_edge[tile] = edge_index;
    l1_quiet[tile / 4] = 1'b0;

    coalesce(pass, requests);
    flags = pass_flags(pass);
    if (flags.misaligned)
      status_expect[MISALIGNED] = 1'b1;
    if (flags.size_error)
      status_expect[SIZE_ERROR] = 1'b1;
    if (flags.mixed_wtag)
      status_expect[MIXED_WTAG] = 1'b1;
    foreach (requests[i])
      expected[tile].push_back('{request: requests[i], pass_edge: edge_index, first: i == 0, latency_seen: 1'b0});
  endfunction

  function automatic void check_request(int sm, longint edge_index);
    logic [9:0] id;
    int tile;
    int entry;
    expect_t head;
    logic [40:0] tag;
    logic [3:0] sector;
    logic [127:0] bytes;
    logic [7:0] wtag;

    id = l1_req_id[10*sm +: 10];
    tile = id[9:7];
    entry = id[6:0];
    tag = l1_req_tag[41*sm +: 41];
    sector = l1_req_sector[4*sm +: 4];
    bytes = l1_req_bytes[128*sm +: 128];
    wtag = l1_req_wtag[8*sm +: 8];

    if ($isunknown(id)) begin
      fail($sformatf("SM %0d: l1_req_id is unknown while l1_req_valid is high", sm));
      return;
    end
    if (tile / 4 != sm) begin
      fail($sformatf("SM %0d: request ID %03h names tile %0d of the other SM", sm, id, tile));
      return;
    end
    if (expected[tile].size() == 0) begin
      fail($sformatf("SM %0d: request from tile %0d (ID %03h tag %011h) that no accepted pass explains", sm, tile, id, tag));
      if (l1_req_ready[sm])
        requests_taken[sm]++;
      return;
    end

    if (expected[tile][0].first && !expected[tile][0].latency_seen) begin
      int latency;
      latency = int'(edge_index - expected[tile][0].pass_edge);
      expected[tile][0].latency_seen = 1'b1;
      latency_count++;
      if (latency > latency_worst)
        latency_worst = latency;
      if (latency_exact != 0 && latency != latency_exact)
        fail($sformatf("SM %0d tile %0d: first request of an uncontended pass (taken on edge %0d) shown after %0d cycles, not %0d",
                       sm, tile, expected[tile][0].pass_edge, latency, latency_exact));
    end

    if (!l1_req_ready[sm])
      return;

    head = expected[tile].pop_front();
    if (ready_mode[sm] == READY_BUDGET)
      ready_budget[sm]--;
    if (edges_recorded[sm])
      taken_edges[sm].push_back(edge_index);
    requests_taken[sm]++;
    count_expect[sm]++;
    if (util_on)
      util_count[sm]++;
    if (tag !== head.request.tag || sector !== head.request.sector || bytes !== head.request.bytes || wtag !== head.request.wtag)
      fail($sformatf("SM %0d tile %0d: request %0s differs from the model's %0s (pass taken on edge %0d)", sm, tile,
                     $sformatf("tag %011h sector %h wtag %02h bytes %032h", tag, sector, wtag, bytes),
                     $sformatf("tag %011h sector %h wtag %02h bytes %032h", head.request.tag, head.request.sector, head.request.wtag, head.request.bytes),
                     head.pass_edge));
    if (outstanding[tile][entry])
      fail($sformatf("SM %0d: request ID %03h is already outstanding", sm, id));
    else
      outstanding_count[tile]++;
    outstanding[tile][entry] = 1'b1;
    table_map[tile][entry] = head.request.lanes;
    if (auto_read[tile])
      queue_read(sm, id, $urandom_range(read_delay_min, read_delay_max));
  endfunction

  function automatic void take_read(int sm, longint edge_index);
    logic [9:0] id;
    int tile;
    int entry;
    logic [63:0] data;

    id = pt_rd_id[10*sm +: 10];
    tile = id[9:7];
    entry = id[6:0];
    read_taken[sm] = 1'b1;
    reads_taken[sm]++;
    data = '0;
    if (tile / 4 != sm) begin
      status_expect[PT_FOREIGN_READ] = 1'b1;
    end else if (outstanding[tile][entry]) begin
      data = table_map[tile][entry];
      outstanding[tile][entry] = 1'b0;
      outstanding_count[tile]--;
    end else begin
      status_expect[PT_FREE_READ] = 1'b1;
    end
    returns[sm].push_back('{due: edge_index + READ_LATENCY, data: data, id: id, optional: reset_samples != 0});
  endfunction

  function automatic void check_return(int sm, longint edge_index);
    bit due;
    return_t head;
    logic [63:0] data;

    due = returns[sm].size() != 0 && returns[sm][0].due == edge_index;
    data = pt_rd_data[64*sm +: 64];
    if (pt_rd_data_valid[sm] === 1'b1) begin
      if (!due) begin
        fail($sformatf("SM %0d: pt_rd_data_valid with no read taken %0d cycles before", sm, READ_LATENCY));
        return;
      end
      head = returns[sm].pop_front();
      if (data !== head.data)
        fail($sformatf("SM %0d: read of ID %03h returned %016h, the model's lane map is %016h", sm, head.id, data, head.data));
    end else if (due) begin
      head = returns[sm].pop_front();
      if (!head.optional)
        fail($sformatf("SM %0d: read of ID %03h taken on edge %0d gave no pt_rd_data_valid %0d cycles later",
                       sm, head.id, edge_index - READ_LATENCY, READ_LATENCY));
    end
    while (returns[sm].size() != 0 && returns[sm][0].due <= edge_index)
      void'(returns[sm].pop_front());
  endfunction

  function automatic void monitor_core();
    longint edge_index;
    bit in_reset;
    bit quiet_mode;

    edge_index = core_edges + 1;
    if (!core_judged) begin
      if (rst_n === 1'b0)
        reset_samples++;
      if (rst_n === 1'b1 && reset_samples != 0) begin
        core_judged = 1'b1;
        core_released();
        reset_samples = 0;
        release_samples = 0;
      end else begin
        return;
      end
    end

    // reset tracking
    if (rst_n !== 1'b1) begin
      reset_samples++;
      for (int sm = 0; sm < 2; sm++)
        for (int i = 0; i < returns[sm].size(); i++)
          returns[sm][i].optional = 1'b1;
    end else if (reset_samples != 0) begin
      core_released();
      reset_samples = 0;
      release_samples = 0;
    end else if (release_samples < 1000) begin
      release_samples++;
    end
    in_reset = reset_samples > RESET_ACTS;
    quiet_mode = scan_en === 1'b1 && scan_mode_set;

    // A shift leaves every scanned flop with shifted data, so from its first
    // cycle until the next core reset only the held-low outputs are judged.
    if (quiet_mode && !shift_seen) begin
      shift_seen = 1'b1;
      for (int sm = 0; sm < 2; sm++)
        for (int i = 0; i < returns[sm].size(); i++)
          returns[sm][i].optional = 1'b1;
    end

    // outputs held low
    if (in_reset || quiet_mode || (reset_samples == 0 && release_samples < 3)) begin
      string why;
      why = in_reset ? "during the core reset" : quiet_mode ? "while scan_en and scan_mode are high" : "in the first cycles after rst_n rose";
      for (int tile = 0; tile < TILES; tile++)
        if (lane_ready[tile] !== 1'b0)
          fail($sformatf("lane_ready[%0d] is %b %0s", tile, lane_ready[tile], why));
      for (int sm = 0; sm < 2; sm++)
        if (pt_rd_ready[sm] !== 1'b0)
          fail($sformatf("pt_rd_ready[%0d] is %b %0s", sm, pt_rd_ready[sm], why));
      if (in_reset || quiet_mode)
        for (int sm = 0; sm < 2; sm++) begin
          if (l1_req_valid[sm] !== 1'b0)
            fail($sformatf("l1_req_valid[%0d] is %b %0s", sm, l1_req_valid[sm], why));
          if (pt_rd_data_valid[sm] !== 1'b0)
            fail($sformatf("pt_rd_data_valid[%0d] is %b %0s", sm, pt_rd_data_valid[sm], why));
        end
    end
    if (shift_seen)
      return;

    // passes
    for (int tile = 0; tile < TILES; tile++) begin
      if (lane_valid[tile] && lane_ready[tile] === 1'b1)
        take_pass(tile, edge_index);
    end

    // lane_ready falls only when the skid fills
    for (int tile = 0; tile < TILES; tile++) begin
      if (skid_rule[tile] && lane_ready_last[tile] && !lane_taken_last[tile] && lane_ready[tile] !== 1'b1)
        fail($sformatf("lane_ready[%0d] fell without a pass taken in the cycle before", tile));
      if (skid_rule[tile] && lane_valid[tile] && lane_ready[tile] !== 1'b1)
        offers_refused[tile]++;
      lane_ready_last[tile] = lane_ready[tile] === 1'b1;
      lane_taken_last[tile] = lane_valid[tile] && lane_ready[tile] === 1'b1;
    end

    // requests
    for (int sm = 0; sm < 2; sm++) begin
      if (slot_check[sm] && l1_req_ready[sm] && l1_req_valid[sm] === 1'b0 && reset_samples == 0 &&
          expected[slot_tile[sm]].size() != 0 && edge_index - expected[slot_tile[sm]][0].pass_edge > 16) begin
        if (slots_lost[sm] == 0)
          slot_first_lost[sm] = edge_index;
        slots_lost[sm]++;
      end
      if (l1_waiting[sm] && reset_samples == 0 && !quiet_mode) begin
        if (l1_req_valid[sm] !== 1'b1)
          fail($sformatf("SM %0d: l1_req_valid fell before the request (ID %03h) was taken", sm, l1_last_id[sm]));
        else if (l1_req_tag[41*sm +: 41] !== l1_last_tag[sm] || l1_req_sector[4*sm +: 4] !== l1_last_sector[sm] ||
                 l1_req_bytes[128*sm +: 128] !== l1_last_bytes[sm] || l1_req_id[10*sm +: 10] !== l1_last_id[sm] ||
                 l1_req_wtag[8*sm +: 8] !== l1_last_wtag[sm])
          fail($sformatf("SM %0d: request fields changed while waiting for l1_req_ready (ID %03h)", sm, l1_last_id[sm]));
      end
      if (l1_req_valid[sm] === 1'b1 && l1_quiet[sm] && reset_samples == 0)
        fail($sformatf("SM %0d: l1_req_valid after the core reset before any new pass was taken", sm));
      if (l1_req_valid[sm] === 1'b1)
        check_request(sm, edge_index);
      else if (l1_req_valid[sm] !== 1'b0 && reset_samples == 0)
        fail($sformatf("SM %0d: l1_req_valid is %b", sm, l1_req_valid[sm]));
      l1_waiting[sm] = l1_req_valid[sm] === 1'b1 && l1_req_ready[sm] !== 1'b1;
      l1_last_tag[sm] = l1_req_tag[41*sm +: 41];
      l1_last_sector[sm] = l1_req_sector[4*sm +: 4];
      l1_last_bytes[sm] = l1_req_bytes[128*sm +: 128];
      l1_last_id[sm] = l1_req_id[10*sm +: 10];
      l1_last_wtag[sm] = l1_req_wtag[8*sm +: 8];
    end

    // pending-table reads
    for (int sm = 0; sm < 2; sm++) begin
      if (pt_rd_valid[sm] && pt_rd_ready[sm] === 1'b1)
        take_read(sm, edge_index);
      if (pt_rd_data_valid[sm] !== 1'b0 && pt_rd_data_valid[sm] !== 1'b1 && reset_samples == 0)
        fail($sformatf("SM %0d: pt_rd_data_valid is %b", sm, pt_rd_data_valid[sm]));
      check_return(sm, edge_index);
    end

    if (util_on)
      util_cycles++;
  endfunction

  // both pt_rd_ready low with the core out of reset marks a BIST run
  int bist_windows;
  int bist_length;
  real bist_open_time;
  int bist_open_samples;
  int bist_lane_samples;
  bit bist_open;
  bit bist_ready_seen;

  always @(negedge clk) begin
    if (core_judged && !finished) begin
      if (rst_n !== 1'b1 || reset_samples != 0 || shift_seen) begin
        bist_open = 1'b0;
        bist_ready_seen = 1'b0;
      end else if (scan_en === 1'b1 && scan_mode_set) begin
        bist_ready_seen = 1'b0;
      end else if (pt_rd_ready === 2'b00) begin
        if (!bist_open && bist_ready_seen) begin
          bist_open = 1'b1;
          bist_open_time = $realtime;
          bist_open_samples = 0;
          bist_lane_samples = 0;
        end
        if (bist_open) begin
          bist_open_samples++;
          if (lane_ready !== '0)
            bist_lane_samples++;
        end
      end else begin
        if (bist_open) begin
          bist_windows++;
          bist_length = bist_open_samples;
          if (bist_lane_samples > 4)
            fail($sformatf("lane_ready was high in %0d of the %0d cycles in which BIST held pt_rd_ready low",
                           bist_lane_samples, bist_open_samples));
        end
        bist_open = 1'b0;
        bist_ready_seen = pt_rd_ready === 2'b11;
      end
    end
  end

  // AHB master: one process drives the bus, tests hand it one transfer at a time
  bit ahb_pending;
  bit ahb_write_flag;
  bit ahb_now;
  logic [11:0] ahb_address;
  logic [31:0] ahb_wdata;
  logic [31:0] ahb_result;
  bit ahb_error;
  int ahb_waits;
  bit ahb_aborted;

  initial begin
    ahb_pending = 1'b0;
    forever begin
      wait (ahb_pending);
      ahb_transfer();
      ahb_pending = 1'b0;
    end
  end

  task automatic ahb_transfer();
    bit error_first;

    ahb_result = '0;
    ahb_error = 1'b0;
    ahb_waits = 0;
    ahb_aborted = 1'b0;
    if (!ahb_now) begin
      @(posedge hclk);
      #(fabric_ns / 4.0);

      // a transfer to another slave, which this one must ignore
      if ($urandom_range(0, 3) == 0) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b10;
        ahb_haddr = {7'd0, 3'($urandom_range(0, 6)), 2'b00};
        ahb_hwrite = 1'($urandom());
        ahb_hsize = 3'b010;
        @(posedge hclk);
        #(fabric_ns / 4.0);
        ahb_htrans = 2'b00;
        ahb_hwdata = $urandom();
        @(posedge hclk);
        #(fabric_ns / 4.0);
      end
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ahb_address;
    ahb_hwrite = ahb_write_flag;
    ahb_hsize = 3'($urandom_range(0, 2));
    forever begin
      @(negedge hclk);
      if (hresetn !== 1'b1) begin
        ahb_aborted = 1'b1;
        break;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      ahb_waits++;
      if (ahb_waits > AHB_HANG_WAITS) begin
        fail($sformatf("AHB: address phase at %03h held for %0d fabric cycles", ahb_address, ahb_waits));
        ahb_aborted = 1'b1;
        break;
      end
    end
    @(posedge hclk);
    #(fabric_ns / 4.0);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom());
    ahb_hwrite = 1'($urandom());
    ahb_hwdata = ahb_write_flag ? ahb_wdata : $urandom();
    if (ahb_aborted)
      return;

    ahb_waits = 0;
    error_first = 1'b0;
    forever begin
      @(negedge hclk);
      if (hresetn !== 1'b1) begin
        ahb_aborted = 1'b1;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        ahb_result = ahb_hrdata;
        ahb_error = ahb_hresp === 1'b1;
        if (ahb_error && !error_first)
          fail($sformatf("AHB: ERROR response at %03h without its first cycle (hresp high with hreadyout low)", ahb_address));
        if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
          fail($sformatf("AHB: hresp is %b at the end of the transfer at %03h", ahb_hresp, ahb_address));
        break;
      end
      if (ahb_hreadyout !== 1'b0)
        fail($sformatf("AHB: hreadyout is %b in the data phase at %03h", ahb_hreadyout, ahb_address));
      error_first = ahb_hresp === 1'b1;
      ahb_waits++;
      if (ahb_waits > AHB_HANG_WAITS) begin
        fail($sformatf("AHB: transfer at %03h still waiting after %0d fabric cycles", ahb_address, ahb_waits));
        ahb_aborted = 1'b1;
        break;
      end
    end
    @(posedge hclk);
    #(fabric_ns / 4.0);
    ahb_hwdata = $urandom();
  endtask

  // with now set, the address phase starts in the current fabric cycle
  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waits, output bit aborted,
                            input bit now);
    wait (!ahb_pending);
    ahb_write_flag = write;
    ahb_address = addr;
    ahb_wdata = wdata;
    ahb_now = now;
    ahb_pending = 1'b1;
    wait (!ahb_pending);
    rdata = ahb_result;
    error = ahb_error;
    waits = ahb_waits;
    aborted = ahb_aborted;
  endtask

  function automatic bit core_register(logic [11:0] addr);
    return addr == REG_STATUS || addr == REG_BIST_STATUS || addr == REG_REQ_COUNT0 || addr == REG_REQ_COUNT1;
  endfunction

  function automatic void judge_access(bit write, logic [11:0] addr, logic [31:0] data, bit error, int waits, bit aborted);
    string kind;
    kind = write ? "write" : "read";
    if (aborted)
      fail($sformatf("AHB %0s at %03h was cut short", kind, addr));
    else if (error)
      fail($sformatf("AHB %0s at %03h ended with ERROR", kind, addr));
    if (!write && core_register(addr) && waits > snapshot_waits_worst)
      snapshot_waits_worst = waits;
    if (!write && $isunknown(data))
      fail($sformatf("AHB read at %03h returned %h", addr, data));
    if (write && addr == REG_CTRL && waits != 0)
      fail($sformatf("AHB write of CTRL took %0d wait states", waits));
  endfunction

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    int waits;
    bit aborted;
    ahb_access(1'b0, addr, '0, data, error, waits, aborted, 1'b0);
    judge_access(1'b0, addr, data, error, waits, aborted);
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    int waits;
    bit aborted;
    ahb_access(1'b1, addr, data, ignored, error, waits, aborted, 1'b0);
    judge_access(1'b1, addr, data, error, waits, aborted);
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%0s: register %03h reads %08h, expected %08h (mask %08h)", what, addr, data, value, mask));
  endtask

  // the bench tracks the status bits that its own traffic sets
  task automatic check_status(string what);
    logic [31:0] data;
    ahb_read(REG_STATUS, data);
    if ((data[6:0] & ~status_unknown) !== (status_expect & ~status_unknown) || data[31:7] !== '0)
      fail($sformatf("%0s: STATUS reads %08h, expected %02h (don't care %02h)", what, data, status_expect, status_unknown));
  endtask

  task automatic clear_status();
    ahb_write(REG_STATUS, 32'h7f);
    status_expect = '0;
    status_unknown = '0;
  endtask

  task automatic check_counters(string what);
    logic [31:0] data;
    ahb_read(REG_REQ_COUNT0, data);
    if (data !== count_expect[0][31:0])
      fail($sformatf("%0s: REQ_COUNT0 reads %0d, the bench counted %0d requests", what, data, count_expect[0]));
    ahb_read(REG_REQ_COUNT1, data);
    if (data !== count_expect[1][31:0])
      fail($sformatf("%0s: REQ_COUNT1 reads %0d, the bench counted %0d requests", what, data, count_expect[1]));
  endtask

  task automatic set_ctrl(logic [7:0] enables);
    ahb_write(REG_CTRL, {24'd0, enables});
    wait_ns(CTRL_SETTLE_NS);
  endtask

  // TAP driver: inputs change after the falling edge of TCK, tdo is sampled
  // on the rising edge; one process runs every scan
  typedef enum int {TAP_RESET, TAP_IR, TAP_DR} tap_op_t;
  bit tap_pending;
  tap_op_t tap_op;
  bit tap_detour;
  int tap_length;
  logic [31:0] tap_in;
  logic [31:0] tap_out;

  initial begin
    tap_pending = 1'b0;
    tap_detour = 1'b0;
    forever begin
      wait (tap_pending);
      tap_scan();
      tap_pending = 1'b0;
    end
  end

  task automatic tap_step(input bit tms, input bit tdi, output logic tdo, output logic tdo_en);
    @(negedge tck);
    #(tck_ns / 8.0);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
    tdo_en = tap_tdo_en;
  endtask

  // From Run-Test/Idle through Capture, Shift and Update back to Run-Test/Idle.
  // With tap_detour set, a scan also passes Exit1, Pause and Exit2 on its way
  // in, halfway and out, and a data scan is followed straight from Update by
  // an empty scan of the same register, which changes nothing.
  task automatic tap_scan();
    logic tdo;
    logic tdo_en;
    int halfway;
    if (tap_op == TAP_RESET) begin
      repeat (5)
        tap_step(1'b1, 1'b0, tdo, tdo_en);
      tap_step(1'b0, 1'b0, tdo, tdo_en);
      return;
    end
    halfway = tap_detour ? tap_length / 2 : -1;
    tap_step(1'b1, 1'b0, tdo, tdo_en);
    if (tap_op == TAP_IR)
      tap_step(1'b1, 1'b0, tdo, tdo_en);
    tap_step(1'b0, 1'b0, tdo, tdo_en);
    if (tap_detour)
      tap_pause(1'b0);
    tap_step(1'b0, 1'b0, tdo, tdo_en);
    tap_out = '0;
    for (int i = 0; i < tap_length; i++) begin
      tap_step(i == tap_length - 1 || i == halfway - 1, tap_in[i], tdo, tdo_en);
      tap_out[i] = tdo;
      if (tdo_en !== 1'b1)
        fail($sformatf("TAP: tap_tdo_en is %b in a shift state", tdo_en));
      if (i == halfway - 1) begin
        tap_pause(1'b1);
        tap_step(1'b0, 1'b0, tdo, tdo_en);
      end
    end
    if (tap_detour)
      tap_pause(1'b1);
    tap_step(1'b1, 1'b0, tdo, tdo_en);
    if (tap_detour && tap_op == TAP_DR) begin
      tap_step(1'b1, 1'b0, tdo, tdo_en);
      tap_step(1'b0, 1'b0, tdo, tdo_en);
      tap_step(1'b1, 1'b0, tdo, tdo_en);
      tap_step(1'b1, 1'b0, tdo, tdo_en);
    end
    tap_step(1'b0, 1'b0, tdo, tdo_en);
    if (tdo_en !== 1'b0)
      fail($sformatf("TAP: tap_tdo_en is %b in Run-Test/Idle", tdo_en));
  endtask

  // Capture or Exit1 to Pause, two cycles there, then Exit2 (and Shift after)
  task automatic tap_pause(input bit from_exit1);
    logic tdo;
    logic tdo_en;
    if (!from_exit1)
      tap_step(1'b1, 1'b0, tdo, tdo_en);
    tap_step(1'b0, 1'b0, tdo, tdo_en);
    tap_step(1'b0, 1'b0, tdo, tdo_en);
    if (tdo_en !== 1'b0)
      fail($sformatf("TAP: tap_tdo_en is %b in a pause state", tdo_en));
    tap_step(1'b1, 1'b0, tdo, tdo_en);
  endtask

  task automatic tap_request(input tap_op_t op, input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    wait (!tap_pending);
    tap_op = op;
    tap_length = length;
    tap_in = data_in;
    tap_pending = 1'b1;
    wait (!tap_pending);
    data_out = tap_out;
  endtask

  task automatic tap_reset();
    logic [31:0] ignored;
    tap_request(TAP_RESET, 0, '0, ignored);
    scan_mode_set = 1'b0;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_request(TAP_IR, 4, {28'd0, code}, captured);
    if (captured[3:0] !== 4'b0101)
      fail($sformatf("TAP: instruction register captured %b, expected 0101", captured[3:0]));
  endtask

  task automatic tap_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    tap_request(TAP_DR, length, data_in, data_out);
  endtask

  // the BIST register holds {table_fail, fail, done, running, request}
  event tap_bist_scan;

  task automatic tap_bist(input bit request, output logic [11:0] captured);
    logic [31:0] data;
    tap_instruction(IR_BIST);
    -> tap_bist_scan;
    tap_data(12, {31'd0, request}, data);
    captured = data[11:0];
  endtask

  task automatic tap_scan_mode(input bit mode);
    logic [31:0] data;
    tap_instruction(IR_SCAN_CFG);
    tap_data(1, {31'd0, mode}, data);
    scan_mode_set = mode;
  endtask

  task automatic tap_idcode();
    logic [31:0] data;
    tap_instruction(IR_IDCODE);
    tap_data(32, 32'h0, data);
    if (data !== IDCODE_VALUE)
      fail($sformatf("TAP: IDCODE reads %08h, expected %08h", data, IDCODE_VALUE));
  endtask

  // resets
  task automatic core_reset(int length);
    cycles(1);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset(int length);
    @(posedge hclk);
    #(fabric_ns / 4.0);
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (length) @(posedge hclk);
    #(fabric_ns / 4.0);
    hresetn = 1'b1;
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      tap_reset();
      begin
        cycles(16 + $urandom_range(0, 8));
        rst_n = 1'b1;
      end
      begin
        fabric_cycles(8 + $urandom_range(0, 4));
        @(posedge hclk);
        #(fabric_ns / 4.0);
        hresetn = 1'b1;
      end
    join
    fabric_cycles(1);
  endtask

  task automatic wait_lane_ready(logic [7:0] tiles, int limit);
    int count;
    count = 0;
    while ((lane_ready & tiles) !== tiles) begin
      cycles(1);
      count++;
      if (count > limit) begin
        fail($sformatf("lane_ready is %b, tiles %b did not come ready in %0d cycles", lane_ready, tiles, limit));
        return;
      end
    end
  endtask

  task automatic start(logic [7:0] enables);
    reset_all();
    ahb_write(REG_CTRL, {24'd0, enables});
    if (enables != 0)
      wait_lane_ready(enables, 200);
  endtask

  function automatic bit traffic_done();
    for (int tile = 0; tile < TILES; tile++)
      if (expected[tile].size() != 0 || outstanding_count[tile] != 0)
        return 1'b0;
    for (int sm = 0; sm < 2; sm++)
      if (read_queue[sm].size() != 0 || returns[sm].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // stop new passes, let every request out and every ID be read back
  task automatic drain(int limit);
    int count;
    refill_on = 1'b0;
    count = 0;
    while (1) begin
      bit offers;
      offers = 1'b0;
      for (int tile = 0; tile < TILES; tile++)
        if (offer_queue[tile].size() != 0 && offer_on[tile])
          offers = 1'b1;
      if (!offers && traffic_done())
        break;
      cycles(1);
      count++;
      if (count > limit) begin
        for (int tile = 0; tile < TILES; tile++)
          if (expected[tile].size() != 0 || outstanding_count[tile] != 0 || offer_queue[tile].size() != 0)
            fail($sformatf("drain: tile %0d still has %0d passes offered, %0d requests expected, %0d IDs outstanding",
                           tile, offer_queue[tile].size(), expected[tile].size(), outstanding_count[tile]));
        for (int sm = 0; sm < 2; sm++)
          if (read_queue[sm].size() != 0 || returns[sm].size() != 0)
            fail($sformatf("drain: SM %0d still has %0d reads queued and %0d returns due", sm, read_queue[sm].size(), returns[sm].size()));
        fail($sformatf("drain did not finish in %0d cycles", limit));
        return;
      end
    end
    cycles(4);
  endtask

  task automatic clear_offers();
    for (int tile = 0; tile < TILES; tile++) begin
      offer_on[tile] = 1'b0;
    end
    cycles(1);
    for (int tile = 0; tile < TILES; tile++)
      offer_queue[tile].delete();
  endtask

  function automatic void offer(int tile, pass_t pass);
    offer_queue[tile].push_back(pass);
  endfunction

  task automatic wait_offers_taken(logic [7:0] tiles, int limit);
    int count;
    count = 0;
    while (1) begin
      bit waiting;
      waiting = 1'b0;
      for (int tile = 0; tile < TILES; tile++)
        if (tiles[tile] && offer_queue[tile].size() != 0)
          waiting = 1'b1;
      if (!waiting)
        return;
      cycles(1);
      count++;
      if (count > limit) begin
        fail($sformatf("passes offered to tiles %b were not all taken in %0d cycles", tiles, limit));
        return;
      end
    end
  endtask

  function automatic longint total_passes();
    longint total;
    total = 0;
    for (int tile = 0; tile < TILES; tile++)
      total += passes_taken[tile];
    return total;
  endfunction

  // counts passes taken while lane_valid is high on the given tiles
  task automatic expect_refused(logic [7:0] tiles, int count, string what);
    longint prior [TILES];
    for (int tile = 0; tile < TILES; tile++)
      prior[tile] = passes_taken[tile];
    cycles(count);
    for (int tile = 0; tile < TILES; tile++)
      if (tiles[tile] && passes_taken[tile] != prior[tile])
        fail($sformatf("%0s: tile %0d took %0d passes", what, tile, passes_taken[tile] - prior[tile]));
  endtask

  function automatic void keep_offering(logic [7:0] tiles, int lines_max);
    refill_tiles = refill_on ? refill_tiles | tiles : tiles;
    refill_lines_max = lines_max;
    refill_single = lines_max == 1;
    refill_on = 1'b1;
    for (int tile = 0; tile < TILES; tile++)
      if (tiles[tile])
        offer_on[tile] = 1'b1;
  endfunction

  // test helpers
  task automatic expect_taking(logic [7:0] tiles, int count, string what);
    longint prior [TILES];
    for (int tile = 0; tile < TILES; tile++)
      prior[tile] = passes_taken[tile];
    cycles(count);
    for (int tile = 0; tile < TILES; tile++)
      if (tiles[tile] && passes_taken[tile] == prior[tile])
        fail($sformatf("%0s: tile %0d took no pass in %0d cycles", what, tile, count));
  endtask

  // empty passes show which tiles the core's copy of CTRL enables
  task automatic check_enables(logic [7:0] enables, string what);
    longint prior [TILES];
    for (int tile = 0; tile < TILES; tile++) begin
      offer_queue[tile].delete();
      repeat (64)
        offer_queue[tile].push_back(stimulus::empty_pass());
      offer_on[tile] = 1'b1;
    end
    cycles(2);
    for (int tile = 0; tile < TILES; tile++)
      prior[tile] = passes_taken[tile];
    cycles(40);
    for (int tile = 0; tile < TILES; tile++) begin
      if (enables[tile] && passes_taken[tile] == prior[tile])
        fail($sformatf("%0s: tile %0d is enabled in CTRL but took no pass", what, tile));
      if (!enables[tile] && passes_taken[tile] != prior[tile])
        fail($sformatf("%0s: tile %0d is disabled in CTRL but took %0d passes", what, tile, passes_taken[tile] - prior[tile]));
    end
    clear_offers();
  endtask

  task automatic wait_outstanding(int tile, int count, int limit);
    int waited;
    waited = 0;
    while (outstanding_count[tile] < count) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("tile %0d reached %0d outstanding IDs, not %0d, in %0d cycles", tile, outstanding_count[tile], count, limit));
        return;
      end
    end
  endtask

  function automatic void read_back(int tile);
    for (int entry = 0; entry < ENTRIES; entry++)
      if (outstanding[tile][entry])
        queue_read(tile / 4, {3'(tile), 7'(entry)}, 1);
    auto_read[tile] = 1'b1;
  endfunction

  // a tile out of IDs holds its passes and refuses new ones
  task automatic exhaust_ids(int tile, int other, string what);
    int high;
    auto_read[tile] = 1'b0;
    keep_offering((8'd1 << tile) | (8'd1 << other), 4);
    wait_outstanding(tile, ENTRIES, 4000);
    cycles(60);
    high = 0;
    expect_taking(8'd1 << other, 20, {what, ", neighbour of the full tile"});
    repeat (80) begin
      @(negedge clk);
      if (lane_ready[tile] !== 1'b0)
        high++;
    end
    cycles(1);
    if (high != 0)
      fail($sformatf("%0s: lane_ready[%0d] was high in %0d of 80 cycles with all %0d IDs outstanding", what, tile, high, ENTRIES));
    if (outstanding_count[tile] != ENTRIES)
      fail($sformatf("%0s: tile %0d has %0d outstanding IDs", what, tile, outstanding_count[tile]));
    refill_on = 1'b0;
    read_back(tile);
    drain(4000);
  endtask

  task automatic send_and_drain(int tile, pass_t pass);
    offer(tile, pass);
    offer_on[tile] = 1'b1;
    drain(400);
  endtask

  // BIST
  task automatic bist_poll_ahb(output logic [31:0] status);
    int polls;
    polls = 0;
    status = '0;
    while (1) begin
      wait_ns(250.0);
      ahb_read(REG_BIST_STATUS, status);
      polls++;
      if (status[0] && (status[2] || status[15:8] != 8'h00))
        fail($sformatf("BIST_STATUS reads %08h while BIST runs, a result before the run has ended", status));
      if (!status[0] || polls > 20)
        break;
    end
    if (status[0])
      fail("BIST_STATUS still shows running after 5 us");
  endtask

  task automatic expect_bist_pass(logic [31:0] status, string what);
    if (status[1] !== 1'b1 || status[2] !== 1'b0 || status[15:8] !== 8'h00 || status[0] !== 1'b0)
      fail($sformatf("%0s: BIST_STATUS reads %08h, expected done without a failing table", what, status));
  endtask

  task automatic wait_bist_window_closed(int limit);
    int waited;
    waited = 0;
    while (bist_open) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("pt_rd_ready stayed low for more than %0d cycles", limit));
        return;
      end
    end
  endtask

  // from the start of a CTRL write of 0 to lane_ready low on every tile
  task automatic ctrl_clear_path(output real path_ns);
    real started_ns;
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    int waited;

    set_ctrl(8'hff);
    wait_lane_ready(8'hff, 200);
    @(posedge hclk);
    #(fabric_ns / 4.0);
    started_ns = $realtime;
    ahb_access(1'b1, REG_CTRL, 32'h0, data, error, waits, aborted, 1'b1);
    judge_access(1'b1, REG_CTRL, 32'h0, error, waits, aborted);
    waited = 0;
    while (lane_ready !== '0 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (lane_ready !== '0)
      fail($sformatf("lane_ready is %b 200 cycles after CTRL was cleared", lane_ready));
    path_ns = $realtime - started_ns;
    cycles(1);
  endtask

  task automatic bist_via_ahb(string what);
    int prior;
    logic [31:0] status;
    logic [11:0] captured;
    prior = bist_windows;
    ahb_write(REG_BIST_CTRL, 32'h1);
    bist_poll_ahb(status);
    expect_bist_pass(status, what);
    cycles(4);
    if (bist_windows != prior + 1)
      fail($sformatf("%0s: %0d BIST runs seen, expected one", what, bist_windows - prior));
    tap_bist(1'b0, captured);
    if (captured[2] !== 1'b1 || captured[3] !== 1'b0 || captured[11:4] !== 8'h00 || captured[1] !== 1'b0)
      fail($sformatf("%0s: the TAP's BIST register captured %03h, expected done without a failing table", what, captured));
    note($sformatf("%0s: BIST held pt_rd_ready low for %0d cycles", what, bist_length));
  endtask

  task automatic bist_via_tap(string what);
    int prior;
    int polls;
    logic [11:0] captured;
    logic [31:0] status;
    prior = bist_windows;
    tap_bist(1'b1, captured);
    polls = 0;
    do begin
      tap_bist(1'b1, captured);
      polls++;
    end while ((captured[1] || !captured[2]) && polls < 10);
    if (captured[2] !== 1'b1 || captured[3] !== 1'b0 || captured[11:4] !== 8'h00 || captured[1] !== 1'b0)
      fail($sformatf("%0s: the TAP's BIST register captured %03h, expected done without a failing table", what, captured));
    tap_bist(1'b0, captured);
    ahb_read(REG_BIST_STATUS, status);
    expect_bist_pass(status, {what, ", read through AHB"});
    cycles(4);
    if (bist_windows != prior + 1)
      fail($sformatf("%0s: %0d BIST runs seen, expected one", what, bist_windows - prior));
  endtask

  // workload
  task automatic test_workload();
    real share;
    real window_from_ns;
    real window_to_ns;
    stimulus::make_work_tags(256);
    start(8'hff);
    read_delay_min = 1;
    read_delay_max = 6;
    keep_offering(8'hff, 8);
    cycles(300);
    util_on = 1'b1;
    window_from_ns = $realtime;
    cycles(3000);
    util_on = 1'b0;
    window_to_ns = $realtime;
    drain(4000);
    check_status("workload");
    check_counters("workload");
    share = 100.0 * real'(util_count[0] < util_count[1] ? util_count[0] : util_count[1]) / real'(util_cycles);
    note($sformatf("port transfers in the %0d-cycle window: %0d and %0d", util_cycles, util_count[0], util_count[1]));
    $display("FIGURE l1_port_util_pct %0.1f", share);
    $display("FIGURE workload_from_ns %0.0f", window_from_ns);
    $display("FIGURE workload_to_ns %0.0f", window_to_ns);
  endtask

  // A lone pass to another tile of the SM, then a single-line stream one
  // cycle later. The grant rests on the other tile until its request has
  // left, so the stream's first request waits one cycle for it. The request
  // queue absorbs that cycle, and the tile still takes a pass every cycle
  // (Specification, section Tile pipeline).
  task automatic stream_after_pass(int tile, int other);
    localparam int PASSES = 24;
    longint other_edge;
    int stream_cycles;
    cycles(1);
    offer(other, stimulus::lines_pass(1));
    offer_on[other] = 1'b1;
    cycles(1);
    for (int i = 0; i < PASSES; i++)
      offer(tile, stimulus::lines_pass(1));
    first_accept_edge[tile] = -1;
    offers_refused[tile] = 0;
    skid_rule[tile] = 1'b1;
    offer_on[tile] = 1'b1;
    wait_offers_taken(8'd1 << tile, 10 * PASSES);
    skid_rule[tile] = 1'b0;
    other_edge = last_accept_edge[other];
    stream_cycles = int'(last_accept_edge[tile] - first_accept_edge[tile] + 1);
    if (first_accept_edge[tile] - other_edge != 1)
      fail($sformatf("bench: stream into tile %0d started %0d cycles after the pass to tile %0d, not one", tile,
                     first_accept_edge[tile] - other_edge, other));
    if (stream_cycles != PASSES || offers_refused[tile] != 0)
      fail($sformatf("tile %0d: %0d single-line passes took %0d cycles, %0d offers refused, with the grant resting on tile %0d at the start",
                     tile, PASSES, stream_cycles, offers_refused[tile], other));
    drain(1000);
  endtask

  // single-line stream into one idle tile
  task automatic test_stream();
    int stream_cycles;
    start(8'hff);
    for (int i = 0; i < 1024; i++)
      offer(1, stimulus::lines_pass(1));
    offer_on[1] = 1'b1;
    wait_offers_taken(8'h02, 4000);
    stream_cycles = int'(last_accept_edge[1] - first_accept_edge[1] + 1);
    drain(1000);
    if (passes_taken[1] != 1024 || count_expect[0] != 1024 || count_expect[1] != 0)
      fail($sformatf("stream: %0d passes taken, %0d and %0d requests sent", passes_taken[1], count_expect[0], count_expect[1]));
    check_counters("stream");
    ahb_write(REG_REQ_COUNT0, 32'h0);
    count_expect[0] = 0;
    check_counters("stream, after clearing REQ_COUNT0");
    check_status("stream");
    $display("FIGURE line_stream_cycles %0d", stream_cycles);
    for (int tile = 0; tile < TILES; tile++)
      stream_after_pass(tile, 4 * (tile / 4) + (tile + 1) % 4);
    check_status("streams started behind another tile's pass");
    counter_wrap();
    counter_carry();
  endtask

  // clk and hclk come back to the same phase after this time
  function automatic real joint_period_ns();
    longint core_ps;
    longint fabric_ps;
    longint a;
    longint b;
    longint r;
    core_ps = longint'(period_ns * 1000.0);
    fabric_ps = longint'(fabric_ns * 1000.0);
    a = core_ps;
    b = fabric_ps;
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return real'(core_ps / a * fabric_ps) / 1000.0;
  endfunction

  function automatic logic [11:0] count_register(int sm);
    return sm == 0 ? REG_REQ_COUNT0 : REG_REQ_COUNT1;
  endfunction

  // A clear written with the port taking a request every cycle: the count
  // read afterwards gives the port cycle of the clear, as an offset in core
  // cycles from the start of the write.
  task automatic find_clear_cycle(int sm, output real start_ns, output longint offset);
    longint start_edge;
    longint clear_edge;
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    int count;

    taken_edges[sm].delete();
    edges_recorded[sm] = 1'b1;
    cycles(20);
    @(posedge hclk);
    #(fabric_ns / 4.0);
    start_ns = $realtime;
    start_edge = core_edges;
    ahb_access(1'b1, count_register(sm), '0, data, error, waits, aborted, 1'b1);
    judge_access(1'b1, count_register(sm), '0, error, waits, aborted);
    cycles(20);
    ready_mode[sm] = READY_LOW;
    cycles(4);
    edges_recorded[sm] = 1'b0;
    ahb_read(count_register(sm), data);
    count = taken_edges[sm].size();
    offset = -1;
    if (data < 2 || data > count - 3) begin
      fail($sformatf("SM %0d: %0d requests counted after a clear, with %0d taken around it", sm, data, count));
      return;
    end
    clear_edge = taken_edges[sm][count - data - 1];
    if (taken_edges[sm][count - data - 2] != clear_edge - 1 || taken_edges[sm][count - data] != clear_edge + 1) begin
      fail($sformatf("SM %0d: the port did not take a request in every cycle around the clear", sm));
      return;
    end
    offset = clear_edge - start_edge;
    count_expect[sm] = data;
    note($sformatf("SM %0d: the clear acts on requests taken %0d core cycles after its write starts", sm, offset));
  endtask

  // The same write at the same phase, with one request taken in the cycle
  // of the clear and the low half of the count all ones: nothing is counted.
  task automatic clear_at_wrap(int sm, real start_ns, longint offset);
    real joint_ns;
    longint repeats;
    longint start_edge;
    longint taken_before;
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;

    joint_ns = joint_period_ns();
    repeats = longint'(($realtime - start_ns) / joint_ns) + 1;
    #(start_ns + repeats * joint_ns - $realtime);
    start_edge = core_edges;
    taken_before = requests_taken[sm];
    ready_edge[sm] = start_edge + offset;
    ready_mode[sm] = READY_AT;
    ahb_access(1'b1, count_register(sm), '0, data, error, waits, aborted, 1'b1);
    judge_access(1'b1, count_register(sm), '0, error, waits, aborted);
    cycles(20);
    ready_mode[sm] = READY_LOW;
    if (requests_taken[sm] != taken_before + 1)
      fail($sformatf("SM %0d: %0d requests taken around the clear at the wrap, expected one", sm, requests_taken[sm] - taken_before));
    count_expect[sm] = 0;
    ahb_read(count_register(sm), data);
    if (data !== 32'h0)
      fail($sformatf("SM %0d: REQ_COUNT%0d reads %08h after a clear at %08h with a request taken in the cycle of the clear",
                     sm, sm, data, 32'hffff));
  endtask

  // the ports take requests until both counts are 0000ffff
  task automatic count_to_wrap(output bit reached);
    int waited;
    reached = 1'b0;
    for (int sm = 0; sm < 2; sm++) begin
      ready_budget[sm] = 32'hffff - count_expect[sm];
      ready_mode[sm] = READY_BUDGET;
    end
    waited = 0;
    while (ready_budget[0] != 0 || ready_budget[1] != 0) begin
      cycles(100);
      waited += 100;
      if (waited > 80000) begin
        fail($sformatf("requests still owed after %0d cycles: %0d and %0d", waited, ready_budget[0], ready_budget[1]));
        return;
      end
    end
    cycles(10);
    reached = 1'b1;
  endtask

  // both counters to 0000ffff, then each cleared in the cycle of a request
  task automatic counter_wrap();
    real start_ns [2];
    longint offset [2];
    bit reached;

    stimulus::make_work_tags(128);
    keep_offering(8'hff, 8);
    cycles(100);
    for (int sm = 0; sm < 2; sm++) begin
      find_clear_cycle(sm, start_ns[sm], offset[sm]);
      ready_mode[sm] = READY_ALWAYS;
    end
    if (offset[0] < 0 || offset[1] < 0)
      return;

    count_to_wrap(reached);
    if (!reached)
      return;
    check_counters("counters at 0000ffff");

    clear_at_wrap(0, start_ns[0], offset[0]);
    clear_at_wrap(1, start_ns[1], offset[1]);
    ready_mode[0] = READY_ALWAYS;
    ready_mode[1] = READY_ALWAYS;
    drain(4000);
    check_counters("after the clears at the wrap");
    check_status("counter wrap");
  endtask

  // Core edges lie between whole picoseconds and are rounded to them, so a
  // core edge next to an hclk edge may fall on either side of it one joint
  // period later. A crossing is started only where no core edge comes within
  // 20 ps of the next 16 rising edges of hclk.
  task automatic clear_phase();
    bit clear;
    real gap;
    do begin
      @(posedge hclk);
      clear = 1'b1;
      for (int edge_count = 0; edge_count < 16; edge_count++) begin
        gap = $realtime + edge_count * fabric_ns - core_phase_ns;
        gap = gap - period_ns * $floor(gap / period_ns);
        if (gap < 0.02 || period_ns - gap < 0.02)
          clear = 1'b0;
      end
    end while (!clear);
    #(fabric_ns / 4.0);
  endtask

  // A read with the port taking a request every cycle: the count read gives
  // the last port cycle that the snapshot holds, as an offset in core cycles
  // from the start of the read.
  task automatic find_snapshot_cycle(int sm, output real start_ns, output longint offset);
    longint start_edge;
    longint counted_before;
    longint last;
    longint snapshot_edge;
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;

    ready_mode[sm] = READY_ALWAYS;
    cycles(20);
    taken_edges[sm].delete();
    counted_before = count_expect[sm];
    edges_recorded[sm] = 1'b1;
    cycles(20);
    clear_phase();
    start_ns = $realtime;
    start_edge = core_edges;
    ahb_access(1'b0, count_register(sm), '0, data, error, waits, aborted, 1'b1);
    judge_access(1'b0, count_register(sm), data, error, waits, aborted);
    cycles(4);
    edges_recorded[sm] = 1'b0;
    offset = -1;
    last = longint'(data) - counted_before - 1;
    if (last < 1 || last > taken_edges[sm].size() - 2) begin
      fail($sformatf("SM %0d: a read during traffic gave %0d, outside the %0d to %0d requests counted around it", sm, data,
                     counted_before + 2, counted_before + taken_edges[sm].size() - 1));
      return;
    end
    snapshot_edge = taken_edges[sm][last];
    if (taken_edges[sm][last - 1] != snapshot_edge - 1 || taken_edges[sm][last + 1] != snapshot_edge + 1) begin
      fail($sformatf("SM %0d: the port did not take a request in every cycle around the snapshot", sm));
      return;
    end
    offset = snapshot_edge - start_edge;
    note($sformatf("SM %0d: a read holds the requests taken up to %0d core cycles after it starts", sm, offset));
  endtask

  // The same read at the same phase, with the count at 0000ffff and two
  // requests taken, the first in the last cycle that the snapshot holds. The
  // snapshot then falls in the one cycle in which the carry into the upper
  // half is still on its way, and must read 00010000.
  task automatic read_at_wrap(int sm, real start_ns, longint offset);
    real joint_ns;
    longint repeats;
    longint start_edge;
    longint taken_before;
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;

    joint_ns = joint_period_ns();
    repeats = longint'(($realtime - start_ns) / joint_ns) + 1;
    #(start_ns + repeats * joint_ns - $realtime);
    start_edge = core_edges;
    taken_before = requests_taken[sm];
    ready_edge[sm] = start_edge + offset;
    ready_mode[sm] = READY_PAIR;
    ahb_access(1'b0, count_register(sm), '0, data, error, waits, aborted, 1'b1);
    judge_access(1'b0, count_register(sm), data, error, waits, aborted);
    cycles(20);
    ready_mode[sm] = READY_LOW;
    if (requests_taken[sm] != taken_before + 2)
      fail($sformatf("SM %0d: %0d requests taken around the read at the wrap, expected two", sm, requests_taken[sm] - taken_before));
    if (data === 32'h0000_ffff || data === 32'h0001_0001)
      fail($sformatf("SM %0d: REQ_COUNT%0d reads %08h, so the read did not repeat the snapshot cycle measured before", sm, sm, data));
    else if (data !== 32'h0001_0000)
      fail($sformatf("SM %0d: REQ_COUNT%0d reads %08h in the cycle after its request 00010000, expected 00010000", sm, sm, data));
  endtask

  // both counters through 0000ffff without a clear, each read in the cycle of the carry
  task automatic counter_carry();
    real start_ns [2];
    longint offset [2];
    bit reached;

    keep_offering(8'hff, 8);
    cycles(100);
    for (int sm = 0; sm < 2; sm++) begin
      find_snapshot_cycle(sm, start_ns[sm], offset[sm]);
      ready_mode[sm] = READY_ALWAYS;
    end
    if (offset[0] < 0 || offset[1] < 0)
      return;

    count_to_wrap(reached);
    if (!reached)
      return;
    check_counters("counters at 0000ffff again");

    read_at_wrap(0, start_ns[0], offset[0]);
    read_at_wrap(1, start_ns[1], offset[1]);
    check_counters("counters at 00010000");
    ready_mode[0] = READY_ALWAYS;
    ready_mode[1] = READY_ALWAYS;
    drain(4000);
    check_counters("counters past 00010000");
    check_status("counter carry");
  endtask

  // two lone passes to tiles of one SM, the second gap cycles after the first
  task automatic pass_pair(int first, int second, int gap);
    longint first_edge;
    cycles(1);
    offer(first, stimulus::lines_pass(1));
    offer_on[first] = 1'b1;
    cycles(gap);
    offer(second, stimulus::lines_pass($urandom_range(1, 8)));
    offer_on[second] = 1'b1;
    first_edge = last_accept_edge[first];
    latency_exact = 13;
    drain(300);
    latency_exact = 0;
    if (last_accept_edge[second] - first_edge != gap)
      fail($sformatf("bench: passes to tiles %0d and %0d taken %0d cycles apart, not %0d", first, second,
                     last_accept_edge[second] - first_edge, gap));
  endtask

  // uncontended latency
  task automatic test_latency();
    stimulus::make_work_tags(64);
    start(8'hff);
    for (int round = 0; round < 2; round++)
      for (int tile = 0; tile < TILES; tile++) begin
        offer(tile, stimulus::lines_pass($urandom_range(1, 8)));
        offer_on[tile] = 1'b1;
        drain(300);
        cycles($urandom_range(0, 7));
      end
    for (int tile = 0; tile < 4; tile++) begin
      offer(tile, stimulus::lines_pass($urandom_range(1, 8)));
      offer(tile + 4, stimulus::lines_pass($urandom_range(1, 8)));
      offer_on[tile] = 1'b1;
      offer_on[tile + 4] = 1'b1;
      drain(300);
    end
    if (latency_count != 24)
      fail($sformatf("latency: %0d first requests measured, expected 24", latency_count));

    // The second pass follows the first by two or more cycles, so its
    // request reaches the arbiter after the first one has left the port.
    // The grant then moves from an idle tile to a busy one, and neither
    // pass meets another request, so each shows its first request after 13
    // cycles (Interface, section Latency and throughput).
    for (int sm = 0; sm < 2; sm++)
      for (int first = 4 * sm; first < 4 * sm + 4; first++)
        for (int second = 4 * sm; second < 4 * sm + 4; second++)
          if (second != first)
            for (int gap = 2; gap <= 4; gap++)
              pass_pair(first, second, gap);
    check_status("latency");
    if (latency_worst > 16)
      fail($sformatf("latency: %0d cycles from a pass to its first request, the specification's bound is 16", latency_worst));
    $display("FIGURE latency_cycles %0d", latency_worst);
  endtask

  // A lone tile streams single-line passes while its L1 port follows a
  // pattern. Whenever the port is ready and shows nothing, the oldest
  // request of the tile must still be within the latency bound of its pass,
  // and lane_ready may fall only in the cycle after a transfer.
  task automatic paced_stream(int tile, logic [31:0] pattern, int passes, int gap_pct);
    int sm;
    longint from_edge;
    sm = tile / 4;
    ready_pattern[sm] = pattern;
    ready_mode[sm] = READY_PATTERN;
    for (int i = 0; i < passes; i++)
      offer(tile, stimulus::lines_pass(1));
    offer_gap_pct = gap_pct;
    slots_lost[sm] = 0;
    slot_tile[sm] = tile;
    slot_check[sm] = 1'b1;
    skid_rule[tile] = 1'b1;
    offers_refused[tile] = 0;
    from_edge = core_edges;
    offer_on[tile] = 1'b1;
    wait_requests(8'd1 << tile, 40 * passes);
    slot_check[sm] = 1'b0;
    skid_rule[tile] = 1'b0;
    offer_gap_pct = 0;
    ready_mode[sm] = READY_ALWAYS;
    note($sformatf("tile %0d, L1 ready pattern %08h, %0d%% gaps: %0d passes out in %0d cycles, %0d offers refused", tile, pattern, gap_pct,
                   passes, core_edges - from_edge, offers_refused[tile]));
    if (slots_lost[sm] != 0)
      fail($sformatf("tile %0d, L1 ready pattern %08h: the port was ready and empty in %0d cycles with a request due, first on edge %0d",
                     tile, pattern, slots_lost[sm], slot_first_lost[sm]));
    drain(1000);
  endtask

  // passes that a lone tile takes with its port stopped until lane_ready falls
  task automatic fill_to_stall(int tile, output int taken);
    longint first;
    longint prior;
    int quiet;
    int waited;
    first = passes_taken[tile];
    offer_on[tile] = 1'b1;
    quiet = 0;
    waited = 0;
    while (quiet < 20 && waited < 400) begin
      prior = passes_taken[tile];
      cycles(1);
      waited++;
      quiet = passes_taken[tile] == prior ? quiet + 1 : 0;
    end
    if (quiet < 20)
      fail($sformatf("tile %0d still took passes after %0d cycles with its port stopped", tile, waited));
    taken = int'(passes_taken[tile] - first);
  endtask

  // A misaligned pass held in its tile by a stall, with a clean pass behind
  // it: once its flag has been seen and cleared, nothing may set it again.
  // The pass count is measured first, so that the misaligned pass is the
  // last one to enter the pipeline before the skid fills.
  task automatic stalled_recheck(int tile);
    int sm;
    int measured;
    int taken;
    int lane;
    pass_t pass;
    string what;
    sm = tile / 4;
    what = $sformatf("tile %0d stalled", tile);

    // the first pass leaves the port's arbiter as the rounds below find it
    send_and_drain(tile, stimulus::lines_pass(1));

    ready_mode[sm] = READY_LOW;
    for (int i = 0; i < 64; i++)
      offer(tile, stimulus::lines_pass(1));
    fill_to_stall(tile, measured);
    clear_offers();
    ready_mode[sm] = READY_ALWAYS;
    drain(1000);

    ready_mode[sm] = READY_LOW;
    for (int i = 0; i < measured; i++) begin
      pass = stimulus::lines_pass(1);
      if (i == measured - 2) begin
        lane = $urandom_range(0, LANES - 1);
        pass.size[lane] = 3'($urandom_range(1, 4));
        pass.addr[lane][0] = 1'b1;
      end
      offer(tile, pass);
    end
    fill_to_stall(tile, taken);
    if (taken != measured)
      fail($sformatf("%0s: %0d passes taken before the skid filled, %0d the first time", what, taken, measured));
    check_status({what, " with its misaligned pass checked"});
    clear_status();
    cycles(20);
    check_status({what, ", after its misaligned flag was cleared"});
    ready_mode[sm] = READY_ALWAYS;
    drain(1000);
    check_status({what, ", after the stall"});
  endtask

  // back pressure and ID exhaustion
  task automatic test_backpressure();
    stimulus::make_work_tags(96);
    start(8'hff);
    offer_gap_pct = 20;
    keep_offering(8'hff, 8);
    ready_mode[0] = READY_ONE_IN_THREE;
    ready_mode[1] = READY_ONE_IN_THREE;
    cycles(1200);
    ready_low_pct = 50;
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;
    read_delay_max = 30;
    cycles(400);
    drain(6000);
    check_status("back pressure");

    // lone tiles against L1 ready patterns
    offer_gap_pct = 0;
    read_delay_max = 8;
    paced_stream(1, 32'h5555_5555, 64, 0);
    paced_stream(6, 32'h6db6_db6d, 64, 0);
    paced_stream(3, 32'h00ff_00ff, 64, 0);
    paced_stream(4, 32'h0000_ffff, 64, 0);
    paced_stream(0, 32'h1111_1111, 48, 0);
    paced_stream(7, 32'h3333_3333, 64, 30);
    paced_stream(2, 32'hffff_fffe, 64, 50);
    check_status("lone tiles against L1 ready patterns");

    // a stalled tile checks no pass twice
    for (int tile = 0; tile < TILES; tile++)
      stalled_recheck(tile);

    ready_mode[0] = READY_ALWAYS;
    ready_mode[1] = READY_ALWAYS;
    offer_gap_pct = 0;
    read_delay_max = 4;
    exhaust_ids(2, 3, "ID exhaustion, SM 0");
    exhaust_ids(5, 6, "ID exhaustion, SM 1");
    check_status("ID exhaustion");
    check_counters("back pressure");
  endtask

  // partly active passes and error cases
  task automatic test_partial();
    stimulus::make_work_tags(48);
    start(8'hff);

    // one line each, so one request and one cycle a pass
    first_accept_edge[2] = -1;
    for (int i = 0; i < 64; i++)
      offer(2, stimulus::partial_pass($urandom_range(1, 8)));
    offer_on[2] = 1'b1;
    wait_offers_taken(8'h04, 1000);
    if (last_accept_edge[2] - first_accept_edge[2] + 1 != 64)
      fail($sformatf("partial passes: 64 one-line passes took %0d cycles to be accepted",
                     last_accept_edge[2] - first_accept_edge[2] + 1));
    drain(400);

    // no active lane, between ordinary passes
    for (int i = 0; i < 12; i++)
      offer(3, $urandom_range(0, 1) ? stimulus::empty_pass() : stimulus::lines_pass($urandom_range(1, 8)));
    offer(3, stimulus::quiet_error_pass());
    offer(3, stimulus::quiet_error_pass());
    offer_on[3] = 1'b1;
    drain(600);
    check_status("passes without active lanes");

    // line tags at the ends of the range
    begin
      pass_t pass;
      pass = stimulus::partial_pass(3);
      for (int lane = 0; lane < LANES; lane++)
        if (pass.active[lane])
          pass.addr[lane][47:7] = 41'h1ff_ffff_ffff;
      send_and_drain(4, pass);
      pass = stimulus::lines_pass(8);
      for (int lane = 0; lane < LANES; lane++)
        pass.addr[lane][47:7] = 41'h1ff_ffff_ffff - 41'(lane * 3);
      pass.addr[5][47:7] = 41'h0;
      send_and_drain(5, pass);
      pass = stimulus::lines_pass(2);
      for (int lane = 0; lane < LANES; lane++)
        pass.addr[lane][47:7] = lane[0] ? 41'h100_0000_0000 : 41'h0;
      send_and_drain(6, pass);
    end
    check_status("tags at the ends of the range");

    // each error alone sets its own bit
    for (int kind = MISALIGNED; kind <= MIXED_WTAG; kind++) begin
      send_and_drain(kind, stimulus::error_pass(kind));
      if (status_expect != 7'(1 << kind))
        fail($sformatf("bench: error pass of kind %0d gives flags %b", kind, status_expect));
      check_status($sformatf("one pass with error %0d", kind));
      ahb_write(REG_STATUS, 32'(1 << kind));
      status_expect[kind] = 1'b0;
      check_status($sformatf("after clearing error %0d", kind));
    end

    // Each lane of each tile raises every flag by itself: at each size, the
    // lane is misaligned by the highest address bit that the size covers,
    // and every bad size code is used.
    for (int tile = 0; tile < TILES; tile++)
      for (int lane = 0; lane < LANES; lane++)
        for (int size = 1; size <= 4; size++) begin
          pass_t pass;
          pass = stimulus::lines_pass(2);
          pass.size[lane] = 3'(size);
          pass.addr[lane][3:0] = 4'(1 << (size - 1));
          pass.wtag[lane] = ~pass.wtag[(lane + 1) % LANES];
          offer(tile, pass);
          pass = stimulus::lines_pass(2);
          pass.size[lane] = 3'(5 + (size + lane + tile) % 3);
          offer(tile, pass);
          offer_on[tile] = 1'b1;
          drain(400);
          if (status_expect != 7'b111)
            fail($sformatf("bench: the error passes for tile %0d lane %0d size %0d give flags %b", tile, lane, size, status_expect));
          check_status($sformatf("errors on lane %0d of tile %0d, size %0d", lane, tile, size));
          clear_status();
        end

    // clearing one bit leaves the others
    begin
      pass_t pass;
      pass = stimulus::lines_pass(2);
      pass.size[0] = 3'd2;
      pass.addr[0][1:0] = 2'b10;
      pass.size[1] = 3'd0;
      pass.wtag[1] = ~pass.wtag[0];
      pass.size[7] = 3'd7;
      send_and_drain(7, pass);
    end
    check_status("one pass with three errors");
    ahb_write(REG_STATUS, 32'(1 << SIZE_ERROR));
    status_expect[SIZE_ERROR] = 1'b0;
    check_status("after clearing size_error alone");
    clear_status();
    check_status("after clearing every bit");

    // every lane with a bad size code
    begin
      pass_t pass;
      pass = stimulus::lines_pass(3);
      for (int lane = 0; lane < LANES; lane++)
        pass.size[lane] = 3'($urandom_range(5, 7));
      send_and_drain(0, pass);
    end
    check_status("a pass whose lanes all have bad size codes");
    clear_status();

    // random mix on every tile
    keep_offering(8'hff, 8);
    refill_on = 1'b0;
    for (int i = 0; i < 400; i++) begin
      int tile;
      int kind;
      tile = $urandom_range(0, TILES - 1);
      kind = $urandom_range(0, 7);
      case (kind)
        0, 1, 2: offer(tile, stimulus::error_pass(kind));
        3: offer(tile, stimulus::quiet_error_pass());
        4: offer(tile, stimulus::empty_pass());
        default: offer(tile, stimulus::partial_pass($urandom_range(1, 8)));
      endcase
    end
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;
    ready_low_pct = 20;
    drain(4000);
    check_status("mixed partial passes");
    check_counters("partial passes");
  endtask

  task automatic wait_stalled(int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 30) begin
      @(negedge clk);
      quiet = lane_ready === '0 ? quiet + 1 : 0;
      waited++;
      if (waited > limit) begin
        fail($sformatf("lane_ready is %b after %0d cycles with both L1 ports stopped", lane_ready, limit));
        break;
      end
    end
    cycles(1);
  endtask

  task automatic wait_reads(int limit);
    int waited;
    waited = 0;
    while (read_queue[0].size() != 0 || read_queue[1].size() != 0 || returns[0].size() != 0 || returns[1].size() != 0) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("reads not answered in %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_requests(logic [7:0] tiles, int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 1'b0;
      for (int tile = 0; tile < TILES; tile++)
        if (tiles[tile] && (expected[tile].size() != 0 || offer_queue[tile].size() != 0))
          busy = 1'b1;
      if (busy) begin
        cycles(1);
        waited++;
      end
    end while (busy && waited <= limit);
    if (busy)
      fail($sformatf("requests of tiles %b not all out in %0d cycles", tiles, limit));
  endtask

  function automatic int find_outstanding(int tile);
    for (int entry = 0; entry < ENTRIES; entry++)
      if (outstanding[tile][entry])
        return entry;
    return -1;
  endfunction

  // resets of one domain and of all
  task automatic test_resets();
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;

    stimulus::make_work_tags(128);
    start(8'hff);

    // core reset in mid-traffic, passes and reads offered throughout
    keep_offering(8'hff, 8);
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;
    ready_low_pct = 20;
    cycles(400);
    core_reset(16 + $urandom_range(0, 24));
    expect_taking(8'hff, 300, "after a core reset in mid-traffic");
    drain(4000);
    check_status("core reset in mid-traffic");
    check_counters("core reset in mid-traffic");

    // full stall, then a core reset: nothing may leave afterwards
    ready_mode[0] = READY_LOW;
    ready_mode[1] = READY_LOW;
    keep_offering(8'hff, 8);
    wait_stalled(2000);
    refill_on = 1'b0;
    clear_offers();
    core_reset(16);
    ready_mode[0] = READY_ALWAYS;
    ready_mode[1] = READY_ALWAYS;
    cycles(150);
    keep_offering(8'hff, 4);
    cycles(200);
    drain(4000);
    check_status("core reset in a full stall");

    // fabric reset in mid-traffic: CTRL clears, traffic in flight drains, counters stay
    keep_offering(8'hff, 4);
    cycles(200);
    fabric_reset(8 + $urandom_range(0, 8));
    ahb_access(1'b0, REG_ID, '0, data, error, waits, aborted, 1'b1);
    if (aborted || error || data !== ID_VALUE)
      fail($sformatf("AHB read of ID in the first cycle after a fabric reset: data %08h, error %0b", data, error));
    wait_ns(CTRL_SETTLE_NS);
    expect_refused(8'hff, 100, "after a fabric reset");
    clear_offers();
    drain(3000);
    check_counters("after a fabric reset");
    check_status("after a fabric reset");
    ahb_expect(REG_CTRL, 32'h0, '1, "CTRL after a fabric reset");
    set_ctrl(8'hff);

    // TAP reset in mid-traffic
    keep_offering(8'hff, 4);
    fork
      begin
        tap_scan_mode(1'b1);
        tap_reset();
        tap_data(32, 32'h0, data);
        if (data !== IDCODE_VALUE)
          fail($sformatf("TAP: data register after a TAP reset reads %08h, expected IDCODE %08h", data, IDCODE_VALUE));
      end
      cycles(300);
    join
    cycles(1);
    scan_en = 1'b1;
    cycles(100);
    scan_en = 1'b0;
    drain(3000);

    // core reset of minimum length with passes and reads offered through it
    keep_offering(8'hff, 4);
    cycles(150);
    core_reset(16);
    expect_taking(8'hff, 200, "after a core reset of 16 cycles");
    drain(3000);
    check_status("after a core reset of 16 cycles");

    // fabric reset of minimum length, then a write and a read in the first cycle after
    fabric_reset(8);
    ahb_access(1'b1, REG_CTRL, 32'h3c, data, error, waits, aborted, 1'b1);
    if (aborted || error)
      fail("AHB write of CTRL in the first cycle after a fabric reset did not complete");
    ahb_expect(REG_CTRL, 32'h3c, '1, "CTRL written in the first cycle after a fabric reset");
    wait_ns(CTRL_SETTLE_NS);
    check_enables(8'h3c, "CTRL written in the first cycle after a fabric reset");
    fabric_reset(8);
    ahb_access(1'b0, REG_STATUS, '0, data, error, waits, aborted, 1'b1);
    if (aborted || error || data[6:0] !== status_expect)
      fail($sformatf("AHB read of STATUS in the first cycle after a fabric reset: data %08h, error %0b", data, error));
    set_ctrl(8'h00);

    // a BIST result and outstanding IDs for the joint reset to clear
    bist_via_ahb("BIST before the joint reset");
    set_ctrl(8'h08);
    auto_read[3] = 1'b0;
    for (int i = 0; i < 5; i++)
      offer(3, stimulus::lines_pass(4));
    offer(3, stimulus::error_pass(MISALIGNED));
    offer_on[3] = 1'b1;
    wait_requests(8'h08, 500);
    if (outstanding_count[3] < 20)
      fail($sformatf("tile 3 has only %0d outstanding IDs before the joint reset", outstanding_count[3]));
    check_status("before the joint reset");

    // every domain at its minimum length together
    fork
      core_reset(16);
      fabric_reset(8);
      tap_reset();
    join
    auto_read[3] = 1'b1;
    wait_ns(40.0);
    ahb_expect(REG_BIST_STATUS, 32'h0, '1, "BIST_STATUS after the joint reset");
    ahb_expect(REG_CTRL, 32'h0, '1, "CTRL after the joint reset");
    check_status("after the joint reset");
    check_counters("after the joint reset");
    tap_data(32, 32'h0, data);
    if (data !== IDCODE_VALUE)
      fail($sformatf("TAP: data register after the joint reset reads %08h, expected IDCODE", data));
    set_ctrl(8'hff);
    exhaust_ids(3, 0, "every ID free after the joint reset");

    // AHB during a core reset: core registers answer ERROR, CTRL acts after the reset
    cycles(1);
    rst_n = 1'b0;
    wait_ns(40.0);
    ahb_access(1'b0, REG_STATUS, '0, data, error, waits, aborted, 1'b0);
    if (!error || waits > FABRIC_ERROR_WAITS)
      fail($sformatf("AHB read of STATUS during a core reset: error %0b after %0d wait cycles", error, waits));
    note($sformatf("STATUS read during a core reset ended after %0d wait cycles", waits));
    ahb_access(1'b0, REG_REQ_COUNT1, '0, data, error, waits, aborted, 1'b0);
    if (!error || waits > FABRIC_ERROR_WAITS)
      fail($sformatf("AHB read of REQ_COUNT1 during a core reset: error %0b after %0d wait cycles", error, waits));
    ahb_access(1'b1, REG_STATUS, 32'h7f, data, error, waits, aborted, 1'b0);
    if (!error || waits > FABRIC_ERROR_WAITS)
      fail($sformatf("AHB clear of STATUS during a core reset: error %0b after %0d wait cycles", error, waits));
    ahb_expect(REG_ID, ID_VALUE, '1, "ID during a core reset");
    ahb_write(REG_CTRL, 32'hf0);
    ahb_expect(REG_CTRL, 32'hf0, '1, "CTRL written during a core reset");
    cycles(1);
    rst_n = 1'b1;
    wait_ns(CTRL_SETTLE_NS);
    check_enables(8'hf0, "CTRL written during a core reset");

    // a snapshot already waiting when the core reset comes
    fork
      ahb_access(1'b0, REG_STATUS, '0, data, error, waits, aborted, 1'b0);
      begin
        fabric_cycles(2);
        core_reset(40);
      end
    join
    note($sformatf("STATUS read cut by a core reset ended after %0d wait cycles, error %0b", waits, error));
    if (aborted || waits > FABRIC_ERROR_WAITS)
      fail($sformatf("AHB read of STATUS cut by a core reset took %0d wait cycles", waits));
    wait_ns(CTRL_SETTLE_NS);
    set_ctrl(8'hff);
    keep_offering(8'hff, 4);
    cycles(200);
    drain(3000);
    check_status("end of the reset run");
    check_counters("end of the reset run");
  endtask

  // a reset in each cycle of a crossing
  task automatic test_reset_sweep();
    logic [31:0] data;
    logic [7:0] value;
    bit error;
    int waits;
    bit aborted;
    int points [2];
    int prior;
    int tally [2][3];
    longint old_count;

    stimulus::make_work_tags(16);
    start(8'h00);

    // rst_n moves in core cycles and hresetn in fabric cycles across about
    // 14 fabric cycles, longer than any of these crossings
    points[0] = 28;
    points[1] = 14;
    for (int domain = 0; domain < 2; domain++)
      for (int outcome = 0; outcome < 3; outcome++)
        tally[domain][outcome] = 0;

    // CTRL crossing
    for (int domain = 0; domain < 2; domain++)
      for (int offset = 0; offset < points[domain]; offset++) begin
        string what;
        fabric_step_ns = 0.1 + 0.3 * $urandom_range(0, 999) / 1000.0;
        value = 8'($urandom_range(1, 255));
        what = $sformatf("CTRL write cut by %0s at offset %0d", domain == 0 ? "rst_n" : "hresetn", offset);
        cycles(1);
        fork
          ahb_access(1'b1, REG_CTRL, {24'd0, value}, data, error, waits, aborted, 1'b0);
          if (domain == 0) begin
            cycles(offset);
            core_reset(16);
          end else begin
            fabric_cycles(offset);
            fabric_reset(8);
          end
        join
        wait_ns(CTRL_SETTLE_NS);
        if (domain == 0) begin
          if (aborted || error)
            fail({what, ": the write did not complete"});
          check_enables(value, what);
        end else begin
          check_enables(8'h00, what);
          value = 8'($urandom_range(1, 255));
          set_ctrl(value);
          check_enables(value, {what, ", next write"});
        end
        set_ctrl(8'h00);
      end

    // snapshot crossing
    set_ctrl(8'h01);
    for (int domain = 0; domain < 2; domain++)
      for (int offset = 0; offset < points[domain]; offset++) begin
        string what;
        fabric_step_ns = 0.1 + 0.3 * $urandom_range(0, 999) / 1000.0;
        what = $sformatf("REQ_COUNT0 read cut by %0s at offset %0d", domain == 0 ? "rst_n" : "hresetn", offset);
        send_and_drain(0, stimulus::lines_pass(3));
        old_count = count_expect[0];
        cycles(1);
        fork
          ahb_access(1'b0, REG_REQ_COUNT0, '0, data, error, waits, aborted, 1'b0);
          if (domain == 0) begin
            cycles(offset);
            core_reset(16);
          end else begin
            fabric_cycles(offset);
            fabric_reset(8);
          end
        join
        if (!aborted && !error && data !== old_count[31:0] && data !== 32'h0)
          fail($sformatf("%0s: read %0d, expected %0d or 0", what, data, old_count));
        if (!aborted && error && domain == 1)
          fail({what, ": ERROR response with the core out of reset"});
        tally[domain][aborted ? 2 : error ? 1 : 0]++;
        wait_ns(40.0);
        if (domain == 1)
          set_ctrl(8'h01);
        check_counters({what, ", next read"});
      end
    note($sformatf("snapshot reads cut by rst_n: %0d OKAY, %0d ERROR; by hresetn: %0d OKAY, %0d cut",
                   tally[0][0], tally[0][1], tally[1][0], tally[1][2]));
    check_status("snapshot crossing");

    // BIST start crossing
    set_ctrl(8'h00);
    for (int domain = 0; domain < 2; domain++)
      for (int outcome = 0; outcome < 3; outcome++)
        tally[domain][outcome] = 0;
    for (int domain = 0; domain < 2; domain++)
      for (int offset = 0; offset < points[domain]; offset++) begin
        string what;
        logic [31:0] status;
        fabric_step_ns = 0.1 + 0.3 * $urandom_range(0, 999) / 1000.0;
        what = $sformatf("BIST start cut by %0s at offset %0d", domain == 0 ? "rst_n" : "hresetn", offset);
        prior = bist_windows;
        cycles(1);
        fork
          ahb_access(1'b1, REG_BIST_CTRL, 32'h1, data, error, waits, aborted, 1'b0);
          if (domain == 0) begin
            cycles(offset);
            core_reset(16);
          end else begin
            fabric_cycles(offset);
            fabric_reset(8);
          end
        join
        cycles(100);
        wait_bist_window_closed(3000);
        cycles(4);
        ahb_read(REG_BIST_STATUS, status);
        if (bist_windows - prior > 1)
          fail($sformatf("%0s: %0d BIST runs", what, bist_windows - prior));
        if (bist_windows != prior)
          expect_bist_pass(status, what);
        else if (domain == 0 && status !== 32'h0)
          fail($sformatf("%0s: no run after the reset, but BIST_STATUS reads %08h", what, status));
        if (domain == 1 && !aborted && !error && bist_windows == prior)
          fail({what, ": the start was acknowledged but no BIST ran"});
        if (!aborted && error && domain == 1)
          fail({what, ": ERROR response with the core out of reset"});
        tally[domain][bist_windows != prior ? 0 : 1]++;
        if (offset % 7 == 6)
          bist_via_ahb({what, ", next start"});
      end
    note($sformatf("BIST starts cut by rst_n: %0d ran, %0d did not; by hresetn: %0d ran, %0d did not",
                   tally[0][0], tally[0][1], tally[1][0], tally[1][1]));
    bist_via_ahb("BIST after the sweep");
    check_status("BIST start crossing");
  endtask

  // pending-table races
  task automatic test_table();
    int entry;
    int entry_other;
    longint first_read;
    longint released;

    stimulus::make_work_tags(32);
    start(8'hff);

    // IDs outstanding in tiles 0 and 5
    auto_read[0] = 1'b0;
    auto_read[5] = 1'b0;
    for (int i = 0; i < 6; i++) begin
      offer(0, stimulus::lines_pass($urandom_range(1, 8)));
      offer(5, stimulus::lines_pass($urandom_range(1, 8)));
    end
    offer_on[0] = 1'b1;
    offer_on[5] = 1'b1;
    wait_requests(8'h21, 500);

    // two reads of one ID in consecutive cycles
    entry = find_outstanding(0);
    queue_read(0, {3'd0, 7'(entry)}, 1);
    queue_read(0, {3'd0, 7'(entry)}, 1);
    wait_reads(100);
    check_status("two reads of one ID");
    clear_status();

    // a free entry
    queue_read(0, {3'd1, 7'($urandom_range(0, 127))}, 1);
    wait_reads(100);
    check_status("read of a free entry");
    clear_status();

    // the other SM's IDs read nothing and free nothing
    entry = find_outstanding(0);
    entry_other = find_outstanding(5);
    queue_read(0, {3'd5, 7'(entry_other)}, 1);
    queue_read(1, {3'd0, 7'(entry)}, 1);
    queue_read(1, {3'd2, 7'($urandom_range(0, 127))}, 1);
    wait_reads(100);
    check_status("reads of the other SM's IDs");
    clear_status();
    read_back(0);
    read_back(5);
    drain(1000);
    check_status("reads after the other SM's reads");

    // every read in the first cycle after its request's transfer
    read_delay_min = 1;
    read_delay_max = 1;
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;
    ready_low_pct = 30;
    keep_offering(8'hff, 8);
    cycles(600);
    drain(4000);
    check_status("reads in the first cycle after the transfer");

    // Reads offered through a core reset are taken once, after it. Traffic
    // stops first, because a read of an ID that is allocated but not yet
    // taken on L1 returns undefined data.
    read_delay_min = 1;
    read_delay_max = 4;
    keep_offering(8'hff, 4);
    cycles(100);
    drain(3000);
    reads_held[0] = 1'b1;
    reads_held[1] = 1'b1;
    for (int sm = 0; sm < 2; sm++)
      for (int i = 0; i < 4; i++)
        queue_read(sm, {3'(4 * sm + $urandom_range(0, 3)), 7'($urandom_range(0, 127))}, 0);
    cycles(1);
    rst_n = 1'b0;
    cycles(12);
    reads_held[0] = 1'b0;
    reads_held[1] = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    released = core_edges;
    first_read = reads_taken[0] + reads_taken[1];
    while (reads_taken[0] + reads_taken[1] == first_read && core_edges - released < 200)
      cycles(1);
    if (reads_taken[0] + reads_taken[1] == first_read)
      fail("no pending-table read taken in 200 cycles after a core reset");
    else
      note($sformatf("first read after the core reset taken %0d cycles after rst_n rose", core_edges - released));
    keep_offering(8'hff, 4);
    cycles(100);
    drain(4000);
    check_status("reads through a core reset");

    // a free read offered in each cycle up to the core reset: its flag goes with the reset
    for (int lead = 0; lead < 8; lead++) begin
      int sm;
      sm = lead % 2;
      queue_read(sm, {3'(4 * sm + $urandom_range(0, 3)), 7'($urandom_range(0, 127))}, 0);
      cycles(lead);
      core_reset(16);
      wait_ns(CTRL_SETTLE_NS);
      check_status($sformatf("free read on SM %0d offered %0d cycles before rst_n fell", sm, lead));
    end
    check_counters("table run");
  endtask

  // BIST through AHB and the TAP
  task automatic test_bist();
    logic [31:0] data;
    logic [31:0] status;
    logic [11:0] captured;
    int prior;
    int quiet_trials;
    real ahb_path_ns;
    real tap_path_ns;
    real started_ns;
    real lane_path_ns;
    bit sweep_ran [SWEEP_TRIALS];
    string sweep_pattern;
    bit error;
    int waits;
    bit aborted;

    stimulus::make_work_tags(32);
    start(8'h00);

    // unmapped and write-only addresses read zero, writes to them are ignored
    ahb_write(12'h01c, 32'hffff_ffff);
    ahb_write(12'h800, 32'hffff_ffff);
    ahb_expect(12'h01c, 32'h0, '1, "unmapped address 01c");
    ahb_expect(12'hffc, 32'h0, '1, "unmapped address ffc");
    ahb_expect(REG_BIST_CTRL, 32'h0, '1, "BIST_CTRL");
    ahb_expect(REG_CTRL, 32'h0, '1, "CTRL after writes to unmapped addresses");
    ahb_expect(REG_BIST_STATUS, 32'h0, '1, "BIST_STATUS before any run");

    // identification and bypass
    tap_data(32, 32'h0, data);
    if (data !== IDCODE_VALUE)
      fail($sformatf("TAP: data register after reset reads %08h, expected IDCODE %08h", data, IDCODE_VALUE));
    tap_idcode();
    tap_detour = 1'b1;
    tap_instruction(IR_IDCODE);
    tap_data(32, 32'h0, data);
    tap_detour = 1'b0;
    if (data !== IDCODE_VALUE)
      fail($sformatf("TAP: IDCODE read through the pause states reads %08h, expected %08h", data, IDCODE_VALUE));
    tap_instruction(IR_BYPASS);
    tap_data(8, 32'hb3, data);
    if (data[7:0] !== 8'h66)
      fail($sformatf("TAP: BYPASS shifted %02h out for b3 in, expected 66", data[7:0]));
    tap_instruction(4'b0100);
    tap_data(8, 32'h5a, data);
    if (data[7:0] !== 8'hb4)
      fail($sformatf("TAP: unused instruction 0100 shifted %02h out for 5a in, expected the bypass result b4", data[7:0]));

    // through AHB, with passes and reads offered during the run and the tiles enabled in its middle
    for (int tile = 0; tile < TILES; tile++) begin
      offer(tile, stimulus::lines_pass($urandom_range(1, 8)));
      offer(tile, stimulus::lines_pass($urandom_range(1, 8)));
      offer_on[tile] = 1'b1;
    end
    reads_held[0] = 1'b1;
    reads_held[1] = 1'b1;
    for (int sm = 0; sm < 2; sm++)
      for (int i = 0; i < 3; i++)
        queue_read(sm, {3'(4 * sm + $urandom_range(0, 3)), 7'($urandom_range(0, 127))}, 0);
    prior = bist_windows;
    started_ns = $realtime;
    ahb_write(REG_BIST_CTRL, 32'h1);
    wait_ns(100.0);
    if (!bist_open)
      fail("BIST through AHB: pt_rd_ready is not low 100 ns after the start");
    ahb_path_ns = bist_open_time - started_ns;
    reads_held[0] = 1'b0;
    reads_held[1] = 1'b0;
    ahb_write(REG_CTRL, 32'hff);
    bist_poll_ahb(status);
    expect_bist_pass(status, "BIST through AHB");
    cycles(4);
    if (bist_windows != prior + 1)
      fail($sformatf("BIST through AHB: %0d runs seen, expected one", bist_windows - prior));
    note($sformatf("BIST held pt_rd_ready low for %0d cycles", bist_length));
    tap_bist(1'b0, captured);
    if (captured !== 12'h004)
      fail($sformatf("BIST through AHB: the TAP's BIST register captured %03h, expected 004", captured));
    drain(3000);
    check_status("after BIST through AHB");
    clear_status();
    set_ctrl(8'h00);

    // through the TAP
    fork
      bist_via_tap("BIST through the TAP");
      begin
        @(tap_bist_scan);
        started_ns = $realtime;
      end
    join
    tap_path_ns = bist_open_time - started_ns;

    // a TAP reset does not stop a run
    prior = bist_windows;
    tap_bist(1'b1, captured);
    tap_reset();
    bist_poll_ahb(status);
    expect_bist_pass(status, "BIST with a TAP reset during the run");
    if (bist_windows != prior + 1)
      fail($sformatf("BIST with a TAP reset during the run: %0d runs seen, expected one", bist_windows - prior));
    tap_bist(1'b0, captured);
    if (captured[0] !== 1'b0)
      fail("TAP: the BIST request survived a TAP reset");

    // a start while BIST runs is ignored
    prior = bist_windows;
    ahb_write(REG_BIST_CTRL, 32'h1);
    tap_bist(1'b1, captured);
    ahb_write(REG_BIST_CTRL, 32'h1);
    status_expect[BIST_IGNORED] = 1'b1;
    bist_poll_ahb(status);
    expect_bist_pass(status, "BIST with starts while it runs");
    tap_bist(1'b0, captured);
    cycles(4);
    if (bist_windows != prior + 1)
      fail($sformatf("BIST with starts while it runs: %0d runs seen, expected one", bist_windows - prior));
    check_status("starts while BIST runs");
    clear_status();

    // a start while the block is not idle is refused and changes no lane map
    set_ctrl(8'hff);
    for (int tile = 0; tile < TILES; tile++)
      auto_read[tile] = 1'b0;
    keep_offering(8'hff, 4);
    cycles(150);
    refill_on = 1'b0;
    wait_requests(8'hff, 2000);
    prior = bist_windows;
    ahb_write(REG_BIST_CTRL, 32'h1);
    status_expect[BIST_REFUSED] = 1'b1;
    ahb_read(REG_BIST_STATUS, status);
    if (status[0] !== 1'b0)
      fail($sformatf("BIST start with traffic outstanding: BIST_STATUS reads %08h", status));
    check_status("BIST start with traffic outstanding, through AHB");
    clear_status();
    tap_bist(1'b1, captured);
    cycles(100);
    tap_bist(1'b0, captured);
    status_expect[BIST_REFUSED] = 1'b1;
    check_status("BIST start with traffic outstanding, through the TAP");
    clear_status();
    for (int tile = 0; tile < TILES; tile++)
      read_back(tile);
    drain(3000);
    ahb_write(REG_BIST_CTRL, 32'h1);
    status_expect[BIST_REFUSED] = 1'b1;
    check_status("BIST start with every tile enabled");
    clear_status();
    cycles(4);
    if (bist_windows != prior)
      fail($sformatf("refused BIST starts: %0d runs seen", bist_windows - prior));

    // Every tile disabled, but tile 2 holds requests that its port cannot
    // send, and then IDs that are not read: both starts are refused. A start
    // right after the last read returns runs.
    set_ctrl(8'h04);
    auto_read[2] = 1'b0;
    ready_mode[0] = READY_LOW;
    for (int i = 0; i < 4; i++)
      offer(2, stimulus::lines_pass($urandom_range(1, 3)));
    offer_on[2] = 1'b1;
    wait_offers_taken(8'h04, 200);
    set_ctrl(8'h00);
    ahb_write(REG_BIST_CTRL, 32'h1);
    status_expect[BIST_REFUSED] = 1'b1;
    wait_ns(100.0);
    check_status("BIST start while tile 2 holds requests that its port cannot send");
    clear_status();
    ready_mode[0] = READY_ALWAYS;
    wait_requests(8'h04, 500);
    tap_bist(1'b1, captured);
    cycles(100);
    tap_bist(1'b0, captured);
    status_expect[BIST_REFUSED] = 1'b1;
    check_status("BIST start from the TAP with IDs of tile 2 outstanding");
    clear_status();
    if (bist_windows != prior)
      fail($sformatf("BIST starts with tile 2 busy: %0d runs seen", bist_windows - prior));
    read_back(2);
    wait_reads(500);
    ahb_write(REG_BIST_CTRL, 32'h1);
    bist_poll_ahb(status);
    expect_bist_pass(status, "BIST started right after the last read");
    cycles(4);
    if (bist_windows != prior + 1)
      fail($sformatf("BIST started right after the last read: %0d runs seen, expected one", bist_windows - prior));
    tap_bist(1'b0, captured);
    if (captured[2] !== 1'b1 || captured[3] !== 1'b0 || captured[11:4] !== 8'h00)
      fail($sformatf("BIST started right after the last read: the TAP's BIST register captured %03h", captured));
    check_status("BIST started right after the last read");

    // a start right behind the write that disables every tile: a run or a refusal
    ahb_write(REG_CTRL, 32'h0);
    prior = bist_windows;
    ahb_write(REG_BIST_CTRL, 32'h1);
    wait_ns(100.0);
    if (bist_open)
      bist_poll_ahb(status);
    cycles(4);
    ahb_read(REG_STATUS, data);
    if ((bist_windows != prior) == data[BIST_REFUSED] || bist_windows - prior > 1)
      fail($sformatf("BIST start right after CTRL was cleared: %0d runs, bist_refused %b", bist_windows - prior, data[BIST_REFUSED]));
    note($sformatf("BIST start right after CTRL was cleared: %0s", bist_windows != prior ? "ran" : "refused"));
    status_expect[BIST_REFUSED] = data[BIST_REFUSED];
    check_status("BIST start right after CTRL was cleared");
    clear_status();

    // TAP starts swept across the write that disables every tile, a fabric
    // cycle apart: refused while the core still holds the old CTRL, run once
    // it holds the new one
    ctrl_clear_path(lane_path_ns);
    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
      real delay;
      string what;
      delay = tap_path_ns - lane_path_ns + fabric_ns * (trial - SWEEP_TRIALS / 2);
      what = $sformatf("TAP start with CTRL cleared %0.1f ns after the scan", delay);
      set_ctrl(8'hff);
      prior = bist_windows;
      fork
        tap_bist(1'b1, captured);
        begin
          @(tap_bist_scan);
          #(delay > 0.0 ? delay : 0.0);
          @(posedge hclk);
          #(fabric_ns / 4.0);
          ahb_access(1'b1, REG_CTRL, 32'h0, data, error, waits, aborted, 1'b1);
          judge_access(1'b1, REG_CTRL, 32'h0, error, waits, aborted);
        end
      join
      wait_ns(100.0);
      if (bist_open)
        bist_poll_ahb(status);
      tap_bist(1'b0, captured);
      cycles(4);
      sweep_ran[trial] = bist_windows != prior;
      ahb_read(REG_STATUS, data);
      if (sweep_ran[trial] == data[BIST_REFUSED] || bist_windows - prior > 1)
        fail($sformatf("%0s: %0d runs, bist_refused %b", what, bist_windows - prior, data[BIST_REFUSED]));
      if (sweep_ran[trial])
        expect_bist_pass(status, what);
      status_expect[BIST_REFUSED] = data[BIST_REFUSED];
      check_status(what);
      clear_status();
    end

    // runs first and refusals last, apart from the trials next to the change
    sweep_pattern = "";
    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
      sweep_pattern = {sweep_pattern, sweep_ran[trial] ? "R" : "-"};
      for (int later = trial + 2; later < SWEEP_TRIALS; later++)
        if (!sweep_ran[trial] && sweep_ran[later])
          fail($sformatf("TAP starts across a CTRL clear: trial %0d refused, but trial %0d ran", trial, later));
    end
    note($sformatf("TAP starts across a CTRL clear, R for a run: %0s", sweep_pattern));
    if (!sweep_ran[0] || sweep_ran[SWEEP_TRIALS - 1])
      fail($sformatf("TAP starts across a CTRL clear did not go from runs to refusals: %0s", sweep_pattern));
    set_ctrl(8'h00);

    // Starts from AHB and the TAP close together: one run, never refused. The
    // AHB write is swept around the time at which both requests reach the
    // core in the same cycle, from the two path delays measured above.
    set_ctrl(8'h00);
    quiet_trials = 0;
    note($sformatf("BIST start to pt_rd_ready low: %0.1f ns through AHB, %0.1f ns from the TAP scan", ahb_path_ns, tap_path_ns));
    for (int trial = 0; trial < 10; trial++) begin
      real delay;
      delay = tap_path_ns - ahb_path_ns - 3.0 + 0.6 * trial;
      prior = bist_windows;
      fork
        tap_bist(1'b1, captured);
        begin
          @(tap_bist_scan);
          #(delay);
          ahb_write(REG_BIST_CTRL, 32'h1);
        end
      join
      status_unknown[BIST_IGNORED] = 1'b1;
      bist_poll_ahb(status);
      expect_bist_pass(status, "BIST with starts from AHB and the TAP together");
      tap_bist(1'b0, captured);
      cycles(4);
      if (bist_windows != prior + 1)
        fail($sformatf("starts from AHB and the TAP together: %0d runs seen, expected one", bist_windows - prior));
      ahb_read(REG_STATUS, data);
      if (!data[BIST_IGNORED])
        quiet_trials++;
      check_status("starts from AHB and the TAP together");
      clear_status();
    end
    note($sformatf("starts from AHB and the TAP together: %0d of 10 trials set no status bit", quiet_trials));

    // the TAP's request left high, TCK stopped, then a core reset: no run
    prior = bist_windows;
    tap_bist(1'b1, captured);
    bist_poll_ahb(status);
    expect_bist_pass(status, "BIST through the TAP before the core reset");
    cycles(4);
    if (bist_windows != prior + 1)
      fail($sformatf("BIST through the TAP before the core reset: %0d runs seen, expected one", bist_windows - prior));
    tck_on = 1'b0;
    cycles(10);
    prior = bist_windows;
    core_reset(16);
    cycles(2000);
    if (bist_windows != prior || bist_open)
      fail("a BIST run started after a core reset with the TAP's request left high");
    ahb_expect(REG_BIST_STATUS, 32'h0, '1, "BIST_STATUS after a core reset with the TAP's request left high");
    check_status("core reset with the TAP's request left high");
    tck_on = 1'b1;
    tap_bist(1'b0, captured);
    if (captured[0] !== 1'b1)
      fail("TAP: the BIST request was cleared by a core reset");
    bist_via_tap("BIST through the TAP after its request was lowered");
    check_status("end of the BIST run");
  endtask

  // BIST with a faulty table, then a clean run after it

  // Polls BIST_STATUS from a start until done. While running is 1 the result
  // bits must read 0, so the result of a run before cannot show. Only the
  // run's last cycle may show its result with running still 1, and reads are
  // over 100 cycles apart, so such a read must be the last before done.
  task automatic bist_status_poll(string what, output logic [31:0] status);
    int polls;
    int running_reads;
    logic [31:0] early;
    logic early_result;
    polls = 0;
    running_reads = 0;
    early = '0;
    early_result = 1'b0;
    while (1) begin
      ahb_read(REG_BIST_STATUS, status);
      polls++;
      if (status[0] === 1'b1) begin
        running_reads++;
        if (early_result)
          fail($sformatf("%0s: BIST_STATUS read %08h while BIST ran, before its last cycle", what, early));
        early_result = status[2] !== 1'b0 || status[15:8] !== 8'h00;
        early = status;
      end
      if (running_reads > 0 && status[0] !== 1'b1) begin
        if (early_result && {early[15:8], early[2]} !== {status[15:8], status[2]})
          fail($sformatf("%0s: BIST_STATUS read %08h while BIST ran, which is not the result %08h", what, early, status));
        break;
      end
      if (polls > 60) begin
        fail($sformatf("%0s: no run ended in %0d reads of BIST_STATUS, %0d of them with running at 1", what, polls, running_reads));
        break;
      end
      wait_ns($urandom_range(100, 200));
    end
    if (running_reads < 3)
      fail($sformatf("%0s: only %0d reads of BIST_STATUS fell inside the run", what, running_reads));
    note($sformatf("%0s: %0d reads of BIST_STATUS with running at 1", what, running_reads));
  endtask

  task automatic test_bist_fault();
    int faulty_table;
    int faulty_bit;
    logic [31:0] status;
    logic [31:0] expected_status;
    logic [11:0] captured;
    logic [11:0] expected_capture;
    int prior;

    start(8'h00);
    ahb_expect(REG_BIST_STATUS, 32'h0, '1, "BIST_STATUS before any run");

    // one bit of one table read wrong at every address
    faulty_table = $urandom_range(0, TILES - 1);
    faulty_bit = $urandom_range(0, 63);
    lsc_table_fault_pkg::fault_kind = lsc_table_fault_pkg::fault_kind_t'($urandom_range(0, 2));
    lsc_table_fault_pkg::fault_bit = faulty_bit;
    lsc_table_fault_pkg::fault_table = faulty_table;
    note($sformatf("table %0d reads bit %0d as %0s", faulty_table, faulty_bit, lsc_table_fault_pkg::fault_kind.name()));

    prior = bist_windows;
    ahb_write(REG_BIST_CTRL, 32'h1);
    bist_status_poll("BIST with a faulty table", status);
    expected_status = {16'd0, 8'd1 << faulty_table, 5'd0, 3'b110};
    if (status !== expected_status)
      fail($sformatf("BIST with table %0d faulty: BIST_STATUS reads %08h at the end, expected %08h",
                     faulty_table, status, expected_status));
    cycles(4);
    if (bist_windows != prior + 1)
      fail($sformatf("BIST with a faulty table: %0d runs seen, expected one", bist_windows - prior));
    tap_bist(1'b0, captured);
    expected_capture = {8'd1 << faulty_table, 4'b1100};
    if (captured !== expected_capture)
      fail($sformatf("BIST with table %0d faulty: the TAP's BIST register captured %03h, expected %03h",
                     faulty_table, captured, expected_capture));
    ahb_expect(REG_BIST_STATUS, expected_status, '1, "BIST_STATUS kept after a failed run");

    // the table mended: the next run must clear the failure
    lsc_table_fault_pkg::fault_table = -1;
    prior = bist_windows;
    ahb_write(REG_BIST_CTRL, 32'h1);
    bist_status_poll("BIST after a failed run", status);
    if (status !== 32'h0000_0002)
      fail($sformatf("BIST after a failed run: BIST_STATUS reads %08h at the end, expected 00000002", status));
    cycles(4);
    if (bist_windows != prior + 1)
      fail($sformatf("BIST after a failed run: %0d runs seen, expected one", bist_windows - prior));
    tap_bist(1'b0, captured);
    if (captured !== 12'h004)
      fail($sformatf("BIST after a failed run: the TAP's BIST register captured %03h, expected 004", captured));
    check_status("end of the BIST run with a faulty table");
  endtask

  // scan shifts into a busy block, each followed by a reset of both domains
  task automatic test_scan();
    longint passes_before;
    longint requests_before;
    longint reads_before;
    logic [31:0] data;

    stimulus::make_work_tags(32);
    start(8'hff);

    // scan_mode alone changes nothing
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;
    ready_low_pct = 20;
    keep_offering(8'hff, 8);
    tap_scan_mode(1'b1);
    cycles(20);

    for (int stalled = 0; stalled < 2; stalled++) begin
      string what;
      what = $sformatf("shift with SM %0d stalled", stalled);

      // one SM's tiles hold passes and requests, the other SM streams
      ready_mode[stalled] = READY_LOW;
      ready_mode[1 - stalled] = READY_ALWAYS;
      keep_offering(8'hff, 8);
      cycles(80);

      // shift with passes and reads offered: nothing taken, nothing shown
      scan_en = 1'b1;
      passes_before = total_passes();
      requests_before = requests_taken[0] + requests_taken[1];
      reads_before = reads_taken[0] + reads_taken[1];
      for (int sm = 0; sm < 2; sm++)
        for (int i = 0; i < 3; i++)
          queue_read(sm, {3'(4 * sm + $urandom_range(0, 3)), 7'($urandom_range(0, 127))}, 0);
      ready_mode[0] = READY_RANDOM;
      ready_mode[1] = READY_RANDOM;
      ready_low_pct = 50;
      repeat ($urandom_range(40, 80)) begin
        cycles(1);
        scan_in = {$urandom(), 4'($urandom())};
      end
      if (total_passes() != passes_before || requests_taken[0] + requests_taken[1] != requests_before ||
          reads_taken[0] + reads_taken[1] != reads_before)
        fail($sformatf("%0s: %0d passes, %0d requests and %0d reads taken", what,
                       total_passes() - passes_before, requests_taken[0] + requests_taken[1] - requests_before,
                       reads_taken[0] + reads_taken[1] - reads_before));

      // Nothing is offered from the last shift cycle until the reset has
      // acted, because the flops hold shifted data until then. The fabric
      // side shifts on hclk, so hresetn goes with rst_n.
      refill_on = 1'b0;
      reads_held[0] = 1'b1;
      reads_held[1] = 1'b1;
      ready_mode[0] = READY_LOW;
      ready_mode[1] = READY_LOW;
      clear_offers();
      scan_en = 1'b0;
      scan_in = '0;
      fork
        core_reset(16);
        fabric_reset(8);
      join
      ready_mode[0] = READY_ALWAYS;
      ready_mode[1] = READY_ALWAYS;
      wait_ns(40.0);

      // every ID is free again, so the reads held through the shift return zeros
      reads_held[0] = 1'b0;
      reads_held[1] = 1'b0;
      wait_reads(300);
      check_status({what, ", reads after the reset"});
      clear_status();
      check_counters({what, ", after the reset"});
      ahb_expect(REG_CTRL, 32'h0, '1, {what, ", CTRL after the reset"});
      ahb_expect(REG_BIST_STATUS, 32'h0, '1, {what, ", BIST_STATUS after the reset"});

      // traffic from reset against the model
      set_ctrl(8'hff);
      ready_mode[0] = READY_RANDOM;
      ready_mode[1] = READY_RANDOM;
      ready_low_pct = 20;
      keep_offering(8'hff, 8);
      cycles(200);
      drain(4000);
      check_status({what, ", traffic after the reset"});
      check_counters({what, ", traffic after the reset"});
    end
    ready_mode[0] = READY_ALWAYS;
    ready_mode[1] = READY_ALWAYS;

    // only a TAP reset clears scan_mode
    tap_scan_mode(1'b1);
    fork
      core_reset(16);
      fabric_reset(8);
    join
    tap_instruction(IR_SCAN_CFG);
    tap_data(1, 32'h1, data);
    if (data[0] !== 1'b1)
      fail("TAP: scan_mode was cleared by a core or fabric reset");
    set_ctrl(8'hff);
    tap_reset();
    cycles(1);
    scan_en = 1'b1;
    keep_offering(8'h11, 1);
    cycles(200);
    drain(3000);
    scan_en = 1'b0;
    tap_instruction(IR_SCAN_CFG);
    tap_data(1, 32'h0, data);
    if (data[0] !== 1'b0)
      fail("TAP: SCAN_CFG captured scan_mode 1 after a TAP reset");

    // scan_en alone, under back pressure
    cycles(1);
    scan_en = 1'b1;
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;
    ready_low_pct = 20;
    keep_offering(8'hff, 8);
    cycles(400);
    drain(4000);
    scan_en = 1'b0;
    check_status("end of the scan run");
    check_counters("end of the scan run");
  endtask

  // tiles refuse passes while disabled, during BIST and during reset
  task automatic test_refusal();
    logic [31:0] status;
    int prior;

    stimulus::make_work_tags(64);
    start(8'hff);

    // disabled through CTRL
    keep_offering(8'hff, 4);
    cycles(100);
    set_ctrl(8'h5a);
    fork
      expect_refused(8'ha5, 200, "tiles disabled in CTRL");
      expect_taking(8'h5a, 200, "tiles enabled in CTRL");
    join
    set_ctrl(8'h00);
    expect_refused(8'hff, 200, "every tile disabled in CTRL");
    set_ctrl(8'hff);
    expect_taking(8'hff, 100, "tiles enabled again");
    drain(4000);

    // during a core reset
    keep_offering(8'hff, 4);
    cycles(100);
    core_reset(60);
    expect_taking(8'hff, 200, "after a core reset");
    drain(4000);

    // during BIST, with the tiles enabled in the middle of the run
    set_ctrl(8'h00);
    for (int tile = 0; tile < TILES; tile++) begin
      offer(tile, stimulus::lines_pass($urandom_range(1, 8)));
      offer(tile, stimulus::lines_pass($urandom_range(1, 8)));
      offer_on[tile] = 1'b1;
    end
    prior = bist_windows;
    ahb_write(REG_BIST_CTRL, 32'h1);
    wait_ns(100.0);
    ahb_write(REG_CTRL, 32'hff);
    bist_poll_ahb(status);
    expect_bist_pass(status, "BIST with passes offered");
    if (bist_windows != prior + 1)
      fail($sformatf("BIST with passes offered: %0d runs seen, expected one", bist_windows - prior));
    wait_offers_taken(8'hff, 200);
    drain(3000);

    // after a fabric reset
    keep_offering(8'hff, 4);
    cycles(50);
    fabric_reset(8);
    wait_ns(CTRL_SETTLE_NS);
    expect_refused(8'hff, 150, "after a fabric reset");
    clear_offers();
    drain(3000);
    set_ctrl(8'hff);
    check_status("end of the refusal run");
    check_counters("end of the refusal run");
  endtask

  // setup and run
  initial begin
    finished = 1'b0;
    core_edges = 0;
    core_judged = 1'b0;
    reset_samples = 0;
    release_samples = 0;
    scan_mode_set = 1'b0;
    shift_seen = 1'b0;
    status_expect = '0;
    status_unknown = '0;
    latency_worst = 0;
    latency_count = 0;
    latency_exact = 0;
    util_on = 1'b0;
    util_cycles = 0;
    snapshot_waits_worst = 0;
    bist_windows = 0;
    bist_length = 0;
    bist_open = 1'b0;
    bist_ready_seen = 1'b0;
    bist_open_samples = 0;
    bist_lane_samples = 0;
    bist_open_time = 0.0;
    offer_gap_pct = 0;
    refill_on = 1'b0;
    refill_lines_max = 1;
    refill_single = 1'b0;
    refill_tiles = '0;
    ready_low_pct = 0;
    read_delay_min = 1;
    read_delay_max = 8;
    fabric_step_ns = 0.0;
    for (int tile = 0; tile < TILES; tile++) begin
      offer_on[tile] = 1'b0;
      pass_taken[tile] = 1'b0;
      passes_taken[tile] = 0;
      first_accept_edge[tile] = -1;
      last_accept_edge[tile] = -1;
      outstanding_count[tile] = 0;
      offers_refused[tile] = 0;
      auto_read[tile] = 1'b1;
      for (int entry = 0; entry < ENTRIES; entry++)
        outstanding[tile][entry] = 1'b0;
    end
    skid_rule = '0;
    lane_ready_last = '0;
    lane_taken_last = '0;
    for (int sm = 0; sm < 2; sm++) begin
      ready_mode[sm] = READY_ALWAYS;
      ready_pattern[sm] = '1;
      ready_budget[sm] = 0;
      ready_edge[sm] = 0;
      edges_recorded[sm] = 1'b0;
      slot_check[sm] = 1'b0;
      slot_tile[sm] = 0;
      slots_lost[sm] = 0;
      slot_first_lost[sm] = 0;
      read_taken[sm] = 1'b0;
      reads_held[sm] = 1'b0;
      l1_quiet[sm] = 1'b0;
      l1_waiting[sm] = 1'b0;
      requests_taken[sm] = 0;
      reads_taken[sm] = 0;
      count_expect[sm] = 0;
      util_count[sm] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    fabric_ns = 2.0;
    tck_ns = 20.0;

    // irrational phases, moved by the random seed
    core_phase_ns = period_ns * (0.25 + 0.5 * $urandom_range(0, 999) / 1000.0);
    fabric_phase_ns = 0.41421356 + fabric_ns * $urandom_range(0, 999) / 1000.0;
    tck_phase_ns = 1.7320508 + tck_ns * $urandom_range(0, 999) / 1000.0;

    clk = 1'b0;
    hclk = 1'b0;
    tck = 1'b0;
    tck_on = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    lane_valid = '0;
    lane_active = '0;
    lane_addr = '0;
    lane_size = '0;
    lane_wtag = '0;
    l1_req_ready = '0;
    pt_rd_valid = '0;
    pt_rd_id = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    watchdog_ns = 200000.0;
    fork
      core_clock();
      fabric_clock();
      test_clock();
    join_none

    run_test();
  end

  // watchdog
  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    fail($sformatf("watchdog: run %0s did not end in %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  task automatic run_test();
    $display("note: run %0s, core period %0.3f ns, phases %0.3f %0.3f %0.3f ns", test_name, period_ns,
             core_phase_ns, fabric_phase_ns, tck_phase_ns);
    bist_allowed = test_name inside {"resets", "reset_sweep", "bist", "bist_fault", "refusal"};
    case (test_name)
      "reset_sweep": watchdog_ns = 150000.0;
      "stream": watchdog_ns = 250000.0;
      "bist": watchdog_ns = 200000.0;
      "resets", "scan", "refusal", "bist_fault": watchdog_ns = 40000.0;
      default: watchdog_ns = 20000.0;
    endcase
    case (test_name)
      "workload": test_workload();
      "stream": test_stream();
      "latency": test_latency();
      "backpressure": test_backpressure();
      "partial": test_partial();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "table": test_table();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "scan": test_scan();
      "refusal": test_refusal();
      default: fail($sformatf("unknown run %0s", test_name));
    endcase
    end_run();
  endtask

  task automatic end_run();
    clear_offers();
    refill_on = 1'b0;
    for (int tile = 0; tile < TILES; tile++)
      auto_read[tile] = 1'b1;
    for (int tile = 0; tile < TILES; tile++)
      read_back(tile);
    reads_held[0] = 1'b0;
    reads_held[1] = 1'b0;
    drain(2000);
    cycles(2);
    if (!bist_allowed && (bist_windows != 0 || bist_open))
      fail($sformatf("pt_rd_ready fell together on both ports %0d times with no BIST started", bist_windows + bist_open));
    finished = 1'b1;
    note($sformatf("%0d passes, %0d and %0d requests, %0d and %0d reads, worst snapshot wait %0d fabric cycles, %0.1f us",
                   total_passes(), requests_taken[0], requests_taken[1], reads_taken[0], reads_taken[1],
                   snapshot_waits_worst, $realtime / 1000.0));
    if (bench_log::errors != 0)
      $display("BENCH FAIL: %0d checks failed in run %0s", bench_log::errors, test_name);
    else
      $display("BENCH PASS");
    $finish;
  endtask

endmodule
