--- a/tb/lsc_tb.sv
+++ b/tb/lsc_tb.sv
@@ -217,14 +217,14 @@
   localparam logic [11:0] REG_BIST_STATUS = 12'h010;
   localparam logic [11:0] REG_REQ_COUNT0 = 12'h014;
   localparam logic [11:0] REG_REQ_COUNT1 = 12'h018;
-  localparam logic [31:0] ID_VALUE = 32'h4C53_4302;
+  localparam logic [31:0] ID_VALUE = 32'h4C53_4303;
 
   // tap instructions
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_BIST = 4'b0010;
   localparam logic [3:0] IR_SCAN_CFG = 4'b0011;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE = 32'h2C5A_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h3C5A_0001;
 
   // clocks
   real period_ns;
@@ -383,6 +383,7 @@
 
   // monitor state
   longint core_edges;
+  real core_edge_time;
   bit core_judged;
   int reset_samples;
   int release_samples;
@@ -558,8 +559,10 @@
   endfunction
 
   // core monitor and scoreboard
-  always @(posedge clk)
+  always @(posedge clk) begin
     core_edges++;
+    core_edge_time = $realtime;
+  end
 
   always @(negedge clk)
     if (!finished)
@@ -889,44 +892,154 @@
       full_last_edge = edge_index;
   endfunction
 
-  // both pt_rd_ready low with the core out of reset marks a BIST run
+  // BIST runs at the ports: both pt_rd_ready low with the core out of
+  // reset, from cycle F until cycle G. A start taken by the core in cycle A
+  // lowers pt_rd_ready from A+4, and a run whose bist_active falls in cycle
+  // E raises it at E+3. The tile enables are held at the control block
+  // during the run, and tile pair k leaves the strip's hold k cycles after
+  // pair 0, so no lane_ready may be high from F-3 until G-1+k. No request
+  // may wait through a run: when pt_rd_ready falls every request of the
+  // passes taken before has left on L1, and no L1 request is shown until G.
+  localparam int START_TO_READ_LOW = 4;
+  localparam int END_TO_READ_HIGH = 3;
+  localparam int LANE_HOLD_BEFORE = 3;
   int bist_windows;
   int bist_length;
   real bist_open_time;
   int bist_open_samples;
-  int bist_lane_samples;
   bit bist_open;
   bit bist_ready_seen;
+  longint bist_open_edge;
+  longint bist_close_edge;
+  longint run_open_edge;
+  longint run_close_edge;
+  logic [TILES-1:0] lane_history [LANE_HOLD_BEFORE];
+  int lane_history_count;
+  int lane_run_cycles;
+  longint lane_run_first;
+  logic [TILES-1:0] lane_run_tiles;
+  int l1_run_cycles;
+  longint l1_run_first;
+
+  // the first and last cycle with each lane_ready high since the last mark
+  longint lane_first_edge [TILES];
+  longint lane_last_edge [TILES];
+
+  function automatic void mark_lanes();
+    for (int tile = 0; tile < TILES; tile++) begin
+      lane_first_edge[tile] = -1;
+      lane_last_edge[tile] = -1;
+    end
+  endfunction
+
+  function automatic void lane_in_run(longint edge_index, logic [TILES-1:0] tiles);
+    if (lane_run_cycles == 0)
+      lane_run_first = edge_index;
+    lane_run_cycles++;
+    lane_run_tiles |= tiles;
+  endfunction
+
+  function automatic string run_cycle(longint edge_index);
+    if (bist_close_edge >= 0 && edge_index >= bist_close_edge)
+      return $sformatf("G+%0d", edge_index - bist_close_edge);
+    if (edge_index < bist_open_edge)
+      return $sformatf("F-%0d", bist_open_edge - edge_index);
+    return $sformatf("F+%0d", edge_index - bist_open_edge);
+  endfunction
+
+  function automatic void run_report();
+    string run;
+    run = $sformatf("BIST run at the ports, pt_rd_ready low from core cycle %0d (F) to %0s (G)", bist_open_edge,
+                    bist_close_edge < 0 ? "a reset" : $sformatf("%0d", bist_close_edge));
+    if (lane_run_cycles != 0)
+      fail($sformatf("%0s: lane_ready high in %0d cycles from F-3 to G-1+k for tile pair k, first at %0s, tiles %b",
+                     run, lane_run_cycles, run_cycle(lane_run_first), lane_run_tiles));
+    if (l1_run_cycles != 0)
+      fail($sformatf("%0s: l1_req_valid high in %0d cycles from F to G, first at %0s", run, l1_run_cycles,
+                     run_cycle(l1_run_first)));
+    lane_run_cycles = 0;
+    lane_run_tiles = '0;
+    l1_run_cycles = 0;
+  endfunction
 
   always @(negedge clk) begin
+    longint edge_index;
+    logic [TILES-1:0] held;
+    edge_index = core_edges + 1;
     if (core_judged && !finished) begin
-      if (rst_n !== 1'b1 || reset_samples != 0 || shift_seen) begin
+      if (rst_n !== 1'b1 || reset_samples != 0 || shift_seen || (scan_en === 1'b1 && scan_mode_set)) begin
+        if (bist_open || bist_close_edge >= 0)
+          run_report();
         bist_open = 1'b0;
+        bist_close_edge = -1;
         bist_ready_seen = 1'b0;
-      end else if (scan_en === 1'b1 && scan_mode_set) begin
-        bist_ready_seen = 1'b0;
-      end else if (pt_rd_ready === 2'b00) begin
-        if (!bist_open && bist_ready_seen) begin
-          bist_open = 1'b1;
-          bist_open_time = $realtime;
-          bist_open_samples = 0;
-          bist_lane_samples = 0;
-        end
-        if (bist_open) begin
-          bist_open_samples++;
-          if (lane_ready !== '0)
-            bist_lane_samples++;
-        end
+        lane_history_count = 0;
       end else begin
-        if (bist_open) begin
-          bist_windows++;
-          bist_length = bist_open_samples;
-          if (bist_lane_samples > 4)
-            fail($sformatf("lane_ready was high in %0d of the %0d cycles in which BIST held pt_rd_ready low",
-                           bist_lane_samples, bist_open_samples));
+        if (pt_rd_ready === 2'b00) begin
+          if (!bist_open && bist_ready_seen) begin
+            if (bist_close_edge >= 0)
+              run_report();
+            bist_open = 1'b1;
+            bist_open_edge = edge_index;
+            bist_open_time = $realtime;
+            bist_open_samples = 0;
+            bist_close_edge = -1;
+            run_open_edge = edge_index;
+            run_close_edge = -1;
+            for (int back = 0; back < lane_history_count; back++)
+              if (lane_history[back] !== '0)
+                lane_in_run(edge_index - 1 - back, lane_history[back]);
+            for (int tile = 0; tile < TILES; tile++)
+              if (expected[tile].size() != 0)
+                fail($sformatf("tile %0d: %0d requests not yet taken on L1 when BIST lowered pt_rd_ready in core cycle %0d",
+                               tile, expected[tile].size(), edge_index));
+          end
+          if (bist_open) begin
+            bist_open_samples++;
+            if (lane_ready !== '0)
+              lane_in_run(edge_index, lane_ready);
+          end
+        end else begin
+          if (bist_open) begin
+            bist_windows++;
+            bist_length = bist_open_samples;
+            bist_close_edge = edge_index;
+            run_close_edge = edge_index;
+          end
+          bist_open = 1'b0;
+          bist_ready_seen = pt_rd_ready === 2'b11;
         end
-        bist_open = 1'b0;
-        bist_ready_seen = pt_rd_ready === 2'b11;
+
+        if (bist_open || bist_close_edge == edge_index)
+          if (l1_req_valid !== 2'b00) begin
+            if (l1_run_cycles == 0)
+              l1_run_first = edge_index;
+            l1_run_cycles++;
+          end
+
+        if (bist_close_edge >= 0) begin
+          for (int tile = 0; tile < TILES; tile++)
+            held[tile] = edge_index - bist_close_edge < tile / 2;
+          if ((lane_ready & held) !== '0)
+            lane_in_run(edge_index, lane_ready & held);
+          if (edge_index - bist_close_edge >= 2) begin
+            run_report();
+            bist_close_edge = -1;
+          end
+        end
+
+        for (int tile = 0; tile < TILES; tile++)
+          if (lane_ready[tile] === 1'b1) begin
+            if (lane_first_edge[tile] < 0)
+              lane_first_edge[tile] = edge_index;
+            lane_last_edge[tile] = edge_index;
+          end
+
+        for (int back = LANE_HOLD_BEFORE - 1; back > 0; back--)
+          lane_history[back] = lane_history[back - 1];
+        lane_history[0] = lane_ready;
+        if (lane_history_count < LANE_HOLD_BEFORE)
+          lane_history_count++;
       end
     end
   end
@@ -3593,10 +3706,600 @@
     check_counters("end of the refusal run");
   endtask
 
+  // CTRL copies placed against BIST starts and ends, to the core cycle.
+  // Every write and TAP start is placed at a set time after a core edge, so
+  // that it reaches the core after the same number of cycles each time. A
+  // copy taken by the core in cycle C raises lane_ready at C+3 on a tile
+  // that is free to take passes.
+  localparam int COPY_TO_LANE = 3;
+  real ctrl_phase_ns;
+  int ctrl_lead_cycles;
+  real tap_phase_ns;
+  int tap_lead_cycles;
+  int run_cycles;
+
+  function automatic string offset_text(longint offset);
+    return offset < 0 ? $sformatf("%0d", offset) : $sformatf("+%0d", offset);
+  endfunction
+
+  // the time of the rising edge that ends core cycle n
+  function automatic real edge_time(longint edge_index);
+    return core_edge_time + real'(edge_index - core_edges) * period_ns;
+  endfunction
+
+  // An AHB write of CTRL whose address phase starts at the given time. The
+  // phase of hclk moves once, by less than a half period, so that a rising
+  // edge falls a quarter period before it.
+  task automatic write_ctrl_at(real at_ns, logic [7:0] value);
+    real edge_ns;
+    logic [31:0] data;
+    bit error;
+    int waits;
+    bit aborted;
+    edge_ns = at_ns - fabric_ns / 4.0;
+    if (edge_ns - 1.55 * fabric_ns < $realtime) begin
+      fail($sformatf("bench: a CTRL write placed at %0.3f ns comes too soon", at_ns));
+      return;
+    end
+    #(edge_ns - 1.55 * fabric_ns - $realtime);
+    @(posedge hclk);
+    fabric_step_ns = edge_ns - $realtime - fabric_ns;
+    @(posedge hclk);
+    #(fabric_ns / 4.0);
+    ahb_access(1'b1, REG_CTRL, {24'd0, value}, data, error, waits, aborted, 1'b1);
+    judge_access(1'b1, REG_CTRL, {24'd0, value}, error, waits, aborted);
+  endtask
+
+  task automatic wait_lane_first(int tile, int limit, string what);
+    int waited;
+    waited = 0;
+    while (lane_first_edge[tile] < 0 && waited < limit) begin
+      cycles(1);
+      waited++;
+    end
+    if (lane_first_edge[tile] < 0)
+      fail($sformatf("%0s: lane_ready[%0d] did not rise in %0d cycles", what, tile, limit));
+  endtask
+
+  // the core cycle that takes a CTRL write placed at the given phase after
+  // the edge ending cycle n, as an offset from n
+  task automatic ctrl_copy_lead(real phase_ns, output int lead);
+    longint from_edge;
+    mark_lanes();
+    from_edge = core_edges + 20;
+    write_ctrl_at(edge_time(from_edge) + phase_ns, 8'h01);
+    wait_lane_first(0, 100, "CTRL written while idle");
+    lead = int'(lane_first_edge[0] - COPY_TO_LANE - from_edge);
+    ahb_write(REG_CTRL, 32'h0);
+    cycles(40);
+  endtask
+
+  // Writes a little before and after each trial phase: the phase is kept
+  // once both reach the core in the same cycle, so that no write placed at
+  // it meets a synchronizer edge.
+  task automatic measure_ctrl_lead();
+    int early;
+    int late;
+    for (int step = 0; step < 4; step++) begin
+      ctrl_phase_ns = period_ns * (0.125 + 0.25 * step);
+      ctrl_copy_lead(ctrl_phase_ns - 0.05, early);
+      ctrl_copy_lead(ctrl_phase_ns + 0.05, late);
+      if (early == late) begin
+        ctrl_lead_cycles = early;
+        note($sformatf("a CTRL write %0.3f ns after the edge ending core cycle n is taken in cycle n+%0d",
+                       ctrl_phase_ns, ctrl_lead_cycles));
+        return;
+      end
+    end
+    fail("bench: no phase of a CTRL write reached the core in a steady cycle");
+  endtask
+
+  // TCK stops and starts again the given time after a core edge, so that a
+  // scan reaches its update at the same phase of the core clock every time
+  task automatic tap_align(real phase_ns, output longint edge_index);
+    tck_on = 1'b0;
+    #(tck_ns + 1.0);
+    @(posedge clk);
+    edge_index = core_edges;
+    #(phase_ns);
+    tck_on = 1'b1;
+  endtask
+
+  // a TAP start alone, the core cycle of its start (A) as an offset from the
+  // edge that TCK was started after
+  task automatic tap_start_lead(real phase_ns, output int lead);
+    longint from_edge;
+    int prior;
+    logic [31:0] data;
+    logic [31:0] status;
+    prior = bist_windows;
+    tap_align(phase_ns, from_edge);
+    tap_data(12, 32'h1, data);
+    wait_ns(40.0);
+    lead = bist_open ? int'(run_open_edge - START_TO_READ_LOW - from_edge) : -1;
+    if (!bist_open)
+      fail("TAP start while idle: no BIST run");
+    bist_poll_ahb(status);
+    expect_bist_pass(status, "TAP start while idle");
+    tap_data(12, 32'h0, data);
+    cycles(4);
+    if (bist_windows != prior + 1)
+      fail($sformatf("TAP start while idle: %0d BIST runs seen, expected one", bist_windows - prior));
+  endtask
+
+  task automatic measure_tap_lead();
+    int early;
+    int late;
+    tap_instruction(IR_BIST);
+    for (int step = 0; step < 4; step++) begin
+      tap_phase_ns = period_ns * (0.125 + 0.25 * step);
+      tap_start_lead(tap_phase_ns - 0.05, early);
+      tap_start_lead(tap_phase_ns + 0.05, late);
+      if (early == late && early >= 0) begin
+        tap_lead_cycles = early;
+        note($sformatf("a TAP start with TCK started %0.3f ns after the edge ending core cycle n is taken in cycle n+%0d",
+                       tap_phase_ns, tap_lead_cycles));
+        return;
+      end
+    end
+    fail("bench: no phase of a TAP start reached the core in a steady cycle");
+  endtask
+
+  task automatic offer_lines(logic [7:0] tiles, int count);
+    for (int tile = 0; tile < TILES; tile++)
+      if (tiles[tile]) begin
+        for (int i = 0; i < count; i++)
+          offer(tile, stimulus::lines_pass(1));
+        offer_on[tile] = 1'b1;
+      end
+  endtask
+
+  function automatic string lane_rises(longint from_edge);
+    string text;
+    text = "";
+    for (int tile = 0; tile < TILES; tile++)
+      text = {text, tile == 0 ? "" : " ", lane_first_edge[tile] < 0 ? "-" : offset_text(lane_first_edge[tile] - from_edge)};
+    return text;
+  endfunction
+
+  // each tile's lane_ready high from its first to its last expected cycle
+  // since the mark and never outside them (-1 for none); from_edge and name
+  // give the cycles in the messages
+  function automatic void expect_lanes(string what, longint first [TILES], longint last [TILES], longint from_edge,
+                                       string name);
+    for (int tile = 0; tile < TILES; tile++) begin
+      if (lane_first_edge[tile] != first[tile])
+        fail($sformatf("%0s: lane_ready[%0d] rose %0s, expected %0s", what, tile,
+                       lane_first_edge[tile] < 0 ? "never" : {"at ", name, offset_text(lane_first_edge[tile] - from_edge)},
+                       first[tile] < 0 ? "never" : {"at ", name, offset_text(first[tile] - from_edge)}));
+      if (last[tile] >= 0 && lane_last_edge[tile] > last[tile])
+        fail($sformatf("%0s: lane_ready[%0d] high at %0s%0s, after the copy that disables it", what, tile, name,
+                       offset_text(lane_last_edge[tile] - from_edge)));
+    end
+  endfunction
+
+  // The passes taken after a trial go through the scoreboard, and every ID
+  // is read back, so a lane map lost at the end of a run shows as a read.
+  task automatic finish_trial(logic [7:0] taking, string what);
+    wait_offers_taken(taking, 400);
+    set_ctrl(8'h00);
+    clear_offers();
+    drain(3000);
+    check_status(what);
+  endtask
+
+  // One run started through AHB, passes offered to every tile, and a CTRL
+  // write placed so that the core takes it the given number of cycles from
+  // E, the first cycle after the run. With clearing set, the tiles are
+  // enabled halfway through the run and the copy placed is the one that
+  // disables them again. lane_ready of pair k rises three cycles after the
+  // copy that enables its tile, but not before G+k = E+3+k, and falls three
+  // cycles after the copy that disables it.
+  task automatic end_trial(int offset, logic [7:0] value, bit clearing);
+    int prior;
+    longint end_edge;
+    longint first [TILES];
+    longint last [TILES];
+    string what;
+
+    offer_lines(8'hff, 8);
+    mark_lanes();
+    prior = bist_windows;
+    ahb_write(REG_BIST_CTRL, 32'h1);
+    wait_ns(20.0);
+    if (!bist_open) begin
+      fail("BIST start with a CTRL write to follow: no BIST run");
+      return;
+    end
+    end_edge = run_open_edge + run_cycles - END_TO_READ_HIGH;
+    if (clearing)
+      write_ctrl_at(edge_time(end_edge - run_cycles / 2 - ctrl_lead_cycles) + ctrl_phase_ns, value);
+    write_ctrl_at(edge_time(end_edge + offset - ctrl_lead_cycles) + ctrl_phase_ns, clearing ? 8'h00 : value);
+    wait_bist_window_closed(run_cycles + 100);
+    cycles(16);
+    if (bist_windows != prior + 1 || run_close_edge != run_open_edge + run_cycles)
+      fail($sformatf("BIST run from core cycle %0d: pt_rd_ready rose %0d cycles later, the first run took %0d",
+                     run_open_edge, run_close_edge - run_open_edge, run_cycles));
+    what = clearing ? $sformatf("CTRL %02h written at E-%0d and cleared at E%0s", value, run_cycles / 2, offset_text(offset))
+                    : $sformatf("CTRL %02h written at E%0s", value, offset_text(offset));
+    for (int tile = 0; tile < TILES; tile++) begin
+      first[tile] = end_edge + END_TO_READ_HIGH + tile / 2;
+      if (!clearing && end_edge + offset + COPY_TO_LANE > first[tile])
+        first[tile] = end_edge + offset + COPY_TO_LANE;
+      last[tile] = clearing ? end_edge + offset + COPY_TO_LANE - 1 : -1;
+      if (!value[tile] || clearing && first[tile] > last[tile])
+        first[tile] = -1;
+    end
+    expect_lanes(what, first, last, end_edge, "E");
+    note($sformatf("%0s: lane_ready of tiles 0 to 7 rose at E %0s", what, lane_rises(end_edge)));
+    ahb_expect(REG_BIST_STATUS, 32'h2, '1, what);
+    finish_trial(clearing ? 8'h00 : value, what);
+  endtask
+
+  // CTRL written during runs, then swept over a run's last cycles and the
+  // first cycles after it, first enabling tiles and then disabling them
+  task automatic test_bist_ctrl_end();
+    int prior;
+    logic [31:0] status;
+
+    stimulus::make_work_tags(64);
+    start(8'h00);
+    measure_ctrl_lead();
+
+    // a run alone gives the run's length at the ports
+    prior = bist_windows;
+    ahb_write(REG_BIST_CTRL, 32'h1);
+    bist_poll_ahb(status);
+    expect_bist_pass(status, "BIST run alone");
+    cycles(4);
+    if (bist_windows != prior + 1) begin
+      fail($sformatf("BIST run alone: %0d runs seen, expected one", bist_windows - prior));
+      return;
+    end
+    run_cycles = int'(run_close_edge - run_open_edge);
+    note($sformatf("BIST holds pt_rd_ready low for %0d cycles", run_cycles));
+
+    // enabled, then disabled, in the middle of a run
+    end_trial(-run_cycles / 4, 8'hff, 1'b0);
+    end_trial(-run_cycles / 4, 8'hff, 1'b1);
+
+    for (int clearing = 0; clearing < 2; clearing++)
+      for (int offset = -10; offset <= 4; offset++)
+        end_trial(offset, offset % 3 == 0 ? 8'hff : 8'($urandom_range(1, 254)), clearing[0]);
+    check_counters("CTRL written against the ends of BIST runs");
+  endtask
+
+  // The core judges a start on the tile enables of its own cycle A: refused,
+  // with no run, if any is set, and otherwise a run in which the enables are
+  // held until its end.
+  task automatic tap_start_trial(int offset, logic [7:0] value);
+    int prior;
+    longint from_edge;
+    longint start_edge;
+    longint first [TILES];
+    longint last [TILES];
+    logic [31:0] data;
+    logic [31:0] status;
+    bit ran;
+    string what;
+
+    offer_lines(8'hff, 8);
+    mark_lanes();
+    prior = bist_windows;
+    tap_align(tap_phase_ns, from_edge);
+    start_edge = from_edge + tap_lead_cycles;
+    fork
+      tap_data(12, 32'h1, data);
+      write_ctrl_at(edge_time(start_edge + offset - ctrl_lead_cycles) + ctrl_phase_ns, value);
+    join
+    wait_ns(40.0);
+    ran = bist_open || bist_windows != prior;
+    what = $sformatf("TAP start in core cycle A, CTRL %02h taken at A%0s", value, offset_text(offset));
+    if (ran) begin
+      bist_poll_ahb(status);
+      expect_bist_pass(status, what);
+      wait_bist_window_closed(100);
+      cycles(8);
+    end
+    for (int tile = 0; tile < TILES; tile++)
+      last[tile] = -1;
+    if (offset <= 0) begin
+      if (ran)
+        fail($sformatf("%0s: a BIST run, expected a refusal", what));
+      status_expect[BIST_REFUSED] = 1'b1;
+      for (int tile = 0; tile < TILES; tile++)
+        first[tile] = value[tile] ? start_edge + offset + COPY_TO_LANE : -1;
+      if (!ran)
+        expect_lanes(what, first, last, start_edge, "A");
+    end else if (!ran) begin
+      fail($sformatf("%0s: no BIST run, expected one", what));
+    end else begin
+      if (run_open_edge != start_edge + START_TO_READ_LOW)
+        fail($sformatf("%0s: pt_rd_ready fell at A%0s, expected A+%0d", what, offset_text(run_open_edge - start_edge),
+                       START_TO_READ_LOW));
+      for (int tile = 0; tile < TILES; tile++)
+        first[tile] = value[tile] ? run_close_edge + tile / 2 : -1;
+      expect_lanes(what, first, last, run_close_edge, "G");
+    end
+    note(ran ? $sformatf("%0s: ran, lane_ready of tiles 0 to 7 rose at G %0s", what, lane_rises(run_close_edge))
+             : $sformatf("%0s: refused, lane_ready of tiles 0 to 7 rose at A %0s", what, lane_rises(start_edge)));
+    tap_data(12, 32'h0, data);
+    finish_trial(value, what);
+    clear_status();
+  endtask
+
+  // A TAP start against the copy that disables the last enabled tiles, with
+  // the block idle. The core takes a start once every tile has been disabled
+  // for eight cycles: a copy taken at A-8 or earlier gives a run from A+1, a
+  // copy taken from A-7 to A holds the start until the copy's cycle C+8 and
+  // gives a run from C+9, and a later copy leaves the start refused.
+  task automatic tap_clear_trial(int offset, logic [7:0] value);
+    int prior;
+    longint from_edge;
+    longint start_edge;
+    longint expected_open;
+    longint first [TILES];
+    longint last [TILES];
+    logic [31:0] data;
+    logic [31:0] status;
+    bit ran;
+    string what;
+
+    set_ctrl(value);
+    mark_lanes();
+    prior = bist_windows;
+    tap_align(tap_phase_ns, from_edge);
+    start_edge = from_edge + tap_lead_cycles;
+    fork
+      tap_data(12, 32'h1, data);
+      write_ctrl_at(edge_time(start_edge + offset - ctrl_lead_cycles) + ctrl_phase_ns, 8'h00);
+    join
+    wait_ns(40.0);
+    ran = bist_open || bist_windows != prior;
+    what = $sformatf("TAP start in core cycle A, CTRL %02h cleared at A%0s", value, offset_text(offset));
+    expected_open = start_edge + (offset <= -8 ? START_TO_READ_LOW : offset + 8 + START_TO_READ_LOW);
+    if (ran) begin
+      bist_poll_ahb(status);
+      expect_bist_pass(status, what);
+      wait_bist_window_closed(100);
+      cycles(8);
+    end
+    if (offset > 0) begin
+      if (ran)
+        fail($sformatf("%0s: a BIST run, expected a refusal", what));
+      status_expect[BIST_REFUSED] = 1'b1;
+    end else if (!ran) begin
+      fail($sformatf("%0s: no BIST run, expected one", what));
+    end else if (run_open_edge != expected_open) begin
+      fail($sformatf("%0s: pt_rd_ready fell at A%0s, expected A%0s", what, offset_text(run_open_edge - start_edge),
+                     offset_text(expected_open - start_edge)));
+    end
+    for (int tile = 0; tile < TILES; tile++) begin
+      first[tile] = lane_first_edge[tile];
+      last[tile] = value[tile] ? start_edge + offset + COPY_TO_LANE - 1 : -1;
+      if (value[tile] && lane_last_edge[tile] != last[tile])
+        fail($sformatf("%0s: lane_ready[%0d] last high at A%0s, expected A%0s", what, tile,
+                       offset_text(lane_last_edge[tile] - start_edge), offset_text(last[tile] - start_edge)));
+    end
+    expect_lanes(what, first, last, start_edge, "A");
+    note(ran ? $sformatf("%0s: ran, pt_rd_ready fell at A%0s", what, offset_text(run_open_edge - start_edge))
+             : $sformatf("%0s: refused", what));
+    tap_data(12, 32'h0, data);
+    finish_trial(8'h00, what);
+    clear_status();
+  endtask
+
+  // a start from AHB with a CTRL write right before or right behind it
+  task automatic ahb_start_trial(bit ctrl_first, logic [7:0] value);
+    int prior;
+    longint first [TILES];
+    longint last [TILES];
+    logic [31:0] status;
+    bit ran;
+    string what;
+
+    offer_lines(8'hff, 8);
+    mark_lanes();
+    prior = bist_windows;
+    what = ctrl_first ? $sformatf("AHB start right behind a CTRL write of %02h", value)
+                      : $sformatf("AHB start right before a CTRL write of %02h", value);
+    if (ctrl_first)
+      ahb_write(REG_CTRL, {24'd0, value});
+    ahb_write(REG_BIST_CTRL, 32'h1);
+    if (!ctrl_first)
+      ahb_write(REG_CTRL, {24'd0, value});
+    wait_ns(40.0);
+    ran = bist_open || bist_windows != prior;
+    if (ran) begin
+      bist_poll_ahb(status);
+      expect_bist_pass(status, what);
+      wait_bist_window_closed(100);
+      cycles(8);
+    end
+    if (ctrl_first) begin
+      if (ran)
+        fail($sformatf("%0s: a BIST run, expected a refusal", what));
+      status_expect[BIST_REFUSED] = 1'b1;
+    end else if (!ran) begin
+      fail($sformatf("%0s: no BIST run, expected one", what));
+    end else begin
+      for (int tile = 0; tile < TILES; tile++) begin
+        first[tile] = value[tile] ? run_close_edge + tile / 2 : -1;
+        last[tile] = -1;
+      end
+      expect_lanes(what, first, last, run_close_edge, "G");
+    end
+    note(ran ? $sformatf("%0s: ran, lane_ready of tiles 0 to 7 rose at G %0s", what, lane_rises(run_close_edge))
+             : $sformatf("%0s: refused", what));
+    finish_trial(value, what);
+    clear_status();
+  endtask
+
+  // TAP starts with CTRL taken from three cycles before the start's cycle to
+  // three cycles after it, enabling tiles and then disabling the last ones,
+  // and AHB starts with a CTRL write right before and right behind them, the
+  // closest that one bus can place them: the slave sends a start to the core
+  // only once the core holds the newest CTRL, and a CTRL write waits for the
+  // start's acknowledge
+  task automatic test_bist_ctrl_start();
+    int clear_offsets [7] = '{-9, -8, -7, -1, 0, 1, 2};
+    stimulus::make_work_tags(64);
+    start(8'h00);
+    measure_ctrl_lead();
+    measure_tap_lead();
+    for (int offset = -3; offset <= 3; offset++)
+      tap_start_trial(offset, offset == 0 ? 8'hff : 8'($urandom_range(1, 255)));
+    foreach (clear_offsets[i])
+      tap_clear_trial(clear_offsets[i], 8'($urandom_range(1, 255)));
+    ahb_start_trial(1'b1, 8'hff);
+    ahb_start_trial(1'b0, 8'hff);
+    check_counters("CTRL written against BIST starts");
+  endtask
+
+  // one lane's warp tag alone in one bit, as a 0 and as a 1
+  // STATUS is read after every pass, because all tiles share the bit.
+  task automatic test_wtag_bits();
+    stimulus::make_work_tags(32);
+    start(8'hff);
+
+    for (int tile = 0; tile < TILES; tile++)
+      for (int lane = 0; lane < LANES; lane++)
+        for (int bit_index = 0; bit_index < 8; bit_index++)
+          for (int lone = 0; lone < 2; lone++) begin
+            pass_t pass;
+            logic [7:0] mask;
+            string what;
+            mask = 8'(1 << bit_index);
+            pass = stimulus::lines_pass($urandom_range(1, 4));
+            for (int other = 0; other < LANES; other++)
+              pass.wtag[other] = lone ? pass.wtag[other] & ~mask : pass.wtag[other] | mask;
+            pass.wtag[lane] = pass.wtag[lane] ^ mask;
+            what = $sformatf("tile %0d, lane %0d alone with warp tag bit %0d at %0d", tile, lane, bit_index, lone);
+            offer(tile, pass);
+            offer_on[tile] = 1'b1;
+            wait_offers_taken(8'(1 << tile), 100);
+            if (status_expect != 8'(1 << MIXED_WTAG))
+              fail($sformatf("bench: the pass for %0s gives flags %b", what, status_expect));
+            cycles(4);
+            check_status(what);
+            clear_status();
+          end
+
+    drain(2000);
+    check_status("end of the warp tag bits run");
+    check_counters("end of the warp tag bits run");
+  endtask
+
+  // running and done as the TAP captures them
+  task automatic test_tap_running();
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [11:0] captured;
+    int polls;
+    int prior;
+
+    start(8'h00);
+    prior = bist_windows;
+
+    // started through AHB
+    tap_instruction(IR_BIST);
+    ahb_write(REG_BIST_CTRL, 32'h1);
+    wait_ns(100.0);
+    if (!bist_open)
+      fail("BIST through AHB: pt_rd_ready is not low 100 ns after the start");
+    tap_data(12, 32'h0, data);
+    if (data[11:0] !== 12'h002)
+      fail($sformatf("BIST through AHB: the TAP's BIST register captured %03h during the run, expected 002", data[11:0]));
+    ahb_read(REG_BIST_STATUS, status);
+    if (status !== 32'h0000_0001)
+      fail($sformatf("BIST through AHB: BIST_STATUS reads %08h during the run, expected 00000001", status));
+    bist_poll_ahb(status);
+    expect_bist_pass(status, "BIST through AHB, captured through the TAP");
+    tap_data(12, 32'h0, data);
+    if (data[11:0] !== 12'h004)
+      fail($sformatf("BIST through AHB: the TAP's BIST register captured %03h after the run, expected 004", data[11:0]));
+
+    // started through the TAP, the request left high while polling
+    tap_bist(1'b1, captured);
+    tap_bist(1'b1, captured);
+    if (captured !== 12'h003)
+      fail($sformatf("BIST through the TAP: the TAP's BIST register captured %03h during the run, expected 003", captured));
+    polls = 0;
+    while (captured[1] === 1'b1 && polls < 10) begin
+      tap_bist(1'b1, captured);
+      polls++;
+    end
+    tap_bist(1'b0, captured);
+    if (captured !== 12'h005)
+      fail($sformatf("BIST through the TAP: the TAP's BIST register captured %03h after the run, expected 005", captured));
+    ahb_read(REG_BIST_STATUS, status);
+    expect_bist_pass(status, "BIST through the TAP, read through AHB");
+
+    cycles(4);
+    if (bist_windows != prior + 2)
+      fail($sformatf("TAP running: %0d BIST runs seen, expected two", bist_windows - prior));
+    check_status("end of the TAP running run");
+  endtask
+
+  // STATUS clears cut by hresetn
+  // The write data changes as the reset comes, as it may from a master that
+  // is reset too. The core may take the clear or not, but it must never
+  // clear a bit that the write did not name.
+  task automatic test_status_cut();
+    logic [31:0] data;
+    bit error;
+    int waits;
+    bit aborted;
+    int taken;
+
+    stimulus::make_work_tags(16);
+    start(8'h00);
+    taken = 0;
+
+    for (int round = 0; round < 3; round++)
+      for (int offset = 0; offset < 10; offset++) begin
+        string what;
+        fabric_step_ns = 0.1 + 0.3 * $urandom_range(0, 999) / 1000.0;
+        what = $sformatf("STATUS clear of bit %0d cut by hresetn at offset %0d", MISALIGNED, offset);
+        set_ctrl(8'h07);
+        for (int kind = MISALIGNED; kind <= MIXED_WTAG; kind++)
+          send_and_drain(kind, stimulus::error_pass(kind));
+        check_status({what, ", before the write"});
+
+        cycles(1);
+        fork
+          ahb_access(1'b1, REG_STATUS, 32'(1 << MISALIGNED), data, error, waits, aborted, 1'b0);
+          begin
+            fabric_cycles(offset);
+            hresetn = 1'b0;
+            ahb_hsel = 1'b0;
+            ahb_htrans = 2'b00;
+            ahb_hwdata = '1;
+            fabric_cycles(8);
+            hresetn = 1'b1;
+          end
+        join
+        if (!aborted && error)
+          fail({what, ": ERROR response with the core out of reset"});
+
+        ahb_read(REG_STATUS, data);
+        if (data[MIXED_WTAG:SIZE_ERROR] !== 2'b11 || data[31:MIXED_WTAG+1] !== '0)
+          fail($sformatf("%0s: STATUS reads %08h, expected bits %0d and %0d kept", what, data, SIZE_ERROR, MIXED_WTAG));
+        if (data[MISALIGNED] === 1'b0)
+          taken++;
+        clear_status();
+      end
+    note($sformatf("STATUS clears cut by hresetn: %0d taken of 30", taken));
+
+    check_status("end of the STATUS cut run");
+    check_counters("end of the STATUS cut run");
+  endtask
+
   // setup and run
   initial begin
     finished = 1'b0;
     core_edges = 0;
+    core_edge_time = 0.0;
     core_judged = 1'b0;
     reset_samples = 0;
     release_samples = 0;
@@ -3619,8 +4322,15 @@
     bist_open = 1'b0;
     bist_ready_seen = 1'b0;
     bist_open_samples = 0;
-    bist_lane_samples = 0;
     bist_open_time = 0.0;
+    bist_open_edge = -1;
+    bist_close_edge = -1;
+    lane_history_count = 0;
+    lane_run_cycles = 0;
+    lane_run_tiles = '0;
+    run_open_edge = -1;
+    run_close_edge = -1;
+    l1_run_cycles = 0;
     offer_gap_pct = 0;
     refill_on = 1'b0;
     refill_lines_max = 1;
@@ -3637,6 +4347,8 @@
       tile_requests[tile] = 0;
       first_accept_edge[tile] = -1;
       last_accept_edge[tile] = -1;
+      lane_first_edge[tile] = -1;
+      lane_last_edge[tile] = -1;
       outstanding_count[tile] = 0;
       offers_refused[tile] = 0;
       auto_read[tile] = 1'b1;
@@ -3732,6 +4444,10 @@
       "stream": return 250000.0;
       "bist": return 200000.0;
       "resets", "scan", "refusal", "bist_fault": return 40000.0;
+      "bist_ctrl_start": return 60000.0;
+      "bist_ctrl_end": return 80000.0;
+      "wtag_bits": return 100000.0;
+      "status_cut": return 60000.0;
       default: return 20000.0;
     endcase
   endfunction
@@ -3763,7 +4479,8 @@
     bist_allowed = 1'b0;
     watchdog_ns = 0.0;
     foreach (tests[i]) begin
-      if (tests[i] inside {"resets", "reset_sweep", "bist", "bist_fault", "refusal"})
+      if (tests[i] inside {"resets", "reset_sweep", "bist", "bist_fault", "refusal", "bist_ctrl_start", "bist_ctrl_end",
+                           "tap_running"})
         bist_allowed = 1'b1;
       watchdog_ns += test_watchdog_ns(tests[i]);
     end
@@ -3788,6 +4505,11 @@
         "bist_fault": test_bist_fault();
         "scan": test_scan();
         "refusal": test_refusal();
+        "bist_ctrl_start": test_bist_ctrl_start();
+        "bist_ctrl_end": test_bist_ctrl_end();
+        "wtag_bits": test_wtag_bits();
+        "tap_running": test_tap_running();
+        "status_cut": test_status_cut();
         default: fail($sformatf("unknown test %0s", tests[i]));
       endcase
     end
