--- a/rtl/top/cuphea_lsc.sv
+++ b/rtl/top/cuphea_lsc.sv
@@ -111,6 +111,8 @@
   logic [1:0]        taken_stage;
   logic [1:0]        free_read_stage;
   logic [1:0]        foreign_read_stage;
+  logic [1:0]        table_full;
+  logic [1:0]        table_full_stage;
   logic [1:0]        port_idle;
   logic              block_idle;
 
@@ -180,6 +182,7 @@
     taken_stage        <= l1_taken;
     free_read_stage    <= pt_free_read;
     foreign_read_stage <= pt_foreign_read;
+    table_full_stage   <= table_full;
   end
 
   // pass enables
@@ -590,6 +593,7 @@
     .l1_taken          (l1_taken[0]),
     .pt_free_read      (pt_free_read[0]),
     .pt_foreign_read   (pt_foreign_read[0]),
+    .table_full        (table_full[0]),
     .idle              (port_idle[0])
   );
 
@@ -626,6 +630,7 @@
     .l1_taken          (l1_taken[1]),
     .pt_free_read      (pt_free_read[1]),
     .pt_foreign_read   (pt_foreign_read[1]),
+    .table_full        (table_full[1]),
     .idle              (port_idle[1])
   );
 
@@ -657,6 +662,7 @@
     .pass_error      (error_stage),
     .pt_free_read    (free_read_stage),
     .pt_foreign_read (foreign_read_stage),
+    .table_full      (table_full_stage),
     .l1_taken        (taken_stage),
     .block_idle      (block_idle),
     .table_fail      (fail_stage),
--- a/rtl/top/lsc_ahb_regs.sv
+++ b/rtl/top/lsc_ahb_regs.sv
@@ -20,7 +20,7 @@
   output logic        cmd_req,
   output logic        cmd_write,
   output logic [1:0]  cmd_reg,
-  output logic [6:0]  cmd_mask,
+  output logic [7:0]  cmd_mask,
   input  logic        cmd_ack,
   input  logic [31:0] snapshot,
 
@@ -29,7 +29,7 @@
   input  logic        cfg_ack
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C534301;
+  localparam logic [31:0] ID_VALUE = 32'h4C534302;
 
   localparam logic [2:0] WORD_ID          = 3'd0;
   localparam logic [2:0] WORD_CTRL        = 3'd1;
@@ -168,7 +168,7 @@
     if (cmd_launch) begin
       cmd_write <= access_write;
       cmd_reg   <= access_reg;
-      cmd_mask  <= ahb_hwdata[6:0];
+      cmd_mask  <= ahb_hwdata[7:0];
     end
   end
 
--- a/rtl/top/lsc_control.sv
+++ b/rtl/top/lsc_control.sv
@@ -24,6 +24,7 @@
   input  logic [23:0] pass_error,
   input  logic [1:0]  pt_free_read,
   input  logic [1:0]  pt_foreign_read,
+  input  logic [1:0]  table_full,
   input  logic [1:0]  l1_taken,
   input  logic        block_idle,
   input  logic [7:0]  table_fail,
@@ -42,7 +43,7 @@
   logic        cmd_req;
   logic        cmd_write;
   logic [1:0]  cmd_reg;
-  logic [6:0]  cmd_mask;
+  logic [7:0]  cmd_mask;
   logic        cmd_ack;
   logic [31:0] snapshot;
   logic        cfg_req;
@@ -99,6 +100,7 @@
     .pass_error      (pass_error),
     .pt_free_read    (pt_free_read),
     .pt_foreign_read (pt_foreign_read),
+    .table_full      (table_full),
     .l1_taken        (l1_taken),
     .bist_refused    (bist_refused),
     .bist_ignored    (bist_ignored),
--- a/rtl/top/lsc_core_regs.sv
+++ b/rtl/top/lsc_core_regs.sv
@@ -5,7 +5,7 @@
   input  logic        cmd_req,
   input  logic        cmd_write,
   input  logic [1:0]  cmd_reg,
-  input  logic [6:0]  cmd_mask,
+  input  logic [7:0]  cmd_mask,
   output logic        cmd_ack,
   output logic [31:0] snapshot,
 
@@ -17,6 +17,7 @@
   input  logic [23:0] pass_error,
   input  logic [1:0]  pt_free_read,
   input  logic [1:0]  pt_foreign_read,
+  input  logic [1:0]  table_full,
   input  logic [1:0]  l1_taken,
 
   input  logic        bist_refused,
@@ -66,6 +67,7 @@
   logic [23:0] pass_error_q;
   logic [1:0]  free_read_q;
   logic [1:0]  foreign_read_q;
+  logic [1:0]  table_full_q;
   logic [1:0]  taken_q;
 
   always_ff @(posedge clk) begin
@@ -73,11 +75,13 @@
       pass_error_q   <= 24'd0;
       free_read_q    <= 2'd0;
       foreign_read_q <= 2'd0;
+      table_full_q   <= 2'd0;
       taken_q        <= 2'd0;
     end else begin
       pass_error_q   <= pass_error;
       free_read_q    <= pt_free_read;
       foreign_read_q <= pt_foreign_read;
+      table_full_q   <= table_full;
       taken_q        <= l1_taken;
     end
   end
@@ -92,18 +96,18 @@
   end
 
   // commands, registered like the events so a clear meets the events of its own cycle
-  logic [6:0] status_clear;
+  logic [7:0] status_clear;
   logic       count0_clear;
   logic       count1_clear;
 
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
-      status_clear <= 7'd0;
+      status_clear <= 8'd0;
       count0_clear <= 1'b0;
       count1_clear <= 1'b0;
       bist_start   <= 1'b0;
     end else begin
-      status_clear <= (cmd_rise && cmd_write && cmd_reg == CORE_STATUS) ? cmd_mask : 7'd0;
+      status_clear <= (cmd_rise && cmd_write && cmd_reg == CORE_STATUS) ? cmd_mask : 8'd0;
       count0_clear <= cmd_rise & cmd_write & (cmd_reg == CORE_COUNT0);
       count1_clear <= cmd_rise & cmd_write & (cmd_reg == CORE_COUNT1);
       bist_start   <= cmd_rise & cmd_write & (cmd_reg == CORE_BIST);
@@ -111,14 +115,14 @@
   end
 
   // sticky status
-  logic [6:0] status;
-  logic [6:0] status_set;
+  logic [7:0] status;
+  logic [7:0] status_set;
 
-  assign status_set = {bist_ignored, bist_refused, |foreign_read_q, |free_read_q, pass_error_any};
+  assign status_set = {|table_full_q, bist_ignored, bist_refused, |foreign_read_q, |free_read_q, pass_error_any};
 
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
-      status <= 7'd0;
+      status <= 8'd0;
     end else begin
       status <= (status & ~status_clear) | status_set;
     end
@@ -150,7 +154,7 @@
 
   always_comb begin
     case (cmd_reg)
-      CORE_STATUS: snapshot_next = {25'd0, status};
+      CORE_STATUS: snapshot_next = {24'd0, status};
       CORE_BIST:   snapshot_next = {16'd0, bist_result, 5'd0, bist_fail, bist_done, bist_running};
       CORE_COUNT0: snapshot_next = count0;
       default:     snapshot_next = count1;
--- a/rtl/top/lsc_sm_port.sv
+++ b/rtl/top/lsc_sm_port.sv
@@ -41,6 +41,7 @@
   output logic           l1_taken,
   output logic           pt_free_read,
   output logic           pt_foreign_read,
+  output logic           table_full,
   output logic           idle
 );
 
@@ -353,11 +354,13 @@
       l1_taken        <= 1'b0;
       pt_free_read    <= 1'b0;
       pt_foreign_read <= 1'b0;
+      table_full      <= 1'b0;
       idle            <= 1'b0;
     end else begin
       l1_taken        <= take;
       pt_free_read    <= rd1_valid & rd1_own & rd1_free;
       pt_foreign_read <= rd1_valid & ~rd1_own;
+      table_full      <= |(tile_req_valid & ~next_valid);
       idle            <= ~head_valid & ~rd1_valid & ~rd2_valid & ~rd3_valid & ~out_valid
                        & ~(|tile_busy) & (&all_free);
     end
--- a/rtl/top/lsc_tap.sv
+++ b/rtl/top/lsc_tap.sv
@@ -14,7 +14,7 @@
   output logic        request
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h1C5A0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2C5A0001;
   localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
 
   localparam logic [3:0] IDCODE   = 4'b0001;
