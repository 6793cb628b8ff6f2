diff -ru revc/rtl/top/lsc_ahb_regs.sv revd/rtl/top/lsc_ahb_regs.sv
--- a/rtl/top/lsc_ahb_regs.sv
+++ b/rtl/top/lsc_ahb_regs.sv
@@ -29,7 +29,7 @@
   input  logic        cfg_ack
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C534303;
+  localparam logic [31:0] ID_VALUE = 32'h4C534304;
 
   localparam logic [2:0] WORD_ID          = 3'd0;
   localparam logic [2:0] WORD_CTRL        = 3'd1;
diff -ru revc/rtl/top/lsc_sm_port.sv revd/rtl/top/lsc_sm_port.sv
--- a/rtl/top/lsc_sm_port.sv
+++ b/rtl/top/lsc_sm_port.sv
@@ -224,13 +224,17 @@
   assign room_d  = take | ~(spare_valid | (head_valid & any_transfer));
   assign grant_d = room_d ? ((4'd1 << owner_d) & eligible) : 4'd0;
 
+  // The pointer moves only on edges that may grant, so that a full queue
+  // does not step it past tiles that are waiting.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       grant <= 4'd0;
       owner <= 2'd0;
     end else begin
       grant <= grant_d;
-      owner <= owner_d;
+      if (room_d) begin
+        owner <= owner_d;
+      end
     end
   end
 
diff -ru revc/rtl/top/lsc_tap.sv revd/rtl/top/lsc_tap.sv
--- a/rtl/top/lsc_tap.sv
+++ b/rtl/top/lsc_tap.sv
@@ -14,7 +14,7 @@
   output logic        request
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h3C5A0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h4C5A0001;
   localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
 
   localparam logic [3:0] IDCODE   = 4'b0001;
@@ -122,17 +122,39 @@
     end
   end
 
-  // test settings, cleared only by Test-Logic-Reset
-  always_ff @(negedge tck) begin
-    if (state == TEST_LOGIC_RESET) begin
-      scan_mode <= 1'b0;
-      request   <= 1'b0;
-    end else if (state == UPDATE_DR) begin
-      if (instruction == SCAN_CFG) begin
-        scan_mode <= data_shift[0];
+  // Test settings, cleared only by Test-Logic-Reset. An Update-DR takes
+  // effect on the next rising edge with tms low, which leaves Update-DR for
+  // Run-Test/Idle or ends a Select state in a Capture state. Five rising
+  // edges with tms high pass Update-DR from any data-register state and
+  // have no such edge, so a reset from an unknown state sets neither
+  // setting; the edge that enters Test-Logic-Reset clears both.
+  logic       update_pending;
+  logic [3:0] update_instruction;
+  logic       update_bit;
+  logic       update_now;
+  logic       update_taken;
+
+  assign update_now   = (state == UPDATE_DR);
+  assign update_taken = ~tms & (update_now | update_pending);
+
+  always_ff @(posedge tck) begin
+    if (next_state == TEST_LOGIC_RESET) begin
+      update_pending <= 1'b0;
+      scan_mode      <= 1'b0;
+      request        <= 1'b0;
+    end else begin
+      update_pending <= tms & (update_now | update_pending);
+      if (update_now) begin
+        update_instruction <= instruction;
+        update_bit         <= data_shift[0];
       end
-      if (instruction == BIST) begin
-        request <= data_shift[0];
+      if (update_taken) begin
+        if ((update_now ? instruction : update_instruction) == SCAN_CFG) begin
+          scan_mode <= update_now ? data_shift[0] : update_bit;
+        end
+        if ((update_now ? instruction : update_instruction) == BIST) begin
+          request <= update_now ? data_shift[0] : update_bit;
+        end
       end
     end
   end
