--- a/tb/lsc_tb.sv
+++ b/tb/lsc_tb.sv
@@ -11,6 +11,7 @@
   localparam int PT_FOREIGN_READ = 4;
   localparam int BIST_REFUSED = 5;
   localparam int BIST_IGNORED = 6;
+  localparam int TABLE_FULL = 7;
 
   // The pass makers and the failure report are class methods because the
   // simulator copies module functions into every caller, but not methods.
@@ -190,6 +191,14 @@
   localparam int READ_LATENCY = 4;
   localparam int SWEEP_TRIALS = 13;
 
+  // An entry is taken at the grant and freed two edges after its read, so a
+  // table may be full while the bench still counts this many of its IDs free.
+  // The bench expects table_full only once every ID is outstanding and the
+  // tile's oldest request has had time to reach its queue.
+  localparam int FULL_SLACK = 8;
+  localparam int FULL_HEAD_AGE = 24;
+  localparam int FULL_LAG = 8;
+
   // The specification bounds the reset lengths but not the depth of the reset
   // pipeline, so every port is given this many core cycles after rst_n falls
   // before its outputs are held to the in-reset rules.
@@ -208,14 +217,14 @@
   localparam logic [11:0] REG_BIST_STATUS = 12'h010;
   localparam logic [11:0] REG_REQ_COUNT0 = 12'h014;
   localparam logic [11:0] REG_REQ_COUNT1 = 12'h018;
-  localparam logic [31:0] ID_VALUE = 32'h4C53_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4C53_4302;
 
   // tap instructions
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_BIST = 4'b0010;
   localparam logic [3:0] IR_SCAN_CFG = 4'b0011;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1C5A_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2C5A_0001;
 
   // clocks
   real period_ns;
@@ -347,6 +356,7 @@
   } read_t;
   read_t read_queue [2][$];
   bit read_taken [2];
+  longint read_edge [2];
   bit reads_held [2];
   bit auto_read [TILES];
   int read_delay_min;
@@ -385,8 +395,12 @@
   logic [7:0] l1_last_wtag [2];
   bit scan_mode_set;
   bit shift_seen;
-  logic [6:0] status_expect;
-  logic [6:0] status_unknown;
+  logic [7:0] status_expect;
+  logic [7:0] status_unknown;
+  longint full_first_edge;
+  longint full_last_edge;
+  longint full_sure_cycles;
+  longint full_doubt_cycles;
 
   // lost port cycles of a lone tile: ready, nothing shown, and its oldest
   // request past the latency bound
@@ -404,6 +418,7 @@
   // statistics
   longint passes_taken [TILES];
   longint requests_taken [2];
+  longint tile_requests [TILES];
   longint reads_taken [2];
   longint count_expect [2];
   longint first_accept_edge [TILES];
@@ -565,6 +580,8 @@
     end
     status_expect = '0;
     status_unknown = '0;
+    full_first_edge = -1;
+    full_last_edge = -1;
     shift_seen = 1'b0;
   endfunction
 
@@ -647,6 +664,7 @@
     if (edges_recorded[sm])
       taken_edges[sm].push_back(edge_index);
     requests_taken[sm]++;
+    tile_requests[tile]++;
     count_expect[sm]++;
     if (util_on)
       util_count[sm]++;
@@ -675,6 +693,7 @@
     tile = id[9:7];
     entry = id[6:0];
     read_taken[sm] = 1'b1;
+    read_edge[sm] = edge_index;
     reads_taken[sm]++;
     data = '0;
     if (tile / 4 != sm) begin
@@ -834,10 +853,42 @@
       check_return(sm, edge_index);
     end
 
+    if (reset_samples == 0)
+      watch_table_full(edge_index);
+
     if (util_on)
       util_cycles++;
   endfunction
 
+  // table_full where the bench can tell: set once a tile waits with all its
+  // IDs outstanding, unknown while it waits a few IDs short of that
+  function automatic void watch_table_full(longint edge_index);
+    bit sure;
+    bit doubt;
+    sure = 1'b0;
+    doubt = 1'b0;
+    for (int tile = 0; tile < TILES; tile++)
+      if (expected[tile].size() != 0) begin
+        if (outstanding_count[tile] == ENTRIES && edge_index - expected[tile][0].pass_edge > FULL_HEAD_AGE)
+          sure = 1'b1;
+        else if (outstanding_count[tile] + FULL_SLACK >= ENTRIES)
+          doubt = 1'b1;
+      end
+    if (sure) begin
+      if (!status_expect[TABLE_FULL])
+        full_first_edge = edge_index;
+      status_expect[TABLE_FULL] = 1'b1;
+      status_unknown[TABLE_FULL] = 1'b0;
+      full_sure_cycles++;
+    end else if (doubt) begin
+      if (!status_expect[TABLE_FULL])
+        status_unknown[TABLE_FULL] = 1'b1;
+      full_doubt_cycles++;
+    end
+    if (sure || doubt)
+      full_last_edge = edge_index;
+  endfunction
+
   // both pt_rd_ready low with the core out of reset marks a BIST run
   int bist_windows;
   int bist_length;
@@ -1051,15 +1102,28 @@
   // the bench tracks the status bits that its own traffic sets
   task automatic check_status(string what);
     logic [31:0] data;
+    logic [7:0] unknown;
+    longint from_edge;
+    from_edge = core_edges;
     ahb_read(REG_STATUS, data);
-    if ((data[6:0] & ~status_unknown) !== (status_expect & ~status_unknown) || data[31:7] !== '0)
-      fail($sformatf("%0s: STATUS reads %08h, expected %02h (don't care %02h)", what, data, status_expect, status_unknown));
+    unknown = status_unknown;
+
+    // a table found full just before the read may miss the snapshot
+    if (status_expect[TABLE_FULL] && full_first_edge > from_edge - FULL_LAG)
+      unknown[TABLE_FULL] = 1'b1;
+    if ((data[7:0] & ~unknown) !== (status_expect & ~unknown) || data[31:8] !== '0)
+      fail($sformatf("%0s: STATUS reads %08h, expected %02h (don't care %02h)", what, data, status_expect, unknown));
   endtask
 
+  // a table full just before the clear may set table_full again after it
   task automatic clear_status();
-    ahb_write(REG_STATUS, 32'h7f);
+    longint from_edge;
+    from_edge = core_edges;
+    ahb_write(REG_STATUS, 32'hff);
     status_expect = '0;
     status_unknown = '0;
+    if (full_last_edge >= from_edge - FULL_LAG)
+      status_unknown[TABLE_FULL] = 1'b1;
   endtask
 
   task automatic check_counters(string what);
@@ -2116,6 +2180,8 @@
     offer_gap_pct = 0;
     read_delay_max = 4;
     exhaust_ids(2, 3, "ID exhaustion, SM 0");
+    check_status("ID exhaustion, SM 0");
+    clear_status();
     exhaust_ids(5, 6, "ID exhaustion, SM 1");
     check_status("ID exhaustion");
     check_counters("back pressure");
@@ -2169,7 +2235,7 @@
     // each error alone sets its own bit
     for (int kind = MISALIGNED; kind <= MIXED_WTAG; kind++) begin
       send_and_drain(kind, stimulus::error_pass(kind));
-      if (status_expect != 7'(1 << kind))
+      if (status_expect != 8'(1 << kind))
         fail($sformatf("bench: error pass of kind %0d gives flags %b", kind, status_expect));
       check_status($sformatf("one pass with error %0d", kind));
       ahb_write(REG_STATUS, 32'(1 << kind));
@@ -2194,7 +2260,7 @@
           offer(tile, pass);
           offer_on[tile] = 1'b1;
           drain(400);
-          if (status_expect != 7'b111)
+          if (status_expect != 8'b111)
             fail($sformatf("bench: the error passes for tile %0d lane %0d size %0d give flags %b", tile, lane, size, status_expect));
           check_status($sformatf("errors on lane %0d of tile %0d, size %0d", lane, tile, size));
           clear_status();
@@ -2397,7 +2463,7 @@
     check_enables(8'h3c, "CTRL written in the first cycle after a fabric reset");
     fabric_reset(8);
     ahb_access(1'b0, REG_STATUS, '0, data, error, waits, aborted, 1'b1);
-    if (aborted || error || data[6:0] !== status_expect)
+    if (aborted || error || (data[7:0] & ~status_unknown) !== (status_expect & ~status_unknown))
       fail($sformatf("AHB read of STATUS in the first cycle after a fabric reset: data %08h, error %0b", data, error));
     set_ctrl(8'h00);
 
@@ -2443,7 +2509,7 @@
     ahb_access(1'b0, REG_REQ_COUNT1, '0, data, error, waits, aborted, 1'b0);
     if (!error || waits > FABRIC_ERROR_WAITS)
       fail($sformatf("AHB read of REQ_COUNT1 during a core reset: error %0b after %0d wait cycles", error, waits));
-    ahb_access(1'b1, REG_STATUS, 32'h7f, data, error, waits, aborted, 1'b0);
+    ahb_access(1'b1, REG_STATUS, 32'hff, data, error, waits, aborted, 1'b0);
     if (!error || waits > FABRIC_ERROR_WAITS)
       fail($sformatf("AHB clear of STATUS during a core reset: error %0b after %0d wait cycles", error, waits));
     ahb_expect(REG_ID, ID_VALUE, '1, "ID during a core reset");
@@ -2716,6 +2782,216 @@
     check_counters("table run");
   endtask
 
+  // lane_ready of one tile low for a number of cycles
+  task automatic expect_lane_low(int tile, int count, string what);
+    int high;
+    high = 0;
+    repeat (count) begin
+      @(negedge clk);
+      if (lane_ready[tile] !== 1'b0)
+        high++;
+    end
+    cycles(1);
+    if (high != 0)
+      fail($sformatf("%0s: lane_ready[%0d] was high in %0d of %0d cycles", what, tile, high, count));
+  endtask
+
+  // One tile of each SM fills its table with the SM's reads held, first
+  // waiting on a stopped port with a few entries free, then on its table.
+  task automatic fill_table(int sm);
+    int tile;
+    int neighbour;
+    int other;
+    int waited;
+    longint prior;
+    longint prior_neighbour;
+    longint prior_other;
+    longint prior_passes;
+    int entries [$];
+    string what;
+
+    tile = 4 * sm + $urandom_range(0, 3);
+    neighbour = 4 * sm + (tile % 4 + $urandom_range(1, 3)) % 4;
+    other = 4 * (1 - sm) + $urandom_range(0, 3);
+    what = $sformatf("tile %0d", tile);
+    note($sformatf("tile %0d fills its table, tile %0d shares its port, tile %0d is on the other SM", tile, neighbour, other));
+
+    // the port stops eight IDs short of a full table
+    reads_held[sm] = 1'b1;
+    auto_read[tile] = 1'b0;
+    ready_budget[sm] = ENTRIES - 8;
+    ready_mode[sm] = READY_BUDGET;
+    keep_offering(8'd1 << tile, 4);
+    wait_outstanding(tile, ENTRIES - 8, 2000);
+    cycles(100);
+    expect_lane_low(tile, 40, {what, " waiting on its stopped port"});
+    if (expected[tile].size() == 0)
+      fail($sformatf("bench: %0s holds no request with its port stopped", what));
+    ahb_expect(REG_STATUS, 32'h0, '1, $sformatf("%0s waiting on its stopped port with %0d IDs outstanding", what,
+                                                outstanding_count[tile]));
+
+    // the port runs: the last entries go and the tile waits on its table
+    // while its neighbour and a tile of the other SM keep going
+    ready_mode[sm] = READY_ALWAYS;
+    wait_outstanding(tile, ENTRIES, 500);
+    cycles(60);
+    prior = tile_requests[tile];
+    prior_neighbour = tile_requests[neighbour];
+    prior_other = tile_requests[other];
+    for (int i = 0; i < 8; i++) begin
+      offer(neighbour, stimulus::lines_pass($urandom_range(1, 4)));
+      offer(other, stimulus::lines_pass($urandom_range(1, 4)));
+    end
+    offer_on[neighbour] = 1'b1;
+    offer_on[other] = 1'b1;
+    expect_lane_low(tile, 100, {what, " with a full table"});
+    if (tile_requests[tile] != prior || outstanding_count[tile] != ENTRIES)
+      fail($sformatf("%0s sent %0d requests with a full table and has %0d IDs outstanding", what,
+                     tile_requests[tile] - prior, outstanding_count[tile]));
+    if (tile_requests[neighbour] == prior_neighbour || tile_requests[other] == prior_other)
+      fail($sformatf("%0s has a full table: tile %0d sent %0d requests and tile %0d sent %0d", what, neighbour,
+                     tile_requests[neighbour] - prior_neighbour, other, tile_requests[other] - prior_other));
+    if (!status_expect[TABLE_FULL])
+      fail($sformatf("bench: %0s waits on a full table, but table_full is not expected", what));
+    ahb_expect(REG_STATUS, 32'h80, '1, {what, " waiting on a full table"});
+
+    // a clear while the tile still waits leaves the bit set
+    ahb_write(REG_STATUS, 32'(1 << TABLE_FULL));
+    ahb_expect(REG_STATUS, 32'h80, '1, {what, " waiting on a full table, after a clear"});
+
+    // four reads free four entries: four more requests, then it waits again
+    for (int entry = 0; entry < ENTRIES; entry++)
+      entries.insert($urandom_range(0, entries.size()), entry);
+    prior = tile_requests[tile];
+    for (int i = 0; i < 4; i++)
+      queue_read(sm, {3'(tile), 7'(entries[i])}, 1);
+    reads_held[sm] = 1'b0;
+    waited = 0;
+    while (tile_requests[tile] < prior + 4 && waited < 300) begin
+      cycles(1);
+      waited++;
+    end
+    cycles(100);
+    if (tile_requests[tile] != prior + 4 || outstanding_count[tile] != ENTRIES)
+      fail($sformatf("%0s sent %0d requests after four of its IDs were read, and has %0d outstanding", what,
+                     tile_requests[tile] - prior, outstanding_count[tile]));
+
+    // one read for each held request leaves the tile idle on a full table
+    refill_on = 1'b0;
+    clear_offers();
+    entries.delete();
+    for (int entry = 0; entry < ENTRIES; entry++)
+      entries.insert($urandom_range(0, entries.size()), entry);
+    waited = expected[tile].size();
+    for (int i = 0; i < waited; i++)
+      queue_read(sm, {3'(tile), 7'(entries[i])}, 1);
+    wait_requests(8'd1 << tile, 500);
+    cycles(20);
+    if (outstanding_count[tile] != ENTRIES)
+      fail($sformatf("%0s has %0d IDs outstanding after its held requests left", what, outstanding_count[tile]));
+    clear_sweep(tile, other);
+
+    // every ID read back: the held passes leave and the tile takes passes again
+    keep_offering(8'd1 << tile, 4);
+    cycles(60);
+    refill_on = 1'b0;
+    prior = tile_requests[tile];
+    prior_passes = passes_taken[tile];
+    read_back(tile);
+    drain(3000);
+    if (tile_requests[tile] == prior || passes_taken[tile] == prior_passes)
+      fail($sformatf("%0s sent %0d requests and took %0d passes after its IDs were read back", what,
+                     tile_requests[tile] - prior, passes_taken[tile] - prior_passes));
+    ahb_expect(REG_STATUS, 32'h80, '1, {what, " after its IDs were read back"});
+    ahb_write(REG_STATUS, 32'h7f);
+    ahb_expect(REG_STATUS, 32'h80, '1, {what, ", table_full after a clear of the other bits"});
+    ahb_write(REG_STATUS, 32'(1 << TABLE_FULL));
+    status_expect[TABLE_FULL] = 1'b0;
+    ahb_expect(REG_STATUS, 32'h0, '1, {what, ", table_full cleared with the table no longer full"});
+
+    // traffic with free entries and a busy port leaves it clear
+    ready_low_pct = 30;
+    ready_mode[sm] = READY_RANDOM;
+    keep_offering((8'd1 << tile) | (8'd1 << neighbour), 4);
+    cycles(400);
+    ready_mode[sm] = READY_ALWAYS;
+    drain(3000);
+    if (status_unknown[TABLE_FULL])
+      fail($sformatf("bench: %0s came near a full table in traffic with its IDs read", what));
+    ahb_expect(REG_STATUS, 32'h0, '1, {what, " in traffic after the clear"});
+  endtask
+
+  // A read of the full tile's entry on edge n ends its last full cycle on edge
+  // n+2, so table_full is set for the last time on edge n+5, as pt_free_read
+  // is by a free read on edge n+1. Moved across a STATUS clear one cycle at a
+  // time, the two must always be kept or cleared together.
+  task automatic clear_sweep(int tile, int other);
+    int sm;
+    int entry;
+    int kept;
+    int cleared;
+    longint start_edge;
+    logic [31:0] data;
+    bit error;
+    int waits;
+    bit aborted;
+    string sweep;
+
+    sm = tile / 4;
+    kept = 0;
+    cleared = 0;
+    sweep = "";
+    for (int offset = 3; offset <= 14; offset++) begin
+      offer(tile, stimulus::lines_pass(1));
+      offer_on[tile] = 1'b1;
+      cycles(40);
+      ahb_write(REG_STATUS, 32'(1 << PT_FREE_READ));
+      entry = $urandom_range(0, ENTRIES - 1);
+
+      clear_phase();
+      start_edge = core_edges;
+      queue_read(sm, {3'(tile), 7'(entry)}, offset);
+      queue_read(1 - sm, {3'(other), 7'($urandom_range(0, ENTRIES - 1))}, offset + 1);
+      #(4.0 * fabric_ns);
+      ahb_access(1'b1, REG_STATUS, 32'((1 << TABLE_FULL) | (1 << PT_FREE_READ)), data, error, waits, aborted, 1'b1);
+      judge_access(1'b1, REG_STATUS, data, error, waits, aborted);
+      cycles(20);
+      if (read_edge[sm] != start_edge + offset || read_edge[1 - sm] != start_edge + offset + 1)
+        fail($sformatf("bench: reads taken %0d and %0d cycles after the start, not %0d and %0d", read_edge[sm] - start_edge,
+                       read_edge[1 - sm] - start_edge, offset, offset + 1));
+      ahb_read(REG_STATUS, data);
+      if (data[TABLE_FULL] !== data[PT_FREE_READ])
+        fail($sformatf("tile %0d: STATUS reads %08h after a clear, with its table freed %0d cycles after the clear's start and a free read one cycle later",
+                       tile, data, offset));
+      if (data[TABLE_FULL] === 1'b1)
+        kept++;
+      else
+        cleared++;
+      sweep = {sweep, data[TABLE_FULL] === 1'b1 ? "1" : "0"};
+      wait_requests(8'd1 << tile, 200);
+      cycles(10);
+    end
+    note($sformatf("tile %0d: table_full after clears swept across its last full cycle: %0s", tile, sweep));
+    if (kept == 0 || cleared == 0)
+      fail($sformatf("bench: the clear sweep for tile %0d did not cross the clear: %0s", tile, sweep));
+    clear_status();
+  endtask
+
+  task automatic test_table_full();
+    int first;
+    stimulus::make_work_tags(64);
+    start(8'hff);
+    first = $urandom_range(0, 1);
+    fill_table(first);
+    fill_table(1 - first);
+    check_status("table_full run");
+    check_counters("table_full run");
+
+    // the revision in both identification registers
+    ahb_expect(REG_ID, ID_VALUE, '1, "ID");
+    tap_idcode();
+  endtask
+
   // BIST through AHB and the TAP
   task automatic test_bist();
     logic [31:0] data;
@@ -3328,6 +3604,10 @@
     shift_seen = 1'b0;
     status_expect = '0;
     status_unknown = '0;
+    full_first_edge = -1;
+    full_last_edge = -1;
+    full_sure_cycles = 0;
+    full_doubt_cycles = 0;
     latency_worst = 0;
     latency_count = 0;
     latency_exact = 0;
@@ -3354,6 +3634,7 @@
       offer_on[tile] = 1'b0;
       pass_taken[tile] = 1'b0;
       passes_taken[tile] = 0;
+      tile_requests[tile] = 0;
       first_accept_edge[tile] = -1;
       last_accept_edge[tile] = -1;
       outstanding_count[tile] = 0;
@@ -3376,6 +3657,7 @@
       slots_lost[sm] = 0;
       slot_first_lost[sm] = 0;
       read_taken[sm] = 1'b0;
+      read_edge[sm] = -1;
       reads_held[sm] = 1'b0;
       l1_quiet[sm] = 1'b0;
       l1_waiting[sm] = 1'b0;
@@ -3444,36 +3726,92 @@
     $finish;
   end
 
+  function automatic real test_watchdog_ns(string name);
+    case (name)
+      "reset_sweep": return 150000.0;
+      "stream": return 250000.0;
+      "bist": return 200000.0;
+      "resets", "scan", "refusal", "bist_fault": return 40000.0;
+      default: return 20000.0;
+    endcase
+  endfunction
+
+  // The bench has room for twelve runs, so one run may name several tests
+  // joined by '+' (test=table+bist_fault). They run in that order, each from
+  // its own start with the drivers back at their defaults.
   task automatic run_test();
+    string tests [$];
+    string rest;
+    int cut;
+
     $display("note: run %0s, core period %0.3f ns, phases %0.3f %0.3f %0.3f ns", test_name, period_ns,
              core_phase_ns, fabric_phase_ns, tck_phase_ns);
-    bist_allowed = test_name inside {"resets", "reset_sweep", "bist", "bist_fault", "refusal"};
-    case (test_name)
-      "reset_sweep": watchdog_ns = 150000.0;
-      "stream": watchdog_ns = 250000.0;
-      "bist": watchdog_ns = 200000.0;
-      "resets", "scan", "refusal", "bist_fault": watchdog_ns = 40000.0;
-      default: watchdog_ns = 20000.0;
-    endcase
-    case (test_name)
-      "workload": test_workload();
-      "stream": test_stream();
-      "latency": test_latency();
-      "backpressure": test_backpressure();
-      "partial": test_partial();
-      "resets": test_resets();
-      "reset_sweep": test_reset_sweep();
-      "table": test_table();
-      "bist": test_bist();
-      "bist_fault": test_bist_fault();
-      "scan": test_scan();
-      "refusal": test_refusal();
-      default: fail($sformatf("unknown run %0s", test_name));
-    endcase
+    rest = test_name;
+    do begin
+      cut = -1;
+      for (int i = 0; i < rest.len() && cut < 0; i++)
+        if (rest.getc(i) == "+")
+          cut = i;
+      if (cut < 0) begin
+        tests.push_back(rest);
+      end else begin
+        tests.push_back(rest.substr(0, cut - 1));
+        rest = rest.substr(cut + 1, rest.len() - 1);
+      end
+    end while (cut >= 0);
+
+    bist_allowed = 1'b0;
+    watchdog_ns = 0.0;
+    foreach (tests[i]) begin
+      if (tests[i] inside {"resets", "reset_sweep", "bist", "bist_fault", "refusal"})
+        bist_allowed = 1'b1;
+      watchdog_ns += test_watchdog_ns(tests[i]);
+    end
+
+    foreach (tests[i]) begin
+      if (i != 0) begin
+        settle();
+        driver_defaults();
+        note($sformatf("test %0s", tests[i]));
+      end
+      case (tests[i])
+        "workload": test_workload();
+        "stream": test_stream();
+        "latency": test_latency();
+        "backpressure": test_backpressure();
+        "partial": test_partial();
+        "resets": test_resets();
+        "reset_sweep": test_reset_sweep();
+        "table": test_table();
+        "table_full": test_table_full();
+        "bist": test_bist();
+        "bist_fault": test_bist_fault();
+        "scan": test_scan();
+        "refusal": test_refusal();
+        default: fail($sformatf("unknown test %0s", tests[i]));
+      endcase
+    end
     end_run();
   endtask
 
-  task automatic end_run();
+  function automatic void driver_defaults();
+    offer_gap_pct = 0;
+    ready_low_pct = 0;
+    read_delay_min = 1;
+    read_delay_max = 8;
+    latency_exact = 0;
+    skid_rule = '0;
+    tck_on = 1'b1;
+    tap_detour = 1'b0;
+    for (int sm = 0; sm < 2; sm++) begin
+      ready_mode[sm] = READY_ALWAYS;
+      slot_check[sm] = 1'b0;
+      edges_recorded[sm] = 1'b0;
+    end
+  endfunction
+
+  // offers withdrawn, every outstanding ID read back
+  task automatic settle();
     clear_offers();
     refill_on = 1'b0;
     for (int tile = 0; tile < TILES; tile++)
@@ -3484,12 +3822,18 @@
     reads_held[1] = 1'b0;
     drain(2000);
     cycles(2);
+  endtask
+
+  task automatic end_run();
+    settle();
     if (!bist_allowed && (bist_windows != 0 || bist_open))
       fail($sformatf("pt_rd_ready fell together on both ports %0d times with no BIST started", bist_windows + bist_open));
     finished = 1'b1;
     note($sformatf("%0d passes, %0d and %0d requests, %0d and %0d reads, worst snapshot wait %0d fabric cycles, %0.1f us",
                    total_passes(), requests_taken[0], requests_taken[1], reads_taken[0], reads_taken[1],
                    snapshot_waits_worst, $realtime / 1000.0));
+    note($sformatf("a table full with its tile waiting: sure in %0d cycles, possible in %0d more",
+                   full_sure_cycles, full_doubt_cycles));
     if (bench_log::errors != 0)
       $display("BENCH FAIL: %0d checks failed in run %0s", bench_log::errors, test_name);
     else
