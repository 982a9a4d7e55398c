// Scheduler interface testbench

`timescale 1ns / 1ps

module drb_sched_if_tb;

  localparam int SLOTS = 256;
  localparam int DRAIN_CYCLES = 4096;
  localparam int CREDIT_DELAY = 4;
  localparam int COLUMN_DELAY = 3;

  // Scheduler traffic modes
  localparam int OFF = 0;
  localparam int ALWAYS = 1;
  localparam int RANDOM = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Scheduler side
  logic [3:0]  sch_acc_valid = '0;
  logic [3:0]  sch_acc_ready;
  logic [63:0] sch_acc_tag = '0;
  logic [3:0]  sch_iss_valid = '0;
  logic [3:0]  sch_iss_ready;
  logic [31:0] sch_iss_slot = '0;
  logic [35:0] sch_crd_count;
  logic [3:0]  rd_rst_n = '1;

  // Column side
  logic [3:0]  col_acc_valid;
  logic [63:0] col_acc_tag;
  logic [3:0]  col_iss_valid;
  logic [31:0] col_iss_slot;
  logic [3:0]  col_iss_flush;
  logic [3:0]  col_free = '0;
  logic [3:0]  col_ready = '1;
  logic [3:0]  col_idle = '1;
  logic [3:0]  cfg_train = '0;
  logic [3:0]  acc_hold = '0;
  logic [3:0]  sub_idle;
  logic [3:0]  issue_held;
  logic        drain_active;

  drb_sched_if u_dut (
    .core_clk      (clk),
    .rst_n         (rst_n),
    .sch_acc_valid (sch_acc_valid),
    .sch_acc_ready (sch_acc_ready),
    .sch_acc_tag   (sch_acc_tag),
    .sch_iss_valid (sch_iss_valid),
    .sch_iss_ready (sch_iss_ready),
    .sch_iss_slot  (sch_iss_slot),
    .sch_crd_count (sch_crd_count),
    .rd_rst_n      (rd_rst_n),
    .col_acc_valid (col_acc_valid),
    .col_acc_tag   (col_acc_tag),
    .col_iss_valid (col_iss_valid),
    .col_iss_slot  (col_iss_slot),
    .col_iss_flush (col_iss_flush),
    .col_free      (col_free),
    .col_ready     (col_ready),
    .col_idle      (col_idle),
    .cfg_train     (cfg_train),
    .acc_hold      (acc_hold),
    .sub_idle      (sub_idle),
    .issue_held    (issue_held),
    .drain_active  (drain_active)
  );

  // Edge count: at a falling edge, cycle is the number of the last rising edge
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Scheduler and column models
  int          acc_mode [4];
  int          iss_mode [4];
  int          free_percent [4];
  int          acc_total [4];
  int          iss_total [4];
  int          free_total [4];
  int          acc_last_edge [4];
  int          iss_last_edge [4];
  int          acc_min_gap [4];
  int          iss_min_gap [4];
  int          outstanding [4];
  int          credit_model [4];
  int          acc_pending_edges [4][$];
  int          free_pending_edges [4][$];
  logic [15:0] tag_expect [4][$];
  int          tag_edge_expect [4][$];
  logic [7:0]  slot_expect [4][$];
  int          slot_edge_expect [4][$];
  int          rd_fall_edge [4];
  int          rd_rise_edge [4];
  int          markers_due [4];
  int          markers_seen [4];
  int          flush_hold [4];
  int          flush_start [4];
  logic [3:0]  iss_blocked;
  int          cut_histogram [8];
  int          errors = 0;
  int          checks = 0;
  string       phase_name = "reset";

  task automatic fail(input string what);
    errors++;
    $display("ERROR %s cycle %0d: %s", phase_name, cycle, what);
  endtask

  task automatic clear_models();
    for (int s = 0; s < 4; s++) begin
      acc_total[s] = 0;
      iss_total[s] = 0;
      free_total[s] = 0;
      acc_last_edge[s] = -100;
      iss_last_edge[s] = -100;
      acc_min_gap[s] = 1000000;
      iss_min_gap[s] = 1000000;
      outstanding[s] = 0;
      credit_model[s] = SLOTS;
      acc_pending_edges[s].delete();
      free_pending_edges[s].delete();
      tag_expect[s].delete();
      tag_edge_expect[s].delete();
      slot_expect[s].delete();
      slot_edge_expect[s].delete();
      markers_due[s] = 0;
      markers_seen[s] = 0;
      flush_hold[s] = 0;
      flush_start[s] = -1;
      rd_fall_edge[s] = -1;
      rd_rise_edge[s] = -1;
    end
    iss_blocked = '0;
  endtask

  // Drive the scheduler and the columns, and check, at each falling edge
  always @(negedge clk) begin
    int   edge_next;
    logic fire;

    edge_next = cycle + 1;

    // Check what the columns receive
    for (int s = 0; s < 4; s++) begin
      if (col_acc_valid[s]) begin
        checks++;
        if (tag_expect[s].size() == 0) begin
          fail($sformatf("subchannel %0d: accept at the column without a handshake", s));
        end else begin
          if (col_acc_tag[16*s +: 16] !== tag_expect[s][0]) begin
            fail($sformatf("subchannel %0d: tag %h, expected %h", s, col_acc_tag[16*s +: 16], tag_expect[s][0]));
          end
          if (cycle + 1 != tag_edge_expect[s][0] + COLUMN_DELAY) begin
            fail($sformatf("subchannel %0d: accept of edge %0d reaches the column at edge %0d", s, tag_edge_expect[s][0], cycle + 1));
          end
          void'(tag_expect[s].pop_front());
          void'(tag_edge_expect[s].pop_front());
          outstanding[s]++;
        end
      end
      if (col_iss_valid[s] && col_iss_flush[s]) begin
        checks++;
        markers_seen[s]++;
        if (markers_seen[s] > markers_due[s]) begin
          fail($sformatf("subchannel %0d: flush marker without a read-clock reset", s));
        end
        if (slot_expect[s].size() != 0) begin
          fail($sformatf("subchannel %0d: flush marker ahead of %0d issues", s, slot_expect[s].size()));
        end
        if (iss_last_edge[s] - rd_fall_edge[s] >= -4 && iss_last_edge[s] - rd_fall_edge[s] <= 3) begin
          cut_histogram[iss_last_edge[s] - rd_fall_edge[s] + 4]++;
        end
        flush_start[s] = cycle + 4;
        flush_hold[s] = 20 + $urandom_range(0, 40);
      end else if (col_iss_valid[s]) begin
        checks++;
        if (slot_expect[s].size() == 0) begin
          fail($sformatf("subchannel %0d: issue at the column without a handshake", s));
        end else begin
          if (col_iss_slot[8*s +: 8] !== slot_expect[s][0]) begin
            fail($sformatf("subchannel %0d: issue slot %h, expected %h", s, col_iss_slot[8*s +: 8], slot_expect[s][0]));
          end
          if (cycle + 1 != slot_edge_expect[s][0] + COLUMN_DELAY) begin
            fail($sformatf("subchannel %0d: issue of edge %0d reaches the column at edge %0d", s, slot_edge_expect[s][0], cycle + 1));
          end
          void'(slot_expect[s].pop_front());
          void'(slot_edge_expect[s].pop_front());
        end
      end
    end

    // Check the credits seen at the next edge
    for (int s = 0; s < 4; s++) begin
      while (acc_pending_edges[s].size() != 0 && acc_pending_edges[s][0] + CREDIT_DELAY <= edge_next) begin
        void'(acc_pending_edges[s].pop_front());
        credit_model[s]--;
      end
      while (free_pending_edges[s].size() != 0 && free_pending_edges[s][0] + CREDIT_DELAY <= edge_next) begin
        void'(free_pending_edges[s].pop_front());
        credit_model[s]++;
      end
      checks++;
      if (rst_n && int'(sch_crd_count[9*s +: 9]) != credit_model[s]) begin
        fail($sformatf("subchannel %0d: credits %0d, expected %0d", s, sch_crd_count[9*s +: 9], credit_model[s]));
      end
    end

    // Model the partition's flush
    for (int s = 0; s < 4; s++) begin
      if (flush_start[s] >= 0 && cycle >= flush_start[s]) begin
        if (flush_hold[s] > 0) begin
          col_ready[s] = 1'b0;
          flush_hold[s]--;
        end else begin
          col_ready[s] = 1'b1;
          flush_start[s] = -1;
        end
      end
    end

    // Block issues from the third edge after the synchronizer first samples a read-clock reset
    for (int s = 0; s < 4; s++) begin
      if (rst_n && !rd_rst_n[s] && rd_fall_edge[s] >= 0 && cycle >= rd_fall_edge[s] + 3 && !issue_held[s]) begin
        fail($sformatf("subchannel %0d: issue path not reported held in a read-clock reset", s));
      end
      if (!rd_rst_n[s] && rd_fall_edge[s] >= 0 && edge_next >= rd_fall_edge[s] + 3) begin
        iss_blocked[s] = 1'b1;
      end
      if (rd_rst_n[s] && flush_start[s] < 0 && markers_seen[s] == markers_due[s]) begin
        iss_blocked[s] = 1'b0;
      end
    end

    // Free slots in ring order at random, as a free pulse register loaded at edge cycle
    for (int s = 0; s < 4; s++) begin
      col_free[s] = 1'b0;
      if (outstanding[s] > 0 && int'($urandom_range(0, 99)) < free_percent[s]) begin
        col_free[s] = 1'b1;
        outstanding[s]--;
        free_total[s]++;
        free_pending_edges[s].push_back(cycle);
      end
      col_idle[s] = (outstanding[s] == 0) && (tag_expect[s].size() == 0);
    end

    // Check the idle report, which may miss a handshake at the last edge
    for (int s = 0; s < 4; s++) begin
      if (rst_n && sub_idle[s] && (acc_total[s] - free_total[s] - int'(acc_last_edge[s] == cycle) != 0)) begin
        fail($sformatf("subchannel %0d: idle with slots in use", s));
      end
      if (rst_n && sub_idle[s] && (slot_expect[s].size() - int'(iss_last_edge[s] == cycle) != 0)) begin
        fail($sformatf("subchannel %0d: idle with an issue on its way to the column", s));
      end
    end

    // Offer accepts and issues
    for (int s = 0; s < 4; s++) begin
      sch_acc_valid[s] = (acc_mode[s] == ALWAYS) || (acc_mode[s] == RANDOM && $urandom_range(0, 1) == 1);
      sch_acc_tag[16*s +: 16] = 16'($urandom);
      fire = sch_acc_valid[s] & sch_acc_ready[s];
      if (fire) begin
        if (edge_next - acc_last_edge[s] < acc_min_gap[s]) begin
          acc_min_gap[s] = edge_next - acc_last_edge[s];
        end
        acc_last_edge[s] = edge_next;
        acc_total[s]++;
        acc_pending_edges[s].push_back(edge_next);
        tag_expect[s].push_back(sch_acc_tag[16*s +: 16]);
        tag_edge_expect[s].push_back(edge_next);
      end

      sch_iss_valid[s] = (iss_mode[s] == ALWAYS) || (iss_mode[s] == RANDOM && $urandom_range(0, 1) == 1);
      sch_iss_slot[8*s +: 8] = 8'($urandom);
      fire = sch_iss_valid[s] & sch_iss_ready[s];
      if (fire) begin
        if (edge_next - iss_last_edge[s] < iss_min_gap[s]) begin
          iss_min_gap[s] = edge_next - iss_last_edge[s];
        end
        iss_last_edge[s] = edge_next;
        iss_total[s]++;
        slot_expect[s].push_back(sch_iss_slot[8*s +: 8]);
        slot_edge_expect[s].push_back(edge_next);
        if (iss_blocked[s]) begin
          fail($sformatf("subchannel %0d: issue handshake at edge %0d inside a read-clock reset or flush", s, edge_next));
        end
      end
    end

  end

  // Check that no scheduler output is unknown after reset
  always @(negedge clk) begin
    if (rst_n && cycle > 2 && ($isunknown(sch_acc_ready) || $isunknown(sch_iss_ready) || $isunknown(sch_crd_count))) begin
      fail("unknown scheduler output");
    end
  end

  task automatic set_modes(input int acc, input int iss, input int free_pct);
    for (int s = 0; s < 4; s++) begin
      acc_mode[s] = acc;
      iss_mode[s] = iss;
      free_percent[s] = free_pct;
    end
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    rd_rst_n = '1;
    col_ready = '1;
    cfg_train = '0;
    acc_hold = '0;
    wait_cycles(cycles);
    clear_models();
    rst_n = 1'b1;
  endtask

  // Check the drain window: the first handshake is at edge R + 4096
  task automatic run_drain(input string name);
    int release_edge;
    int first_acc;
    int first_iss;

    phase_name = name;
    apply_reset(5);
    release_edge = cycle + 1;
    set_modes(ALWAYS, ALWAYS, 50);
    first_acc = -1;
    first_iss = -1;
    while (first_acc < 0 || first_iss < 0) begin
      @(negedge clk);
      if (first_acc < 0 && acc_total[0] > 0) begin
        first_acc = acc_last_edge[0];
      end
      if (first_iss < 0 && iss_total[0] > 0) begin
        first_iss = iss_last_edge[0];
      end
      if (cycle > release_edge + DRAIN_CYCLES + 20) begin
        fail("no handshake after the drain window");
        break;
      end
      if (cycle == release_edge + 10 && !drain_active) begin
        fail("drain not reported");
      end
    end
    checks++;
    if (first_acc != release_edge + DRAIN_CYCLES) begin
      fail($sformatf("first accept at R + %0d, expected R + %0d", first_acc - release_edge, DRAIN_CYCLES));
    end
    if (first_iss != release_edge + DRAIN_CYCLES) begin
      fail($sformatf("first issue at R + %0d, expected R + %0d", first_iss - release_edge, DRAIN_CYCLES));
    end
    $display("phase %s: reset released at edge %0d, first accept R + %0d, first issue R + %0d", name, release_edge, first_acc - release_edge, first_iss - release_edge);
  endtask

  // Check the handshake spacing in normal and training mode
  task automatic run_rate(input string name, input logic train);
    int acc_before;
    int iss_before;
    int start;

    phase_name = name;
    cfg_train = {4{train}};
    wait_cycles(4);
    for (int s = 0; s < 4; s++) begin
      acc_min_gap[s] = 1000000;
      iss_min_gap[s] = 1000000;
    end
    acc_before = acc_total[2];
    iss_before = iss_total[2];
    start = cycle;
    set_modes(ALWAYS, ALWAYS, 100);
    wait_cycles(400);
    set_modes(OFF, OFF, 100);
    wait_cycles(20);
    for (int s = 0; s < 4; s++) begin
      checks++;
      if (acc_min_gap[s] != (train ? 4 : 2)) begin
        fail($sformatf("subchannel %0d: closest accepts %0d edges apart", s, acc_min_gap[s]));
      end
      if (iss_min_gap[s] != 2) begin
        fail($sformatf("subchannel %0d: closest issues %0d edges apart", s, iss_min_gap[s]));
      end
    end
    checks++;
    if (acc_total[2] - acc_before != (train ? 100 : 200)) begin
      fail($sformatf("%0d accepts in 400 cycles", acc_total[2] - acc_before));
    end
    $display("phase %s: %0d accepts and %0d issues in 400 cycles on subchannel 2, closest accepts %0d apart",
             name, acc_total[2] - acc_before, iss_total[2] - iss_before, acc_min_gap[2]);
    cfg_train = '0;
    wait_cycles(4);
  endtask

  // Fill the ring with no frees, then free it again
  task automatic run_full(input string name);
    int acc_before;

    phase_name = name;
    while (outstanding[1] != 0 || tag_expect[1].size() != 0) begin
      @(negedge clk);
    end
    acc_before = acc_total[1];
    free_percent[1] = 0;
    acc_mode[1] = ALWAYS;
    wait_cycles(800);
    checks++;
    if (acc_total[1] - acc_before != SLOTS) begin
      fail($sformatf("%0d accepts into an empty ring of %0d slots", acc_total[1] - acc_before, SLOTS));
    end
    if (sch_crd_count[9 +: 9] != 0) begin
      fail($sformatf("credits %0d with a full ring", sch_crd_count[9 +: 9]));
    end
    if (sch_acc_ready[1]) begin
      fail("ready with a full ring");
    end
    $display("phase %s: ring full after %0d accepts, credits %0d", name, acc_total[1] - acc_before, sch_crd_count[9 +: 9]);
    free_percent[1] = 30;
    wait_cycles(100);
    acc_mode[1] = OFF;
    free_percent[1] = 100;
    wait_cycles(300);
  endtask

  // Hold accepts as the register file does for an idle check
  task automatic run_hold(input string name);
    int acc_at_hold;
    int idle_seen;

    phase_name = name;
    set_modes(ALWAYS, OFF, 60);
    wait_cycles(50);
    for (int trial = 0; trial < 8; trial++) begin
      wait_cycles(trial % 3);
      acc_hold[3] = 1'b1;
      acc_at_hold = acc_total[3];
      wait_cycles(1);
      checks++;
      if (sch_acc_ready[3]) begin
        fail("ready one edge after the hold");
      end
      idle_seen = 0;
      for (int k = 0; k < 300 && idle_seen == 0; k++) begin
        @(negedge clk);
        if (sub_idle[3]) begin
          idle_seen = 1;
        end
      end
      checks++;
      if (acc_total[3] - acc_at_hold > 1) begin
        fail($sformatf("%0d accepts after the hold", acc_total[3] - acc_at_hold));
      end
      if (idle_seen == 0) begin
        fail("subchannel 3 never idle under hold");
      end
      if (sub_idle[0]) begin
        fail("subchannel 0 idle in traffic");
      end
      acc_hold[3] = 1'b0;
      wait_cycles(20);
    end
    set_modes(OFF, OFF, 100);
    wait_cycles(300);
    $display("phase %s: 8 holds, at most one accept after each, idle reached", name);
  endtask

  // Assert a read-clock reset at every phase around an issue handshake
  task automatic run_rd_reset(input string name);
    int s;
    int iss_at;
    int trials;
    int handshakes_after;

    phase_name = name;
    trials = 0;
    set_modes(RANDOM, ALWAYS, 60);
    for (int trial = 0; trial < 96; trial++) begin
      s = trial % 4;
      iss_mode[s] = (trial < 48) ? ALWAYS : RANDOM;
      iss_at = iss_total[s];
      while (iss_total[s] == iss_at) begin
        @(negedge clk);
      end
      #(0.3 + 0.75 * real'(trial % 48));
      rd_rst_n[s] = 1'b0;
      rd_fall_edge[s] = cycle + 1;
      markers_due[s]++;
      wait_cycles(8 + $urandom_range(0, 30));
      @(posedge clk);
      #(real'($urandom_range(1, 8)) + 0.5);
      rd_rst_n[s] = 1'b1;
      rd_rise_edge[s] = cycle + 1;
      iss_at = iss_total[s];
      wait_cycles(150);
      handshakes_after = iss_total[s] - iss_at;
      checks++;
      if (handshakes_after == 0) begin
        fail($sformatf("subchannel %0d: no issue after the read-clock reset", s));
      end
      if (markers_seen[s] != markers_due[s]) begin
        fail($sformatf("subchannel %0d: %0d flush markers for %0d resets", s, markers_seen[s], markers_due[s]));
      end
      trials++;
    end
    set_modes(OFF, OFF, 100);
    wait_cycles(300);
    $display("phase %s: %0d read-clock resets, markers %0d %0d %0d %0d", name, trials, markers_seen[0], markers_seen[1], markers_seen[2], markers_seen[3]);
    for (int d = 0; d < 8; d++) begin
      $display("phase %s: %0d cuts with the last issue at F %0d (F: first synchronizer edge to sample the reset)", name, cut_histogram[d], d - 4);
    end
    checks++;
    if (cut_histogram[6] == 0 || cut_histogram[5] == 0 || cut_histogram[4] == 0 || cut_histogram[3] == 0) begin
      fail("no cut with the last issue at F - 1, F, F + 1 or F + 2");
    end
  endtask

  // Random traffic with a core reset in the middle
  task automatic run_random(input string name, input int cycles);
    phase_name = name;
    set_modes(RANDOM, RANDOM, 40);
    wait_cycles(cycles);
    $display("phase %s: %0d accepts and %0d issues on subchannel 0", name, acc_total[0], iss_total[0]);
  endtask

  initial begin
    clear_models();
    set_modes(OFF, OFF, 0);
    for (int d = 0; d < 8; d++) begin
      cut_histogram[d] = 0;
    end
    $display("drb_sched_if_tb: start");

    run_drain("drain");
    run_rate("rate", 1'b0);
    run_rate("train", 1'b1);
    run_full("full");
    run_hold("hold");
    run_rd_reset("rd_reset");
    run_random("random", 3000);

    // Reset the core in mid-traffic and check the window again
    run_drain("core_reset");
    run_random("random_after_reset", 2000);

    $display("checked %0d items, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS drb_sched_if_tb");
    end else begin
      $error("FAIL drb_sched_if_tb");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5000000;
    $error("FAIL drb_sched_if_tb: watchdog");
    $finish;
  end

endmodule
