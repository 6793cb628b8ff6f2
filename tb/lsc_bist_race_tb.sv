`timescale 1ns/1ps

module lsc_bist_race_tb;

  localparam int TILES = 8;
  localparam int LANES = 8;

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
  logic [31:0] status;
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
  int count_broken;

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

    // one legal pass held on every tile: eight aligned words of one line
    lane_valid = '1;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_active[LANES*tile + lane] = 1'b1;
        lane_addr[48*(LANES*tile + lane) +: 48] = {41'h1_0000_0100 + 41'(tile), 7'(4 * lane)};
        lane_size[3*(LANES*tile + lane) +: 3] = 3'd2;
        lane_wtag[8*(LANES*tile + lane) +: 8] = 8'(tile);
      end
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
      count_clean_run += trial_run && !trial_refused && !trial_lane && !trial_status;
      count_run_refused += trial_run && trial_refused;
      count_lane += trial_lane;
      count_lost += trial_lost;
      count_status += trial_status;

      kinds = "";
      if (trial_run && trial_refused)
        kinds = {kinds, "; run with bist_refused set"};
      if (trial_lane)
        kinds = {kinds, $sformatf("; lane_ready in the run of %0d cycles: %0s", run_length, lane_report())};
      if (trial_lost)
        kinds = {kinds, "; neither a run nor bist_refused"};
      foreach (problems[i])
        kinds = {kinds, "; ", problems[i]};
      if (kinds != "") begin
        count_broken++;
        $display("offset %0.2f ns%0s", offset_ns, kinds);
      end
    end

    $display("bist race: %0d trials, %0d runs, %0d refused, %0d clean runs; run and refused %0d, lane_ready in run %0d, neither %0d, other %0d",
             trials, count_run, count_refused, count_clean_run, count_run_refused, count_lane, count_lost, count_status);
    if (count_broken == 0) begin
      $display("bist race: PASS");
    end else begin
      $display("bist race: FAIL (%0d of %0d trials break the interface manual)", count_broken, trials);
      $error("BIST start race");
    end
    $finish;
  end

endmodule
