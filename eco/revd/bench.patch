--- a/tb/lsc_tb.sv
+++ b/tb/lsc_tb.sv
@@ -217,14 +217,14 @@
   localparam logic [11:0] REG_BIST_STATUS = 12'h010;
   localparam logic [11:0] REG_REQ_COUNT0 = 12'h014;
   localparam logic [11:0] REG_REQ_COUNT1 = 12'h018;
-  localparam logic [31:0] ID_VALUE = 32'h4C53_4303;
+  localparam logic [31:0] ID_VALUE = 32'h4C53_4304;
 
   // tap instructions
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_BIST = 4'b0010;
   localparam logic [3:0] IR_SCAN_CFG = 4'b0011;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE = 32'h3C5A_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h4C5A_0001;
 
   // clocks
   real period_ns;
@@ -332,7 +332,8 @@
   bit finished;
 
   // lane driver
-  typedef enum int {READY_ALWAYS, READY_ONE_IN_THREE, READY_RANDOM, READY_LOW, READY_PATTERN, READY_BUDGET, READY_AT, READY_PAIR} ready_mode_t;
+  typedef enum int {READY_ALWAYS, READY_ONE_IN_THREE, READY_RANDOM, READY_LOW, READY_PATTERN, READY_BUDGET, READY_AT, READY_PAIR,
+                    READY_EVERY} ready_mode_t;
   pass_t offer_queue [TILES][$];
   bit offer_on [TILES];
   bit pass_taken [TILES];
@@ -346,6 +347,7 @@
   logic [31:0] ready_pattern [2];
   longint ready_budget [2];
   longint ready_edge [2];
+  int ready_every [2];
   bit edges_recorded [2];
   longint taken_edges [2][$];
 
@@ -432,6 +434,21 @@
   longint util_count [2];
   int snapshot_waits_worst;
 
+  // Round-robin turns. A tile holds its oldest request from FAIR_HOLD edges
+  // after the pass that gave it, or from its own last transfer if that comes
+  // later. The request reaches the tile's queue 11 edges after its pass, or 12
+  // for a pass's second line. From then on, at most FAIR_TURNS requests of
+  // the other tiles of its SM may be taken on L1 before its own.
+  localparam int FAIR_HOLD = 13;
+  localparam int FAIR_TURNS = 3;
+  bit fair_on;
+  longint fair_sm_count [2];
+  longint fair_tile_count [TILES];
+  bit fair_held [TILES];
+  longint fair_held_edge [TILES];
+  longint fair_others_before [TILES];
+  int fair_wait_worst [2];
+
   function automatic void fail(string why);
     bench_log::fail(why, core_edges);
   endfunction
@@ -475,6 +492,40 @@
     end
   endtask
 
+  // Every cycle of a generated clock, from rising edge to rising edge, lasts
+  // at least the clock's rated period, that of its constraints. Edges fall
+  // on whole picoseconds, so half a picosecond under the period is allowed
+  // for the rounding of real time, and a cycle 1 ps short fails.
+  localparam real CORE_RATED_NS = 0.943;
+  localparam real FABRIC_RATED_NS = 2.0;
+  localparam real TCK_RATED_NS = 20.0;
+  real clk_rise_ns = -1.0;
+  real hclk_rise_ns = -1.0;
+  real tck_rise_ns = -1.0;
+  real clk_shortest_ns = 0.0;
+  real hclk_shortest_ns = 0.0;
+  real tck_shortest_ns = 0.0;
+  int short_cycles = 0;
+
+  function automatic void judge_cycle(string name, real rated_ns, ref real rise_ns, ref real shortest_ns);
+    real cycle_ns;
+    if (rise_ns >= 0.0) begin
+      cycle_ns = $realtime - rise_ns;
+      if (shortest_ns == 0.0 || cycle_ns < shortest_ns)
+        shortest_ns = cycle_ns;
+      if (cycle_ns < rated_ns - 0.0005) begin
+        short_cycles++;
+        fail($sformatf("bench: a cycle of %0s from %0.3f ns lasts %0.3f ns, shorter than its rated %0.3f ns",
+                       name, rise_ns, cycle_ns, rated_ns));
+      end
+    end
+    rise_ns = $realtime;
+  endfunction
+
+  always @(posedge clk) judge_cycle("clk", CORE_RATED_NS, clk_rise_ns, clk_shortest_ns);
+  always @(posedge hclk) judge_cycle("hclk", FABRIC_RATED_NS, hclk_rise_ns, hclk_shortest_ns);
+  always @(posedge tck) judge_cycle("tck", TCK_RATED_NS, tck_rise_ns, tck_shortest_ns);
+
   // time slots: the design moves on rising edges, the test and drivers after
   // them, and the monitors sample on falling edges
   task automatic cycles(int count);
@@ -534,6 +585,7 @@
         READY_BUDGET: l1_req_ready[sm] = ready_budget[sm] > 0;
         READY_AT: l1_req_ready[sm] = core_edges + 1 == ready_edge[sm];
         READY_PAIR: l1_req_ready[sm] = core_edges + 1 == ready_edge[sm] || core_edges == ready_edge[sm];
+        READY_EVERY: l1_req_ready[sm] = (core_edges + 1) % ready_every[sm] == 0;
         default: l1_req_ready[sm] = 1'b0;
       endcase
 
@@ -671,6 +723,8 @@
     count_expect[sm]++;
     if (util_on)
       util_count[sm]++;
+    if (fair_on)
+      fair_taken(sm, tile, edge_index);
     if (tag !== head.request.tag || sector !== head.request.sector || bytes !== head.request.bytes || wtag !== head.request.wtag)
       fail($sformatf("SM %0d tile %0d: request %0s differs from the model's %0s (pass taken on edge %0d)", sm, tile,
                      $sformatf("tag %011h sector %h wtag %02h bytes %032h", tag, sector, wtag, bytes),
@@ -817,6 +871,9 @@
       lane_taken_last[tile] = lane_valid[tile] && lane_ready[tile] === 1'b1;
     end
 
+    if (fair_on)
+      fair_cycle(edge_index);
+
     // requests
     for (int sm = 0; sm < 2; sm++) begin
       if (slot_check[sm] && l1_req_ready[sm] && l1_req_valid[sm] === 1'b0 && reset_samples == 0 &&
@@ -892,6 +949,37 @@
       full_last_edge = edge_index;
   endfunction
 
+  function automatic longint fair_others(int tile);
+    return fair_sm_count[tile / 4] - fair_tile_count[tile] - fair_others_before[tile];
+  endfunction
+
+  function automatic void fair_hold(int tile, longint edge_index);
+    fair_held[tile] = expected[tile].size() != 0 && edge_index >= expected[tile][0].pass_edge + FAIR_HOLD;
+    if (fair_held[tile]) begin
+      fair_held_edge[tile] = edge_index;
+      fair_others_before[tile] = fair_sm_count[tile / 4] - fair_tile_count[tile];
+    end
+  endfunction
+
+  function automatic void fair_cycle(longint edge_index);
+    for (int tile = 0; tile < TILES; tile++)
+      if (!fair_held[tile])
+        fair_hold(tile, edge_index);
+  endfunction
+
+  // a request of the tile taken on L1; its next one is held from this edge
+  function automatic void fair_taken(int sm, int tile, longint edge_index);
+    if (fair_held[tile] && fair_others(tile) > fair_wait_worst[sm])
+      fair_wait_worst[sm] = int'(fair_others(tile));
+    fair_sm_count[sm]++;
+    fair_tile_count[tile]++;
+    for (int other = 4 * sm; other < 4 * sm + 4; other++)
+      if (other != tile && fair_held[other] && fair_others(other) == FAIR_TURNS + 1)
+        fail($sformatf("SM %0d: tile %0d has held a request since core edge %0d, and %0d requests of its SM's other tiles have been taken on L1 since",
+                       sm, other, fair_held_edge[other], FAIR_TURNS + 1));
+    fair_hold(tile, edge_index);
+  endfunction
+
   // BIST runs at the ports: both pt_rd_ready low with the core out of
   // reset, from cycle F until cycle G. A start taken by the core in cycle A
   // lowers pt_rd_ready from A+4, and a run whose bist_active falls in cycle
@@ -2300,6 +2388,81 @@
     check_counters("back pressure");
   endtask
 
+  // Round robin with the L1 port taking a request in one cycle of every
+  // period, and at random. Every tile of both SMs is offered a pass of one or
+  // two lines in every cycle and every ID is read back in the cycle after
+  // its transfer, so every tile holds a request throughout and each must
+  // get a quarter of its SM's transfers.
+  task automatic test_fairness();
+    localparam int WINDOW = 800;
+    localparam int SHARE_SLACK = 2;
+    int periods [8];
+    string shares;
+
+    periods = '{2, 3, 4, 5, 6, 7, 8, 0};
+    stimulus::make_work_tags(256);
+    start(8'hff);
+    read_delay_min = 1;
+    read_delay_max = 1;
+    ready_low_pct = 50;
+    for (int sm = 0; sm < 2; sm++) begin
+      fair_sm_count[sm] = 0;
+      fair_wait_worst[sm] = 0;
+    end
+    for (int tile = 0; tile < TILES; tile++) begin
+      fair_tile_count[tile] = 0;
+      fair_held[tile] = 1'b0;
+    end
+    fair_on = 1'b1;
+    keep_offering(8'hff, 2);
+
+    // SM 1 takes the periods in the reverse order
+    for (int step = 0; step < 8; step++) begin
+      longint window_start [TILES];
+      int period [2];
+      string setting [2];
+      period[0] = periods[step];
+      period[1] = periods[7 - step];
+      for (int sm = 0; sm < 2; sm++) begin
+        ready_every[sm] = period[sm];
+        ready_mode[sm] = period[sm] == 0 ? READY_RANDOM : READY_EVERY;
+        setting[sm] = period[sm] == 0 ? "l1_req_ready random at 50%" : $sformatf("l1_req_ready in one cycle of %0d", period[sm]);
+      end
+      cycles(100);
+      for (int tile = 0; tile < TILES; tile++)
+        window_start[tile] = fair_tile_count[tile];
+      cycles(WINDOW);
+
+      for (int sm = 0; sm < 2; sm++) begin
+        longint taken [4];
+        longint total;
+        total = 0;
+        for (int quadrant = 0; quadrant < 4; quadrant++) begin
+          taken[quadrant] = fair_tile_count[4 * sm + quadrant] - window_start[4 * sm + quadrant];
+          total += taken[quadrant];
+        end
+        shares = $sformatf("%0d, %0d, %0d and %0d of %0d", taken[0], taken[1], taken[2], taken[3], total);
+        note($sformatf("SM %0d, %0s: tiles %0d to %0d took %0s requests in %0d cycles", sm, setting[sm], 4 * sm, 4 * sm + 3,
+                       shares, WINDOW));
+        if (period[sm] != 0 && total < WINDOW / period[sm] - 2)
+          fail($sformatf("SM %0d, %0s: %0d requests taken in %0d cycles", sm, setting[sm], total, WINDOW));
+        for (int quadrant = 0; quadrant < 4; quadrant++)
+          if (4 * taken[quadrant] > total + 4 * SHARE_SLACK || 4 * taken[quadrant] < total - 4 * SHARE_SLACK)
+            fail($sformatf("SM %0d, %0s: tiles %0d to %0d took %0s requests, not a quarter each", sm, setting[sm],
+                           4 * sm, 4 * sm + 3, shares));
+      end
+    end
+
+    ready_mode[0] = READY_ALWAYS;
+    ready_mode[1] = READY_ALWAYS;
+    drain(4000);
+    fair_on = 1'b0;
+    note($sformatf("round robin: at most %0d and %0d requests of the other tiles taken while a tile held one",
+                   fair_wait_worst[0], fair_wait_worst[1]));
+    check_status("round robin");
+    check_counters("round robin");
+  endtask
+
   // partly active passes and error cases
   task automatic test_partial();
     stimulus::make_work_tags(48);
@@ -3728,8 +3891,9 @@
   endfunction
 
   // An AHB write of CTRL whose address phase starts at the given time. The
-  // phase of hclk moves once, by less than a half period, so that a rising
-  // edge falls a quarter period before it.
+  // phase of hclk moves once, by stretching one low phase by less than a
+  // period, so that a rising edge falls a quarter period before it; no cycle
+  // of hclk is shorter than its rated period.
   task automatic write_ctrl_at(real at_ns, logic [7:0] value);
     real edge_ns;
     logic [31:0] data;
@@ -3737,11 +3901,11 @@
     int waits;
     bit aborted;
     edge_ns = at_ns - fabric_ns / 4.0;
-    if (edge_ns - 1.55 * fabric_ns < $realtime) begin
+    if (edge_ns - 2.0 * fabric_ns < $realtime) begin
       fail($sformatf("bench: a CTRL write placed at %0.3f ns comes too soon", at_ns));
       return;
     end
-    #(edge_ns - 1.55 * fabric_ns - $realtime);
+    #(edge_ns - 2.0 * fabric_ns - $realtime);
     @(posedge hclk);
     fabric_step_ns = edge_ns - $realtime - fabric_ns;
     @(posedge hclk);
@@ -4241,6 +4405,239 @@
     check_status("end of the TAP running run");
   endtask
 
+  // TAP reset from a data-register state that an idle TCK may leave at
+  // power-up, with bit 0 of the shift register at 1 and the instruction's
+  // setting at 0. The state is reached through the ports, with no Update-DR
+  // on the way, and TCK then stops until the TAP reset.
+  typedef enum int {AT_CAPTURE, AT_SHIFT, AT_EXIT1, AT_PAUSE, AT_EXIT2} dr_state_t;
+
+  function automatic string dr_state_name(dr_state_t where);
+    case (where)
+      AT_CAPTURE: return "Capture-DR";
+      AT_SHIFT: return "Shift-DR";
+      AT_EXIT1: return "Exit1-DR";
+      AT_PAUSE: return "Pause-DR";
+      default: return "Exit2-DR";
+    endcase
+  endfunction
+
+  task automatic tap_park(dr_state_t where, logic [3:0] code);
+    logic [31:0] data;
+    logic tdo;
+    logic tdo_en;
+    int length;
+    length = code == IR_BIST ? 12 : 1;
+    tap_reset();
+
+    // Capture-DR loads bit 0 only on the edge that leaves it, so the shift
+    // register is filled beforehand by an IDCODE scan, whose update sets nothing
+    if (where == AT_CAPTURE)
+      tap_data(32, 32'hffff_ffff, data);
+    tap_instruction(code);
+    tap_step(1'b1, 1'b0, tdo, tdo_en);
+    tap_step(1'b0, 1'b0, tdo, tdo_en);
+    if (where != AT_CAPTURE) begin
+      tap_step(1'b0, 1'b0, tdo, tdo_en);
+      for (int i = 0; i < length; i++)
+        tap_step(i == length - 1 && where != AT_SHIFT, 1'b1, tdo, tdo_en);
+      if (where == AT_PAUSE || where == AT_EXIT2)
+        tap_step(1'b0, 1'b0, tdo, tdo_en);
+      if (where == AT_EXIT2)
+        tap_step(1'b1, 1'b0, tdo, tdo_en);
+    end
+    tck_on = 1'b0;
+    @(negedge tck);
+    tap_tms = 1'b1;
+    tap_tdi = 1'b0;
+  endtask
+
+  // five rising edges with tap_tms high and the falling edge after them,
+  // TCK left running in Test-Logic-Reset
+  task automatic tap_five_edges();
+    tap_tms = 1'b1;
+    tck_on = 1'b1;
+    repeat (5) @(posedge tck);
+    @(negedge tck);
+  endtask
+
+  // The ports after the TAP reset: pt_rd_ready high in every cycle, disabled
+  // tiles never ready, and in every slice of 32 cycles a pass taken by each
+  // enabled tile and a request taken on L1 by each SM that has one.
+  task automatic watch_normal(int length, logic [7:0] enables, string what);
+    int ready_low;
+    longint ready_first;
+    int lane_high;
+    longint lane_first;
+    int quiet_slices;
+    string quiet_text;
+    longint passes_before [TILES];
+    longint requests_before [2];
+
+    ready_low = 0;
+    ready_first = -1;
+    lane_high = 0;
+    lane_first = -1;
+    quiet_slices = 0;
+    quiet_text = "";
+    for (int slice = 0; slice < length / 32; slice++) begin
+      for (int tile = 0; tile < TILES; tile++)
+        passes_before[tile] = passes_taken[tile];
+      for (int sm = 0; sm < 2; sm++)
+        requests_before[sm] = requests_taken[sm];
+      repeat (32) begin
+        @(negedge clk);
+        if (pt_rd_ready !== 2'b11) begin
+          if (ready_low == 0)
+            ready_first = core_edges + 1;
+          ready_low++;
+        end
+        if ((lane_ready & ~enables) !== '0) begin
+          if (lane_high == 0)
+            lane_first = core_edges + 1;
+          lane_high++;
+        end
+      end
+      for (int tile = 0; tile < TILES; tile++)
+        if (enables[tile] && passes_taken[tile] == passes_before[tile]) begin
+          if (quiet_slices == 0)
+            quiet_text = $sformatf("tile %0d took no pass in the 32 cycles to core edge %0d", tile, core_edges + 1);
+          quiet_slices++;
+        end
+      for (int sm = 0; sm < 2; sm++)
+        if (enables[4 * sm +: 4] != 0 && requests_taken[sm] == requests_before[sm]) begin
+          if (quiet_slices == 0)
+            quiet_text = $sformatf("SM %0d took no request on L1 in the 32 cycles to core edge %0d", sm, core_edges + 1);
+          quiet_slices++;
+        end
+    end
+    cycles(1);
+    if (ready_low != 0)
+      fail($sformatf("%0s: pt_rd_ready low in %0d cycles from core edge %0d", what, ready_low, ready_first));
+    if (lane_high != 0)
+      fail($sformatf("%0s: lane_ready of a disabled tile high in %0d cycles from core edge %0d", what, lane_high, lane_first));
+    if (quiet_slices != 0)
+      fail($sformatf("%0s: %0s, and %0d such stops in all", what, quiet_text, quiet_slices));
+  endtask
+
+  // Both core resets at their minimum or longer, released in either order,
+  // then TCK restarts for the TAP reset 100 core cycles later, or the TAP is
+  // reset while rst_n is still low. With scan_en high, a SCAN_CFG update would
+  // start a shift.
+  task automatic tap_power_trial(dr_state_t where, logic [3:0] code, logic [7:0] enables, bit core_first, bit tap_in_reset,
+                                 int watch);
+    string what;
+    logic [31:0] status;
+    int prior;
+
+    what = $sformatf("TAP reset from %0s with %0s, %0s, CTRL %02h", dr_state_name(where), code == IR_BIST ? "BIST" : "SCAN_CFG",
+                     tap_in_reset ? "during the core reset" : core_first ? "rst_n released first" : "hresetn released first",
+                     enables);
+    tap_park(where, code);
+    fork
+      core_reset(tap_in_reset ? 160 : core_first ? 16 : 40);
+      fabric_reset(core_first ? 12 : 8);
+      if (tap_in_reset) begin
+        cycles(4);
+        tap_five_edges();
+      end
+    join
+    fabric_cycles(1);
+    if (enables != 0) begin
+      ahb_write(REG_CTRL, {24'd0, enables});
+      wait_lane_ready(enables, 200);
+      keep_offering(enables, 4);
+    end
+    cycles(100);
+
+    prior = bist_windows;
+    scan_en = code == IR_SCAN_CFG;
+    fork
+      if (!tap_in_reset)
+        tap_five_edges();
+      watch_normal(watch, enables, what);
+    join
+    scan_en = 1'b0;
+    ahb_read(REG_BIST_STATUS, status);
+    if (status !== 32'h0)
+      fail($sformatf("%0s: BIST_STATUS reads %08h, expected 00000000", what, status));
+    if (bist_windows != prior || bist_open)
+      fail($sformatf("%0s: %0d BIST runs at the ports", what, bist_windows - prior + bist_open));
+    check_status(what);
+    clear_offers();
+    drain(3000);
+  endtask
+
+  task automatic test_tap_power_up();
+    start(8'h00);
+
+    // long enough for a whole run, so that done would show
+    tap_power_trial(AT_PAUSE, IR_BIST, 8'h00, 1'b1, 1'b0, 1536);
+    tap_power_trial(AT_PAUSE, IR_BIST, 8'hff, 1'b0, 1'b0, 320);
+    tap_power_trial(AT_EXIT1, IR_BIST, 8'h00, 1'b0, 1'b0, 320);
+    tap_power_trial(AT_EXIT1, IR_BIST, 8'h5a, 1'b1, 1'b0, 320);
+    tap_power_trial(AT_EXIT2, IR_BIST, 8'h00, 1'b1, 1'b0, 320);
+    tap_power_trial(AT_EXIT2, IR_BIST, 8'hff, 1'b0, 1'b0, 320);
+    tap_power_trial(AT_SHIFT, IR_BIST, 8'h00, 1'b0, 1'b0, 320);
+    tap_power_trial(AT_SHIFT, IR_BIST, 8'hff, 1'b1, 1'b0, 320);
+    tap_power_trial(AT_CAPTURE, IR_BIST, 8'h00, 1'b1, 1'b0, 320);
+    tap_power_trial(AT_CAPTURE, IR_BIST, 8'hff, 1'b0, 1'b0, 320);
+    tap_power_trial(AT_PAUSE, IR_SCAN_CFG, 8'hff, 1'b1, 1'b0, 320);
+    tap_power_trial(AT_PAUSE, IR_BIST, 8'h00, 1'b1, 1'b1, 320);
+
+    // An update left through Select-DR-Scan still acts, on the way to
+    // Capture-DR or to Capture-IR.
+    tap_reset();
+    set_ctrl(8'h00);
+    tap_update_onward();
+    bist_via_tap("BIST through the TAP after the TAP resets");
+    check_status("end of the TAP power-up run");
+  endtask
+
+  // SCAN_CFG set by a scan whose Update-DR goes on to an empty scan, then a
+  // BIST start whose Update-DR goes on through Select-IR-Scan to an
+  // instruction scan
+  task automatic tap_update_onward();
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [11:0] captured;
+    logic tdo;
+    logic tdo_en;
+    int prior;
+
+    tap_detour = 1'b1;
+    tap_scan_mode(1'b1);
+    tap_detour = 1'b0;
+    tap_data(1, 32'h0, data);
+    scan_mode_set = 1'b0;
+    if (data[0] !== 1'b1)
+      fail("TAP: scan_mode not set by a SCAN_CFG update left through Select-DR-Scan to Capture-DR");
+
+    prior = bist_windows;
+    tap_instruction(IR_BIST);
+    tap_step(1'b1, 1'b0, tdo, tdo_en);
+    tap_step(1'b0, 1'b0, tdo, tdo_en);
+    tap_step(1'b0, 1'b0, tdo, tdo_en);
+    for (int i = 0; i < 12; i++)
+      tap_step(i == 11, i == 0, tdo, tdo_en);
+    tap_step(1'b1, 1'b0, tdo, tdo_en);
+    tap_step(1'b1, 1'b0, tdo, tdo_en);
+    tap_step(1'b1, 1'b0, tdo, tdo_en);
+    tap_step(1'b0, 1'b0, tdo, tdo_en);
+    tap_step(1'b0, 1'b0, tdo, tdo_en);
+    for (int i = 0; i < 4; i++)
+      tap_step(i == 3, IR_BIST[i], tdo, tdo_en);
+    tap_step(1'b1, 1'b0, tdo, tdo_en);
+    tap_step(1'b0, 1'b0, tdo, tdo_en);
+    bist_poll_ahb(status);
+    expect_bist_pass(status, "BIST started by an update left through Select-IR-Scan");
+    cycles(4);
+    if (bist_windows != prior + 1)
+      fail($sformatf("BIST started by an update left through Select-IR-Scan: %0d runs seen, expected one", bist_windows - prior));
+    tap_bist(1'b0, captured);
+    if (captured[0] !== 1'b1)
+      fail("TAP: the BIST request of an update left through Select-IR-Scan was not kept");
+  endtask
+
   // STATUS clears cut by hresetn
   // The write data changes as the reset comes, as it may from a master that
   // is reset too. The core may take the clear or not, but it must never
@@ -4317,6 +4714,7 @@
     util_on = 1'b0;
     util_cycles = 0;
     snapshot_waits_worst = 0;
+    fair_on = 1'b0;
     bist_windows = 0;
     bist_length = 0;
     bist_open = 1'b0;
@@ -4363,6 +4761,7 @@
       ready_pattern[sm] = '1;
       ready_budget[sm] = 0;
       ready_edge[sm] = 0;
+      ready_every[sm] = 1;
       edges_recorded[sm] = 1'b0;
       slot_check[sm] = 1'b0;
       slot_tile[sm] = 0;
@@ -4448,6 +4847,8 @@
       "bist_ctrl_end": return 80000.0;
       "wtag_bits": return 100000.0;
       "status_cut": return 60000.0;
+      "tap_power_up": return 60000.0;
+      "fairness": return 20000.0;
       default: return 20000.0;
     endcase
   endfunction
@@ -4480,7 +4881,7 @@
     watchdog_ns = 0.0;
     foreach (tests[i]) begin
       if (tests[i] inside {"resets", "reset_sweep", "bist", "bist_fault", "refusal", "bist_ctrl_start", "bist_ctrl_end",
-                           "tap_running"})
+                           "tap_running", "tap_power_up"})
         bist_allowed = 1'b1;
       watchdog_ns += test_watchdog_ns(tests[i]);
     end
@@ -4510,6 +4911,8 @@
         "wtag_bits": test_wtag_bits();
         "tap_running": test_tap_running();
         "status_cut": test_status_cut();
+        "fairness": test_fairness();
+        "tap_power_up": test_tap_power_up();
         default: fail($sformatf("unknown test %0s", tests[i]));
       endcase
     end
@@ -4525,6 +4928,7 @@
     skid_rule = '0;
     tck_on = 1'b1;
     tap_detour = 1'b0;
+    fair_on = 1'b0;
     for (int sm = 0; sm < 2; sm++) begin
       ready_mode[sm] = READY_ALWAYS;
       slot_check[sm] = 1'b0;
@@ -4556,6 +4960,8 @@
                    snapshot_waits_worst, $realtime / 1000.0));
     note($sformatf("a table full with its tile waiting: sure in %0d cycles, possible in %0d more",
                    full_sure_cycles, full_doubt_cycles));
+    note($sformatf("shortest cycles: clk %0.3f ns, hclk %0.3f ns, tck %0.3f ns; %0d shorter than rated",
+                   clk_shortest_ns, hclk_shortest_ns, tck_shortest_ns, short_cycles));
     if (bench_log::errors != 0)
       $display("BENCH FAIL: %0d checks failed in run %0s", bench_log::errors, test_name);
     else
