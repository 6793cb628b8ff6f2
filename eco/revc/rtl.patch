--- a/rtl/top/cuphea_lsc.sv
+++ b/rtl/top/cuphea_lsc.sv
@@ -175,8 +175,12 @@
   // tiles, tables and ports, so that no wire between registers runs the
   // length of the column. Their events reach the status bits and counters
   // one cycle later.
+  // the enables are held at the control block while bist runs, because the
+  // hold reaches tile pair k through k + 1 strip stages and the enable
+  // through one, and an enable just after a start would open the far
+  // tiles' lanes for up to three cycles of the run
   always_ff @(posedge clk) begin
-    enable_stage       <= tile_enable;
+    enable_stage       <= tile_enable & ~{8{bist_active}};
     error_stage        <= pass_error;
     fail_stage         <= table_fail;
     taken_stage        <= l1_taken;
@@ -192,6 +196,12 @@
     end
   end
 
+  // no request may wait through a bist run, because the ports grant again
+  // three cycles after bist_active falls while tables 6 and 7 stay in bist
+  // for one cycle more
+  no_request_in_bist: assert property (@(posedge clk) disable iff (scan_mode)
+    (stage_active != 4'd0) |-> (tile_req_valid == 8'd0));
+
   // lane_valid is gated as well as lane_ready, so that a tile never takes a
   // pass that the port did not show
   assign lane_ready      = tile_lane_ready & ~{8{scan_shift}};
--- a/rtl/top/lsc_ahb_regs.sv
+++ b/rtl/top/lsc_ahb_regs.sv
@@ -29,7 +29,7 @@
   input  logic        cfg_ack
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C534302;
+  localparam logic [31:0] ID_VALUE = 32'h4C534303;
 
   localparam logic [2:0] WORD_ID          = 3'd0;
   localparam logic [2:0] WORD_CTRL        = 3'd1;
--- a/rtl/top/lsc_bist_ctrl.sv
+++ b/rtl/top/lsc_bist_ctrl.sv
@@ -70,12 +70,15 @@
   // a pass taken just as the tiles are disabled shows in block_idle_q about
   // six cycles later, so a start is held until the tiles have been off for
   // QUIET_CYCLES and is only then accepted or refused
+  // disabled also needs every enable low in this cycle, since the count
+  // clears only in the cycle after a tile is enabled, and a start in that
+  // cycle must be refused rather than accepted and refused at once
   logic [3:0] disabled_cycles;
   logic       disabled;
   logic       enabled;
 
   assign enabled  = (tile_enable != 8'd0);
-  assign disabled = (disabled_cycles == 4'(QUIET_CYCLES));
+  assign disabled = (disabled_cycles == 4'(QUIET_CYCLES)) & ~enabled;
 
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
--- a/rtl/top/lsc_sm_port.sv
+++ b/rtl/top/lsc_sm_port.sv
@@ -236,6 +236,10 @@
 
   assign tile_req_ready = grant;
 
+  // no grant and no read while the bist select is high
+  no_grant_in_bist: assert property (@(posedge clk) disable iff (!rst_n || scan_shift)
+    bist_active |=> (grant == 4'd0) && !read_ready);
+
   // l1 output queue
   assign incoming.tag    = tile_req_tag[41*owner +: 41];
   assign incoming.sector = tile_req_sector[4*owner +: 4];
--- a/rtl/top/lsc_tap.sv
+++ b/rtl/top/lsc_tap.sv
@@ -14,7 +14,7 @@
   output logic        request
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h2C5A0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h3C5A0001;
   localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
 
   localparam logic [3:0] IDCODE   = 4'b0001;
