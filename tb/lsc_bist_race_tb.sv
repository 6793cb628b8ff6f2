`timescale 1ns/1ps

module lsc_bist_race_tb;
  import lsc_model_pkg::*;

  localparam int TILES = 8;
  localparam int ENTRIES = 128;
  localparam int READ_LATENCY = 4;

  // register map and bits
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_STATUS = 12'h010;
  localparam int BIST_REFUSED = 5;
  localparam int BIST_IGNORED = 6;

  // tap
  localparam logic [3:0] IR_BIST = 4'b0010;
  localparam int BIST_LENGTH = 12;

  // TCK periods from the first falling edge of a BIST data scan, started in
  // Run-Test/Idle, to the falling edge in Update-DR
  localparam int UPDATE_STEPS = 16;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;

  // A copy of CTRL reaches the core within about 12 fabric cycles and the
  // TAP's request within a few core cycles, so a start is decided well within
  // 300 ns of the later of the two. A run takes about 1,300 core cycles.
  localparam real DECIDE_NS = 300.0;
  localparam int RUN_LIMIT = 3000;
  localparam int AHB_WAIT_LIMIT = 64;

  // Full tables hold 4 x 128 IDs behind each port, which reads one a cycle.
  // The tail after the read-back outlasts the 16-cycle latency bound of a
  // request, so a request repeated late still shows.
  localparam int READ_BACK_LIMIT = 4000;
  localparam int QUIET_TAIL = 40;

  // clocks
  real period_ns;
  real fabric_ns;
  real tck_ns;
  real core_phase_ns;
  real fabric_phase_ns;
  real tck_phase_ns;
  real hclk_rise_ns;
  int seed;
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

  task automatic fabric_clock();
    real next;
    next = fabric_phase_ns;
    forever begin
      #(next - $realtime);
      hclk = ~hclk;
      next += fabric_ns / 2.0;
    end
  endtask

  task automatic test_clock();
    real next;
    next = tck_phase_ns;
    forever begin
      #(next - $realtime);
      tck = ~tck;
      next += tck_ns / 2.0;
    end
  endtask

  always @(posedge hclk)
    hclk_rise_ns = $realtime;

  // trial record
  bit watching;
  bit ready_seen;
  bit in_run;
  int runs;
  int run_cycle;
  int run_length;
  bit ports_split;
  int ready_cycles [TILES][$];
  int passes [TILES];
  string problems [$];

  function automatic void clear_record();
    watching = 1'b0;
    ready_seen = 1'b0;
    in_run = 1'b0;
    runs = 0;
    run_cycle = 0;
    run_length = 0;
    ports_split = 1'b0;
    for (int tile = 0; tile < TILES; tile++) begin
      ready_cycles[tile].delete();
      passes[tile] = 0;
    end
    problems.delete();
    clear_traffic();
  endfunction

  // run monitor
  // A run is a stretch of pt_rd_ready low on both ports after both were seen
  // high since the resets. Cycles count from the first cycle of that stretch.
  always @(negedge clk) begin
    if (watching) begin
      if (rst_n !== 1'b1) begin
        ready_seen = 1'b0;
        in_run = 1'b0;
      end else if (!ready_seen) begin
        ready_seen = pt_rd_ready === 2'b11;
      end else if (pt_rd_ready === 2'b00) begin
        if (!in_run) begin
          in_run = 1'b1;
          runs++;
          run_cycle = 0;
        end
        for (int tile = 0; tile < TILES; tile++) begin
          if (lane_ready[tile] !== 1'b0) begin
            ready_cycles[tile].push_back(run_cycle);
            if (lane_valid[tile] === 1'b1)
              passes[tile]++;
          end
        end
        run_cycle++;
      end else begin
        if (pt_rd_ready !== 2'b11)
          ports_split = 1'b1;
        if (in_run)
          run_length = run_cycle;
        in_run = 1'b0;
      end
    end
  end

  // passes offered
  // Every tile shows a new legal pass after each transfer, with lanes in
  // 16-byte slots of one or two lines and one warp tag. The passes are
  // numbered across the sweep, because a trial without a run leaves the
  // tables as the trial before wrote them, and a lost write would otherwise
  // read back a copy of the right lane map.
  bit [TILES-1:0] advance;
  int pass_number [TILES];
  pass_t shown [TILES];

  function automatic pass_t make_pass(int tile, int number);
    pass_t pass;
    int split;
    int size;
    int slot;
    logic [40:0] tag;
    pass = '0;
    pass.active = 8'((number * 151 + tile * 43 + 89) % 255 + 1);
    split = (number * 5 + tile) % 9;
    tag = {1'b1, 3'(tile), 37'(2 * number)};
    for (int lane = 0; lane < LANES; lane++) begin
      size = (number + lane + tile) % 5;
      slot = (number * 3 + lane) % (16 >> size);
      pass.addr[lane] = {lane < split ? tag + 41'd1 : tag, 7'(16 * lane + (slot << size))};
      pass.size[lane] = 3'(size);
      pass.wtag[lane] = 8'(number + 17 * tile);
    end
    return pass;
  endfunction

  function automatic void show_pass(int tile);
    shown[tile] = make_pass(tile, pass_number[tile]);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_active[LANES*tile + lane] = shown[tile].active[lane];
      lane_addr[48*(LANES*tile + lane) +: 48] = shown[tile].addr[lane];
      lane_size[3*(LANES*tile + lane) +: 3] = shown[tile].size[lane];
      lane_wtag[8*(LANES*tile + lane) +: 8] = shown[tile].wtag[lane];
    end
  endfunction

  // traffic record
  typedef struct {
    int cycle;
    logic [9:0] id;
    logic [63:0] map;
  } read_t;

  int core_cycle;
  bit reading;
  request_t expected [TILES][$];
  logic [63:0] maps [TILES][ENTRIES];
  bit outstanding [TILES][ENTRIES];
  logic [9:0] arrived [2][$];
  read_t reads [2][$];
  bit [TILES-1:0] write_before;

  int taken [TILES];
  int requests [TILES];
  int maps_read [TILES];
  int maps_wrong [TILES];
  string first_wrong [TILES];
  int extra [TILES];
  int unlike [TILES];
  string first_unlike [TILES];
  int reused [TILES];
  int held [TILES];
  int bist_writes [TILES];
  int foreign_ids;
  int missing_data;
  int stray_data;

  function automatic void clear_traffic();
    reading = 1'b0;
    advance = '0;
    write_before = '0;
    foreign_ids = 0;
    missing_data = 0;
    stray_data = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      expected[tile].delete();
      for (int entry = 0; entry < ENTRIES; entry++) begin
        outstanding[tile][entry] = 1'b0;
        maps[tile][entry] = 'x;
      end
      taken[tile] = 0;
      requests[tile] = 0;
      maps_read[tile] = 0;
      maps_wrong[tile] = 0;
      first_wrong[tile] = "";
      extra[tile] = 0;
      unlike[tile] = 0;
      first_unlike[tile] = "";
      reused[tile] = 0;
      held[tile] = 0;
      bist_writes[tile] = 0;
    end
    for (int sm = 0; sm < 2; sm++) begin
      arrived[sm].delete();
      reads[sm].delete();
    end
  endfunction

  // passes taken at the next rising edge, and the requests each must give
  function automatic void offer_passes();
    request_t given [$];
    for (int tile = 0; tile < TILES; tile++) begin
      if (advance[tile]) begin
        pass_number[tile]++;
        show_pass(tile);
      end
    end
    advance = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (lane_valid[tile] === 1'b1 && lane_ready[tile] === 1'b1) begin
        lsc_model::coalesce(shown[tile], given);
        foreach (given[i])
          expected[tile].push_back(given[i]);
        taken[tile]++;
        advance[tile] = 1'b1;
      end
    end
  endfunction

  // pending-table reads
  // Data is due in the cycle after edge n+3 for a read taken on edge n, and
  // an ID is read once, from the cycle after its L1 transfer.
  function automatic void read_tables();
    for (int sm = 0; sm < 2; sm++) begin
      if (reads[sm].size() != 0 && reads[sm][0].cycle == core_cycle) begin
        read_t read;
        int tile;
        read = reads[sm].pop_front();
        tile = 4 * sm + read.id[8:7];
        maps_read[tile]++;
        if (pt_rd_data_valid[sm] !== 1'b1) begin
          missing_data++;
        end else if (!$isunknown(read.map) && pt_rd_data[64*sm +: 64] !== read.map) begin
          if (maps_wrong[tile] == 0)
            first_wrong[tile] = $sformatf("ID %03h read %016h, expected %016h", read.id, pt_rd_data[64*sm +: 64], read.map);
          maps_wrong[tile]++;
        end
      end else if (pt_rd_data_valid[sm] === 1'b1 || (ready_seen && pt_rd_data_valid[sm] !== 1'b0)) begin
        stray_data++;
      end

      pt_rd_valid[sm] = 1'b0;
      if (reading && arrived[sm].size() != 0) begin
        logic [9:0] id;
        id = arrived[sm][0];
        pt_rd_valid[sm] = 1'b1;
        pt_rd_id[10*sm +: 10] = id;
        if (pt_rd_ready[sm] === 1'b1) begin
          void'(arrived[sm].pop_front());
          reads[sm].push_back('{core_cycle + READ_LATENCY, id, maps[4*sm + id[8:7]][id[6:0]]});
          outstanding[4*sm + id[8:7]][id[6:0]] = 1'b0;
        end
      end
    end
  endfunction

  // L1 transfers at the next rising edge, each against the oldest request
  // still due from its tile
  function automatic void take_requests();
    for (int sm = 0; sm < 2; sm++) begin
      if (l1_req_valid[sm] === 1'b1 && l1_req_ready[sm] === 1'b1) begin
        logic [9:0] id;
        request_t sent;
        request_t due;
        int tile;
        id = l1_req_id[10*sm +: 10];
        if ($isunknown(id) || id[9] !== 1'(sm)) begin
          foreign_ids++;
          continue;
        end
        tile = 4 * sm + id[8:7];
        requests[tile]++;
        sent = '0;
        sent.tag = l1_req_tag[41*sm +: 41];
        sent.sector = l1_req_sector[4*sm +: 4];
        sent.bytes = l1_req_bytes[128*sm +: 128];
        sent.wtag = l1_req_wtag[8*sm +: 8];
        if (expected[tile].size() == 0) begin
          extra[tile]++;
          due = sent;
          due.lanes = 'x;
        end else begin
          due = expected[tile].pop_front();
          if (sent.tag !== due.tag || sent.sector !== due.sector || sent.bytes !== due.bytes || sent.wtag !== due.wtag) begin
            if (unlike[tile] == 0)
              first_unlike[tile] = $sformatf("ID %03h tag %011h, expected %011h", id, sent.tag, due.tag);
            unlike[tile]++;
          end
        end
        if (outstanding[tile][id[6:0]])
          reused[tile]++;
        outstanding[tile][id[6:0]] = 1'b1;
        maps[tile][id[6:0]] = due.lanes;
        arrived[sm].push_back(id);
      end
    end
  endfunction

  // The RTL probes below watch the strip itself. A request must not wait in
  // a tile while BIST holds any table pair, and a lane-map write that meets
  // the BIST multiplexer of its table is lost.
  function automatic void watch_strip();
    for (int tile = 0; tile < TILES; tile++) begin
      if (write_before[tile] && dut.stage_active[tile/2] === 1'b1)
        bist_writes[tile]++;
      if ((|dut.stage_active) === 1'b1 && dut.tile_req_valid[tile] === 1'b1)
        held[tile]++;
    end
    for (int tile = 0; tile < TILES; tile++)
      write_before[tile] = (dut.tile_req_valid[tile] & dut.tile_req_ready[tile]) === 1'b1;
  endfunction

  always @(negedge clk) begin
    core_cycle++;
    if (watching) begin
      offer_passes();
      read_tables();
      take_requests();
      watch_strip();
    end
  end

  function automatic bit drained();
    for (int tile = 0; tile < TILES; tile++)
      if (expected[tile].size() != 0)
        return 1'b0;
    return arrived[0].size() == 0 && arrived[1].size() == 0 && reads[0].size() == 0 && reads[1].size() == 0;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #(period_ns / 8.0);
  endtask

  // ahb master
  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  // The address phase goes onto the bus now and is taken on the first rising
  // edge of hclk with hreadyout high.
  task automatic ahb_now(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                         output logic [31:0] rdata, output bit error);
    bit ready;
    int waits;

    error = 1'b0;
    rdata = '0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    waits = 0;
    forever begin
      ready = ahb_hreadyout === 1'b1;
      @(posedge hclk);
      if (ready)
        break;
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        problems.push_back($sformatf("AHB address phase at %03h held for %0d fabric cycles", addr, waits));
        error = 1'b1;
        ahb_idle();
        return;
      end
      #(fabric_ns / 4.0);
    end

    #(fabric_ns / 4.0);
    ahb_idle();
    if (write)
      ahb_hwdata = wdata;
    waits = 0;
    forever begin
      ready = ahb_hreadyout === 1'b1;
      if (ready) begin
        rdata = ahb_hrdata;
        error = ahb_hresp !== 1'b0;
      end
      @(posedge hclk);
      if (ready)
        break;
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        problems.push_back($sformatf("AHB data phase at %03h held for %0d fabric cycles", addr, waits));
        error = 1'b1;
        break;
      end
      #(fabric_ns / 4.0);
    end
    #(fabric_ns / 4.0);
    if (error)
      problems.push_back($sformatf("AHB %0s at %03h ended with ERROR", write ? "write" : "read", addr));
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    @(posedge hclk);
    #(fabric_ns / 4.0);
    ahb_now(1'b1, addr, data, ignored, error);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    @(posedge hclk);
    #(fabric_ns / 4.0);
    ahb_now(1'b0, addr, '0, data, error);
    if ($isunknown(data))
      problems.push_back($sformatf("AHB read at %03h returned %h", addr, data));
  endtask

  // tap driver: inputs change after the falling edge of TCK, tdo is sampled
  // on the rising edge
  real update_ns;

  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge tck);
    #(tck_ns / 8.0);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_reset();
    logic tdo;
    repeat (5)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic tdo;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured !== 4'b0101)
      problems.push_back($sformatf("TAP instruction register captured %b, expected 0101", captured));
  endtask

  // Run-Test/Idle for lead steps, then one BIST data scan. update_ns is set
  // before the scan to the falling edge of Update-DR and checked after it.
  bit update_known;

  task automatic tap_bist_request(input bit request, input int lead);
    logic tdo;
    real seen_ns;
    @(posedge tck);
    update_ns = $realtime + tck_ns / 2.0 + (lead + UPDATE_STEPS) * tck_ns;
    update_known = 1'b1;
    repeat (lead)
      tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < BIST_LENGTH; i++)
      tap_step(i == BIST_LENGTH - 1, i == 0 ? request : 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    @(negedge tck);
    seen_ns = $realtime;
    #(tck_ns / 8.0);
    tap_tms = 1'b0;
    @(posedge tck);
    if (seen_ns - update_ns > 0.001 || update_ns - seen_ns > 0.001)
      problems.push_back($sformatf("Update-DR fell at %0.3f ns, planned for %0.3f ns", seen_ns, update_ns));
  endtask

  // resets at their minimum lengths
  task automatic reset_domains();
    fork
      begin
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
      end
      begin
        @(posedge hclk);
        #(fabric_ns / 4.0);
        hresetn = 1'b0;
        ahb_idle();
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #(fabric_ns / 4.0);
        hresetn = 1'b1;
      end
    join
  endtask

  // one trial
  bit trial_run;
  bit trial_refused;
  bit trial_lane;
  bit trial_lost;
  bit trial_status;
  bit trial_maps;
  bit trial_requests;
  bit trial_held;
  logic [31:0] status;
  logic [31:0] status_after;
  logic [31:0] bist_status;

  task automatic trial(input real offset_ns);
    real write_ns;
    real decided_ns;
    int lead;
    int waited;

    clear_record();
    update_known = 1'b0;
    watching = 1'b1;
    reset_domains();
    lane_valid = '1;
    tap_reset();
    ahb_write(REG_CTRL, 32'h0);

    // the instruction scan outlasts the copy of CTRL into the core
    tap_instruction(IR_BIST);
    cycles(2);
    if (lane_ready !== '0 || pt_rd_ready !== 2'b11 || l1_req_valid !== '0 || runs != 0)
      problems.push_back($sformatf("not idle before the start: lane_ready %b, pt_rd_ready %b, l1_req_valid %b",
                                   lane_ready, pt_rd_ready, l1_req_valid));

    // request at update_ns, CTRL write at update_ns + offset
    lead = offset_ns < -UPDATE_STEPS * tck_ns + tck_ns ? $rtoi((-offset_ns) / tck_ns) : 0;
    fork
      tap_bist_request(1'b1, lead);
      begin
        logic [31:0] ignored;
        bit error;
        real edge_ns;
        wait (update_known);
        write_ns = update_ns + offset_ns;

        // Move the address phase 5 ps off a rising edge of hclk, where the
        // order of events in one time step would decide the edge that takes it.
        edge_ns = write_ns - hclk_rise_ns;
        edge_ns -= $floor(edge_ns / fabric_ns + 0.5) * fabric_ns;
        if (edge_ns < 0.002 && edge_ns > -0.002)
          write_ns += 0.005;
        #(write_ns - $realtime);
        ahb_now(1'b1, REG_CTRL, 32'hff, ignored, error);
      end
    join

    decided_ns = (update_ns > write_ns ? update_ns : write_ns) + DECIDE_NS;
    if (decided_ns > $realtime)
      #(decided_ns - $realtime);
    waited = 0;
    while (in_run && waited < RUN_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (in_run)
      problems.push_back($sformatf("pt_rd_ready still low after %0d cycles of the run", run_cycle));
    cycles(4);
    ahb_read(REG_STATUS, status);
    ahb_read(REG_BIST_STATUS, bist_status);

    // table read-back
    // offers stop first, so that every table drains to empty
    cycles(1);
    lane_valid = '0;
    reading = 1'b1;
    waited = 0;
    while (!drained() && waited < READ_BACK_LIMIT) begin
      cycles(1);
      waited++;
    end
    cycles(QUIET_TAIL);
    reading = 1'b0;
    cycles(1);
    ahb_read(REG_STATUS, status_after);
    watching = 1'b0;

    // judgement
    trial_run = runs != 0;
    trial_refused = status[BIST_REFUSED] === 1'b1;
    trial_lane = 1'b0;
    for (int tile = 0; tile < TILES; tile++)
      if (ready_cycles[tile].size() != 0 || passes[tile] != 0)
        trial_lane = 1'b1;
    trial_lost = !trial_run && !trial_refused;

    if (runs > 1)
      problems.push_back($sformatf("%0d runs from one start", runs));
    if (ports_split)
      problems.push_back("pt_rd_ready differed between the two ports");
    if (status[BIST_IGNORED] !== 1'b0 || status[4:0] !== 5'd0)
      problems.push_back($sformatf("STATUS reads %08h", status));
    if (trial_run && (bist_status[2:0] !== 3'b010 || bist_status[15:8] !== 8'h00))
      problems.push_back($sformatf("BIST_STATUS reads %08h after the run, expected done without a failing table", bist_status));
    if (!trial_run && bist_status[2:0] !== 3'b000)
      problems.push_back($sformatf("BIST_STATUS reads %08h with no run seen at the ports", bist_status));
    trial_status = problems.size() != 0;

    trial_maps = 1'b0;
    trial_requests = foreign_ids != 0 || missing_data != 0 || stray_data != 0 || !drained() || status_after[4:0] !== 5'd0;
    trial_held = 1'b0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (maps_wrong[tile] != 0 || bist_writes[tile] != 0)
        trial_maps = 1'b1;
      if (extra[tile] != 0 || unlike[tile] != 0 || reused[tile] != 0)
        trial_requests = 1'b1;
      if (held[tile] != 0)
        trial_held = 1'b1;
    end
  endtask

  // reporting
  function automatic string cycle_list(int values [$]);
    string text;
    int first;
    int last;
    text = "";
    first = values[0];
    last = first;
    for (int i = 1; i <= values.size(); i++) begin
      if (i < values.size() && values[i] == last + 1) begin
        last = values[i];
      end else begin
        if (text != "")
          text = {text, ","};
        text = first == last ? {text, $sformatf("%0d", first)} : {text, $sformatf("%0d-%0d", first, last)};
        if (i < values.size()) begin
          first = values[i];
          last = first;
        end
      end
    end
    return text;
  endfunction

  function automatic string lane_report();
    string text;
    text = "";
    for (int tile = 0; tile < TILES; tile++) begin
      if (ready_cycles[tile].size() == 0 && passes[tile] == 0)
        continue;
      if (text != "")
        text = {text, ", "};
      text = {text, $sformatf("tile %0d cycle%0s %0s (%0d pass%0s)", tile, ready_cycles[tile].size() > 1 ? "s" : "",
                              ready_cycles[tile].size() != 0 ? cycle_list(ready_cycles[tile]) : "none",
                              passes[tile], passes[tile] == 1 ? "" : "es")};
    end
    return text;
  endfunction

  function automatic string tile_counts(int counts [TILES], string details [TILES]);
    string text;
    text = "";
    for (int tile = 0; tile < TILES; tile++) begin
      if (counts[tile] == 0)
        continue;
      if (text != "")
        text = {text, ", "};
      text = {text, $sformatf("tile %0d %0d", tile, counts[tile])};
      if (details[tile] != "")
        text = {text, " (", details[tile], ")"};
    end
    return text;
  endfunction

  function automatic string read_back_report();
    string text;
    string none [TILES];
    string wrong [TILES];
    int missing [TILES];
    int unread;
    text = "";
    for (int tile = 0; tile < TILES; tile++) begin
      none[tile] = "";
      wrong[tile] = maps_wrong[tile] != 0 ? $sformatf("of %0d, first %0s", maps_read[tile], first_wrong[tile]) : "";
      missing[tile] = expected[tile].size();
    end
    unread = arrived[0].size() + arrived[1].size();

    if (tile_counts(maps_wrong, wrong) != "")
      text = {text, "; lane maps read back wrong: ", tile_counts(maps_wrong, wrong)};
    if (tile_counts(bist_writes, none) != "")
      text = {text, "; lane-map writes in a BIST cycle of their table: ", tile_counts(bist_writes, none)};
    if (tile_counts(held, none) != "")
      text = {text, "; cycles with a request waiting while BIST holds the strip: ", tile_counts(held, none)};
    if (tile_counts(missing, none) != "")
      text = {text, "; requests of taken passes never sent: ", tile_counts(missing, none)};
    if (tile_counts(extra, none) != "")
      text = {text, "; requests beyond the passes taken: ", tile_counts(extra, none)};
    if (tile_counts(unlike, first_unlike) != "")
      text = {text, "; requests unlike their pass: ", tile_counts(unlike, first_unlike)};
    if (tile_counts(reused, none) != "")
      text = {text, "; IDs sent again while outstanding: ", tile_counts(reused, none)};
    if (foreign_ids != 0)
      text = {text, $sformatf("; %0d requests with an ID of the other SM", foreign_ids)};
    if (unread != 0)
      text = {text, $sformatf("; %0d IDs not read after %0d cycles", unread, READ_BACK_LIMIT)};
    if (missing_data != 0)
      text = {text, $sformatf("; %0d reads without data %0d cycles later", missing_data, READ_LATENCY)};
    if (stray_data != 0)
      text = {text, $sformatf("; %0d cycles of pt_rd_data_valid without a read due", stray_data)};
    if (status_after[4:0] !== 5'd0)
      text = {text, $sformatf("; STATUS reads %08h after the read-back", status_after)};
    return text;
  endfunction

  // sweep
  real first_ns;
  real last_ns;
  real step_ns;
  int trials;
  int count_run;
  int count_refused;
  int count_clean_run;
  int count_run_refused;
  int count_lane;
  int count_lost;
  int count_status;
  int count_maps;
  int count_requests;
  int count_held;
  int count_broken;
  int total_passes;
  int total_requests;
  int total_maps;

  initial begin
    if (!$value$plusargs("first_offset_ns=%f", first_ns))
      first_ns = -60.0;
    if (!$value$plusargs("last_offset_ns=%f", last_ns))
      last_ns = 20.0;
    if (!$value$plusargs("step_ns=%f", step_ns))
      step_ns = 0.1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    period_ns = 0.943;
    fabric_ns = 2.0;
    tck_ns = 20.0;
    core_phase_ns = period_ns * (0.25 + 0.5 * $urandom_range(0, 999) / 1000.0);
    fabric_phase_ns = 0.41421356 + fabric_ns * $urandom_range(0, 999) / 1000.0;
    tck_phase_ns = 1.7320508 + tck_ns * $urandom_range(0, 999) / 1000.0;

    clk = 1'b0;
    hclk = 1'b0;
    tck = 1'b0;
    hclk_rise_ns = 0.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    ahb_idle();
    ahb_haddr = '0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    lane_valid = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      pass_number[tile] = 0;
      show_pass(tile);
    end
    l1_req_ready = 2'b11;
    pt_rd_valid = 2'b00;
    pt_rd_id = '0;

    clear_record();
    fork
      core_clock();
      fabric_clock();
      test_clock();
    join_none

    if (step_ns <= 0.0 || last_ns < first_ns) begin
      $display("bist race: FAIL (offsets %0.2f to %0.2f ns in steps of %0.2f ns make no sweep)", first_ns, last_ns, step_ns);
      $error("bad sweep");
      $finish;
    end
    trials = $rtoi((last_ns - first_ns) / step_ns + 0.5) + 1;
    $display("note: %0d trials, offsets %0.2f to %0.2f ns in steps of %0.2f ns, seed %0d, phases %0.3f %0.3f %0.3f ns",
             trials, first_ns, last_ns, step_ns, seed, core_phase_ns, fabric_phase_ns, tck_phase_ns);

    for (int index = 0; index < trials; index++) begin
      real offset_ns;
      string kinds;
      offset_ns = first_ns + index * step_ns;
      trial(offset_ns);

      count_run += trial_run;
      count_refused += trial_refused;
      count_clean_run += trial_run && !trial_refused && !trial_lane && !trial_status && !trial_maps && !trial_requests
                         && !trial_held;
      count_run_refused += trial_run && trial_refused;
      count_lane += trial_lane;
      count_lost += trial_lost;
      count_status += trial_status;
      count_maps += trial_maps;
      count_requests += trial_requests;
      count_held += trial_held;
      for (int tile = 0; tile < TILES; tile++) begin
        total_passes += taken[tile];
        total_requests += requests[tile];
        total_maps += maps_read[tile];
      end

      kinds = "";
      if (trial_run && trial_refused)
        kinds = {kinds, "; run with bist_refused set"};
      if (trial_lane)
        kinds = {kinds, $sformatf("; lane_ready in the run of %0d cycles: %0s", run_length, lane_report())};
      if (trial_lost)
        kinds = {kinds, "; neither a run nor bist_refused"};
      foreach (problems[i])
        kinds = {kinds, "; ", problems[i]};
      kinds = {kinds, read_back_report()};
      if (kinds != "") begin
        count_broken++;
        $display("offset %0.2f ns%0s", offset_ns, kinds);
      end
    end

    $display("bist race: %0d trials, %0d runs, %0d refused, %0d clean runs; run and refused %0d, lane_ready in run %0d, neither %0d, other %0d",
             trials, count_run, count_refused, count_clean_run, count_run_refused, count_lane, count_lost, count_status);
    $display("bist race: read-back of %0d passes, %0d requests, %0d lane maps; lane map lost or wrong %0d, request lost or repeated %0d, request held through a run %0d",
             total_passes, total_requests, total_maps, count_maps, count_requests, count_held);
    if (count_broken == 0) begin
      $display("bist race: PASS");
    end else begin
      $display("bist race: FAIL (%0d of %0d trials fail)", count_broken, trials);
      $error("BIST start race");
    end
    $finish;
  end

endmodule
