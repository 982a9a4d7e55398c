diff --git a/rtl/drb_ahb_regs.sv b/rtl/drb_ahb_regs.sv
index c32c422..50e0a01 100644
--- a/rtl/drb_ahb_regs.sv
+++ b/rtl/drb_ahb_regs.sv
@@ -36,6 +36,7 @@ module drb_ahb_regs (
   // Events
   input  logic [3:0]  ev_issue_error,
   input  logic [3:0]  ev_late,
+  input  logic [63:0] ev_late_tag,
   input  logic [3:0]  ev_lost,
   input  logic [3:0]  ev_orphan,
   input  logic [3:0]  ev_discard
@@ -52,6 +53,7 @@ module drb_ahb_regs (
   localparam logic [3:0] IDX_STATUS = 4'd3;
   localparam logic [3:0] IDX_ISSUE_ERRORS = 4'd4;
   localparam logic [3:0] IDX_DISCARD = 4'd8;
+  localparam logic [3:0] IDX_LATE_TAG = 4'd9;
 
   // Cycles between holding accepts and reading the idle status, and after the write
   localparam logic [4:0] CHECK_WAIT = 5'd16;
@@ -136,6 +138,7 @@ module drb_ahb_regs (
   logic         cmd_counter;
   logic [31:0]  read_value;
   logic [4:0][3:0] clear;
+  logic [3:0]       late_tag_clear;
 
   // Configuration registers
   logic [3:0][11:0] latency_q;
@@ -154,6 +157,10 @@ module drb_ahb_regs (
   // Event counters, indexed by counter then subchannel
   logic [4:0][3:0][15:0] count_q;
 
+  // First late release of each subchannel
+  logic [3:0]       late_valid_q;
+  logic [3:0][15:0] late_tag_q;
+
   // Take an address phase when idle, and answer an ID read at once
   assign addr_phase = ahb_hsel & ahb_htrans[1] & ahb_hready & (fab_state_q == F_IDLE);
   assign id_read = (ahb_haddr == 12'h000) & ~ahb_hwrite & (ahb_hsize == 3'b010);
@@ -162,7 +169,7 @@ module drb_ahb_regs (
   assign is_id = pend_addr_q == 10'h000;
   assign is_block_status = pend_addr_q == 10'h001;
   assign pend_index = pend_addr_q[3:0];
-  assign is_sub = (pend_addr_q[9:6] == 4'h1) & (pend_index <= IDX_DISCARD);
+  assign is_sub = (pend_addr_q[9:6] == 4'h1) & (pend_index <= IDX_LATE_TAG);
   assign readable = is_id | is_block_status | is_sub;
   assign writable = is_sub & (pend_index != IDX_MAXLAT) & (pend_index != IDX_STATUS);
   assign access_error = ~pend_word_q | ~readable | (pend_write_q & ~writable);
@@ -370,6 +377,10 @@ module drb_ahb_regs (
           read_value[17] = queue_empty_q[cmd_sub];
           read_value[18] = sub_idle_q[cmd_sub];
         end
+        IDX_LATE_TAG: begin
+          read_value[15:0] = late_tag_q[cmd_sub];
+          read_value[31] = late_valid_q[cmd_sub];
+        end
         default: begin
           for (int k = 0; k < 5; k++) begin
             if (cmd_index == IDX_ISSUE_ERRORS + 4'(k)) begin
@@ -458,6 +469,14 @@ module drb_ahb_regs (
     end
   end
 
+  // Clear the late tag on any write to it
+  always_comb begin
+    late_tag_clear = '0;
+    if (core_state_q == C_DECODE && cmd_write_q && !cmd_block && cmd_index == IDX_LATE_TAG) begin
+      late_tag_clear[cmd_sub] = 1'b1;
+    end
+  end
+
   // Register status from the columns and the west edge
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -498,6 +517,22 @@ module drb_ahb_regs (
     end
   end
 
+  // Keep the tag of the first late release. It is taken at the edge at which the release leaves
+  // the port, one edge ahead of LATE_COUNT, and a release at the clearing edge is kept.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      late_valid_q <= '0;
+      late_tag_q <= '0;
+    end else begin
+      for (int s = 0; s < 4; s++) begin
+        if (late_tag_clear[s] || !late_valid_q[s]) begin
+          late_valid_q[s] <= ev_late[s];
+          late_tag_q[s] <= ev_late[s] ? ev_late_tag[16*s +: 16] : 16'd0;
+        end
+      end
+    end
+  end
+
   assign cfg_latency = latency_q;
   assign cfg_train = train_q;
   assign acc_hold = hold_q;
diff --git a/rtl/drb_top.sv b/rtl/drb_top.sv
index 5bbcc08..4e8bb77 100644
--- a/rtl/drb_top.sv
+++ b/rtl/drb_top.sv
@@ -139,6 +139,7 @@ module drb_top (
   logic [63:0]           maxlat_east_q;
   logic [3:0]            issue_error_east_q;
   logic [3:0]            late_release_east_q;
+  logic [3:0][15:0]      late_tag_east_q;
   logic [3:0]            lost_east_q;
   logic [3:0]            discard_east_q;
   logic [3:0]            orphan_east_q;
@@ -258,6 +259,7 @@ module drb_top (
       maxlat_east_q <= '0;
       issue_error_east_q <= '0;
       late_release_east_q <= '0;
+      late_tag_east_q <= '0;
       lost_east_q <= '0;
       discard_east_q <= '0;
       orphan_east_q <= '0;
@@ -271,6 +273,7 @@ module drb_top (
       maxlat_east_q <= maxlat;
       issue_error_east_q <= issue_error;
       late_release_east_q <= late_release;
+      late_tag_east_q <= release_tag;
       lost_east_q <= lost;
       discard_east_q <= discard;
       orphan_east_q <= orphan;
@@ -345,6 +348,7 @@ module drb_top (
     .queue_empty    (queue_empty_east_q),
     .ev_issue_error (issue_error_east_q),
     .ev_late        (late_release_east_q),
+    .ev_late_tag    (late_tag_east_q),
     .ev_lost        (lost_east_q),
     .ev_orphan      (orphan_east_q),
     .ev_discard     (discard_east_q)
