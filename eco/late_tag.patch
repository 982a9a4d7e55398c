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
diff --git a/tb/drb_ref_model.sv b/tb/drb_ref_model.sv
index 32b5e22..8907827 100644
--- a/tb/drb_ref_model.sv
+++ b/tb/drb_ref_model.sv
@@ -291,6 +291,13 @@ package drb_ref_model_pkg;
     bit overrun_possible[SUBCHANNELS];
     int counter_base[SUBCHANNELS][5];
 
+    // LATE_TAG: the late releases as the register takes them, one edge ahead of the port, and the window of the
+    // edge W of the last clear, at or after which a release is kept
+    longint late_take_edge[SUBCHANNELS][$];
+    logic [15:0] late_take_tag[SUBCHANNELS][$];
+    longint late_clear_low[SUBCHANNELS];
+    longint late_clear_high[SUBCHANNELS];
+
     longint core_window_end;
     longint core_release_cycle;
     int error_count;
@@ -333,6 +340,10 @@ package drb_ref_model_pkg;
         overrun_possible[s] = 0;
         for (int c = 0; c < 5; c++)
           counter_base[s][c] = 0;
+        late_take_edge[s].delete();
+        late_take_tag[s].delete();
+        late_clear_low[s] = -NEVER;
+        late_clear_high[s] = -NEVER;
       end
     endfunction
 
@@ -674,10 +685,93 @@ package drb_ref_model_pkg;
                           s, cycle, a.number, a.slot, data[639:576]));
       end
       a.released_valid = valid;
-      if (valid)
+      if (valid) begin
         valid_seen[s]++;
-      else
+      end else begin
         late_seen[s]++;
+        late_taken(s, cycle - 1, a.tag[15:0]);
+      end
+    endfunction
+
+    // A late release reaches LATE_TAG. Every one is kept until a clear passes it, because the bench reports a clear
+    // only once its transfer has ended.
+    function void late_taken(int s, longint taken_edge, logic [15:0] tag);
+      late_take_edge[s].push_back(taken_edge);
+      late_take_tag[s].push_back(tag);
+    endfunction
+
+    // LATE_TAG after edge E for a clear at edge W: the first release taken from W to E
+    function logic [31:0] late_tag_at(int s, longint read_edge, longint clear_edge);
+      for (int i = 0; i < late_take_edge[s].size(); i++)
+        if (late_take_edge[s][i] >= clear_edge && late_take_edge[s][i] <= read_edge)
+          return {1'b1, 15'd0, late_take_tag[s][i]};
+      return 32'd0;
+    endfunction
+
+    // Values that a read may return when it samples LATE_TAG after one of the edges low to high. Only the edges
+    // at which a release is taken, and the ends of the two windows, can change the value.
+    function void late_tag_values(int s, longint low, longint high, ref logic [31:0] values[$]);
+      longint edges[$];
+      longint clears[$];
+      values.delete();
+      edges.push_back(low);
+      edges.push_back(high);
+      clears.push_back(late_clear_low[s]);
+      clears.push_back(late_clear_high[s]);
+      for (int i = 0; i < late_take_edge[s].size(); i++) begin
+        if (late_take_edge[s][i] > low && late_take_edge[s][i] < high)
+          edges.push_back(late_take_edge[s][i]);
+        if (late_take_edge[s][i] + 1 > late_clear_low[s] && late_take_edge[s][i] + 1 < late_clear_high[s])
+          clears.push_back(late_take_edge[s][i] + 1);
+      end
+      foreach (edges[i])
+        foreach (clears[j]) begin
+          logic [31:0] value;
+          bit known;
+          value = late_tag_at(s, edges[i], clears[j]);
+          known = 0;
+          foreach (values[k])
+            if (values[k] == value)
+              known = 1;
+          if (!known)
+            values.push_back(value);
+        end
+    endfunction
+
+    function bit late_tag_holds(int s, longint low, longint high, logic [31:0] observed);
+      logic [31:0] values[$];
+      late_tag_values(s, low, high, values);
+      foreach (values[i])
+        if (values[i] === observed)
+          return 1;
+      return 0;
+    endfunction
+
+    function string late_tag_image(int s, longint low, longint high);
+      logic [31:0] values[$];
+      string text;
+      late_tag_values(s, low, high, values);
+      text = "";
+      foreach (values[i])
+        text = {text, (i == 0) ? "" : " or ", $sformatf("%08h", values[i])};
+      return text;
+    endfunction
+
+    // A write to LATE_TAG whose clearing edge lies from low to high; releases taken before low are gone
+    function void late_tag_cleared(int s, longint low, longint high);
+      late_clear_low[s] = low;
+      late_clear_high[s] = high;
+      while (late_take_edge[s].size() > 0 && late_take_edge[s][0] < low) begin
+        void'(late_take_edge[s].pop_front());
+        void'(late_take_tag[s].pop_front());
+      end
+    endfunction
+
+    // Set a counter's base so that the model shows a value that the bench has observed, where only a clear at an
+    // edge that the bench does not know decides between values
+    function void counter_observed(int s, int index, int observed);
+      counter_base[s][index] = 0;
+      counter_base[s][index] = counter_events(s, index).low - observed;
     endfunction
 
     // Credit check, every cycle: count = 256 - accepts up to n-4 + slots freed up to n-F
diff --git a/tb/drb_tb.sv b/tb/drb_tb.sv
index 81f63ba..00b8df3 100644
--- a/tb/drb_tb.sv
+++ b/tb/drb_tb.sv
@@ -25,6 +25,8 @@ module drb_tb;
   localparam int MAXLAT_OFFSET = 'h08;
   localparam int STATUS_OFFSET = 'h0c;
   localparam int COUNTER_OFFSET = 'h10;
+  localparam int LATE_COUNT_OFFSET = 'h14;
+  localparam int LATE_TAG_OFFSET = 'h24;
 
   // Clocks, resets and scan
   logic core_clk = 0;
@@ -670,6 +672,31 @@ module drb_tb;
       line = {line, $sformatf(" %s %0d", names[i], value[15:0])};
     end
     note($sformatf("subchannel %0d counters:%s", s, line));
+    check_late_tag(s, what);
+  endtask
+
+  // Compare LATE_TAG with the model, which allows every value that the read's edge and the last clear's can give
+  task automatic read_late_tag(int s, string what, output logic [31:0] value);
+    longint start;
+    start = cycle;
+    read_register(register_address(s, LATE_TAG_OFFSET), value);
+    if (!model.late_tag_holds(s, start, cycle, value))
+      fail($sformatf("%s: subchannel %0d LATE_TAG %08h, expected %s", what, s, value,
+                     model.late_tag_image(s, start, cycle)));
+  endtask
+
+  task automatic check_late_tag(int s, string what);
+    logic [31:0] value;
+    read_late_tag(s, what, value);
+    note($sformatf("subchannel %0d LATE_TAG %08h", s, value));
+  endtask
+
+  // Clear LATE_TAG by a write of any value; the clear takes effect at an edge inside the transfer
+  task automatic clear_late_tag(int s);
+    longint start;
+    start = cycle;
+    expect_write(register_address(s, LATE_TAG_OFFSET), 32'(random.next()), 0, "LATE_TAG clear");
+    model.late_tag_cleared(s, start, cycle);
   endtask
 
   // Clear every counter by writing it, then check that it reads zero
@@ -681,6 +708,8 @@ module drb_tb;
       model.counter_cleared(s, i, int'(value[15:0]));
       expect_read(register_address(s, COUNTER_OFFSET + 4 * i), 0, 32'hffff_ffff, "counter after clear");
     end
+    clear_late_tag(s);
+    expect_read(register_address(s, LATE_TAG_OFFSET), 0, 32'hffff_ffff, "LATE_TAG after clear");
   endtask
 
   // Status of a settled subchannel: all slots free, queue empty, idle
@@ -1017,6 +1046,7 @@ module drb_tb;
     int valid_before [4];
     int late_before [4];
     int burst_first [4];
+    int first_late [4];
     note("TRAIN with L at its reset value");
     for (int s = 0; s < 4; s++) begin
       program_train(s, 1);
@@ -1050,16 +1080,21 @@ module drb_tb;
       program_latency(s, LATENCY_MIN);
       program_train(s, 1);
       expect_read(register_address(s, MAXLAT_OFFSET), 0, 32'hffff_ffff, "MAXLAT cleared by TRAIN again");
+      expect_read(register_address(s, LATE_TAG_OFFSET), 0, 32'hffff_ffff, "LATE_TAG before the first late release");
+      first_late[s] = model.accepts[s].size();
       traffic(s, 24, 100, 1, 1, 40, 80);
     end
     wait_quiet(4000, "training at L 24");
     for (int s = 0; s < 4; s++) begin
+      expect_read(register_address(s, LATE_TAG_OFFSET), {1'b1, 15'd0, 16'(model.accepts[s][first_late[s]].tag)},
+                  32'hffff_ffff, "LATE_TAG after 24 late releases");
       read_maxlat(s, maxlat[s]);
       if (model.valid_seen[s] != valid_before[s])
         fail($sformatf("subchannel %0d: %0d valid releases with L 24, expected none", s, model.valid_seen[s] - valid_before[s]));
       if (model.late_seen[s] != late_before[s] + 24)
         fail($sformatf("subchannel %0d: %0d late releases with L 24, expected 24", s, model.late_seen[s] - late_before[s]));
       check_counters(s, "training");
+      clear_late_tag(s);
       program_train(s, 0);
       program_latency(s, maxlat[s] + MARGIN_K + BACKLOG_BOUND);
       note($sformatf("subchannel %0d: L = MAXLAT %0d + K %0d + B %0d", s, maxlat[s], MARGIN_K, BACKLOG_BOUND));
@@ -1078,6 +1113,7 @@ module drb_tb;
       if (late_count != 0)
         fail($sformatf("subchannel %0d: %0d late releases with L = MAXLAT + K + B", s, late_count));
       check_counters(s, "training");
+      expect_read(register_address(s, LATE_TAG_OFFSET), 0, 32'hffff_ffff, "LATE_TAG cleared before on-time traffic");
     end
   endtask
 
@@ -1231,9 +1267,19 @@ module drb_tb;
 
     // Illegal and unmapped accesses
     note("unmapped and illegal AHB accesses");
+    expect_error_read(12'h008, "unmapped address");
     expect_error_read(12'h0fc, "unmapped address");
-    expect_error_read(register_address(0, 'h24), "address past the last counter");
-    expect_error_read(register_address(3, 'h3c), "address past the last counter");
+    expect_error_read(12'h200, "unmapped address");
+    expect_error_read(12'hffc, "unmapped address");
+
+    // LATE_TAG at 0x124 answers OKAY, and every offset past it in a subchannel's block stays unmapped
+    for (int s = 0; s < 4; s++) begin
+      read_late_tag(s, "LATE_TAG among the unmapped offsets", value);
+      for (int offset = LATE_TAG_OFFSET + 4; offset < 'h40; offset += 4) begin
+        expect_error_read(register_address(s, offset), "address past LATE_TAG");
+        expect_write(register_address(s, offset), 32'(random.next()), 1, "write past LATE_TAG");
+      end
+    end
     expect_error_read(12'h102, "unaligned address");
     ahb_transfer(0, ID_ADDRESS, '0, 3'b001, 0, unused, error_response, aborted, waits);
     if (!error_response)
@@ -1322,6 +1368,10 @@ module drb_tb;
     logic [31:0] value;
     bit error_response;
     int orphans_before [4];
+    int unissued;
+    logic [31:0] value_before [4];
+    longint target;
+    drb_accept taken [4];
 
     // Hold the scan clock low in test mode, which stops every clock root, so that no DFI word is captured
     for (int s = 0; s < 4; s++) begin
@@ -1351,6 +1401,9 @@ module drb_tb;
       check_idle_status(s, 0);
     end
 
+    // Set LATE_TAG of every subchannel before the reset
+    late_tag_same_edge();
+
     for (int s = 0; s < 4; s++) begin
       program_latency(s, 200);
       traffic(s, (s >= 2) ? 20 * s - 20 : 80, 100, 1, 8, 60, 100);
@@ -1365,10 +1418,23 @@ module drb_tb;
     read_clock_stopped[2] = 1;
     note($sformatf("core reset with %0d/%0d/%0d/%0d reads outstanding, read clock 2 stopped", model.outstanding(0),
                    model.outstanding(1), model.outstanding(2), model.outstanding(3)));
+
+    // Accept six more reads on subchannel 0 and leave them unissued, so that they are due late inside the drain
+    // window
+    scheduler[0].auto_issue = 0;
+    traffic(0, 6, 100, 1, 8, 60, 100);
     fork
       begin
         cycles(18);
+        unissued = 0;
+        for (int i = 0; i < model.accepts[0].size(); i++)
+          if (model.accepts[0][i].reads.size() == 0 && !model.accepts[0][i].released)
+            unissued++;
+        note($sformatf("subchannel 0: %0d unissued reads due late in the drain window", unissued));
+        if (unissued == 0)
+          fail("subchannel 0: no unissued read due in the drain window");
         core_reset(80);
+        scheduler[0].auto_issue = 1;
       end
       begin
         // Start a LATENCY write that is still being checked when the core reset is asserted
@@ -1387,11 +1453,19 @@ module drb_tb;
     expect_read(register_address(2, LATENCY_OFFSET), LATENCY_RESET, 32'hffff_ffff, "LATENCY after core reset");
     expect_read(register_address(2, CTRL_OFFSET), 0, 32'hffff_ffff, "CTRL after core reset");
     expect_read(register_address(0, STATUS_OFFSET), 32'h0006_0100, 32'hffff_ffff, "STATUS after core reset");
+    for (int s = 0; s < 4; s++)
+      expect_read(register_address(s, LATE_TAG_OFFSET), 0, 32'hffff_ffff, "LATE_TAG in the drain window");
     for (int s = 0; s < 4; s++)
       if (s < 2 && phy[s].busy())
         fail($sformatf("subchannel %0d: old reads still outstanding 200 cycles into the drain window", s));
     if (!phy[3].busy())
       fail("subchannel 3: the read for the late drain window has already come back");
+    while (cycle < model.drain_end() - 150)
+      cycles(1);
+    if (phy[3].busy())
+      fail("subchannel 3: the read for the late drain window has not come back 150 cycles before its end");
+    for (int s = 0; s < 4; s++)
+      expect_read(register_address(s, LATE_TAG_OFFSET), 0, 32'hffff_ffff, "LATE_TAG at the end of the drain window");
     while (cycle < model.drain_end() - 2)
       cycles(1);
     if (phy[3].busy())
@@ -1418,6 +1492,27 @@ module drb_tb;
       check_counters(s, "after core reset");
       check_idle_status(s, 0);
     end
+
+    // The first late release after the window sets LATE_TAG, unless one has already
+    note("late release on every subchannel after the drain window");
+    for (int s = 0; s < 4; s++)
+      read_late_tag(s, "LATE_TAG before the late release", value_before[s]);
+    target = cycle + 20;
+    fork
+      accept_at(0, target, taken[0]);
+      accept_at(1, target, taken[1]);
+      accept_at(2, target, taken[2]);
+      accept_at(3, target, taken[3]);
+    join
+    while (cycle <= target + model.latency[0] + 2)
+      cycles(1);
+    for (int s = 0; s < 4; s++) begin
+      scheduler[s].auto_issue = 1;
+      expect_read(register_address(s, LATE_TAG_OFFSET),
+                  value_before[s][31] ? value_before[s] : {1'b1, 15'd0, 16'(taken[s].tag)}, 32'hffff_ffff,
+                  "LATE_TAG after the first late release after the drain window");
+      check_counters(s, "late release after core reset");
+    end
   endtask
 
   // Read-clock reset of one subchannel mid-burst, at random phases
@@ -1944,8 +2039,185 @@ module drb_tb;
       fail($sformatf("subchannel 0: %0d valid releases with L 4095, expected 3", model.valid_seen[0]));
   endtask
 
+  // Accept one read at an exact edge, as an unissued read that is released late L edges later
+  task automatic accept_at(int s, longint target, output drb_accept taken);
+    if (target < cycle + 3)
+      fail($sformatf("subchannel %0d: accept planned at edge %0d, too close to edge %0d", s, target, cycle));
+    scheduler[s].auto_issue = 0;
+    scheduler[s].accept_start = target;
+    traffic(s, 1, 100, 1, 1, 40, 40);
+    while (cycle <= target)
+      cycles(1);
+    taken = model.accepts[s][model.accepts[s].size() - 1];
+    if (scheduler[s].accept_budget != 0 || taken.accept_cycle != target)
+      fail($sformatf("subchannel %0d: accept planned at edge %0d taken at %0d", s, target, taken.accept_cycle));
+    scheduler[s].accept_start = 0;
+  endtask
+
+  // Wait until a fixed time after a core edge, from some edges ahead of it
+  task automatic wait_after_edge(longint target, longint delay_ps);
+    while (cycle < target - 2)
+      cycles(1);
+    #((edge_ps(target) + delay_ps - time_ps($realtime)) / 1000.0);
+  endtask
+
+  // One trial of a sweep on subchannel s: a late release that LATE_TAG takes at edge base + offset, and an AHB
+  // access whose address phase follows edge base. Edge base is a multiple of the 625 edges after which the core
+  // and fabric clocks repeat their phases, so the access crosses to the core domain at the same edges relative to
+  // base in every trial. An earlier late release, taken 20 edges before base, leaves LATE_TAG set before the
+  // trial's release unless stale is 0.
+  localparam int SWEEP_LATENCY = 64;
+  localparam int STALE_LEAD = 20;
+
+  task automatic sweep_trial(int s, int offset, bit stale, bit write, logic [11:0] address, output longint base,
+                             output drb_accept trial, output logic [31:0] data_in);
+    drb_accept earlier;
+    bit error_response;
+    bit aborted;
+    int waits;
+    if (phase_period_ps() % longint'(FABRIC_PERIOD_NS * 1000.0) != 0)
+      fail("the fabric clock does not repeat its phase with the core clock");
+    base = aligned_edge(0, SWEEP_LATENCY + STALE_LEAD + 40);
+    if (stale)
+      accept_at(s, base - STALE_LEAD - SWEEP_LATENCY + 1, earlier);
+    accept_at(s, base + offset - SWEEP_LATENCY + 1, trial);
+    wait_after_edge(base, 100);
+    ahb_transfer(write, address, 32'(random.next()), 3'b010, 0, data_in, error_response, aborted, waits);
+    if (error_response || aborted)
+      fail($sformatf("sweep access of %03h ended with ERROR", address));
+    while (cycle <= trial.release_cycle + 2)
+      cycles(1);
+    if (trial.released_valid || !trial.released)
+      fail($sformatf("subchannel %0d: sweep release at edge %0d not late", s, trial.release_cycle));
+  endtask
+
+  // A write clears a register at a core edge W of its transfer that the ports do not show. LATE_COUNT counts a
+  // release at A+L and keeps one counted at W, so the first trial in which it reads 1 after the write has its
+  // release counted at W. LATE_TAG takes the same release one edge earlier, so the trial one offset later puts
+  // its release on W.
+  task automatic late_tag_clear_sweep(int s, output int boundary);
+    longint base;
+    longint clear_edge;
+    drb_accept trial;
+    logic [31:0] value;
+    logic [31:0] unused;
+    int first_offset;
+    program_latency(s, SWEEP_LATENCY);
+
+    // Find W from LATE_COUNT. From an edge of this phase a write clears 13 edges later, so the sweep starts with
+    // the release counted two edges ahead of that.
+    first_offset = 10;
+    boundary = -1;
+    for (int offset = first_offset; offset <= first_offset + 24 && boundary < 0; offset++) begin
+      sweep_trial(s, offset, 1, 1, register_address(s, LATE_COUNT_OFFSET), base, trial, unused);
+      read_register(register_address(s, LATE_COUNT_OFFSET), value);
+      note($sformatf("subchannel %0d: LATE_COUNT %0d after a write from edge base, release counted at base + %0d",
+                     s, value, offset + 1));
+      if (value > 1)
+        fail($sformatf("subchannel %0d: LATE_COUNT %0d after the sweep's write, expected 0 or 1", s, value));
+      if (value == 1 && offset == first_offset)
+        fail($sformatf("subchannel %0d: LATE_COUNT kept the first release of the sweep, which starts too late", s));
+      if (value == 1)
+        boundary = offset;
+      model.counter_observed(s, 1, int'(value[15:0]));
+    end
+    if (boundary < 0) begin
+      fail($sformatf("subchannel %0d: no write of the sweep kept its release in LATE_COUNT", s));
+      return;
+    end
+    note($sformatf("subchannel %0d: a write from edge base clears at base + %0d", s, boundary + 1));
+
+    // Releases taken by LATE_TAG one edge before W, at W and one edge after it
+    for (int step = -1; step <= 1; step++) begin
+      logic [31:0] expected;
+      sweep_trial(s, boundary + 1 + step, 1, 1, register_address(s, LATE_TAG_OFFSET), base, trial, unused);
+      clear_edge = base + boundary + 1;
+      model.late_tag_cleared(s, clear_edge, clear_edge);
+      read_late_tag(s, $sformatf("release taken %0d edges after the clearing edge", step), value);
+      expected = (step < 0) ? 32'd0 : {1'b1, 15'd0, 16'(trial.tag)};
+      note($sformatf("subchannel %0d: LATE_TAG %08h with its release taken %0d edges after the clearing edge", s,
+                     value, step));
+      if (value !== expected)
+        fail($sformatf("subchannel %0d: LATE_TAG %08h with the release taken %0s the clearing edge, expected %08h",
+                       s, value, step < 0 ? "one edge before" : step == 0 ? "at" : "one edge after", expected));
+    end
+  endtask
+
+  // Reads of LATE_TAG from the same phase as the writes, with the release taken around the edge that the read
+  // samples. Each returns the value of one edge in full, so from 0 it may only go to the whole new value.
+  task automatic late_tag_read_sweep(int s, int boundary);
+    longint base;
+    drb_accept trial;
+    logic [31:0] value;
+    int last_new;
+    int first_old;
+    last_new = -1;
+    first_old = -1;
+    for (int offset = boundary - 1; offset <= boundary + 3 && first_old < 0; offset++) begin
+      logic [31:0] taken;
+      clear_late_tag(s);
+      sweep_trial(s, offset, 0, 0, register_address(s, LATE_TAG_OFFSET), base, trial, value);
+      taken = {1'b1, 15'd0, 16'(trial.tag)};
+      note($sformatf("subchannel %0d: read from edge base gave LATE_TAG %08h, release taken at base + %0d", s, value,
+                     offset));
+      if (value === taken)
+        last_new = offset;
+      else if (value === 32'd0)
+        first_old = offset;
+      else
+        fail($sformatf("subchannel %0d: read of LATE_TAG while it takes tag %04h gave %08h, neither 0 nor %08h", s,
+                       16'(trial.tag), value, taken));
+      if (!model.late_tag_holds(s, base - 1, cycle, value))
+        fail($sformatf("subchannel %0d: read of LATE_TAG in the sweep gave %08h, expected %s", s, value,
+                       model.late_tag_image(s, base - 1, cycle)));
+    end
+    if (first_old < 0 || last_new < 0 || first_old != last_new + 1)
+      fail($sformatf("subchannel %0d: reads of LATE_TAG did not change from the new value to 0 between two offsets (last new %0d, first 0 at %0d)",
+                     s, last_new, first_old));
+    else
+      note($sformatf("subchannel %0d: a read from edge base samples LATE_TAG after edge base + %0d", s, last_new));
+  endtask
+
+  // Late releases of all four subchannels at one edge, each taken by its own LATE_TAG
+  task automatic late_tag_same_edge();
+    longint target;
+    drb_accept taken [4];
+    for (int s = 0; s < 4; s++) begin
+      program_latency(s, SWEEP_LATENCY);
+      clear_late_tag(s);
+    end
+
+    // Give each subchannel's read its own tag, so that a tag taken from another subchannel shows
+    for (int s = 0; s < 4; s++)
+      scheduler[s].accept_tag = {2'(s), 14'(random.next())};
+    target = cycle + 20;
+    fork
+      accept_at(0, target, taken[0]);
+      accept_at(1, target, taken[1]);
+      accept_at(2, target, taken[2]);
+      accept_at(3, target, taken[3]);
+    join
+    while (cycle <= target + SWEEP_LATENCY + 2)
+      cycles(1);
+    for (int s = 0; s < 4; s++) begin
+      logic [31:0] value;
+      if (!taken[s].released || taken[s].released_valid || taken[s].release_cycle != taken[0].release_cycle)
+        fail($sformatf("subchannel %0d: release of the same-edge case at %0d, not late at %0d", s,
+                       taken[s].release_cycle, taken[0].release_cycle));
+      read_late_tag(s, "late releases of every subchannel at one edge", value);
+      if (value !== {1'b1, 15'd0, 16'(taken[s].tag)})
+        fail($sformatf("subchannel %0d: LATE_TAG %08h after late releases of every subchannel at one edge, expected %08h",
+                       s, value, {1'b1, 15'd0, 16'(taken[s].tag)}));
+    end
+    note($sformatf("late releases of every subchannel at edge %0d, tags %04h %04h %04h %04h", taken[0].release_cycle,
+                   16'(taken[0].tag), 16'(taken[1].tag), 16'(taken[2].tag), 16'(taken[3].tag)));
+    for (int s = 0; s < 4; s++)
+      scheduler[s].auto_issue = 1;
+  endtask
+
   // L below the latency across a ring wrap, then reuse of the slots, then lines around the cut-off
   task automatic run_late_reuse();
+    int boundary;
     for (int s = 0; s < 4; s++) begin
       program_latency(s, 60);
       scheduler[s].random_order = 1;
@@ -1958,6 +2230,7 @@ module drb_tb;
       if (model.late_seen[s] != 300)
         fail($sformatf("subchannel %0d: %0d late releases, expected 300", s, model.late_seen[s]));
       check_counters(s, "late reads");
+      clear_late_tag(s);
     end
     note("reuse of the slots with on-time reads");
     for (int s = 0; s < 4; s++) begin
@@ -1989,6 +2262,15 @@ module drb_tb;
       check_counters(s, "cut-off");
       check_idle_status(s, 0);
     end
+
+    note("LATE_TAG cleared at the edge of a late release, read while it changes, and four at one edge");
+    late_tag_clear_sweep(1, boundary);
+    if (boundary >= 0)
+      late_tag_read_sweep(1, boundary);
+    late_tag_same_edge();
+    wait_quiet(1000, "LATE_TAG cases");
+    for (int s = 0; s < 4; s++)
+      check_counters(s, "LATE_TAG cases");
   endtask
 
   // Back-to-back bursts at every start phase, then a second burst 20 idle cycles after a full one
@@ -2479,6 +2761,8 @@ module drb_tb;
       if (late[s] != 0)
         fail($sformatf("subchannel %0d: %0d late releases with L %0d", s, late[s], least[s]));
       latency[s] = least[s] - 1;
+      check_late_tag(s, "after the reference reads");
+      clear_late_tag(s);
     end
     held_burst(latency, start, held, first, late);
     for (int s = 0; s < 4; s++) begin
@@ -2486,6 +2770,8 @@ module drb_tb;
       if (late[s] != 1 || held[s].released_valid)
         fail($sformatf("subchannel %0d: %0d late releases with L %0d, expected the held read alone", s, late[s],
                        latency[s]));
+      expect_read(register_address(s, LATE_TAG_OFFSET), {1'b1, 15'd0, 16'(held[s].tag)}, 32'hffff_ffff,
+                  "LATE_TAG after the held read alone was late");
       check_counters(s, "latency bound");
       check_idle_status(s, 0);
     end
@@ -2611,6 +2897,7 @@ module drb_tb;
 
   task automatic run_counter_saturation();
     int driven [4][5] = '{'{0, 1, 0, 1, 0}, '{1, 0, 0, 0, 0}, '{0, 1, 1, 0, 0}, '{0, 1, 0, 0, 1}};
+    int first_late;
     program_latency(0, LATENCY_MIN);
     program_latency(2, 400);
     program_latency(3, LATENCY_MIN);
@@ -2648,6 +2935,8 @@ module drb_tb;
         expect_write(register_address(s, COUNTER_OFFSET + 4 * index), 32'(random.next()), 0, "counter clear");
         model.counter_cleared(s, index, int'(value[15:0]));
       end
+      clear_late_tag(round % 4);
+      expect_read(register_address(round % 4, LATE_TAG_OFFSET), 0, 32'hffff_ffff, "LATE_TAG cleared");
       for (int s = 0; s < 4; s++) begin
         expect_counter(s, (round + s) % 5, 0, $sformatf("cleared in round %0d", round));
         check_counters(s, $sformatf("clear round %0d", round));
@@ -2655,12 +2944,15 @@ module drb_tb;
     end
 
     // Count again from zero
+    first_late = model.accepts[0].size();
     drive_events(7, "after the clears");
     for (int s = 0; s < 4; s++) begin
       for (int i = 0; i < 5; i++)
         expect_counter(s, i, driven[s][i] ? 7 : 0, "counted again after the clear");
       check_idle_status(s, 0);
     end
+    expect_read(register_address(0, LATE_TAG_OFFSET), {1'b1, 15'd0, 16'(model.accepts[0][first_late].tag)},
+                32'hffff_ffff, "LATE_TAG after the clears");
   endtask
 
   // Report the result and stop
