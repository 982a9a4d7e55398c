--- a/rtl/drb_ahb_regs.sv
+++ b/rtl/drb_ahb_regs.sv
@@ -161,6 +161,10 @@
   logic [3:0]       late_valid_q;
   logic [3:0][15:0] late_tag_q;
 
+  // A late release taken while the first one is held
+  logic [3:0]       late_again_q;
+  logic             late_tag_cmd_q;
+
   // Take an address phase when idle, and answer an ID read at once
   assign addr_phase = ahb_hsel & ahb_htrans[1] & ahb_hready & (fab_state_q == F_IDLE);
   assign id_read = (ahb_haddr == 12'h000) & ~ahb_hwrite & (ahb_hsize == 3'b010);
@@ -390,6 +394,7 @@
         end
       endcase
     end
+    read_value[30] = late_tag_cmd_q & late_again_q[cmd_sub];
   end
 
   // Run the core side of an access
@@ -531,6 +536,36 @@
         end
       end
     end
+  end
+
+  // Decode a LATE_TAG access when the command is taken
+  // The read of bit 30 selects on this register rather than on the command's address, so that its
+  // path to the read data register starts at a register: the spare cells that build bit 30 stand
+  // far from that register.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      late_tag_cmd_q <= 1'b0;
+    end else if (xfer_take) begin
+      late_tag_cmd_q <= (xfer_addr_q[9:6] != 4'h0) && (xfer_addr_q[3:0] == IDX_LATE_TAG);
+    end
+  end
+
+  // Note a late release taken while bit 31 already holds one. A clear at the same edge goes first, as it does for
+  // bit 31, so a release taken at the clearing edge is the first one again and leaves this bit 0. The reset is
+  // synchronous, like every core register's, and enters the next-state logic as a gate input: the register needs
+  // no reset pin.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      late_again_q <= '0;
+    end else begin
+      for (int s = 0; s < 4; s++) begin
+        if (late_tag_clear[s]) begin
+          late_again_q[s] <= 1'b0;
+        end else if (late_valid_q[s] && ev_late[s]) begin
+          late_again_q[s] <= 1'b1;
+        end
+      end
+    end
   end
 
   assign cfg_latency = latency_q;
--- a/tb/drb_ref_model.sv
+++ b/tb/drb_ref_model.sv
@@ -72,6 +72,11 @@
     return (a < b) ? a : b;
   endfunction
 
+  // LATE_TAG holding the tag of a first late release, with bit 30 set by a later one
+  function automatic logic [31:0] late_tag_word(logic [15:0] tag, bit again);
+    return {1'b1, again, 14'd0, tag};
+  endfunction
+
   // Deterministic generator, independent of the simulator's own
   class drb_random;
     longint unsigned state;
@@ -700,12 +705,17 @@
       late_take_tag[s].push_back(tag);
     endfunction
 
-    // LATE_TAG after edge E for a clear at edge W: the first release taken from W to E
+    // LATE_TAG after edge E for a clear at edge W: the first release taken from W to E, and bit 30 for a second
     function logic [31:0] late_tag_at(int s, longint read_edge, longint clear_edge);
+      int first;
+      first = -1;
       for (int i = 0; i < late_take_edge[s].size(); i++)
-        if (late_take_edge[s][i] >= clear_edge && late_take_edge[s][i] <= read_edge)
-          return {1'b1, 15'd0, late_take_tag[s][i]};
-      return 32'd0;
+        if (late_take_edge[s][i] >= clear_edge && late_take_edge[s][i] <= read_edge) begin
+          if (first >= 0)
+            return late_tag_word(late_take_tag[s][first], 1);
+          first = i;
+        end
+      return (first < 0) ? 32'd0 : late_tag_word(late_take_tag[s][first], 0);
     endfunction
 
     // Values that a read may return when it samples LATE_TAG after one of the edges low to high. Only the edges
--- a/tb/drb_tb.sv
+++ b/tb/drb_tb.sv
@@ -1086,7 +1086,7 @@
     end
     wait_quiet(4000, "training at L 24");
     for (int s = 0; s < 4; s++) begin
-      expect_read(register_address(s, LATE_TAG_OFFSET), {1'b1, 15'd0, 16'(model.accepts[s][first_late[s]].tag)},
+      expect_read(register_address(s, LATE_TAG_OFFSET), late_tag_word(model.accepts[s][first_late[s]].tag, 1),
                   32'hffff_ffff, "LATE_TAG after 24 late releases");
       read_maxlat(s, maxlat[s]);
       if (model.valid_seen[s] != valid_before[s])
@@ -1372,6 +1372,11 @@
     logic [31:0] value_before [4];
     longint target;
     drb_accept taken [4];
+    longint start;
+    longint reset_end;
+    bit aligned;
+    bit aborted;
+    int waits;
 
     // Hold the scan clock low in test mode, which stops every clock root, so that no DFI word is captured
     for (int s = 0; s < 4; s++) begin
@@ -1401,14 +1406,26 @@
       check_idle_status(s, 0);
     end
 
-    // Set LATE_TAG of every subchannel before the reset
-    late_tag_same_edge();
+    // Set LATE_TAG of every subchannel before the reset, with bit 30 on subchannels 0 and 2
+    late_tag_same_edge(4'b0101);
 
     for (int s = 0; s < 4; s++) begin
       program_latency(s, 200);
       traffic(s, (s >= 2) ? 20 * s - 20 : 80, 100, 1, 8, 60, 100);
     end
-    cycles(110);
+
+    // Read LATE_TAG with the traffic running
+    start = cycle;
+    for (int s = 0; s < 4; s++) begin
+      read_late_tag(s, "LATE_TAG in the traffic before the core reset", value_before[s]);
+      if (value_before[s][31:30] !== {1'b1, s % 2 == 0})
+        fail($sformatf("subchannel %0d: LATE_TAG %08h before the core reset, expected bit 31 set and bit 30 %0d", s,
+                       value_before[s], s % 2 == 0));
+    end
+    note($sformatf("LATE_TAG %08h %08h %08h %08h in the traffic before the core reset", value_before[0],
+                   value_before[1], value_before[2], value_before[3]));
+    while (cycle < start + 110)
+      cycles(1);
 
     // Issue a read on subchannel 3 whose line comes back late in the drain window
     scheduler[3].plan_issue(250, cycle, DRAIN_CYCLES - 140, -1, 1);
@@ -1446,6 +1463,35 @@
         expect_error_read(BLOCK_STATUS_ADDRESS, "BLOCK_STATUS during core reset");
       end
     join
+
+    // Read LATE_TAG in the first fabric cycle after the core reset has ended
+    reset_end = model.core_release_cycle + RESET_END_MAX;
+    if (cycle >= reset_end - 1)
+      fail($sformatf("bench busy until edge %0d, past the end of the core reset at %0d", cycle, reset_end));
+    wait_after_edge(reset_end, 100);
+    start = cycle;
+    ahb_transfer(0, register_address(0, LATE_TAG_OFFSET), '0, 3'b010, 1, value, error_response, aborted, waits);
+    note($sformatf("LATE_TAG of subchannel 0 read %08h with %0s in the first fabric cycle after edge %0d, where the core reset has ended",
+                   value, error_response ? "ERROR" : "OKAY", reset_end));
+    // The register block may still answer ERROR within 16 cycles after core_rst_n rose
+    if (!error_response && value !== 32'd0)
+      fail($sformatf("read of LATE_TAG in the first cycle after the core reset gave %08h with OKAY, expected 0", value));
+    if (!error_response && !model.late_tag_holds(0, start, cycle, value))
+      fail($sformatf("LATE_TAG in the first cycle after the core reset: %08h, expected %s", value,
+                     model.late_tag_image(0, start, cycle)));
+
+    // Read it again from 16 cycles after core_rst_n rose, at once if that has passed
+    reset_end = model.core_release_cycle + 16;
+    aligned = cycle < reset_end - 1;
+    if (aligned)
+      wait_after_edge(reset_end, 100);
+    start = cycle;
+    ahb_transfer(0, register_address(0, LATE_TAG_OFFSET), '0, 3'b010, aligned, value, error_response, aborted, waits);
+    note($sformatf("LATE_TAG of subchannel 0 read %08h with %0s from edge %0d", value,
+                   error_response ? "ERROR" : "OKAY", start));
+    if (error_response || value !== 32'd0 || !model.late_tag_holds(0, start, cycle, value))
+      fail($sformatf("read of LATE_TAG 16 cycles after core_rst_n rose gave %08h with %0s, expected 0 with OKAY",
+                     value, error_response ? "ERROR" : "OKAY"));
     for (int s = 0; s < 4; s++)
       traffic(s, 30, 100, 1, 1, 40, 60);
     cycles(200);
@@ -1493,7 +1539,7 @@
       check_idle_status(s, 0);
     end
 
-    // The first late release after the window sets LATE_TAG, unless one has already
+    // The first late release after the window sets LATE_TAG, or bit 30 if one has already
     note("late release on every subchannel after the drain window");
     for (int s = 0; s < 4; s++)
       read_late_tag(s, "LATE_TAG before the late release", value_before[s]);
@@ -1509,7 +1555,8 @@
     for (int s = 0; s < 4; s++) begin
       scheduler[s].auto_issue = 1;
       expect_read(register_address(s, LATE_TAG_OFFSET),
-                  value_before[s][31] ? value_before[s] : {1'b1, 15'd0, 16'(taken[s].tag)}, 32'hffff_ffff,
+                  value_before[s][31] ? late_tag_word(value_before[s][15:0], 1) : late_tag_word(taken[s].tag, 0),
+                  32'hffff_ffff,
                   "LATE_TAG after the first late release after the drain window");
       check_counters(s, "late release after core reset");
     end
@@ -1789,6 +1836,9 @@
     longint taken_cycle;
     longint hold_end;
     longint done_cycle;
+    drb_accept first;
+    drb_accept second;
+    longint start;
     for (int s = 0; s < 3; s++) begin
       program_latency(s, 300);
       traffic(s, 300, 60, 1, 10, 40, 90);
@@ -1882,6 +1932,43 @@
     if (error_response || value != 300)
       fail($sformatf("LATENCY of subchannel 2 read %0d after the fabric reset, expected 300", value));
 
+    // Take the second late release of subchannel 3 in a fabric reset alone, with traffic on the others
+    note("fabric reset alone in traffic, over a second late release of subchannel 3");
+    for (int s = 0; s < 3; s++)
+      traffic(s, 100, 60, 1, 10, 40, 90);
+    clear_late_tag(3);
+    expect_late_tag(3, 0, "LATE_TAG before the late releases over the fabric reset");
+    accept_at(3, cycle + 4, first);
+    accept_at(3, cycle + 60, second);
+    while (cycle <= first.release_cycle + 2)
+      cycles(1);
+    expect_late_tag(3, late_tag_word(first.tag, 0), "LATE_TAG after the first late release");
+    while (cycle < second.release_cycle - 12)
+      cycles(1);
+    @(posedge fab_clk);
+    #(0.4);
+    fab_rst_n = 0;
+    start = cycle;
+    while (cycle <= second.release_cycle + 2)
+      cycles(1);
+    @(posedge fab_clk);
+    #(0.2);
+    fab_rst_n = 1;
+    note($sformatf("fabric reset from edge %0d to %0d, second late release at %0d", start, cycle,
+                   second.release_cycle));
+
+    // Clear LATE_TAG by a write in the reset's two edges, which must be lost, then read it in the first cycle after
+    after_fab_reset(register_address(3, LATE_TAG_OFFSET), register_address(3, LATE_TAG_OFFSET), 0,
+                    register_address(3, LATE_TAG_OFFSET), 0, value, error_response, waits, taken_cycle);
+    if (error_response || value !== late_tag_word(first.tag, 1))
+      fail($sformatf("LATE_TAG of subchannel 3 read %08h with %0s in the first cycle after the fabric reset, expected %08h",
+                     value, error_response ? "ERROR" : "OKAY", late_tag_word(first.tag, 1)));
+    if (!model.late_tag_holds(3, taken_cycle, cycle, value))
+      fail($sformatf("LATE_TAG of subchannel 3 in the first cycle after the fabric reset: %08h, expected %s", value,
+                     model.late_tag_image(3, taken_cycle, cycle)));
+    expect_late_tag(3, late_tag_word(first.tag, 1), "LATE_TAG kept over the fabric reset");
+    scheduler[3].auto_issue = 1;
+
     for (int s = 0; s < 3; s++)
       expect_read(register_address(s, LATENCY_OFFSET), 300, 32'hffff_ffff, "LATENCY kept over the fabric reset");
     expect_read(register_address(3, LATENCY_OFFSET), 360, 32'hffff_ffff, "LATENCY kept over the fabric reset");
@@ -2064,12 +2151,12 @@
   // One trial of a sweep on subchannel s: a late release that LATE_TAG takes at edge base + offset, and an AHB
   // access whose address phase follows edge base. Edge base is a multiple of the 625 edges after which the core
   // and fabric clocks repeat their phases, so the access crosses to the core domain at the same edges relative to
-  // base in every trial. An earlier late release, taken 20 edges before base, leaves LATE_TAG set before the
-  // trial's release unless stale is 0.
+  // base in every trial. Earlier late releases, stale in number, taken four edges apart up to 20 edges before base,
+  // set LATE_TAG before the trial's release, and with two of them bit 30 too.
   localparam int SWEEP_LATENCY = 64;
   localparam int STALE_LEAD = 20;
 
-  task automatic sweep_trial(int s, int offset, bit stale, bit write, logic [11:0] address, output longint base,
+  task automatic sweep_trial(int s, int offset, int stale, bit write, logic [11:0] address, output longint base,
                              output drb_accept trial, output logic [31:0] data_in);
     drb_accept earlier;
     bit error_response;
@@ -2078,8 +2165,8 @@
     if (phase_period_ps() % longint'(FABRIC_PERIOD_NS * 1000.0) != 0)
       fail("the fabric clock does not repeat its phase with the core clock");
     base = aligned_edge(0, SWEEP_LATENCY + STALE_LEAD + 40);
-    if (stale)
-      accept_at(s, base - STALE_LEAD - SWEEP_LATENCY + 1, earlier);
+    for (int i = stale - 1; i >= 0; i--)
+      accept_at(s, base - STALE_LEAD - 4 * i - SWEEP_LATENCY + 1, earlier);
     accept_at(s, base + offset - SWEEP_LATENCY + 1, trial);
     wait_after_edge(base, 100);
     ahb_transfer(write, address, 32'(random.next()), 3'b010, 0, data_in, error_response, aborted, waits);
@@ -2091,6 +2178,21 @@
       fail($sformatf("subchannel %0d: sweep release at edge %0d not late", s, trial.release_cycle));
   endtask
 
+  // Read LATE_TAG, which must hold both the model's value and an exact one
+  task automatic expect_late_tag(int s, logic [31:0] expected, string what);
+    logic [31:0] value;
+    read_late_tag(s, what, value);
+    if (value !== expected)
+      fail($sformatf("%s: subchannel %0d LATE_TAG %08h, expected %08h", what, s, value, expected));
+  endtask
+
+  // Accept one read that is never issued and wait for its late release
+  task automatic late_release(int s, output drb_accept taken);
+    accept_at(s, cycle + 4, taken);
+    while (cycle <= taken.release_cycle + 2)
+      cycles(1);
+  endtask
+
   // A write clears a register at a core edge W of its transfer that the ports do not show. LATE_COUNT counts a
   // release at A+L and keeps one counted at W, so the first trial in which it reads 1 after the write has its
   // release counted at W. LATE_TAG takes the same release one edge earlier, so the trial one offset later puts
@@ -2099,7 +2201,9 @@
     longint base;
     longint clear_edge;
     drb_accept trial;
+    drb_accept second;
     logic [31:0] value;
+    logic [31:0] value_before;
     logic [31:0] unused;
     int first_offset;
     program_latency(s, SWEEP_LATENCY);
@@ -2127,25 +2231,43 @@
     end
     note($sformatf("subchannel %0d: a write from edge base clears at base + %0d", s, boundary + 1));
 
-    // Releases taken by LATE_TAG one edge before W, at W and one edge after it
+    // Releases taken by LATE_TAG one edge before W, at W and one edge after it. The step after W follows the
+    // step at W, so bit 30 is set there before the clear.
     for (int step = -1; step <= 1; step++) begin
       logic [31:0] expected;
       sweep_trial(s, boundary + 1 + step, 1, 1, register_address(s, LATE_TAG_OFFSET), base, trial, unused);
       clear_edge = base + boundary + 1;
+      value_before = model.late_tag_at(s, clear_edge - 1, model.late_clear_low[s]);
       model.late_tag_cleared(s, clear_edge, clear_edge);
       read_late_tag(s, $sformatf("release taken %0d edges after the clearing edge", step), value);
-      expected = (step < 0) ? 32'd0 : {1'b1, 15'd0, 16'(trial.tag)};
-      note($sformatf("subchannel %0d: LATE_TAG %08h with its release taken %0d edges after the clearing edge", s,
-                     value, step));
+      expected = (step < 0) ? 32'd0 : late_tag_word(trial.tag, 0);
+      note($sformatf("subchannel %0d: LATE_TAG %08h before the clear, %08h with its release taken %0d edges after the clearing edge",
+                     s, value_before, value, step));
       if (value !== expected)
         fail($sformatf("subchannel %0d: LATE_TAG %08h with the release taken %0s the clearing edge, expected %08h",
                        s, value, step < 0 ? "one edge before" : step == 0 ? "at" : "one edge after", expected));
     end
+
+    // Take a release at W with bit 30 set before the clear, then a second late release after W
+    note($sformatf("subchannel %0d: release at the clearing edge with bit 30 set before the clear", s));
+    sweep_trial(s, boundary + 1, 2, 1, register_address(s, LATE_TAG_OFFSET), base, trial, unused);
+    clear_edge = base + boundary + 1;
+    value_before = model.late_tag_at(s, clear_edge - 1, model.late_clear_low[s]);
+    if (value_before[31:30] != 2'b11)
+      fail($sformatf("subchannel %0d: the model holds LATE_TAG at %08h before the clear, expected bits 31 and 30 set",
+                     s, value_before));
+    model.late_tag_cleared(s, clear_edge, clear_edge);
+    expect_late_tag(s, late_tag_word(trial.tag, 0), "release at the clearing edge with bit 30 set before");
+    late_release(s, second);
+    expect_late_tag(s, late_tag_word(trial.tag, 1), "second late release after the clearing edge");
+    note($sformatf("subchannel %0d: LATE_TAG %08h before the clear, %08h after the release at the clearing edge, %08h after a second",
+                   s, value_before, late_tag_word(trial.tag, 0), late_tag_word(trial.tag, 1)));
   endtask
 
   // Reads of LATE_TAG from the same phase as the writes, with the release taken around the edge that the read
-  // samples. Each returns the value of one edge in full, so from 0 it may only go to the whole new value.
-  task automatic late_tag_read_sweep(int s, int boundary);
+  // samples. Each returns the value of one edge in full, so it may only go from the old value to the whole new
+  // one. With stale set, an earlier release sets bit 31 first and the trial's release sets bit 30 alone.
+  task automatic late_tag_read_sweep(int s, int boundary, int stale);
     longint base;
     drb_accept trial;
     logic [31:0] value;
@@ -2154,39 +2276,63 @@
     last_new = -1;
     first_old = -1;
     for (int offset = boundary - 1; offset <= boundary + 3 && first_old < 0; offset++) begin
-      logic [31:0] taken;
+      drb_accept earlier;
+      logic [31:0] old_value;
+      logic [31:0] new_value;
       clear_late_tag(s);
-      sweep_trial(s, offset, 0, 0, register_address(s, LATE_TAG_OFFSET), base, trial, value);
-      taken = {1'b1, 15'd0, 16'(trial.tag)};
+      sweep_trial(s, offset, stale, 0, register_address(s, LATE_TAG_OFFSET), base, trial, value);
+      if (stale > 0) begin
+        earlier = model.accepts[s][model.accepts[s].size() - 2];
+        old_value = late_tag_word(earlier.tag, 0);
+        new_value = late_tag_word(earlier.tag, 1);
+      end else begin
+        old_value = 32'd0;
+        new_value = late_tag_word(trial.tag, 0);
+      end
       note($sformatf("subchannel %0d: read from edge base gave LATE_TAG %08h, release taken at base + %0d", s, value,
                      offset));
-      if (value === taken)
+      if (value === new_value)
         last_new = offset;
-      else if (value === 32'd0)
+      else if (value === old_value)
         first_old = offset;
       else
-        fail($sformatf("subchannel %0d: read of LATE_TAG while it takes tag %04h gave %08h, neither 0 nor %08h", s,
-                       16'(trial.tag), value, taken));
+        fail($sformatf("subchannel %0d: read of LATE_TAG while it takes tag %04h gave %08h, neither %08h nor %08h", s,
+                       16'(trial.tag), value, old_value, new_value));
       if (!model.late_tag_holds(s, base - 1, cycle, value))
         fail($sformatf("subchannel %0d: read of LATE_TAG in the sweep gave %08h, expected %s", s, value,
                        model.late_tag_image(s, base - 1, cycle)));
     end
     if (first_old < 0 || last_new < 0 || first_old != last_new + 1)
-      fail($sformatf("subchannel %0d: reads of LATE_TAG did not change from the new value to 0 between two offsets (last new %0d, first 0 at %0d)",
+      fail($sformatf("subchannel %0d: reads of LATE_TAG did not change from the new value to the old between two offsets (last new %0d, first old at %0d)",
                      s, last_new, first_old));
     else
       note($sformatf("subchannel %0d: a read from edge base samples LATE_TAG after edge base + %0d", s, last_new));
   endtask
 
-  // Late releases of all four subchannels at one edge, each taken by its own LATE_TAG
-  task automatic late_tag_same_edge();
+  // Late releases of all four subchannels at one edge, each taken by its own LATE_TAG. The subchannels in preset
+  // take a late release first, so that the releases at the common edge set bit 30 on those alone.
+  task automatic late_tag_same_edge(logic [3:0] preset);
     longint target;
+    drb_accept earlier [4];
     drb_accept taken [4];
     for (int s = 0; s < 4; s++) begin
       program_latency(s, SWEEP_LATENCY);
       clear_late_tag(s);
     end
 
+    // Set bit 31 on the subchannels of preset, each with a tag of its own
+    if (preset != 0) begin
+      for (int s = 0; s < 4; s++)
+        scheduler[s].accept_tag = {2'(s), 14'(random.next())};
+      target = cycle + 20;
+      fork
+        if (preset[0]) accept_at(0, target, earlier[0]);
+        if (preset[1]) accept_at(1, target, earlier[1]);
+        if (preset[2]) accept_at(2, target, earlier[2]);
+        if (preset[3]) accept_at(3, target, earlier[3]);
+      join
+    end
+
     // Give each subchannel's read its own tag, so that a tag taken from another subchannel shows
     for (int s = 0; s < 4; s++)
       scheduler[s].accept_tag = {2'(s), 14'(random.next())};
@@ -2200,21 +2346,70 @@
     while (cycle <= target + SWEEP_LATENCY + 2)
       cycles(1);
     for (int s = 0; s < 4; s++) begin
-      logic [31:0] value;
+      logic [31:0] expected;
       if (!taken[s].released || taken[s].released_valid || taken[s].release_cycle != taken[0].release_cycle)
         fail($sformatf("subchannel %0d: release of the same-edge case at %0d, not late at %0d", s,
                        taken[s].release_cycle, taken[0].release_cycle));
-      read_late_tag(s, "late releases of every subchannel at one edge", value);
-      if (value !== {1'b1, 15'd0, 16'(taken[s].tag)})
-        fail($sformatf("subchannel %0d: LATE_TAG %08h after late releases of every subchannel at one edge, expected %08h",
-                       s, value, {1'b1, 15'd0, 16'(taken[s].tag)}));
-    end
-    note($sformatf("late releases of every subchannel at edge %0d, tags %04h %04h %04h %04h", taken[0].release_cycle,
-                   16'(taken[0].tag), 16'(taken[1].tag), 16'(taken[2].tag), 16'(taken[3].tag)));
+      if (preset[s] && (!earlier[s].released || earlier[s].released_valid))
+        fail($sformatf("subchannel %0d: earlier release of the same-edge case at %0d not late", s,
+                       earlier[s].release_cycle));
+      expected = preset[s] ? late_tag_word(earlier[s].tag, 1) : late_tag_word(taken[s].tag, 0);
+      expect_late_tag(s, expected, $sformatf("late releases of every subchannel at one edge, preset %b", preset));
+    end
+    note($sformatf("late releases of every subchannel at edge %0d, tags %04h %04h %04h %04h, bit 31 set before on %b",
+                   taken[0].release_cycle, 16'(taken[0].tag), 16'(taken[1].tag), 16'(taken[2].tag), 16'(taken[3].tag),
+                   preset));
     for (int s = 0; s < 4; s++)
       scheduler[s].auto_issue = 1;
   endtask
 
+  // Late releases in a row on one subchannel: the first sets bit 31 and its tag, the second bit 30, and later ones
+  // change nothing until a write clears all three
+  task automatic late_tag_repeat(int s);
+    drb_accept first;
+    drb_accept taken;
+    int first_number;
+    program_latency(s, SWEEP_LATENCY);
+    clear_late_tag(s);
+    expect_late_tag(s, 0, "LATE_TAG before late releases in a row");
+
+    // Read LATE_TAG after each of three late releases
+    note($sformatf("subchannel %0d: three late releases in a row", s));
+    late_release(s, first);
+    expect_late_tag(s, late_tag_word(first.tag, 0), "LATE_TAG after one late release");
+    late_release(s, taken);
+    expect_late_tag(s, late_tag_word(first.tag, 1), "LATE_TAG after a second late release");
+    late_release(s, taken);
+    expect_late_tag(s, late_tag_word(first.tag, 1), "LATE_TAG after a third late release");
+
+    // Clear between two late releases
+    note($sformatf("subchannel %0d: clear, then two late releases", s));
+    clear_late_tag(s);
+    expect_late_tag(s, 0, "LATE_TAG cleared after three late releases");
+    late_release(s, first);
+    expect_late_tag(s, late_tag_word(first.tag, 0), "LATE_TAG after the first late release after the clear");
+    late_release(s, taken);
+    expect_late_tag(s, late_tag_word(first.tag, 1), "LATE_TAG after the second late release after the clear");
+
+    // Take three late releases two edges apart, the closest that a subchannel releases
+    note($sformatf("subchannel %0d: three late releases two edges apart", s));
+    clear_late_tag(s);
+    scheduler[s].auto_issue = 0;
+    first_number = model.accepts[s].size();
+    traffic(s, 3, 100, 1, 1, 40, 40);
+    while (scheduler[s].accept_budget > 0)
+      cycles(1);
+    taken = model.accepts[s][first_number + 2];
+    while (cycle <= taken.release_cycle + 2)
+      cycles(1);
+    if (taken.release_cycle - model.accepts[s][first_number].release_cycle != 4)
+      fail($sformatf("subchannel %0d: three late releases from edge %0d to %0d, expected two edges apart", s,
+                     model.accepts[s][first_number].release_cycle, taken.release_cycle));
+    expect_late_tag(s, late_tag_word(model.accepts[s][first_number].tag, 1),
+                    "LATE_TAG after three late releases two edges apart");
+    scheduler[s].auto_issue = 1;
+  endtask
+
   // L below the latency across a ring wrap, then reuse of the slots, then lines around the cut-off
   task automatic run_late_reuse();
     int boundary;
@@ -2265,9 +2460,16 @@
 
     note("LATE_TAG cleared at the edge of a late release, read while it changes, and four at one edge");
     late_tag_clear_sweep(1, boundary);
-    if (boundary >= 0)
-      late_tag_read_sweep(1, boundary);
-    late_tag_same_edge();
+    if (boundary >= 0) begin
+      late_tag_read_sweep(1, boundary, 0);
+      note("LATE_TAG read while a second late release sets bit 30");
+      late_tag_read_sweep(1, boundary, 1);
+    end
+    late_tag_same_edge(4'b0000);
+    note("late releases of every subchannel at one edge, bit 31 set before on subchannels 1 and 3");
+    late_tag_same_edge(4'b1010);
+    note("late releases in a row and a clear between them");
+    late_tag_repeat(2);
     wait_quiet(1000, "LATE_TAG cases");
     for (int s = 0; s < 4; s++)
       check_counters(s, "LATE_TAG cases");
@@ -2770,7 +2972,7 @@
       if (late[s] != 1 || held[s].released_valid)
         fail($sformatf("subchannel %0d: %0d late releases with L %0d, expected the held read alone", s, late[s],
                        latency[s]));
-      expect_read(register_address(s, LATE_TAG_OFFSET), {1'b1, 15'd0, 16'(held[s].tag)}, 32'hffff_ffff,
+      expect_read(register_address(s, LATE_TAG_OFFSET), late_tag_word(held[s].tag, 0), 32'hffff_ffff,
                   "LATE_TAG after the held read alone was late");
       check_counters(s, "latency bound");
       check_idle_status(s, 0);
@@ -2951,7 +3153,7 @@
         expect_counter(s, i, driven[s][i] ? 7 : 0, "counted again after the clear");
       check_idle_status(s, 0);
     end
-    expect_read(register_address(0, LATE_TAG_OFFSET), {1'b1, 15'd0, 16'(model.accepts[0][first_late].tag)},
+    expect_read(register_address(0, LATE_TAG_OFFSET), late_tag_word(model.accepts[0][first_late].tag, 1),
                 32'hffff_ffff, "LATE_TAG after the clears");
   endtask
 
