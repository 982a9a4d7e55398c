// Bridport-DRB top-level testbench
`timescale 1ns/1ps

module drb_tb;
  import drb_ref_model_pkg::*;
  import drb_phy_model_pkg::*;
  import drb_scheduler_pkg::*;

  localparam real READ_PERIOD_NS = 1.25;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int FABRIC_RESET_EDGES = 2;
  localparam int RD_CUT_MAX = 8;
  localparam int RD_RECOVER_MAX = 24;
  localparam int ISSUE_ROOM = 40;
  localparam int RD_FLUSH_MAX = 160;
  localparam int ISSUE_OPEN_MAX = 24;
  localparam int SHORT_LATENCY = 12;
  localparam int RETRY_HOLD = 20;
  localparam int HELD_HOLD = 402;
  localparam logic [31:0] ID_VALUE = 32'h4452_4231;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] BLOCK_STATUS_ADDRESS = 12'h004;
  localparam int CTRL_OFFSET = 'h00;
  localparam int LATENCY_OFFSET = 'h04;
  localparam int MAXLAT_OFFSET = 'h08;
  localparam int STATUS_OFFSET = 'h0c;
  localparam int COUNTER_OFFSET = 'h10;
  localparam int LATE_COUNT_OFFSET = 'h14;
  localparam int LATE_TAG_OFFSET = 'h24;

  // Clocks, resets and scan
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic rd_clk [4];
  logic rd_rst_n [4];
  logic fab_clk = 0;
  logic fab_rst_n = 0;
  logic scan_clk = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [47:0] scan_in = '0;
  wire [47:0] scan_out;

  // Scheduler interface
  logic [3:0] sch_acc_valid = '0;
  wire [3:0] sch_acc_ready;
  logic [63:0] sch_acc_tag = '0;
  logic [3:0] sch_iss_valid = '0;
  wire [3:0] sch_iss_ready;
  logic [31:0] sch_iss_slot = '0;
  wire [35:0] sch_crd_count;

  // Return ports
  wire ret_valid [4];
  wire ret_late [4];
  wire [15:0] ret_tag [4];
  wire [639:0] ret_data [4];

  // DFI
  logic [319:0] dfi_rddata [4];
  logic [3:0] dfi_rddata_valid [4];

  // AHB-Lite
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

  drb_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .sch_acc_valid     (sch_acc_valid),
    .sch_acc_ready     (sch_acc_ready),
    .sch_acc_tag       (sch_acc_tag),
    .sch_iss_valid     (sch_iss_valid),
    .sch_iss_ready     (sch_iss_ready),
    .sch_iss_slot      (sch_iss_slot),
    .sch_crd_count     (sch_crd_count),
    .ret0_valid        (ret_valid[0]),
    .ret0_late         (ret_late[0]),
    .ret0_tag          (ret_tag[0]),
    .ret0_data         (ret_data[0]),
    .ret1_valid        (ret_valid[1]),
    .ret1_late         (ret_late[1]),
    .ret1_tag          (ret_tag[1]),
    .ret1_data         (ret_data[1]),
    .ret2_valid        (ret_valid[2]),
    .ret2_late         (ret_late[2]),
    .ret2_tag          (ret_tag[2]),
    .ret2_data         (ret_data[2]),
    .ret3_valid        (ret_valid[3]),
    .ret3_late         (ret_late[3]),
    .ret3_tag          (ret_tag[3]),
    .ret3_data         (ret_data[3]),
    .rd_clk0           (rd_clk[0]),
    .rd_rst0_n         (rd_rst_n[0]),
    .dfi0_rddata       (dfi_rddata[0]),
    .dfi0_rddata_valid (dfi_rddata_valid[0]),
    .rd_clk1           (rd_clk[1]),
    .rd_rst1_n         (rd_rst_n[1]),
    .dfi1_rddata       (dfi_rddata[1]),
    .dfi1_rddata_valid (dfi_rddata_valid[1]),
    .rd_clk2           (rd_clk[2]),
    .rd_rst2_n         (rd_rst_n[2]),
    .dfi2_rddata       (dfi_rddata[2]),
    .dfi2_rddata_valid (dfi_rddata_valid[2]),
    .rd_clk3           (rd_clk[3]),
    .rd_rst3_n         (rd_rst_n[3]),
    .dfi3_rddata       (dfi_rddata[3]),
    .dfi3_rddata_valid (dfi_rddata_valid[3]),
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Bench state
  string test_name;
  int unsigned seed;
  real core_period_ns;
  longint core_half_ps;
  longint core_first_rise_ps;
  real read_half_ns [4];
  real read_start_ns [4];
  bit read_clock_stopped [4];
  real watchdog_ns;
  bit setup_done = 0;
  longint cycle = 0;
  int bench_errors = 0;
  drb_random random;
  drb_ref_model model;
  drb_phy_model phy [4];
  drb_scheduler scheduler [4];

  bit hold_traffic [4];
  bit config_write [4];
  longint config_write_end [4];
  longint last_issue [4];
  longint first_ready [4];
  longint first_issue_ready [4];
  longint rd_assert_cycle [4];
  longint rd_release_cycle [4];
  bit rd_sequence [4];
  longint rd_last_issue_before [4];
  longint rd_first_issue_after [4];
  longint rd_ready_back [4];
  int accepts_total [4];
  int issues_total [4];
  int ahb_phase;
  int fab_edges_out;
  int trace_subchannel = -1;
  drb_read sweep_issue [4];
  bit probe_record [4];
  longint probe_phases [4];
  int probe_pipe [4][2];
  int probe_words [4];
  longint probe_read_early [4][$];
  longint probe_read_late [4][$];
  longint probe_overwrite_edge [4];
  int probe_overwrite_word [4];
  longint probe_near_edge [4];
  longint probe_closest_ps [4];

  // Fail with a message
  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 20)
      $display("BENCH FAIL: cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic logic [11:0] register_address(int s, int offset);
    return 12'(12'h100 + 64 * s + offset);
  endfunction

  // Core clock from the plusarg, read clocks at the phases chosen by the seed
  initial begin
    wait (setup_done);
    core_half_ps = longint'(core_period_ns * 500.0 + 0.5);
    core_first_rise_ps = longint'($realtime * 1000.0 + 0.5) + core_half_ps;
    forever begin
      #(core_half_ps / 1000.0) core_clk = ~core_clk;
    end
  end

  // Core edges at or before a time, counted the way the core edge process counts them, so that a read-clock
  // edge that meets a core edge sees it whatever order the simulator runs the two in
  function automatic longint core_edges_at(realtime now);
    longint now_ps;
    now_ps = longint'(now * 1000.0 + 0.5);
    if (now_ps < core_first_rise_ps)
      return 0;
    return (now_ps - core_first_rise_ps) / (2 * core_half_ps) + 1;
  endfunction

  for (genvar s = 0; s < 4; s++) begin : read_clock
    initial begin
      rd_clk[s] = 0;
      rd_rst_n[s] = 0;
      dfi_rddata[s] = '0;
      dfi_rddata_valid[s] = '0;
      wait (setup_done);
      #(read_start_ns[s]);
      forever begin
        #(read_half_ns[s]);
        if (!read_clock_stopped[s] || rd_clk[s])
          rd_clk[s] = ~rd_clk[s];
      end
    end

    // Drive DFI from the PHY model
    always @(posedge rd_clk[s]) begin
      logic [319:0] data;
      logic [3:0] valid;
      if (setup_done) begin
        phy[s].step(core_edges_at($realtime), data, valid);
        dfi_rddata[s] <= data;
        dfi_rddata_valid[s] <= valid;
        if (probe_record[s])
          record_writes(s, valid);
      end
    end
  end

  initial begin
    wait (setup_done);
    forever begin
      #(FABRIC_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
    end
  end

  // Count the fabric edges that have sampled fab_rst_n high since it was last low
  always @(posedge fab_clk) begin
    if (setup_done)
      fab_edges_out = fab_rst_n ? fab_edges_out + 1 : 0;
  end

  // Check the AHB outputs in the middle of each fabric cycle. From the assertion of fab_rst_n until the block's
  // fabric reset has ended, two edges after the release, the block must be ready with an OKAY and zero data.
  always @(negedge fab_clk) begin
    if (setup_done && cycle > 40) begin
      if (!fab_rst_n || fab_edges_out <= FABRIC_RESET_EDGES) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0)
          fail($sformatf("AHB outputs %0s fabric reset: hreadyout %b hresp %b hrdata %08h",
                         fab_rst_n ? $sformatf("%0d edges after the release of", fab_edges_out) : "in", ahb_hreadyout,
                         ahb_hresp, ahb_hrdata));
      end else begin
        if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp) || $isunknown(ahb_hrdata))
          fail("unknown AHB output");
        else if (ahb_hrdata != 0 && !(ahb_phase == 2 && ahb_hreadyout && !ahb_hresp))
          fail($sformatf("AHB read data %08h outside an OKAY read response", ahb_hrdata));
      end
    end
  end

  // Core edge: check every port, feed the model, drive the next cycle
  always @(posedge core_clk) begin
    if (setup_done) begin
      bit window;
      bit active;
      bit draining;
      longint drain_end;
      cycle++;
      model.tick(cycle);
      window = model.in_reset_window(cycle);
      active = !window && cycle > model.core_window_end;
      draining = model.in_reset(cycle) || cycle < model.drain_end();
      drain_end = model.drain_end();
      if (model.core_window_end != NEVER && cycle == model.core_window_end + 1)
        for (int s = 0; s < 4; s++) begin
          scheduler[s].reset();
          first_ready[s] = NEVER;
          first_issue_ready[s] = NEVER;
          last_issue[s] = -100;
        end
      for (int s = 0; s < 4; s++) begin
        bit accept_taken;
        bit issue_taken;
        int credits;
        accept_taken = sch_acc_valid[s] && sch_acc_ready[s];
        issue_taken = sch_iss_valid[s] && sch_iss_ready[s];
        credits = int'(sch_crd_count[9*s +: 9]);
        if (config_write[s] && config_write_end[s] != NEVER && cycle > config_write_end[s])
          config_write[s] = 0;

        // Compare the credits with the model before this edge's handshakes
        if (active) begin
          if ($isunknown(sch_acc_ready[s]) || $isunknown(sch_iss_ready[s]) || $isunknown(sch_crd_count[9*s +: 9]))
            fail($sformatf("subchannel %0d: unknown ready or credit output", s));
          else
            model.check_credit(s, cycle, credits);
        end

        // Check the ready rules
        if (active && draining) begin
          if (sch_acc_ready[s] || sch_iss_ready[s])
            fail($sformatf("subchannel %0d: ready high during core reset or the drain window (ends at edge %0d)", s,
                           drain_end));
        end else if (active) begin
          bit gap_open;
          bit credit_open;
          bit expected;
          if (sch_acc_ready[s] && first_ready[s] == NEVER)
            first_ready[s] = cycle;
          if (sch_iss_ready[s] && first_issue_ready[s] == NEVER)
            first_issue_ready[s] = cycle;
          if (cycle == drain_end + RESET_END_MAX - RESET_END_MIN + 1 && first_ready[s] == NEVER)
            fail($sformatf("subchannel %0d: accept ready not high at the edge after the drain window", s));
          if (first_ready[s] != NEVER) begin
            gap_open = !model.accepted_at(s, cycle - 1);
            if (model.train[s] && (model.accepted_at(s, cycle - 2) || model.accepted_at(s, cycle - 3)))
              gap_open = 0;
            credit_open = credits - int'(model.accepted_at(s, cycle - 3)) - int'(model.accepted_at(s, cycle - 2)) >= 1;
            expected = gap_open && credit_open;
            if (sch_acc_ready[s] && !expected)
              fail($sformatf("subchannel %0d: accept ready high with %0s", s,
                             gap_open ? "no free slot left" : "an accept too close before"));
            if (!sch_acc_ready[s] && expected && !config_write[s])
              fail($sformatf("subchannel %0d: accept ready low with a free slot, credits %0d", s, credits));
          end
          if (sch_iss_ready[s] && last_issue[s] == cycle - 1)
            fail($sformatf("subchannel %0d: issue ready in the cycle after an issue", s));
          if (rd_sequence[s] && sch_iss_ready[s] && cycle >= rd_assert_cycle[s] + RD_CUT_MAX
              && (rd_release_cycle[s] == NEVER || cycle <= rd_release_cycle[s]))
            fail($sformatf("subchannel %0d: issue ready high while its read clock is in reset", s));
          if (rd_sequence[s] && rd_release_cycle[s] != NEVER && rd_ready_back[s] == NEVER && sch_iss_ready[s])
            rd_ready_back[s] = cycle;
          if (rd_sequence[s] && rd_release_cycle[s] != NEVER && rd_ready_back[s] == NEVER
              && cycle == max2(rd_release_cycle[s] + RD_RECOVER_MAX, rd_assert_cycle[s] + RD_FLUSH_MAX))
            fail($sformatf("subchannel %0d: issue ready not back %0d edges after the read-clock reset", s, RD_RECOVER_MAX));
          if (read_clock_stopped[s] && sch_iss_ready[s] && first_issue_ready[s] == cycle)
            fail($sformatf("subchannel %0d: issue ready high with its read clock stopped since core reset", s));
          if (first_issue_ready[s] != NEVER && !sch_iss_ready[s] && last_issue[s] != cycle - 1 && !rd_sequence[s]
              && model.queue_bound(s, cycle) < ISSUE_ROOM)
            fail($sformatf("subchannel %0d: issue ready low with at most %0d reads in the queue", s,
                           model.queue_bound(s, cycle)));
        end

        // Accept and issue handshakes
        if (accept_taken && active) begin
          model.accept(s, cycle, sch_acc_tag[16*s +: 16]);
          if (s == trace_subchannel)
            note($sformatf("accept %0d tag %04h", model.accepts[s].size() - 1, sch_acc_tag[16*s +: 16]));
          scheduler[s].accepted(cycle);
          accepts_total[s]++;
        end
        if (issue_taken && active) begin
          issue_plan_t plan;
          drb_read read;
          plan = scheduler[s].issued(cycle);
          read = model.issue(s, cycle, sch_iss_slot[8*s +: 8], random.line());
          read.due_cycle = cycle + plan.latency;
          read.start_phase = plan.start_phase;
          if (!plan.expect_any && plan.expect_error != (read.kind == ISSUE_ERROR))
            fail($sformatf("subchannel %0d: issue of slot %0d classified against the plan", s, read.slot));
          phy[s].push(read);
          if (s == trace_subchannel)
            note($sformatf("issue %0d of slot %0d, %s, line %h..., due at %0d", read.id, read.slot, read.kind.name(),
                           read.line[639:608], read.due_cycle));
          last_issue[s] = cycle;
          issues_total[s]++;
          if (rd_sequence[s]) begin
            if (rd_release_cycle[s] == NEVER)
              rd_last_issue_before[s] = cycle;
            else if (rd_first_issue_after[s] == NEVER)
              rd_first_issue_after[s] = cycle;
          end
        end

        // Compare the return port with the model
        if (s == trace_subchannel && (ret_valid[s] || ret_late[s]))
          note($sformatf("release valid %0d late %0d tag %04h data %h...", ret_valid[s], ret_late[s], ret_tag[s],
                         ret_data[s][639:608]));
        model.check_port(s, cycle, ret_valid[s], ret_late[s], ret_tag[s], ret_data[s]);

        // Drive the next cycle
        scheduler[s].decide(cycle, hold_traffic[s]);
        sch_acc_valid[s] <= scheduler[s].accept_valid;
        sch_acc_tag[16*s +: 16] <= scheduler[s].accept_valid ? scheduler[s].accept_tag : 16'(random.next());
        sch_iss_valid[s] <= scheduler[s].issue_valid;
        sch_iss_slot[8*s +: 8] <= scheduler[s].issue_valid ? scheduler[s].issue_slot : 8'(random.next());
      end
      if (model.error_count > 0)
        while (model.first_errors.size() > 0)
          fail(model.first_errors.pop_front());
    end
  end

  // Check the RTL's scan outputs at every core edge. Only tb/run_bench.sh gives +rtl, because a stitched netlist
  // drives each bit from the end of its chain.
  bit rtl_scan_out;
  initial rtl_scan_out = $test$plusargs("rtl");

  always @(posedge core_clk) begin
    if (setup_done && rtl_scan_out && scan_out !== '0)
      fail($sformatf("scan_out %012h with test_mode %0d and scan_en %0d, expected 0 in the RTL", scan_out, test_mode,
                     scan_en));
  end

  // Watchdog
  initial begin
    wait (setup_done);
    #(watchdog_ns);
    fail($sformatf("watchdog: run did not finish within %0.0f ns", watchdog_ns));
    finish_bench();
  end

  // Time of a core edge, numbered as the core edge process numbers it
  function automatic longint edge_ps(longint number);
    return core_first_rise_ps + (number - 1) * 2 * core_half_ps;
  endfunction

  // Note the elastic buffer's writes from the phases that the PHY drives. The edge after this one registers them,
  // and the buffer writes a word at the edge after the one that registers its last phase.
  function automatic void record_writes(int s, logic [3:0] valid);
    int phases;
    phases = $countones(valid);
    if (probe_pipe[s][1] != 0)
      replay_write(s, $realtime);
    probe_pipe[s][1] = probe_pipe[s][0];
    probe_pipe[s][0] = int'((probe_phases[s] + phases) / 4 - probe_phases[s] / 4);
    probe_phases[s] += phases;
  endfunction

  // Replay the buffer's reader over the writes. It sees a write BUFFER_SEEN_MIN edges after the last core edge at or
  // before it, or one edge sooner when the two meet, and takes one word per edge. Word k's entry is written again by
  // word k + BUFFER_DEPTH. Keep the last core edge at or before the first write over an unread word, the same edge
  // of the first write that comes less than two core cycles after the read of its entry's word (one sooner when
  // they meet), and the least time from a read to the next write of its entry.
  function automatic void replay_write(int s, realtime now);
    longint write_ps;
    longint write_edge;
    longint seen_early;
    longint seen_late;
    int k;
    k = probe_words[s];
    write_ps = longint'(now * 1000.0 + 0.5);
    write_edge = core_edges_at(now);
    seen_late = write_edge + BUFFER_SEEN_MIN;
    seen_early = (edge_ps(write_edge) == write_ps) ? seen_late - 1 : seen_late;
    probe_read_early[s].push_back(k == 0 ? seen_early : max2(seen_early, probe_read_early[s][k-1] + 1));
    probe_read_late[s].push_back(k == 0 ? seen_late : max2(seen_late, probe_read_late[s][k-1] + 1));
    if (k >= BUFFER_DEPTH) begin
      int word;
      word = k - BUFFER_DEPTH;
      probe_closest_ps[s] = min2(probe_closest_ps[s], write_ps - edge_ps(probe_read_late[s][word]));
      if (probe_overwrite_edge[s] == NEVER && write_edge < probe_read_early[s][word]) begin
        probe_overwrite_edge[s] = write_edge;
        probe_overwrite_word[s] = word;
      end
      if (probe_near_edge[s] == NEVER && write_edge < probe_read_late[s][word] + 2)
        probe_near_edge[s] = seen_early - BUFFER_SEEN_MIN;
    end
    probe_words[s]++;
  endfunction

  // Wait a number of core cycles
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Subchannel whose CTRL or LATENCY an address names, or -1
  function automatic int config_subchannel(logic [11:0] address);
    for (int s = 0; s < 4; s++)
      if (address == register_address(s, CTRL_OFFSET) || address == register_address(s, LATENCY_OFFSET))
        return s;
    return -1;
  endfunction

  // Subchannel whose accepts a write holds for its idle check, or -1. A CTRL or LATENCY value that does not fit
  // the register is refused without a check and must leave accept ready alone.
  function automatic int checked_subchannel(logic [11:0] address, logic [31:0] data, logic [2:0] size);
    int s;
    s = config_subchannel(address);
    if (s < 0 || size != 3'b010)
      return -1;
    if (address == register_address(s, CTRL_OFFSET) && data[31:1] != 0)
      return -1;
    if (address == register_address(s, LATENCY_OFFSET) && (data[31:12] != 0 || data[11:0] < LATENCY_MIN))
      return -1;
    return s;
  endfunction

  // AHB-Lite transfer, driven 100 ps after each fabric edge; with aligned set the address phase starts at once
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data_out,
                              input logic [2:0] size, input bit aligned,
                              output logic [31:0] data_in, output bit response_error, output bit aborted,
                              output int waits, input logic [1:0] trans = 2'b10);
    bit wait_error;
    int target;
    aborted = 0;
    response_error = 0;
    data_in = '0;
    waits = 0;
    target = write ? checked_subchannel(address, data_out, size) : -1;
    if (!aligned) begin
      @(posedge fab_clk);
      #(0.1);
    end
    if (target >= 0) begin
      config_write[target] = 1;
      config_write_end[target] = NEVER;
    end
    ahb_hsel = 1;
    ahb_htrans = trans;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_phase = 1;
    forever begin
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        aborted = 1;
        ahb_phase = 0;
        return;
      end
      if (ahb_hreadyout)
        break;
    end
    #(0.1);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data_out : 32'(random.next());
    ahb_phase = write ? 3 : 2;
    wait_error = 0;
    forever begin
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        aborted = 1;
        ahb_phase = 0;
        return;
      end
      if (ahb_hreadyout)
        break;
      waits++;
      wait_error = ahb_hresp;
    end
    data_in = ahb_hrdata;
    response_error = ahb_hresp;
    ahb_phase = 0;
    if (target >= 0)
      config_write_end[target] = cycle + 3;
    if ($isunknown(ahb_hresp) || !write && !response_error && $isunknown(ahb_hrdata))
      fail($sformatf("AHB %s of %03h: unknown response", write ? "write" : "read", address));
    if (response_error && !wait_error)
      fail($sformatf("AHB %s of %03h: ERROR response without its first cycle", write ? "write" : "read", address));
  endtask

  // IDLE or BUSY transfer, or one without select: a zero-wait OKAY that reads nothing
  task automatic ahb_empty_transfer(logic [1:0] trans, bit select);
    @(posedge fab_clk);
    #(0.1);
    ahb_hsel = select;
    ahb_htrans = trans;
    ahb_haddr = register_address(0, LATENCY_OFFSET);
    ahb_hwrite = 0;
    @(posedge fab_clk);
    if (!ahb_hreadyout)
      fail($sformatf("AHB transfer %b with select %0d not taken at once", trans, select));
    #(0.1);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    @(posedge fab_clk);
    if (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 0)
      fail($sformatf("AHB transfer %b with select %0d gave hreadyout %b hresp %b hrdata %08h", trans, select,
                     ahb_hreadyout, ahb_hresp, ahb_hrdata));
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value, output bit error_response);
    bit aborted;
    int waits;
    ahb_transfer(0, address, '0, 3'b010, 0, value, error_response, aborted, waits);
    if (aborted)
      fail($sformatf("AHB read of %03h cut by a fabric reset", address));
    if (address == ID_ADDRESS && waits != 0)
      fail($sformatf("ID read with %0d wait states", waits));
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value, output bit error_response);
    logic [31:0] unused;
    bit aborted;
    int waits;
    ahb_transfer(1, address, value, 3'b010, 0, unused, error_response, aborted, waits);
    if (aborted)
      fail($sformatf("AHB write of %03h cut by a fabric reset", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] value;
    bit error_response;
    register_read(address, value, error_response);
    if (error_response)
      fail($sformatf("%s: read of %03h gave ERROR", what, address));
    else if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: read of %03h gave %08h, expected %08h under mask %08h", what, address, value, expected, mask));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error,
                              input string what);
    bit error_response;
    register_write(address, value, error_response);
    if (error_response != expect_error)
      fail($sformatf("%s: write of %08h to %03h gave %s, expected %s", what, value, address,
                     error_response ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic expect_error_read(input logic [11:0] address, input string what);
    logic [31:0] value;
    bit error_response;
    register_read(address, value, error_response);
    if (!error_response)
      fail($sformatf("%s: read of %03h gave OKAY (%08h), expected ERROR", what, address, value));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit error_response;
    register_read(address, value, error_response);
    if (error_response)
      fail($sformatf("read of %03h gave ERROR", address));
  endtask

  // Program L, expecting OKAY
  task automatic program_latency(int s, int value);
    expect_write(register_address(s, LATENCY_OFFSET), value, 0, $sformatf("LATENCY of subchannel %0d", s));
    model.set_latency(s, value);
    expect_read(register_address(s, LATENCY_OFFSET), value, 32'hffff_ffff, $sformatf("LATENCY of subchannel %0d", s));
  endtask

  task automatic program_train(int s, bit value);
    expect_write(register_address(s, CTRL_OFFSET), {31'b0, value}, 0, $sformatf("CTRL of subchannel %0d", s));
    model.set_train(s, value);
    expect_read(register_address(s, CTRL_OFFSET), {31'b0, value}, 32'hffff_ffff, $sformatf("CTRL of subchannel %0d", s));
  endtask

  // Compare every error counter of a subchannel with the model
  task automatic check_counters(int s, string what);
    string names [5] = '{"ISSUE_ERRORS", "LATE_COUNT", "LOST_COUNT", "ORPHAN_COUNT", "DISCARD_COUNT"};
    string line;
    line = "";
    for (int i = 0; i < 5; i++) begin
      logic [31:0] value;
      drb_counter_range range;
      read_register(register_address(s, COUNTER_OFFSET + 4 * i), value);
      range = model.counter(s, i);
      if (!range.holds(int'(value[15:0])) || value[31:16] != 0)
        fail($sformatf("%s: subchannel %0d %s is %0d, expected %s", what, s, names[i], value, range.image()));
      line = {line, $sformatf(" %s %0d", names[i], value[15:0])};
    end
    note($sformatf("subchannel %0d counters:%s", s, line));
    check_late_tag(s, what);
  endtask

  // Compare LATE_TAG with the model, which allows every value that the read's edge and the last clear's can give
  task automatic read_late_tag(int s, string what, output logic [31:0] value);
    longint start;
    start = cycle;
    read_register(register_address(s, LATE_TAG_OFFSET), value);
    if (!model.late_tag_holds(s, start, cycle, value))
      fail($sformatf("%s: subchannel %0d LATE_TAG %08h, expected %s", what, s, value,
                     model.late_tag_image(s, start, cycle)));
  endtask

  task automatic check_late_tag(int s, string what);
    logic [31:0] value;
    read_late_tag(s, what, value);
    note($sformatf("subchannel %0d LATE_TAG %08h", s, value));
  endtask

  // Clear LATE_TAG by a write of any value; the clear takes effect at an edge inside the transfer
  task automatic clear_late_tag(int s);
    longint start;
    start = cycle;
    expect_write(register_address(s, LATE_TAG_OFFSET), 32'(random.next()), 0, "LATE_TAG clear");
    model.late_tag_cleared(s, start, cycle);
  endtask

  // Clear every counter by writing it, then check that it reads zero
  task automatic clear_counters(int s);
    for (int i = 0; i < 5; i++) begin
      logic [31:0] value;
      read_register(register_address(s, COUNTER_OFFSET + 4 * i), value);
      expect_write(register_address(s, COUNTER_OFFSET + 4 * i), 32'(random.next()), 0, "counter clear");
      model.counter_cleared(s, i, int'(value[15:0]));
      expect_read(register_address(s, COUNTER_OFFSET + 4 * i), 0, 32'hffff_ffff, "counter after clear");
    end
    clear_late_tag(s);
    expect_read(register_address(s, LATE_TAG_OFFSET), 0, 32'hffff_ffff, "LATE_TAG after clear");
  endtask

  // Status of a settled subchannel: all slots free, queue empty, idle
  task automatic check_idle_status(int s, bit overrun);
    logic [31:0] value;
    read_register(register_address(s, STATUS_OFFSET), value);
    if (value != {13'b0, 1'b1, 1'b1, overrun, 7'b0, 9'd256})
      fail($sformatf("subchannel %0d STATUS %08h, expected 256 free, overrun %0d, queue empty and idle", s, value,
                     overrun));
  endtask

  // Set up traffic on one subchannel
  task automatic traffic(int s, int count, int percent, int delay_min, int delay_max, int latency_min, int latency_max);
    scheduler[s].accept_percent = percent;
    scheduler[s].issue_delay_min = delay_min;
    scheduler[s].issue_delay_max = delay_max;
    scheduler[s].latency_min = latency_min;
    scheduler[s].latency_max = latency_max;
    scheduler[s].accept_budget = count;
  endtask

  function automatic bit subchannel_settled(int s);
    return scheduler[s].idle() && !phy[s].busy() && model.settled(s);
  endfunction

  // Wait until every subchannel has released its accepts and freed their slots
  task automatic wait_quiet(int limit, string what);
    longint start;
    bit quiet;
    start = cycle;
    do begin
      cycles(1);
      quiet = 1;
      for (int s = 0; s < 4; s++)
        if (!subchannel_settled(s))
          quiet = 0;
    end while (!quiet && cycle - start < limit);
    if (!quiet)
      for (int s = 0; s < 4; s++)
        if (!subchannel_settled(s))
          fail($sformatf("%s: subchannel %0d not settled after %0d cycles (%0d accepts, %0d released, %0d freed, %0d plans)",
                         what, s, limit, model.accepts[s].size(), model.release_next[s], model.freed[s],
                         scheduler[s].plans.size()));
    cycles(8);
  endtask

  task automatic wait_settled(int s);
    longint start;
    start = cycle;
    while (!subchannel_settled(s) && cycle - start < LATENCY_MAX + 500)
      cycles(1);
    if (!model.settled(s))
      fail($sformatf("subchannel %0d not settled", s));
    cycles(8);
  endtask

  function automatic bit drain_over(logic [3:0] issue_mask);
    for (int s = 0; s < 4; s++)
      if (first_ready[s] == NEVER || issue_mask[s] && first_issue_ready[s] == NEVER)
        return 0;
    return 1;
  endfunction

  // Wait for the end of the drain window
  task automatic wait_drain(logic [3:0] issue_mask);
    longint limit;
    while (model.core_release_cycle == NEVER)
      cycles(1);
    limit = model.drain_end() + RESET_END_MAX - RESET_END_MIN + ISSUE_OPEN_MAX;
    while (cycle <= limit && !drain_over(issue_mask))
      cycles(1);
    if (!drain_over(issue_mask))
      fail($sformatf("ready not high by edge %0d after the drain window", limit));
    note($sformatf("drain window over: reset ended at edge %0d, accept ready from edge %0d, issue ready from %0d %0d %0d %0d",
                   model.core_release_cycle, first_ready[0], first_issue_ready[0], first_issue_ready[1],
                   first_issue_ready[2], first_issue_ready[3]));
  endtask

  // Core reset pulse with asynchronous edges
  task automatic core_reset(int length);
    #(core_period_ns * random.range(1, 99) / 100.0);
    core_rst_n = 0;
    model.core_reset_assert(cycle + 1);
    cycles(length);
    #(core_period_ns * random.range(1, 99) / 100.0);
    core_rst_n = 1;
    model.core_reset_release(cycle + 1);
  endtask

  // Reset every domain at the start of a run
  task automatic start_up();
    core_rst_n = 0;
    fab_rst_n = 0;
    for (int s = 0; s < 4; s++) begin
      rd_rst_n[s] = 0;
      phy[s].in_reset = 1;
    end
    model.core_reset_assert(0);
    cycles(24);
    for (int s = 0; s < 4; s++) begin
      #(0.1 * random.range(1, 9));
      rd_rst_n[s] = 1;
      phy[s].reset_release();
    end
    @(posedge fab_clk);
    #(0.3);
    fab_rst_n = 1;
    cycles(16);
    #(core_period_ns * random.range(1, 99) / 100.0);
    core_rst_n = 1;
    model.core_reset_release(cycle + 1);
    note("core reset released");
    wait_drain(4'hf);
  endtask

  // Read-clock reset of one subchannel, asserted while its PHY is inside a burst
  task automatic rd_reset(int s, int length, real offset_ns, int pulses);
    longint start;
    drb_read on_wires[$];
    start = cycle;
    while (!(phy[s].current != null && phy[s].current_phase <= 5) && cycle - start < 2000)
      @(posedge rd_clk[s]);
    if (random.chance(50) && phy[s].current_phase <= 3)
      @(posedge rd_clk[s]);
    if (phy[s].current == null)
      fail($sformatf("subchannel %0d: PHY never inside a burst before the read-clock reset", s));
    note($sformatf("read-clock reset of subchannel %0d %0.2f ns after an edge that drove phase %0d of a burst", s,
                   offset_ns, phy[s].current_phase - 1));
    #(offset_ns);
    rd_last_issue_before[s] = NEVER;
    rd_first_issue_after[s] = NEVER;
    rd_release_cycle[s] = NEVER;
    rd_ready_back[s] = NEVER;
    rd_assert_cycle[s] = cycle;
    rd_sequence[s] = 1;
    rd_rst_n[s] = 0;
    phy[s].reset_assert(cycle, on_wires);
    model.rd_reset_assert(s, cycle, on_wires);

    // Drive valid phases of junk while the reset is seen, which the partition must not write
    repeat (3) @(posedge rd_clk[s]);
    phy[s].junk_edges = length - 5;
    repeat (length - 3) @(posedge rd_clk[s]);
    #(0.37);
    rd_rst_n[s] = 1;
    phy[s].reset_release();
    model.rd_reset_release(s);

    // Assert again before the flush of the first pulse has finished
    for (int pulse = 1; pulse < pulses; pulse++) begin
      cycles(3);
      note($sformatf("read-clock reset of subchannel %0d asserted again", s));
      rd_assert_cycle[s] = cycle;
      rd_rst_n[s] = 0;
      phy[s].reset_assert(cycle, on_wires);
      model.rd_reset_assert(s, cycle, on_wires);
      repeat (10) @(posedge rd_clk[s]);
      #(0.37);
      rd_rst_n[s] = 1;
      phy[s].reset_release();
      model.rd_reset_release(s);
    end
    rd_release_cycle[s] = cycle;
    while (rd_ready_back[s] == NEVER && cycle < max2(rd_release_cycle[s] + RD_RECOVER_MAX, rd_assert_cycle[s] + RD_FLUSH_MAX) + 4)
      cycles(1);
    cycles(2);
    note($sformatf("subchannel %0d: last issue %0s the reset, issue ready back %0d edges after its release, first issue at %0d",
                   s, rd_last_issue_before[s] == NEVER ? "long before" :
                   $sformatf("%0d edges after", rd_last_issue_before[s] - rd_assert_cycle[s]),
                   rd_ready_back[s] - rd_release_cycle[s], rd_first_issue_after[s] - rd_release_cycle[s]));
    if (rd_first_issue_after[s] != rd_ready_back[s])
      fail($sformatf("subchannel %0d: no issue in the first cycle after the read-clock reset", s));
    rd_sequence[s] = 0;
  endtask

  // MAXLAT against the model's range
  task automatic read_maxlat(int s, output int value);
    logic [31:0] data;
    int low;
    int high;
    int lines;
    read_register(register_address(s, MAXLAT_OFFSET), data);
    value = int'(data[15:0]);
    model.maxlat_range(s, low, high, lines);
    if (value < low || value > high || data[31:16] != 0)
      fail($sformatf("subchannel %0d MAXLAT %0d, expected %0d..%0d from %0d lines", s, data, low, high, lines));
    note($sformatf("subchannel %0d MAXLAT %0d (model %0d..%0d over %0d lines)", s, value, low, high, lines));
  endtask

  // Short training pass on every subchannel, then L from the margin rule
  task automatic train_and_program(int latency_min, int latency_max, int bound);
    int maxlat [4];
    for (int s = 0; s < 4; s++) begin
      program_train(s, 1);
      traffic(s, 16, 100, 1, 1, latency_min, latency_max);
    end
    wait_quiet(3000, "training pass");
    for (int s = 0; s < 4; s++) begin
      read_maxlat(s, maxlat[s]);
      program_train(s, 0);
      program_latency(s, maxlat[s] + MARGIN_K + bound);
      note($sformatf("subchannel %0d: L = MAXLAT %0d + K %0d + B %0d", s, maxlat[s], MARGIN_K, bound));
    end
  endtask

  // Rate of a range of accepts at both ends, counting valid releases only
  function automatic void burst_figure(int s, int first, int last, output real accept_rate, output real return_rate,
                                       output int late_count);
    longint return_first;
    longint return_last;
    int valid_count;
    late_count = 0;
    valid_count = 0;
    return_first = NEVER;
    return_last = 0;
    accept_rate = 1.0e9;
    return_rate = 1.0e9;
    if (last >= model.accepts[s].size() || last <= first) begin
      late_count = -1;
      return;
    end
    for (int i = first; i <= last; i++) begin
      drb_accept a = model.accepts[s][i];
      if (a.released_valid) begin
        valid_count++;
        return_first = min2(return_first, a.release_cycle);
        return_last = max2(return_last, a.release_cycle);
      end else begin
        late_count++;
      end
    end
    accept_rate = real'(model.accepts[s][last].accept_cycle - model.accepts[s][first].accept_cycle) / (last - first);
    if (valid_count > 1)
      return_rate = real'(return_last - return_first) / (valid_count - 1);
  endfunction

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Sustained burst from an idle ring, L from a training pass and the margin rule
  task automatic run_workload();
    real worst;
    int burst_first [4];
    note("training pass");
    train_and_program(44, 52, BACKLOG_BOUND);
    note("burst of 200 lines on every subchannel");
    for (int s = 0; s < 4; s++) begin
      burst_first[s] = model.accepts[s].size();
      traffic(s, 200, 100, 1, 1, 44, 52);
    end
    wait_quiet(6000, "burst");
    worst = 0.0;
    for (int s = 0; s < 4; s++) begin
      real accept_rate;
      real return_rate;
      int late_count;
      int lead;
      burst_figure(s, burst_first[s], burst_first[s] + 199, accept_rate, return_rate, late_count);
      lead = 1 << 30;
      for (int i = burst_first[s]; i < burst_first[s] + 200 && i < model.accepts[s].size(); i++)
        if (model.accepts[s][i].reads.size() != 0)
          lead = int'(min2(lead, model.accepts[s][i].release_cycle - model.accepts[s][i].reads[0].last_cycle));
      note($sformatf("subchannel %0d: %0.3f cycles per line at the accept end, %0.3f at the return end, %0d late, release at least %0d cycles after the last DFI phase",
                     s, accept_rate, return_rate, late_count, lead));
      if (late_count != 0)
        fail($sformatf("subchannel %0d: %0d late releases in the workload burst", s, late_count));
      if (accept_rate > worst)
        worst = accept_rate;
      if (return_rate > worst)
        worst = return_rate;
    end
    $display("FIGURE cycles_per_line %0.3f", worst);
    if (worst > 2.0)
      fail($sformatf("throughput %0.3f cycles per line, above 2.0", worst));
    for (int s = 0; s < 4; s++) begin
      check_counters(s, "workload");
      check_idle_status(s, 0);
    end
  endtask

  // Random traffic under the backlog rule, retries with a bad first copy, refresh pauses
  task automatic run_random();
    for (int s = 0; s < 4; s++) begin
      int latency;
      latency = (s == 3) ? random.range(150, 200) : random.range(280, 420);
      program_latency(s, latency);
      scheduler[s].random_order = 1;
      scheduler[s].retry_percent = 12;
      scheduler[s].start_phase_percent = 30;
      phy[s].gap_percent = 30;
      phy[s].gap_max = 6;
      phy[s].inner_gap_percent = 3;
      note($sformatf("subchannel %0d: L %0d, read clock phase %0.3f ns", s, latency, read_start_ns[s]));
    end
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < 4; s++)
        traffic(s, random.range(60, 110), random.range(30, 100), 1, random.range(4, 40), 30, random.range(60, 140));
      for (int pause = 0; pause < 3; pause++) begin
        cycles(random.range(40, 120));
        for (int s = 0; s < 4; s++) begin
          int length;
          length = random.range(20, 60);
          phy[s].pause_until = cycle + length;
          scheduler[s].refresh(length);
        end
      end
      wait_quiet(5000, $sformatf("random round %0d", round));
      note($sformatf("round %0d done, %0d/%0d/%0d/%0d accepts", round, accepts_total[0], accepts_total[1],
                     accepts_total[2], accepts_total[3]));
    end

    // Put gaps in most bursts, so that many words span three or more read-clock cycles
    note("bursts with gaps in most of them");
    for (int s = 0; s < 4; s++) begin
      phy[s].inner_gap_percent = 60;
      traffic(s, 20, 50, 1, 10, 30, 60);
    end
    wait_quiet(5000, "bursts with gaps");
    for (int s = 0; s < 4; s++)
      phy[s].inner_gap_percent = 3;
    for (int s = 0; s < 4; s++) begin
      note($sformatf("subchannel %0d: %0d valid, %0d late, %0d retries, %0d issues dropped after the release, %0d gaps inside bursts",
                     s, model.valid_seen[s], model.late_seen[s], scheduler[s].retries_made, scheduler[s].dropped_plans,
                     phy[s].inner_gaps));
      check_counters(s, "random");
      check_idle_status(s, 0);
    end
  endtask

  // Training with L above and below the latency, then L from the margin rule
  task automatic run_training();
    int maxlat [4];
    int valid_before [4];
    int late_before [4];
    int burst_first [4];
    int first_late [4];
    note("TRAIN with L at its reset value");
    for (int s = 0; s < 4; s++) begin
      program_train(s, 1);
      expect_read(register_address(s, MAXLAT_OFFSET), 0, 32'hffff_ffff, "MAXLAT cleared by TRAIN");
      traffic(s, 24, 100, 1, 20, 90, 150);
    end
    wait_quiet(3000, "training at L 256");
    for (int s = 0; s < 4; s++) begin
      read_maxlat(s, maxlat[s]);
      program_train(s, 0);
      expect_read(register_address(s, MAXLAT_OFFSET), maxlat[s], 32'hffff, "MAXLAT held after TRAIN cleared");
    end
    // One line per training pass, so that MAXLAT shows each stamp alone
    note("TRAIN passes of one line each");
    for (int pass = 0; pass < 6; pass++) begin
      for (int s = 0; s < 4; s++) begin
        program_train(s, 1);
        traffic(s, 1, 100, 1, 1, 40, 120);
      end
      wait_quiet(1000, "one-line training pass");
      for (int s = 0; s < 4; s++) begin
        read_maxlat(s, maxlat[s]);
        program_train(s, 0);
      end
    end

    note("TRAIN with L below the latency");
    for (int s = 0; s < 4; s++) begin
      valid_before[s] = model.valid_seen[s];
      late_before[s] = model.late_seen[s];
      program_latency(s, LATENCY_MIN);
      program_train(s, 1);
      expect_read(register_address(s, MAXLAT_OFFSET), 0, 32'hffff_ffff, "MAXLAT cleared by TRAIN again");
      expect_read(register_address(s, LATE_TAG_OFFSET), 0, 32'hffff_ffff, "LATE_TAG before the first late release");
      first_late[s] = model.accepts[s].size();
      traffic(s, 24, 100, 1, 1, 40, 80);
    end
    wait_quiet(4000, "training at L 24");
    for (int s = 0; s < 4; s++) begin
      expect_read(register_address(s, LATE_TAG_OFFSET), late_tag_word(model.accepts[s][first_late[s]].tag, 1),
                  32'hffff_ffff, "LATE_TAG after 24 late releases");
      read_maxlat(s, maxlat[s]);
      if (model.valid_seen[s] != valid_before[s])
        fail($sformatf("subchannel %0d: %0d valid releases with L 24, expected none", s, model.valid_seen[s] - valid_before[s]));
      if (model.late_seen[s] != late_before[s] + 24)
        fail($sformatf("subchannel %0d: %0d late releases with L 24, expected 24", s, model.late_seen[s] - late_before[s]));
      check_counters(s, "training");
      clear_late_tag(s);
      program_train(s, 0);
      program_latency(s, maxlat[s] + MARGIN_K + BACKLOG_BOUND);
      note($sformatf("subchannel %0d: L = MAXLAT %0d + K %0d + B %0d", s, maxlat[s], MARGIN_K, BACKLOG_BOUND));
    end
    note("full-rate traffic with L from the margin rule");
    for (int s = 0; s < 4; s++) begin
      burst_first[s] = model.accepts[s].size();
      traffic(s, 200, 100, 1, 1, 40, 80);
    end
    wait_quiet(6000, "margin rule");
    for (int s = 0; s < 4; s++) begin
      real accept_rate;
      real return_rate;
      int late_count;
      burst_figure(s, burst_first[s], burst_first[s] + 199, accept_rate, return_rate, late_count);
      if (late_count != 0)
        fail($sformatf("subchannel %0d: %0d late releases with L = MAXLAT + K + B", s, late_count));
      check_counters(s, "training");
      expect_read(register_address(s, LATE_TAG_OFFSET), 0, 32'hffff_ffff, "LATE_TAG cleared before on-time traffic");
    end
  endtask

  // Error cases on one subchannel
  task automatic error_script(int s);
    longint start;
    drb_read first_line;
    int reads;
    scheduler[s].auto_issue = 0;
    cycles(3 * s);

    // Issue a slot that was never accepted
    scheduler[s].plan_issue(40, cycle, 40, -1, 1);
    cycles(6);

    // Accept six reads: slot 0 once, 1 twice, 2 twice and a third, 3 never, 5 once, 4 late and last
    traffic(s, 6, 100, 1, 1, 40, 40);
    while (scheduler[s].accepts_made < 6)
      cycles(1);
    cycles(2);
    scheduler[s].plan_issue(0, cycle, 40);
    scheduler[s].plan_issue(1, cycle, 40);
    scheduler[s].plan_issue(1, cycle, 40);
    scheduler[s].plan_issue(2, cycle, 40);
    scheduler[s].plan_issue(2, cycle, 40);
    scheduler[s].plan_issue(2, cycle, 40, -1, 1);
    scheduler[s].plan_issue(5, cycle, 40);
    scheduler[s].plan_issue(4, cycle, model.latency[s] + 40);
    while (scheduler[s].plans.size() != 0)
      cycles(1);

    // Issue slot 0 so that it reaches the slot at its release decision, slot 3 at the edge after, and slot 4
    // after its release while its late line is still outstanding
    scheduler[s].plan_issue(0, model.accepts[s][0].release_cycle - DECISION_LEAD - ACCEPT_DELAY - 1, 40, -1, 1);
    scheduler[s].plan_issue(3, model.accepts[s][3].release_cycle - DECISION_LEAD - ACCEPT_DELAY, 40, -1, 1);
    scheduler[s].plan_issue(4, model.accepts[s][4].release_cycle + 2, 40, -1, 1);
    while (scheduler[s].plans.size() != 0)
      cycles(1);
    reads = model.reads[s].size();
    if (model.reads[s][reads - 3].issue_cycle != model.accepts[s][0].release_cycle - DECISION_LEAD - ACCEPT_DELAY - 1
        || model.reads[s][reads - 2].issue_cycle != model.accepts[s][3].release_cycle - DECISION_LEAD - ACCEPT_DELAY)
      fail($sformatf("subchannel %0d: issues at and after the release decision made at edges %0d and %0d, %0d and %0d before the releases",
                     s, model.reads[s][reads - 3].issue_cycle, model.reads[s][reads - 2].issue_cycle,
                     model.accepts[s][0].release_cycle - model.reads[s][reads - 3].issue_cycle,
                     model.accepts[s][3].release_cycle - model.reads[s][reads - 2].issue_cycle));

    // Send a line with an empty issue queue, then check that later traffic is aligned
    start = cycle;
    while (!(model.queue_empty_for_sure(s, cycle) && !phy[s].busy()) && cycle - start < 3000)
      cycles(1);
    phy[s].push_orphan(cycle, random.line());
    while (phy[s].busy())
      cycles(1);
    cycles(30);

    // Issue a slot again after its first copy has been stored, as a retry of a bad copy
    traffic(s, 1, 100, 1, 1, 40, 40);
    while (scheduler[s].accept_budget > 0)
      cycles(1);
    scheduler[s].plan_issue(6, cycle + 1, 40);
    scheduler[s].plan_issue(6, cycle + 90, 40);
    while (scheduler[s].plans.size() != 0)
      cycles(1);

    // Issue slot 7 twice, the second line late, then again 3 and 9 port edges after e of the first line: the
    // first of these is refused and the second is a retry
    traffic(s, 1, 100, 1, 1, 40, 40);
    while (scheduler[s].accept_budget > 0)
      cycles(1);
    scheduler[s].plan_issue(7, cycle + 1, 40);
    scheduler[s].plan_issue(7, cycle + 1, 100);
    while (scheduler[s].plans.size() != 0)
      cycles(1);
    first_line = model.accepts[s][7].reads[0];
    scheduler[s].plan_after_line(7, first_line, 3, 40, 1);
    scheduler[s].plan_after_line(7, first_line, 9, 40, 0);
    while (scheduler[s].plans.size() != 0)
      cycles(1);
    reads = model.reads[s].size();
    for (int i = 0; i < 2; i++) begin
      drb_read third;
      third = model.reads[s][reads - 2 + i];
      if (third.slot != 7 || third.issue_cycle - first_line.last_cycle != 3 + 6 * i)
        fail($sformatf("subchannel %0d: issue of slot %0d at edge %0d, %0d edges after e of the first line, planned at %0d",
                       s, third.slot, third.issue_cycle, third.issue_cycle - first_line.last_cycle, 3 + 6 * i));
    end
    scheduler[s].auto_issue = 1;
    traffic(s, 8, 100, 1, 6, 40, 60);
  endtask

  // Accept one read, issue it twice with the second line late, then once more a number of port edges after e of
  // the first line, where the outcome may depend on the clock phases
  task automatic third_issue_near_line(int s, int offset);
    int slot;
    drb_read first_line;
    drb_read third;
    scheduler[s].auto_issue = 0;
    cycles(2 * s);
    slot = model.accepts[s].size() % SLOTS;
    traffic(s, 1, 100, 1, 1, 40, 40);
    while (scheduler[s].accept_budget > 0)
      cycles(1);
    scheduler[s].plan_issue(slot, cycle + 1, 40);
    scheduler[s].plan_issue(slot, cycle + 1, 100);
    while (scheduler[s].plans.size() != 0)
      cycles(1);
    first_line = model.reads[s][model.reads[s].size() - 2];
    scheduler[s].plan_after_line(slot, first_line, offset, 40, 0, 1);
    while (scheduler[s].plans.size() != 0)
      cycles(1);
    third = model.reads[s][model.reads[s].size() - 1];
    if (third.slot != slot || third.issue_cycle - first_line.last_cycle != offset)
      fail($sformatf("subchannel %0d: third issue of slot %0d %0d edges after e of the first line, planned at %0d", s,
                     slot, third.issue_cycle - first_line.last_cycle, offset));
    sweep_issue[s] = third;
    scheduler[s].auto_issue = 1;
  endtask

  task automatic run_errors();
    bit error_response;
    logic [31:0] value;
    logic [31:0] unused;
    bit aborted;
    int waits;
    for (int s = 0; s < 4; s++)
      program_latency(s, 200);
    fork
      error_script(0);
      error_script(1);
      error_script(2);
      error_script(3);
    join
    wait_quiet(3000, "error cases");
    for (int s = 0; s < 4; s++) begin
      drb_accept a;
      a = model.accepts[s][1];
      if (!a.released_valid || a.reads.size() != 2)
        fail($sformatf("subchannel %0d: retried slot not released valid with two issues", s));
      a = model.accepts[s][2];
      if (!a.released_valid || a.reads.size() != 2)
        fail($sformatf("subchannel %0d: slot issued twice and refused a third not released valid", s));
      a = model.accepts[s][6];
      if (!a.released_valid || a.reads.size() != 2 || a.reads[0].state != READ_DELIVERED)
        fail($sformatf("subchannel %0d: slot issued again after its stored copy not released valid", s));
      a = model.accepts[s][7];
      if (!a.released_valid || a.reads.size() != 3)
        fail($sformatf("subchannel %0d: slot retried after e of its first line not released valid with three issues", s));
      check_counters(s, "errors");
      clear_counters(s);
    end

    // Illegal and unmapped accesses
    note("unmapped and illegal AHB accesses");
    expect_error_read(12'h008, "unmapped address");
    expect_error_read(12'h0fc, "unmapped address");
    expect_error_read(12'h200, "unmapped address");
    expect_error_read(12'hffc, "unmapped address");

    // LATE_TAG at 0x124 answers OKAY, and every offset past it in a subchannel's block stays unmapped
    for (int s = 0; s < 4; s++) begin
      read_late_tag(s, "LATE_TAG among the unmapped offsets", value);
      for (int offset = LATE_TAG_OFFSET + 4; offset < 'h40; offset += 4) begin
        expect_error_read(register_address(s, offset), "address past LATE_TAG");
        expect_write(register_address(s, offset), 32'(random.next()), 1, "write past LATE_TAG");
      end
    end
    expect_error_read(12'h102, "unaligned address");
    ahb_transfer(0, ID_ADDRESS, '0, 3'b001, 0, unused, error_response, aborted, waits);
    if (!error_response)
      fail("halfword read of ID gave OKAY");
    ahb_transfer(1, register_address(1, LATENCY_OFFSET), 300, 3'b000, 0, unused, error_response, aborted, waits);
    if (!error_response)
      fail("byte write of LATENCY gave OKAY");
    expect_read(register_address(1, LATENCY_OFFSET), 200, 32'hffff_ffff, "LATENCY after a byte write");
    expect_write(ID_ADDRESS, 5, 1, "write to ID");
    expect_write(BLOCK_STATUS_ADDRESS, 5, 1, "write to BLOCK_STATUS");
    expect_write(register_address(1, MAXLAT_OFFSET), 5, 1, "write to MAXLAT");
    expect_write(register_address(2, STATUS_OFFSET), 5, 1, "write to STATUS");
    expect_read(ID_ADDRESS, ID_VALUE, 32'hffff_ffff, "ID after illegal accesses");
    ahb_empty_transfer(2'b00, 1);
    ahb_empty_transfer(2'b01, 1);
    ahb_empty_transfer(2'b10, 0);
    ahb_transfer(0, register_address(1, LATENCY_OFFSET), '0, 3'b010, 0, value, error_response, aborted, waits, 2'b11);
    if (error_response || value != 200)
      fail($sformatf("SEQ read of LATENCY gave %08h, error %0d", value, error_response));
    ahb_transfer(1, register_address(1, LATENCY_OFFSET), 210, 3'b010, 0, unused, error_response, aborted, waits, 2'b11);
    if (error_response)
      fail("SEQ write of LATENCY gave ERROR");
    model.set_latency(1, 210);
    expect_read(register_address(1, LATENCY_OFFSET), 210, 32'hffff_ffff, "LATENCY after a SEQ write");

    // Make third issues 3 to 6 port edges after e, one of which can meet the edge at which the first line takes
    // the slot from WAIT2 to WAIT1. ISSUE_ERRORS tells which were refused, so that each release is checked exactly.
    note("third issues 3 to 6 edges after e of the first line");
    for (int s = 0; s < 4; s++)
      program_latency(s, 400);
    for (int offset = 3; offset <= 6; offset++) begin
      int refused;
      int errors_before [4];
      for (int s = 0; s < 4; s++) begin
        read_register(register_address(s, COUNTER_OFFSET), value);
        errors_before[s] = int'(value[15:0]);
      end
      fork
        third_issue_near_line(0, offset);
        third_issue_near_line(1, offset);
        third_issue_near_line(2, offset);
        third_issue_near_line(3, offset);
      join
      cycles(12);
      refused = 0;
      for (int s = 0; s < 4; s++) begin
        drb_read third;
        int change;
        third = sweep_issue[s];
        read_register(register_address(s, COUNTER_OFFSET), value);
        change = int'(value[15:0]) - errors_before[s];
        if (change != 0 && change != 1 || third.kind == ISSUE_ERROR && change != 1 || third.kind == ISSUE_NORMAL && change != 0)
          fail($sformatf("subchannel %0d: ISSUE_ERRORS rose by %0d for a third issue %0d edges after e, classified %s", s,
                         change, offset, third.kind.name()));
        else
          model.resolve(third, change == 1);
        refused += change;
      end
      note($sformatf("third issues %0d edges after e: %0d of 4 refused", offset, refused));
    end

    // Overrun: a read clock far above its rate fills the elastic buffer
    note("overrun on subchannel 3 with its read clock at 2 GHz");
    read_half_ns[3] = 0.25;
    for (int i = 0; i < 24; i++)
      phy[3].push_orphan(cycle, random.line());
    model.overrun_possible[3] = 1;
    while (phy[3].busy())
      cycles(1);
    read_half_ns[3] = READ_PERIOD_NS / 2.0;
    cycles(60);
    read_register(register_address(3, STATUS_OFFSET), value);
    if (!value[16])
      fail($sformatf("subchannel 3 STATUS %08h after overrun, expected the overrun bit", value));
    for (int s = 0; s < 3; s++)
      traffic(s, 20, 100, 1, 4, 40, 60);
    wait_quiet(3000, "after overrun");
    for (int s = 0; s < 4; s++)
      check_idle_status(s, s == 3);
    for (int s = 0; s < 3; s++)
      check_counters(s, "after overrun");
  endtask

  // Core reset in mid-traffic, with the read clock of subchannel 2 stopped through it
  task automatic run_rst_core();
    logic [31:0] value;
    bit error_response;
    int orphans_before [4];
    int unissued;
    logic [31:0] value_before [4];
    longint target;
    drb_accept taken [4];
    longint start;
    longint reset_end;
    bit aligned;
    bit aborted;
    int waits;

    // Hold the scan clock low in test mode, which stops every clock root, so that no DFI word is captured
    for (int s = 0; s < 4; s++) begin
      read_register(register_address(s, COUNTER_OFFSET + 12), value);
      orphans_before[s] = int'(value[15:0]);
    end
    note("test mode with the scan clock held low, three bursts on each DFI");
    @(negedge core_clk);
    #(0.1);
    test_mode = 1;
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 3; i++)
        phy[s].push_orphan(cycle, random.line(), 1);
    for (int s = 0; s < 4; s++)
      while (phy[s].busy())
        cycles(1);
    cycles(10);
    @(negedge core_clk);
    #(0.1);
    test_mode = 0;
    cycles(30);
    for (int s = 0; s < 4; s++) begin
      read_register(register_address(s, COUNTER_OFFSET + 12), value);
      if (value[15:0] != orphans_before[s])
        fail($sformatf("subchannel %0d: ORPHAN_COUNT %0d after bursts in test mode, %0d before", s, value[15:0],
                       orphans_before[s]));
      check_idle_status(s, 0);
    end

    // Set LATE_TAG of every subchannel before the reset, with bit 30 on subchannels 0 and 2
    late_tag_same_edge(4'b0101);

    for (int s = 0; s < 4; s++) begin
      program_latency(s, 200);
      traffic(s, (s >= 2) ? 20 * s - 20 : 80, 100, 1, 8, 60, 100);
    end

    // Read LATE_TAG with the traffic running
    start = cycle;
    for (int s = 0; s < 4; s++) begin
      read_late_tag(s, "LATE_TAG in the traffic before the core reset", value_before[s]);
      if (value_before[s][31:30] !== {1'b1, s % 2 == 0})
        fail($sformatf("subchannel %0d: LATE_TAG %08h before the core reset, expected bit 31 set and bit 30 %0d", s,
                       value_before[s], s % 2 == 0));
    end
    note($sformatf("LATE_TAG %08h %08h %08h %08h in the traffic before the core reset", value_before[0],
                   value_before[1], value_before[2], value_before[3]));
    while (cycle < start + 110)
      cycles(1);

    // Issue a read on subchannel 3 whose line comes back late in the drain window
    scheduler[3].plan_issue(250, cycle, DRAIN_CYCLES - 140, -1, 1);
    cycles(10);
    while (phy[2].busy())
      cycles(1);
    read_clock_stopped[2] = 1;
    note($sformatf("core reset with %0d/%0d/%0d/%0d reads outstanding, read clock 2 stopped", model.outstanding(0),
                   model.outstanding(1), model.outstanding(2), model.outstanding(3)));

    // Accept six more reads on subchannel 0 and leave them unissued, so that they are due late inside the drain
    // window
    scheduler[0].auto_issue = 0;
    traffic(0, 6, 100, 1, 8, 60, 100);
    fork
      begin
        cycles(18);
        unissued = 0;
        for (int i = 0; i < model.accepts[0].size(); i++)
          if (model.accepts[0][i].reads.size() == 0 && !model.accepts[0][i].released)
            unissued++;
        note($sformatf("subchannel 0: %0d unissued reads due late in the drain window", unissued));
        if (unissued == 0)
          fail("subchannel 0: no unissued read due in the drain window");
        core_reset(80);
        scheduler[0].auto_issue = 1;
      end
      begin
        // Start a LATENCY write that is still being checked when the core reset is asserted
        register_write(register_address(2, LATENCY_OFFSET), 300, error_response);
        note($sformatf("LATENCY write cut by the core reset ended with %0s", error_response ? "ERROR" : "OKAY"));
        cycles(RESET_WINDOW + 2);
        expect_read(ID_ADDRESS, ID_VALUE, 32'hffff_ffff, "ID during core reset");
        expect_error_read(register_address(0, LATENCY_OFFSET), "LATENCY during core reset");
        expect_error_read(BLOCK_STATUS_ADDRESS, "BLOCK_STATUS during core reset");
      end
    join

    // Read LATE_TAG in the first fabric cycle after the core reset has ended
    reset_end = model.core_release_cycle + RESET_END_MAX;
    if (cycle >= reset_end - 1)
      fail($sformatf("bench busy until edge %0d, past the end of the core reset at %0d", cycle, reset_end));
    wait_after_edge(reset_end, 100);
    start = cycle;
    ahb_transfer(0, register_address(0, LATE_TAG_OFFSET), '0, 3'b010, 1, value, error_response, aborted, waits);
    note($sformatf("LATE_TAG of subchannel 0 read %08h with %0s in the first fabric cycle after edge %0d, where the core reset has ended",
                   value, error_response ? "ERROR" : "OKAY", reset_end));
    // The register block may still answer ERROR within 16 cycles after core_rst_n rose
    if (!error_response && value !== 32'd0)
      fail($sformatf("read of LATE_TAG in the first cycle after the core reset gave %08h with OKAY, expected 0", value));
    if (!error_response && !model.late_tag_holds(0, start, cycle, value))
      fail($sformatf("LATE_TAG in the first cycle after the core reset: %08h, expected %s", value,
                     model.late_tag_image(0, start, cycle)));

    // Read it again from 16 cycles after core_rst_n rose, at once if that has passed
    reset_end = model.core_release_cycle + 16;
    aligned = cycle < reset_end - 1;
    if (aligned)
      wait_after_edge(reset_end, 100);
    start = cycle;
    ahb_transfer(0, register_address(0, LATE_TAG_OFFSET), '0, 3'b010, aligned, value, error_response, aborted, waits);
    note($sformatf("LATE_TAG of subchannel 0 read %08h with %0s from edge %0d", value,
                   error_response ? "ERROR" : "OKAY", start));
    if (error_response || value !== 32'd0 || !model.late_tag_holds(0, start, cycle, value))
      fail($sformatf("read of LATE_TAG 16 cycles after core_rst_n rose gave %08h with %0s, expected 0 with OKAY",
                     value, error_response ? "ERROR" : "OKAY"));
    for (int s = 0; s < 4; s++)
      traffic(s, 30, 100, 1, 1, 40, 60);
    cycles(200);
    expect_read(BLOCK_STATUS_ADDRESS, 32'h0000_00f0, 32'hffff_ffff, "BLOCK_STATUS in the drain window");
    expect_read(register_address(2, LATENCY_OFFSET), LATENCY_RESET, 32'hffff_ffff, "LATENCY after core reset");
    expect_read(register_address(2, CTRL_OFFSET), 0, 32'hffff_ffff, "CTRL after core reset");
    expect_read(register_address(0, STATUS_OFFSET), 32'h0006_0100, 32'hffff_ffff, "STATUS after core reset");
    for (int s = 0; s < 4; s++)
      expect_read(register_address(s, LATE_TAG_OFFSET), 0, 32'hffff_ffff, "LATE_TAG in the drain window");
    for (int s = 0; s < 4; s++)
      if (s < 2 && phy[s].busy())
        fail($sformatf("subchannel %0d: old reads still outstanding 200 cycles into the drain window", s));
    if (!phy[3].busy())
      fail("subchannel 3: the read for the late drain window has already come back");
    while (cycle < model.drain_end() - 150)
      cycles(1);
    if (phy[3].busy())
      fail("subchannel 3: the read for the late drain window has not come back 150 cycles before its end");
    for (int s = 0; s < 4; s++)
      expect_read(register_address(s, LATE_TAG_OFFSET), 0, 32'hffff_ffff, "LATE_TAG at the end of the drain window");
    while (cycle < model.drain_end() - 2)
      cycles(1);
    if (phy[3].busy())
      fail("subchannel 3: the read for the late drain window did not come back inside it");
    wait_drain(4'b1011);
    for (int s = 0; s < 4; s++)
      if (model.accepts[s].size() == 0 || first_ready[s] != model.accepts[s][0].accept_cycle)
        fail($sformatf("subchannel %0d: first accept not in the first cycle after the drain window (ready at %0d)", s,
                       first_ready[s]));
    expect_read(BLOCK_STATUS_ADDRESS, 32'h0000_0041, 32'hffff_ffff, "BLOCK_STATUS after the drain window");
    cycles(60);
    note("read clock 2 restarted");
    read_clock_stopped[2] = 0;
    while (first_issue_ready[2] == NEVER && cycle - model.drain_end() < 200)
      cycles(1);
    if (first_issue_ready[2] == NEVER)
      fail("subchannel 2: issue ready not high after its read clock restarted");
    expect_read(BLOCK_STATUS_ADDRESS, 32'h0000_0001, 32'hffff_ffff, "BLOCK_STATUS with every issue path open");
    wait_quiet(3000, "after core reset");
    for (int s = 0; s < 4; s++) begin
      note($sformatf("subchannel %0d: %0d valid, %0d late after the reset", s, model.valid_seen[s], model.late_seen[s]));
      if (s != 2 && model.valid_seen[s] != 30)
        fail($sformatf("subchannel %0d: %0d valid releases after the core reset, expected 30", s, model.valid_seen[s]));
      check_counters(s, "after core reset");
      check_idle_status(s, 0);
    end

    // The first late release after the window sets LATE_TAG, or bit 30 if one has already
    note("late release on every subchannel after the drain window");
    for (int s = 0; s < 4; s++)
      read_late_tag(s, "LATE_TAG before the late release", value_before[s]);
    target = cycle + 20;
    fork
      accept_at(0, target, taken[0]);
      accept_at(1, target, taken[1]);
      accept_at(2, target, taken[2]);
      accept_at(3, target, taken[3]);
    join
    while (cycle <= target + model.latency[0] + 2)
      cycles(1);
    for (int s = 0; s < 4; s++) begin
      scheduler[s].auto_issue = 1;
      expect_read(register_address(s, LATE_TAG_OFFSET),
                  value_before[s][31] ? late_tag_word(value_before[s][15:0], 1) : late_tag_word(taken[s].tag, 0),
                  32'hffff_ffff,
                  "LATE_TAG after the first late release after the drain window");
      check_counters(s, "late release after core reset");
    end
  endtask

  // Read-clock reset of one subchannel mid-burst, at random phases
  task automatic run_rst_rd();
    for (int s = 0; s < 4; s++) begin
      program_latency(s, 320);
      traffic(s, 200, 100, 1, 2, 50, 80);
      scheduler[s].start_phase_percent = 50;
      phy[s].gap_percent = 30;
      phy[s].gap_max = 3;
    end
    for (int i = 0; i < 6; i++) begin
      if (scheduler[i % 4].accept_budget < 40)
        traffic(i % 4, 80, 100, 1, 2, 50, 80);
      cycles(random.range(60, 120));
      rd_reset(i % 4, random.range(12, 40), READ_PERIOD_NS * random.range(0, 95) / 100.0, (i == 5) ? 2 : 1);
    end
    wait_quiet(6000, "after read-clock resets");
    for (int s = 0; s < 4; s++) begin
      note($sformatf("subchannel %0d: %0d valid, %0d late", s, model.valid_seen[s], model.late_seen[s]));
      if (model.late_seen[s] == 0)
        fail($sformatf("subchannel %0d: no late release after its read-clock reset", s));
      check_counters(s, "after read-clock reset");
      check_idle_status(s, 0);
      clear_counters(s);
    end

    // Traffic after the resets is aligned again
    for (int s = 0; s < 4; s++)
      traffic(s, 40, 100, 1, 1, 40, 50);
    wait_quiet(3000, "aligned traffic");
    for (int s = 0; s < 4; s++)
      for (int i = model.accepts[s].size() - 40; i < model.accepts[s].size(); i++)
        if (!model.accepts[s][i].released_valid)
          fail($sformatf("subchannel %0d: accept %0d after the resets not released valid", s, i));

    flush_length_case();
  endtask

  // Measure the flush length at the issue port. Once the partition's flush is the last thing that holds the
  // issue port, sch_iss_ready returns one edge later for each further entry ahead of the marker, and
  // FLUSH_WAIT + 1 edges later for a second marker queued behind the first. Only differences are checked, taken
  // under the same clock phases, so that the synchronizers and the marker's way to the queue cancel out.
  localparam int FLUSH_WAIT = 16;
  localparam int FLUSH_READS = 20;
  localparam int FLUSH_MORE_READS = 30;
  localparam int FLUSH_READ_LATENCY = 3000;
  localparam int FLUSH_PULSE_EDGES = 10;

  int flush_probe_state [4] = '{0, 0, 0, 0};
  int flush_probe_edges [4] = '{0, 0, 0, 0};

  // Count the edges from the first edge that sees sch_iss_ready low to the first that sees it high again
  always @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (flush_probe_state[s] == 1 && !sch_iss_ready[s]) begin
        flush_probe_state[s] = 2;
        flush_probe_edges[s] = 0;
      end else if (flush_probe_state[s] == 2) begin
        flush_probe_edges[s]++;
        if (sch_iss_ready[s])
          flush_probe_state[s] = 3;
      end
    end
  end

  // Queue a number of reads that never return, then cut the issue path with one or two read-clock resets
  task automatic flush_hold(int s, int reads, int pulses, output int edges);
    int first_slot;
    longint start;
    drb_read on_wires[$];
    scheduler[s].auto_issue = 0;
    first_slot = model.accepts[s].size() % SLOTS;
    traffic(s, reads, 100, 1, 1, 40, 40);
    while (scheduler[s].accept_budget > 0)
      cycles(1);
    for (int i = 0; i < reads; i++)
      scheduler[s].plan_issue((first_slot + i) % SLOTS, cycle, FLUSH_READ_LATENCY);
    while (scheduler[s].plans.size() != 0)
      cycles(1);
    cycles(8);
    if (!sch_iss_ready[s])
      fail($sformatf("subchannel %0d: issue ready low with %0d reads queued before the flush length case", s, reads));

    // Assert each pulse a third of a core cycle after an edge, the second one before the first flush has ended
    flush_probe_state[s] = 1;
    rd_last_issue_before[s] = NEVER;
    rd_first_issue_after[s] = NEVER;
    rd_release_cycle[s] = NEVER;
    rd_ready_back[s] = NEVER;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      cycles((pulse == 0) ? 1 : 4);
      #(core_period_ns / 3.0);
      rd_assert_cycle[s] = cycle;
      rd_sequence[s] = 1;
      rd_rst_n[s] = 0;
      phy[s].reset_assert(cycle, on_wires);
      model.rd_reset_assert(s, cycle, on_wires);
      repeat (FLUSH_PULSE_EDGES) @(posedge rd_clk[s]);
      #(0.37);
      rd_rst_n[s] = 1;
      phy[s].reset_release();
      model.rd_reset_release(s);
    end
    rd_release_cycle[s] = cycle;

    // Wait for the issue port to open again
    start = cycle;
    while (flush_probe_state[s] != 3 && cycle - start < RD_FLUSH_MAX)
      cycles(1);
    edges = (flush_probe_state[s] == 3) ? flush_probe_edges[s] : -1;
    if (edges < 0)
      fail($sformatf("subchannel %0d: issue ready not back %0d edges after the read-clock reset with %0d reads queued", s,
                     RD_FLUSH_MAX, reads));
    flush_probe_state[s] = 0;
    cycles(2);
    rd_sequence[s] = 0;
    scheduler[s].auto_issue = 1;
  endtask

  // Compare one flush with a longer queue and with a second marker behind it, on every subchannel at once
  task automatic flush_length_case();
    int single [4];
    int longer [4];
    int twice [4];
    note($sformatf("flush length: one reset with %0d and with %0d reads queued, two resets with %0d", FLUSH_READS,
                   FLUSH_MORE_READS, FLUSH_READS));
    fork
      flush_hold(0, FLUSH_READS, 1, single[0]);
      flush_hold(1, FLUSH_READS, 1, single[1]);
      flush_hold(2, FLUSH_READS, 1, single[2]);
      flush_hold(3, FLUSH_READS, 1, single[3]);
    join
    wait_quiet(3000, "flush with the shorter queue");
    fork
      flush_hold(0, FLUSH_MORE_READS, 1, longer[0]);
      flush_hold(1, FLUSH_MORE_READS, 1, longer[1]);
      flush_hold(2, FLUSH_MORE_READS, 1, longer[2]);
      flush_hold(3, FLUSH_MORE_READS, 1, longer[3]);
    join
    wait_quiet(3000, "flush with the longer queue");
    fork
      flush_hold(0, FLUSH_READS, 2, twice[0]);
      flush_hold(1, FLUSH_READS, 2, twice[1]);
      flush_hold(2, FLUSH_READS, 2, twice[2]);
      flush_hold(3, FLUSH_READS, 2, twice[3]);
    join
    wait_quiet(3000, "two flushes");
    for (int s = 0; s < 4; s++) begin
      note($sformatf("subchannel %0d: issue ready low for %0d, %0d and %0d edges", s, single[s], longer[s], twice[s]));
      if (longer[s] - single[s] != FLUSH_MORE_READS - FLUSH_READS)
        fail($sformatf("subchannel %0d: %0d more queued reads held the issue port %0d edges longer, expected %0d", s,
                       FLUSH_MORE_READS - FLUSH_READS, longer[s] - single[s], FLUSH_MORE_READS - FLUSH_READS));
      if (twice[s] - single[s] != FLUSH_WAIT + 1)
        fail($sformatf("subchannel %0d: a second flush held the issue port %0d edges longer, expected FLUSH_WAIT + 1 = %0d",
                       s, twice[s] - single[s], FLUSH_WAIT + 1));
      check_counters(s, "flush length");
      check_idle_status(s, 0);
    end
  endtask

  // Fabric reset cutting a transfer. It is asserted a number of fabric edges into the transfer or, with
  // after_hold set, once accept ready of subchannel 3 has fallen for the idle check of the write.
  task automatic fab_reset_during(bit write, logic [11:0] address, logic [31:0] value, int delay, bit after_hold,
                                  int length);
    logic [31:0] unused;
    bit error_response;
    bit aborted;
    int waits;
    fork
      ahb_transfer(write, address, value, 3'b010, 0, unused, error_response, aborted, waits);
      begin
        if (after_hold) begin
          longint start;
          start = cycle;
          do
            @(posedge core_clk);
          while (sch_acc_ready[3] && cycle - start < 200);
          if (sch_acc_ready[3])
            fail("accept ready of subchannel 3 not lowered for the idle check of a LATENCY write");
          @(posedge fab_clk);
        end else begin
          @(posedge fab_clk);
          repeat (delay) @(posedge fab_clk);
        end
        #(0.4);
        fab_rst_n = 0;
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        repeat (length) @(posedge fab_clk);
        #(0.2);
        fab_rst_n = 1;
      end
    join
    note($sformatf("fabric reset of %0d edges %0s the %0s of %03h", length, aborted ? "cut" : "followed",
                   write ? "write" : "read", address));
  endtask

  // Transfers at the end of the block's fabric reset, started as fab_rst_n is released: a write whose address
  // phase meets the first edge that samples fab_rst_n high and a read at the second, which the block must end
  // with OKAY and not take, then the access in the first cycle after the reset has ended
  task automatic after_fab_reset(logic [11:0] lost_write, logic [11:0] lost_read, bit write, logic [11:0] address,
                                 logic [31:0] data_out, output logic [31:0] data_in, output bit response_error,
                                 output int waits, output longint taken_cycle);
    int target;
    bit wait_error;

    // Start a write at the first edge
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hsize = 3'b010;
    ahb_haddr = lost_write;
    ahb_hwrite = 1;
    ahb_phase = 1;
    @(posedge fab_clk);

    // Start a read at the second edge, ending the write
    #(0.1);
    ahb_hwdata = 32'(700 + random.range(0, 99));
    ahb_haddr = lost_read;
    ahb_hwrite = 0;
    @(posedge fab_clk);
    if (!ahb_hreadyout || ahb_hresp)
      fail($sformatf("write of %03h at the first edge after the fabric reset: hreadyout %b hresp %b", lost_write,
                     ahb_hreadyout, ahb_hresp));

    // Start the access, ending the read
    #(0.1);
    target = write ? checked_subchannel(address, data_out, 3'b010) : -1;
    if (target >= 0) begin
      config_write[target] = 1;
      config_write_end[target] = NEVER;
    end
    ahb_hwdata = 32'(random.next());
    ahb_haddr = address;
    ahb_hwrite = write;
    @(posedge fab_clk);
    taken_cycle = cycle;
    if (!ahb_hreadyout || ahb_hresp || ahb_hrdata !== '0)
      fail($sformatf("read of %03h at the second edge after the fabric reset: hreadyout %b hresp %b hrdata %08h",
                     lost_read, ahb_hreadyout, ahb_hresp, ahb_hrdata));

    // Wait through the data phase of the access
    #(0.1);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data_out : 32'(random.next());
    ahb_phase = write ? 3 : 2;
    waits = 0;
    wait_error = 0;
    forever begin
      @(posedge fab_clk);
      if (ahb_hreadyout)
        break;
      waits++;
      wait_error = ahb_hresp;
    end
    data_in = ahb_hrdata;
    response_error = ahb_hresp;
    ahb_phase = 0;
    if (target >= 0)
      config_write_end[target] = cycle + 3;
    if (response_error && !wait_error)
      fail($sformatf("AHB %s of %03h: ERROR response without its first cycle", write ? "write" : "read", address));
    note($sformatf("%0s of %03h in the first cycle after the fabric reset: %0d wait states, %0s, data %08h",
                   write ? "write" : "read", address, waits, response_error ? "ERROR" : "OKAY", data_in));
  endtask

  task automatic run_rst_fab();
    logic [31:0] value;
    logic [31:0] previous;
    bit error_response;
    int waits;
    longint taken_cycle;
    longint hold_end;
    longint done_cycle;
    drb_accept first;
    drb_accept second;
    longint start;
    for (int s = 0; s < 3; s++) begin
      program_latency(s, 300);
      traffic(s, 300, 60, 1, 10, 40, 90);
    end
    cycles(200);

    // Cut a LATENCY write of the idle subchannel 3 early, so that it is done in full or not at all
    fab_reset_during(1, register_address(3, LATENCY_OFFSET), 500, random.range(0, 2), 0, random.range(1, 4));
    after_fab_reset(register_address(3, LATENCY_OFFSET), register_address(3, LATENCY_OFFSET), 0,
                    register_address(3, LATENCY_OFFSET), 0, value, error_response, waits, taken_cycle);
    if (error_response || value != 256 && value != 500)
      fail($sformatf("LATENCY %0d after a write cut by the fabric reset, expected 256 or 500", value));
    model.set_latency(3, int'(value[11:0]));
    config_write_end[3] = cycle + 3;

    // Cut a LATENCY write late, while the core side still checks it, so that the first access waits for it
    cycles(20);
    previous = value;
    fab_reset_during(1, register_address(3, LATENCY_OFFSET), 600, 0, 1, 1);
    hold_end = NEVER;
    fork
      begin
        after_fab_reset(register_address(3, LATENCY_OFFSET), register_address(3, LATENCY_OFFSET), 0,
                        register_address(3, LATENCY_OFFSET), 0, value, error_response, waits, taken_cycle);
        done_cycle = cycle;
      end
      begin
        while (!sch_acc_ready[3])
          @(posedge core_clk);
        hold_end = cycle;
      end
    join
    note($sformatf("accepts of subchannel 3 held for the cut write until edge %0d, first access taken at %0d and ended at %0d",
                   hold_end, taken_cycle, done_cycle));
    if (hold_end <= taken_cycle)
      fail("the core side finished the cut write before the block left its fabric reset");
    else if (done_cycle <= hold_end)
      fail($sformatf("access in the first cycle after the fabric reset ended at edge %0d, before the core side finished the cut write at %0d",
                     done_cycle, hold_end));
    if (error_response || value != previous && value != 600)
      fail($sformatf("LATENCY %0d after a write cut by the fabric reset, expected %0d or 600", value, previous));
    model.set_latency(3, int'(value[11:0]));
    config_write_end[3] = cycle + 3;

    // Cut a read, then write in the first cycle after the reset
    cycles(50);
    fab_reset_during(0, register_address(1, STATUS_OFFSET), 0, random.range(0, 2), 0, random.range(1, 6));
    after_fab_reset(register_address(3, LATENCY_OFFSET), ID_ADDRESS, 1, register_address(3, LATENCY_OFFSET), 360,
                    value, error_response, waits, taken_cycle);
    if (error_response)
      fail("LATENCY write in the first cycle after the fabric reset ended with ERROR");
    model.set_latency(3, 360);
    expect_read(register_address(3, LATENCY_OFFSET), 360, 32'hffff_ffff, "LATENCY written in the first cycle after the fabric reset");

    // Reset alone, with no transfer
    note("fabric reset alone");
    cycles(100);
    @(posedge fab_clk);
    #(0.9);
    fab_rst_n = 0;
    repeat (random.range(1, 8)) @(posedge fab_clk);
    #(0.1);
    fab_rst_n = 1;
    after_fab_reset(register_address(3, LATENCY_OFFSET), register_address(0, LATENCY_OFFSET), 0, ID_ADDRESS, 0,
                    value, error_response, waits, taken_cycle);
    if (error_response || value != ID_VALUE || waits != 0)
      fail($sformatf("ID read in the first cycle after the fabric reset gave %08h after %0d wait states", value, waits));

    // Assert the reset in the response cycle of an ID read, whose data must not outlast the assertion
    note("fabric reset in the response cycle of an ID read");
    @(posedge fab_clk);
    #(0.1);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = ID_ADDRESS;
    ahb_hwrite = 0;
    ahb_phase = 1;
    @(posedge fab_clk);
    #(0.1);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_phase = 2;
    #(0.3);
    fab_rst_n = 0;
    repeat (2) @(posedge fab_clk);
    ahb_phase = 0;
    #(0.2);
    fab_rst_n = 1;
    after_fab_reset(register_address(3, LATENCY_OFFSET), ID_ADDRESS, 0, register_address(2, LATENCY_OFFSET), 0,
                    value, error_response, waits, taken_cycle);
    if (error_response || value != 300)
      fail($sformatf("LATENCY of subchannel 2 read %0d after the fabric reset, expected 300", value));

    // Take the second late release of subchannel 3 in a fabric reset alone, with traffic on the others
    note("fabric reset alone in traffic, over a second late release of subchannel 3");
    for (int s = 0; s < 3; s++)
      traffic(s, 100, 60, 1, 10, 40, 90);
    clear_late_tag(3);
    expect_late_tag(3, 0, "LATE_TAG before the late releases over the fabric reset");
    accept_at(3, cycle + 4, first);
    accept_at(3, cycle + 60, second);
    while (cycle <= first.release_cycle + 2)
      cycles(1);
    expect_late_tag(3, late_tag_word(first.tag, 0), "LATE_TAG after the first late release");
    while (cycle < second.release_cycle - 12)
      cycles(1);
    @(posedge fab_clk);
    #(0.4);
    fab_rst_n = 0;
    start = cycle;
    while (cycle <= second.release_cycle + 2)
      cycles(1);
    @(posedge fab_clk);
    #(0.2);
    fab_rst_n = 1;
    note($sformatf("fabric reset from edge %0d to %0d, second late release at %0d", start, cycle,
                   second.release_cycle));

    // Clear LATE_TAG by a write in the reset's two edges, which must be lost, then read it in the first cycle after
    after_fab_reset(register_address(3, LATE_TAG_OFFSET), register_address(3, LATE_TAG_OFFSET), 0,
                    register_address(3, LATE_TAG_OFFSET), 0, value, error_response, waits, taken_cycle);
    if (error_response || value !== late_tag_word(first.tag, 1))
      fail($sformatf("LATE_TAG of subchannel 3 read %08h with %0s in the first cycle after the fabric reset, expected %08h",
                     value, error_response ? "ERROR" : "OKAY", late_tag_word(first.tag, 1)));
    if (!model.late_tag_holds(3, taken_cycle, cycle, value))
      fail($sformatf("LATE_TAG of subchannel 3 in the first cycle after the fabric reset: %08h, expected %s", value,
                     model.late_tag_image(3, taken_cycle, cycle)));
    expect_late_tag(3, late_tag_word(first.tag, 1), "LATE_TAG kept over the fabric reset");
    scheduler[3].auto_issue = 1;

    for (int s = 0; s < 3; s++)
      expect_read(register_address(s, LATENCY_OFFSET), 300, 32'hffff_ffff, "LATENCY kept over the fabric reset");
    expect_read(register_address(3, LATENCY_OFFSET), 360, 32'hffff_ffff, "LATENCY kept over the fabric reset");
    traffic(3, 40, 100, 1, 4, 40, 60);
    wait_quiet(4000, "after fabric resets");
    for (int s = 0; s < 4; s++) begin
      check_counters(s, "after fabric reset");
      check_idle_status(s, 0);
    end
  endtask

  // L and TRAIN at their limits, busy writes, writes around an accept and an issue
  task automatic run_config();
    int okay_count;
    int error_count;
    for (int s = 0; s < 4; s++) begin
      expect_read(register_address(s, LATENCY_OFFSET), LATENCY_RESET, 32'hffff_ffff, "LATENCY reset value");
      expect_read(register_address(s, CTRL_OFFSET), 0, 32'hffff_ffff, "CTRL reset value");
      expect_read(register_address(s, MAXLAT_OFFSET), 0, 32'hffff_ffff, "MAXLAT reset value");
      expect_read(register_address(s, STATUS_OFFSET), 32'h0006_0100, 32'hffff_ffff, "STATUS reset value");
    end
    expect_read(ID_ADDRESS, ID_VALUE, 32'hffff_ffff, "ID");
    expect_read(BLOCK_STATUS_ADDRESS, 1, 32'hffff_ffff, "BLOCK_STATUS");

    // Largest L on subchannel 0, released while the other cases run
    program_latency(0, LATENCY_MAX);
    traffic(0, 3, 100, 1, 1, 40, 40);

    // Smallest L on subchannel 1, and values below it
    program_latency(1, LATENCY_MIN);
    expect_write(register_address(1, LATENCY_OFFSET), LATENCY_MIN - 1, 1, "LATENCY below the minimum");
    expect_write(register_address(1, LATENCY_OFFSET), 0, 1, "LATENCY of zero");
    expect_write(register_address(1, LATENCY_OFFSET), 4096, 1, "LATENCY of 4096");
    expect_write(register_address(1, LATENCY_OFFSET), 4100, 1, "LATENCY of 4100");
    expect_write(register_address(1, LATENCY_OFFSET), 32'h1018, 1, "LATENCY of 0x1018");
    expect_write(register_address(1, LATENCY_OFFSET), 32'h8000_0100, 1, "LATENCY with bit 31 set");
    expect_read(register_address(1, LATENCY_OFFSET), LATENCY_MIN, 32'hffff_ffff, "LATENCY after refused writes");
    expect_write(register_address(1, CTRL_OFFSET), 2, 1, "CTRL with bit 1 set");
    expect_write(register_address(1, CTRL_OFFSET), 3, 1, "CTRL with bits 1 and 0 set");
    expect_write(register_address(1, CTRL_OFFSET), 32'h8000_0001, 1, "CTRL with bit 31 set");
    expect_read(register_address(1, CTRL_OFFSET), 0, 32'hffff_ffff, "CTRL after refused writes");
    traffic(1, 6, 100, 1, 1, 40, 40);

    // Writes while subchannel 2 is busy
    program_latency(2, 600);
    traffic(2, 3, 100, 1, 1, 40, 40);
    cycles(20);
    expect_write(register_address(2, LATENCY_OFFSET), 300, 1, "LATENCY while busy");
    expect_read(register_address(2, LATENCY_OFFSET), 600, 32'hffff_ffff, "LATENCY after a busy write");
    expect_write(register_address(2, CTRL_OFFSET), 1, 1, "CTRL while busy");
    expect_read(register_address(2, CTRL_OFFSET), 0, 32'hffff_ffff, "CTRL after a busy write");
    expect_write(register_address(0, LATENCY_OFFSET), 100, 1, "LATENCY while busy with L 4095");
    expect_write(register_address(0, CTRL_OFFSET), 1, 1, "CTRL while busy with L 4095");

    // Writes of subchannel 3 at offsets around one accept
    okay_count = 0;
    error_count = 0;
    for (int trial = 0; trial < 16; trial++) begin
      int value;
      bit error_response;
      value = (trial % 2) ? 120 : 136;
      model.latency_write_started(3, value);
      fork
        register_write(register_address(3, LATENCY_OFFSET), value, error_response);
        begin
          cycles(2 * trial - 4);
          traffic(3, 1, 100, 1, 1, 30, 30);
        end
      join
      model.latency_write_done(3, !error_response);
      if (error_response)
        error_count++;
      else
        okay_count++;
      while (scheduler[3].accept_budget != 0)
        cycles(1);
      wait_settled(3);
      expect_read(register_address(3, LATENCY_OFFSET), model.latency[3], 32'hffff_ffff, "LATENCY after a write near an accept");
    end
    note($sformatf("LATENCY writes around an accept: %0d OKAY, %0d ERROR", okay_count, error_count));
    if (okay_count == 0 || error_count == 0)
      fail("LATENCY writes around an accept did not meet both outcomes");

    // Writes of TRAIN on subchannel 3 at offsets around one accept
    okay_count = 0;
    error_count = 0;
    for (int trial = 0; trial < 8; trial++) begin
      bit error_response;
      model.train_write_started(3);
      fork
        register_write(register_address(3, CTRL_OFFSET), 1, error_response);
        begin
          cycles(4 * trial - 4);
          traffic(3, 1, 100, 1, 1, 30, 30);
        end
      join
      model.train_write_done(3, !error_response, 1);
      if (error_response)
        error_count++;
      else
        okay_count++;
      while (scheduler[3].accept_budget != 0)
        cycles(1);
      wait_settled(3);
      expect_read(register_address(3, CTRL_OFFSET), {31'b0, model.train[3]}, 32'hffff_ffff, "CTRL after a write near an accept");
      if (model.train[3])
        program_train(3, 0);
    end
    note($sformatf("CTRL writes around an accept: %0d OKAY, %0d ERROR", okay_count, error_count));
    if (okay_count == 0 || error_count == 0)
      fail("CTRL writes around an accept did not meet both outcomes");

    // Writes of subchannel 2 around an issue of a free slot, which is an issue error either way
    wait_settled(2);
    scheduler[2].auto_issue = 0;
    okay_count = 0;
    error_count = 0;
    for (int trial = 0; trial < 8; trial++) begin
      int value;
      bit error_response;
      value = 100 + trial;
      model.latency_write_started(2, value);
      fork
        register_write(register_address(2, LATENCY_OFFSET), value, error_response);
        begin
          cycles(6 * trial);
          scheduler[2].plan_issue(200, cycle, 30, -1, 1);
        end
      join
      model.latency_write_done(2, !error_response);
      if (error_response)
        error_count++;
      else
        okay_count++;
      wait_settled(2);
      expect_read(register_address(2, LATENCY_OFFSET), model.latency[2], 32'hffff_ffff, "LATENCY after a write near an issue");
    end
    scheduler[2].auto_issue = 1;
    note($sformatf("LATENCY writes around an issue: %0d OKAY, %0d ERROR", okay_count, error_count));

    // TRAIN on and off while idle, with the accept spacing of TRAIN
    program_train(3, 1);
    traffic(3, 6, 100, 1, 1, 40, 40);
    wait_settled(3);
    program_train(3, 0);

    wait_quiet(LATENCY_MAX + 1000, "configuration");
    for (int s = 0; s < 4; s++) begin
      check_counters(s, "configuration");
      check_idle_status(s, 0);
    end
    if (model.late_seen[1] != 6)
      fail($sformatf("subchannel 1: %0d late releases with L 24, expected 6", model.late_seen[1]));
    if (model.valid_seen[0] != 3)
      fail($sformatf("subchannel 0: %0d valid releases with L 4095, expected 3", model.valid_seen[0]));
  endtask

  // Accept one read at an exact edge, as an unissued read that is released late L edges later
  task automatic accept_at(int s, longint target, output drb_accept taken);
    if (target < cycle + 3)
      fail($sformatf("subchannel %0d: accept planned at edge %0d, too close to edge %0d", s, target, cycle));
    scheduler[s].auto_issue = 0;
    scheduler[s].accept_start = target;
    traffic(s, 1, 100, 1, 1, 40, 40);
    while (cycle <= target)
      cycles(1);
    taken = model.accepts[s][model.accepts[s].size() - 1];
    if (scheduler[s].accept_budget != 0 || taken.accept_cycle != target)
      fail($sformatf("subchannel %0d: accept planned at edge %0d taken at %0d", s, target, taken.accept_cycle));
    scheduler[s].accept_start = 0;
  endtask

  // Wait until a fixed time after a core edge, from some edges ahead of it
  task automatic wait_after_edge(longint target, longint delay_ps);
    while (cycle < target - 2)
      cycles(1);
    #((edge_ps(target) + delay_ps - time_ps($realtime)) / 1000.0);
  endtask

  // One trial of a sweep on subchannel s: a late release that LATE_TAG takes at edge base + offset, and an AHB
  // access whose address phase follows edge base. Edge base is a multiple of the 625 edges after which the core
  // and fabric clocks repeat their phases, so the access crosses to the core domain at the same edges relative to
  // base in every trial. Earlier late releases, stale in number, taken four edges apart up to 20 edges before base,
  // set LATE_TAG before the trial's release, and with two of them bit 30 too.
  localparam int SWEEP_LATENCY = 64;
  localparam int STALE_LEAD = 20;

  task automatic sweep_trial(int s, int offset, int stale, bit write, logic [11:0] address, output longint base,
                             output drb_accept trial, output logic [31:0] data_in);
    drb_accept earlier;
    bit error_response;
    bit aborted;
    int waits;
    if (phase_period_ps() % longint'(FABRIC_PERIOD_NS * 1000.0) != 0)
      fail("the fabric clock does not repeat its phase with the core clock");
    base = aligned_edge(0, SWEEP_LATENCY + STALE_LEAD + 40);
    for (int i = stale - 1; i >= 0; i--)
      accept_at(s, base - STALE_LEAD - 4 * i - SWEEP_LATENCY + 1, earlier);
    accept_at(s, base + offset - SWEEP_LATENCY + 1, trial);
    wait_after_edge(base, 100);
    ahb_transfer(write, address, 32'(random.next()), 3'b010, 0, data_in, error_response, aborted, waits);
    if (error_response || aborted)
      fail($sformatf("sweep access of %03h ended with ERROR", address));
    while (cycle <= trial.release_cycle + 2)
      cycles(1);
    if (trial.released_valid || !trial.released)
      fail($sformatf("subchannel %0d: sweep release at edge %0d not late", s, trial.release_cycle));
  endtask

  // Read LATE_TAG, which must hold both the model's value and an exact one
  task automatic expect_late_tag(int s, logic [31:0] expected, string what);
    logic [31:0] value;
    read_late_tag(s, what, value);
    if (value !== expected)
      fail($sformatf("%s: subchannel %0d LATE_TAG %08h, expected %08h", what, s, value, expected));
  endtask

  // Accept one read that is never issued and wait for its late release
  task automatic late_release(int s, output drb_accept taken);
    accept_at(s, cycle + 4, taken);
    while (cycle <= taken.release_cycle + 2)
      cycles(1);
  endtask

  // A write clears a register at a core edge W of its transfer that the ports do not show. LATE_COUNT counts a
  // release at A+L and keeps one counted at W, so the first trial in which it reads 1 after the write has its
  // release counted at W. LATE_TAG takes the same release one edge earlier, so the trial one offset later puts
  // its release on W.
  task automatic late_tag_clear_sweep(int s, output int boundary);
    longint base;
    longint clear_edge;
    drb_accept trial;
    drb_accept second;
    logic [31:0] value;
    logic [31:0] value_before;
    logic [31:0] unused;
    int first_offset;
    program_latency(s, SWEEP_LATENCY);

    // Find W from LATE_COUNT. From an edge of this phase a write clears 13 edges later, so the sweep starts with
    // the release counted two edges ahead of that.
    first_offset = 10;
    boundary = -1;
    for (int offset = first_offset; offset <= first_offset + 24 && boundary < 0; offset++) begin
      sweep_trial(s, offset, 1, 1, register_address(s, LATE_COUNT_OFFSET), base, trial, unused);
      read_register(register_address(s, LATE_COUNT_OFFSET), value);
      note($sformatf("subchannel %0d: LATE_COUNT %0d after a write from edge base, release counted at base + %0d",
                     s, value, offset + 1));
      if (value > 1)
        fail($sformatf("subchannel %0d: LATE_COUNT %0d after the sweep's write, expected 0 or 1", s, value));
      if (value == 1 && offset == first_offset)
        fail($sformatf("subchannel %0d: LATE_COUNT kept the first release of the sweep, which starts too late", s));
      if (value == 1)
        boundary = offset;
      model.counter_observed(s, 1, int'(value[15:0]));
    end
    if (boundary < 0) begin
      fail($sformatf("subchannel %0d: no write of the sweep kept its release in LATE_COUNT", s));
      return;
    end
    note($sformatf("subchannel %0d: a write from edge base clears at base + %0d", s, boundary + 1));

    // Releases taken by LATE_TAG one edge before W, at W and one edge after it. The step after W follows the
    // step at W, so bit 30 is set there before the clear.
    for (int step = -1; step <= 1; step++) begin
      logic [31:0] expected;
      sweep_trial(s, boundary + 1 + step, 1, 1, register_address(s, LATE_TAG_OFFSET), base, trial, unused);
      clear_edge = base + boundary + 1;
      value_before = model.late_tag_at(s, clear_edge - 1, model.late_clear_low[s]);
      model.late_tag_cleared(s, clear_edge, clear_edge);
      read_late_tag(s, $sformatf("release taken %0d edges after the clearing edge", step), value);
      expected = (step < 0) ? 32'd0 : late_tag_word(trial.tag, 0);
      note($sformatf("subchannel %0d: LATE_TAG %08h before the clear, %08h with its release taken %0d edges after the clearing edge",
                     s, value_before, value, step));
      if (value !== expected)
        fail($sformatf("subchannel %0d: LATE_TAG %08h with the release taken %0s the clearing edge, expected %08h",
                       s, value, step < 0 ? "one edge before" : step == 0 ? "at" : "one edge after", expected));
    end

    // Take a release at W with bit 30 set before the clear, then a second late release after W
    note($sformatf("subchannel %0d: release at the clearing edge with bit 30 set before the clear", s));
    sweep_trial(s, boundary + 1, 2, 1, register_address(s, LATE_TAG_OFFSET), base, trial, unused);
    clear_edge = base + boundary + 1;
    value_before = model.late_tag_at(s, clear_edge - 1, model.late_clear_low[s]);
    if (value_before[31:30] != 2'b11)
      fail($sformatf("subchannel %0d: the model holds LATE_TAG at %08h before the clear, expected bits 31 and 30 set",
                     s, value_before));
    model.late_tag_cleared(s, clear_edge, clear_edge);
    expect_late_tag(s, late_tag_word(trial.tag, 0), "release at the clearing edge with bit 30 set before");
    late_release(s, second);
    expect_late_tag(s, late_tag_word(trial.tag, 1), "second late release after the clearing edge");
    note($sformatf("subchannel %0d: LATE_TAG %08h before the clear, %08h after the release at the clearing edge, %08h after a second",
                   s, value_before, late_tag_word(trial.tag, 0), late_tag_word(trial.tag, 1)));
  endtask

  // Reads of LATE_TAG from the same phase as the writes, with the release taken around the edge that the read
  // samples. Each returns the value of one edge in full, so it may only go from the old value to the whole new
  // one. With stale set, an earlier release sets bit 31 first and the trial's release sets bit 30 alone.
  task automatic late_tag_read_sweep(int s, int boundary, int stale);
    longint base;
    drb_accept trial;
    logic [31:0] value;
    int last_new;
    int first_old;
    last_new = -1;
    first_old = -1;
    for (int offset = boundary - 1; offset <= boundary + 3 && first_old < 0; offset++) begin
      drb_accept earlier;
      logic [31:0] old_value;
      logic [31:0] new_value;
      clear_late_tag(s);
      sweep_trial(s, offset, stale, 0, register_address(s, LATE_TAG_OFFSET), base, trial, value);
      if (stale > 0) begin
        earlier = model.accepts[s][model.accepts[s].size() - 2];
        old_value = late_tag_word(earlier.tag, 0);
        new_value = late_tag_word(earlier.tag, 1);
      end else begin
        old_value = 32'd0;
        new_value = late_tag_word(trial.tag, 0);
      end
      note($sformatf("subchannel %0d: read from edge base gave LATE_TAG %08h, release taken at base + %0d", s, value,
                     offset));
      if (value === new_value)
        last_new = offset;
      else if (value === old_value)
        first_old = offset;
      else
        fail($sformatf("subchannel %0d: read of LATE_TAG while it takes tag %04h gave %08h, neither %08h nor %08h", s,
                       16'(trial.tag), value, old_value, new_value));
      if (!model.late_tag_holds(s, base - 1, cycle, value))
        fail($sformatf("subchannel %0d: read of LATE_TAG in the sweep gave %08h, expected %s", s, value,
                       model.late_tag_image(s, base - 1, cycle)));
    end
    if (first_old < 0 || last_new < 0 || first_old != last_new + 1)
      fail($sformatf("subchannel %0d: reads of LATE_TAG did not change from the new value to the old between two offsets (last new %0d, first old at %0d)",
                     s, last_new, first_old));
    else
      note($sformatf("subchannel %0d: a read from edge base samples LATE_TAG after edge base + %0d", s, last_new));
  endtask

  // Late releases of all four subchannels at one edge, each taken by its own LATE_TAG. The subchannels in preset
  // take a late release first, so that the releases at the common edge set bit 30 on those alone.
  task automatic late_tag_same_edge(logic [3:0] preset);
    longint target;
    drb_accept earlier [4];
    drb_accept taken [4];
    for (int s = 0; s < 4; s++) begin
      program_latency(s, SWEEP_LATENCY);
      clear_late_tag(s);
    end

    // Set bit 31 on the subchannels of preset, each with a tag of its own
    if (preset != 0) begin
      for (int s = 0; s < 4; s++)
        scheduler[s].accept_tag = {2'(s), 14'(random.next())};
      target = cycle + 20;
      fork
        if (preset[0]) accept_at(0, target, earlier[0]);
        if (preset[1]) accept_at(1, target, earlier[1]);
        if (preset[2]) accept_at(2, target, earlier[2]);
        if (preset[3]) accept_at(3, target, earlier[3]);
      join
    end

    // Give each subchannel's read its own tag, so that a tag taken from another subchannel shows
    for (int s = 0; s < 4; s++)
      scheduler[s].accept_tag = {2'(s), 14'(random.next())};
    target = cycle + 20;
    fork
      accept_at(0, target, taken[0]);
      accept_at(1, target, taken[1]);
      accept_at(2, target, taken[2]);
      accept_at(3, target, taken[3]);
    join
    while (cycle <= target + SWEEP_LATENCY + 2)
      cycles(1);
    for (int s = 0; s < 4; s++) begin
      logic [31:0] expected;
      if (!taken[s].released || taken[s].released_valid || taken[s].release_cycle != taken[0].release_cycle)
        fail($sformatf("subchannel %0d: release of the same-edge case at %0d, not late at %0d", s,
                       taken[s].release_cycle, taken[0].release_cycle));
      if (preset[s] && (!earlier[s].released || earlier[s].released_valid))
        fail($sformatf("subchannel %0d: earlier release of the same-edge case at %0d not late", s,
                       earlier[s].release_cycle));
      expected = preset[s] ? late_tag_word(earlier[s].tag, 1) : late_tag_word(taken[s].tag, 0);
      expect_late_tag(s, expected, $sformatf("late releases of every subchannel at one edge, preset %b", preset));
    end
    note($sformatf("late releases of every subchannel at edge %0d, tags %04h %04h %04h %04h, bit 31 set before on %b",
                   taken[0].release_cycle, 16'(taken[0].tag), 16'(taken[1].tag), 16'(taken[2].tag), 16'(taken[3].tag),
                   preset));
    for (int s = 0; s < 4; s++)
      scheduler[s].auto_issue = 1;
  endtask

  // Late releases in a row on one subchannel: the first sets bit 31 and its tag, the second bit 30, and later ones
  // change nothing until a write clears all three
  task automatic late_tag_repeat(int s);
    drb_accept first;
    drb_accept taken;
    int first_number;
    program_latency(s, SWEEP_LATENCY);
    clear_late_tag(s);
    expect_late_tag(s, 0, "LATE_TAG before late releases in a row");

    // Read LATE_TAG after each of three late releases
    note($sformatf("subchannel %0d: three late releases in a row", s));
    late_release(s, first);
    expect_late_tag(s, late_tag_word(first.tag, 0), "LATE_TAG after one late release");
    late_release(s, taken);
    expect_late_tag(s, late_tag_word(first.tag, 1), "LATE_TAG after a second late release");
    late_release(s, taken);
    expect_late_tag(s, late_tag_word(first.tag, 1), "LATE_TAG after a third late release");

    // Clear between two late releases
    note($sformatf("subchannel %0d: clear, then two late releases", s));
    clear_late_tag(s);
    expect_late_tag(s, 0, "LATE_TAG cleared after three late releases");
    late_release(s, first);
    expect_late_tag(s, late_tag_word(first.tag, 0), "LATE_TAG after the first late release after the clear");
    late_release(s, taken);
    expect_late_tag(s, late_tag_word(first.tag, 1), "LATE_TAG after the second late release after the clear");

    // Take three late releases two edges apart, the closest that a subchannel releases
    note($sformatf("subchannel %0d: three late releases two edges apart", s));
    clear_late_tag(s);
    scheduler[s].auto_issue = 0;
    first_number = model.accepts[s].size();
    traffic(s, 3, 100, 1, 1, 40, 40);
    while (scheduler[s].accept_budget > 0)
      cycles(1);
    taken = model.accepts[s][first_number + 2];
    while (cycle <= taken.release_cycle + 2)
      cycles(1);
    if (taken.release_cycle - model.accepts[s][first_number].release_cycle != 4)
      fail($sformatf("subchannel %0d: three late releases from edge %0d to %0d, expected two edges apart", s,
                     model.accepts[s][first_number].release_cycle, taken.release_cycle));
    expect_late_tag(s, late_tag_word(model.accepts[s][first_number].tag, 1),
                    "LATE_TAG after three late releases two edges apart");
    scheduler[s].auto_issue = 1;
  endtask

  // L below the latency across a ring wrap, then reuse of the slots, then lines around the cut-off
  task automatic run_late_reuse();
    int boundary;
    for (int s = 0; s < 4; s++) begin
      program_latency(s, 60);
      scheduler[s].random_order = 1;
      traffic(s, 300, 100, 30, 44, 40, 40);
    end
    note("300 late reads per subchannel, issued out of ring order");
    wait_quiet(6000, "late reads");
    for (int s = 0; s < 4; s++) begin
      note($sformatf("subchannel %0d: %0d late, %0d valid", s, model.late_seen[s], model.valid_seen[s]));
      if (model.late_seen[s] != 300)
        fail($sformatf("subchannel %0d: %0d late releases, expected 300", s, model.late_seen[s]));
      check_counters(s, "late reads");
      clear_late_tag(s);
    end
    note("reuse of the slots with on-time reads");
    for (int s = 0; s < 4; s++) begin
      scheduler[s].random_order = 0;
      traffic(s, 60, 30, 1, 1, 20, 20);
    end
    wait_quiet(3000, "slot reuse");
    for (int s = 0; s < 4; s++) begin
      if (model.valid_seen[s] != 60)
        fail($sformatf("subchannel %0d: %0d valid releases after reuse, expected 60", s, model.valid_seen[s]));
      check_counters(s, "slot reuse");
    end
    note("lines around the cut-off");
    for (int s = 0; s < 4; s++)
      traffic(s, 60, 25, 1, 1, 24, 48);
    wait_quiet(4000, "cut-off");
    for (int s = 0; s < 4; s++) begin
      int valid_low;
      int late_high;
      int valid_count;
      int late_count;
      model.cutoff_leads(s, valid_low, late_high, valid_count, late_count);
      note($sformatf("subchannel %0d: releases valid down to %0d cycles after the last DFI phase (%0d lines), late up to %0d (%0d lines)",
                     s, valid_low, valid_count, late_high, late_count));
      if (late_high - valid_low >= CUTOFF_SPREAD)
        fail($sformatf("subchannel %0d: a line %0d cycles ahead of its release was late and one %0d ahead was valid",
                       s, late_high, valid_low));
      note($sformatf("subchannel %0d: %0d valid, %0d late in all", s, model.valid_seen[s], model.late_seen[s]));
      check_counters(s, "cut-off");
      check_idle_status(s, 0);
    end

    note("LATE_TAG cleared at the edge of a late release, read while it changes, and four at one edge");
    late_tag_clear_sweep(1, boundary);
    if (boundary >= 0) begin
      late_tag_read_sweep(1, boundary, 0);
      note("LATE_TAG read while a second late release sets bit 30");
      late_tag_read_sweep(1, boundary, 1);
    end
    late_tag_same_edge(4'b0000);
    note("late releases of every subchannel at one edge, bit 31 set before on subchannels 1 and 3");
    late_tag_same_edge(4'b1010);
    note("late releases in a row and a clear between them");
    late_tag_repeat(2);
    wait_quiet(1000, "LATE_TAG cases");
    for (int s = 0; s < 4; s++)
      check_counters(s, "LATE_TAG cases");
  endtask

  // Back-to-back bursts at every start phase, then a second burst 20 idle cycles after a full one
  task automatic run_burst();
    int second_first [4];
    int burst_first [4];
    int maxlat [4];
    train_and_program(40, 40, BACKLOG_BOUND);
    for (int phase = 0; phase < 4; phase++) begin
      note($sformatf("back-to-back bursts starting at phase %0d", phase));
      for (int s = 0; s < 4; s++) begin
        scheduler[s].auto_issue = 0;
        traffic(s, 10, 100, 1, 1, 40, 40);
      end
      for (int s = 0; s < 4; s++)
        while (scheduler[s].accept_budget > 0)
          cycles(1);
      for (int s = 0; s < 4; s++) begin
        int first;
        first = scheduler[s].accepts_made - 10;
        for (int i = 0; i < 10; i++)
          scheduler[s].plan_issue((first + i) % SLOTS, cycle, 40, (i == 0) ? phase : -1);
      end
      wait_quiet(2000, $sformatf("bursts at phase %0d", phase));
    end
    for (int s = 0; s < 4; s++) begin
      scheduler[s].auto_issue = 1;
      for (int phase = 0; phase < 4; phase++)
        if (phy[s].start_phase_count[phase] == 0)
          fail($sformatf("subchannel %0d: no burst started at phase %0d", s, phase));
    end
    note("200 lines at full rate, 20 idle cycles, then a second burst held to the backlog bound");
    for (int s = 0; s < 4; s++)
      traffic(s, 200, 100, 1, 1, 40, 40);
    for (int s = 0; s < 4; s++)
      while (scheduler[s].accept_budget > 0)
        cycles(1);
    cycles(20);
    for (int s = 0; s < 4; s++) begin
      second_first[s] = model.accepts[s].size();
      traffic(s, 60, 100, 1, 1, 40, 40);
    end
    wait_quiet(4000, "two bursts");
    for (int s = 0; s < 4; s++) begin
      real accept_rate;
      real return_rate;
      int late_count;
      burst_figure(s, second_first[s], second_first[s] + 59, accept_rate, return_rate, late_count);
      note($sformatf("subchannel %0d: second burst at %0.2f cycles per line", s, accept_rate));
      if (model.late_seen[s] != 0)
        fail($sformatf("subchannel %0d: %0d late releases in the bursts", s, model.late_seen[s]));
      check_counters(s, "bursts");
      check_idle_status(s, 0);
    end

    // Keep the backlog rule over issues, with L = MAXLAT + K + B + (H - H_T) and H_T = 1, after a training pass at
    // a short DRAM latency so that the issue queue does not fill before the backlog reaches its bound
    train_and_program(SHORT_LATENCY, SHORT_LATENCY, BACKLOG_BOUND);
    for (int s = 0; s < 4; s++)
      read_maxlat(s, maxlat[s]);
    note("200 reads at full rate with five in-time retries among the first 100, issues held to the backlog bound");
    for (int s = 0; s < 4; s++) begin
      program_latency(s, maxlat[s] + MARGIN_K + BACKLOG_BOUND + RETRY_HOLD - 1);
      scheduler[s].backlog_rule = 0;
      scheduler[s].issue_rule = 1;
      scheduler[s].issue_backlog_max = 0.0;
      scheduler[s].burst_base = scheduler[s].accepts_made;
      scheduler[s].retry_reads = '{10, 30, 50, 70, 90};
      burst_first[s] = model.accepts[s].size();
      traffic(s, 200, 100, 1, 1, SHORT_LATENCY, SHORT_LATENCY);
    end
    wait_quiet(4000, "burst with retries");
    for (int s = 0; s < 4; s++) begin
      int hold;
      hold = 0;
      for (int i = burst_first[s]; i < model.accepts[s].size(); i++)
        foreach (model.accepts[s][i].reads[j])
          hold = int'(max2(hold, model.accepts[s][i].reads[j].issue_cycle - model.accepts[s][i].accept_cycle));
      foreach (scheduler[s].retry_reads[k]) begin
        drb_accept a;
        a = model.accepts[s][burst_first[s] + scheduler[s].retry_reads[k]];
        if (a.reads.size() != 2 || !a.released_valid)
          fail($sformatf("subchannel %0d: accept %0d, retried in time, not released valid with two issues", s, a.number));
      end
      note($sformatf("subchannel %0d: backlog over issues up to %0.2f cycles, accept to issue up to %0d, %0d late",
                     s, scheduler[s].issue_backlog_max, hold, model.late_seen[s]));
      if (scheduler[s].issue_backlog_max < BACKLOG_BOUND - 10.0)
        fail($sformatf("subchannel %0d: burst with retries reached a backlog of only %0.2f cycles", s,
                       scheduler[s].issue_backlog_max));
      if (hold > RETRY_HOLD)
        fail($sformatf("subchannel %0d: a read of the burst with retries waited %0d cycles for its issue, above H = %0d",
                       s, hold, RETRY_HOLD));
      if (model.late_seen[s] != 0)
        fail($sformatf("subchannel %0d: %0d late releases in the burst with retries", s, model.late_seen[s]));
      scheduler[s].retry_reads.delete();
      check_counters(s, "burst with retries");
    end

    note("200 reads at full rate with read 0 issued last");
    for (int s = 0; s < 4; s++) begin
      program_latency(s, maxlat[s] + MARGIN_K + BACKLOG_BOUND + HELD_HOLD - 1);
      scheduler[s].issue_backlog_max = 0.0;
      scheduler[s].burst_base = scheduler[s].accepts_made;
      scheduler[s].held_read = 0;
      scheduler[s].held_cycles = 400;
      burst_first[s] = model.accepts[s].size();
      traffic(s, 200, 100, 1, 1, SHORT_LATENCY, SHORT_LATENCY);
    end
    wait_quiet(4000, "burst with read 0 last");
    for (int s = 0; s < 4; s++) begin
      drb_accept held;
      longint last_other;
      last_other = 0;
      for (int i = burst_first[s] + 1; i < model.accepts[s].size(); i++)
        foreach (model.accepts[s][i].reads[j])
          last_other = max2(last_other, model.accepts[s][i].reads[j].issue_cycle);
      held = model.accepts[s][burst_first[s]];
      if (held.reads.size() != 1 || held.reads[0].issue_cycle <= last_other
          || held.reads[0].issue_cycle - held.accept_cycle > HELD_HOLD)
        fail($sformatf("subchannel %0d: read 0 of the burst issued %0d cycles after its accept and %0d after the last other read, expected last and within H = %0d",
                       s, held.reads.size() == 0 ? -1 : held.reads[0].issue_cycle - held.accept_cycle,
                       held.reads.size() == 0 ? -1 : held.reads[0].issue_cycle - last_other, HELD_HOLD));
      note($sformatf("subchannel %0d: read 0 issued %0d cycles after its accept, %0d after read 199, backlog up to %0.2f",
                       s, held.reads[0].issue_cycle - held.accept_cycle, held.reads[0].issue_cycle - last_other,
                       scheduler[s].issue_backlog_max));
      if (!held.released_valid || model.late_seen[s] != 0)
        fail($sformatf("subchannel %0d: %0d late releases in the burst with read 0 issued last", s, model.late_seen[s]));
      scheduler[s].held_read = -1;
      check_counters(s, "burst with read 0 last");
      check_idle_status(s, 0);
    end
  endtask

  // Send thirty back-to-back bursts on every subchannel at a read clock that writes no entry again within two core
  // cycles of its read, so that STATUS bit 16 must stay clear
  task automatic probe_close_bursts(real period);
    int words_before [4];
    note($sformatf("30 back-to-back bursts on every subchannel with the read clocks at %0.2f ns", period));
    for (int s = 0; s < 4; s++) begin
      words_before[s] = probe_words[s];
      probe_record[s] = 1;
      read_half_ns[s] = period / 2.0;
      for (int i = 0; i < 30; i++)
        phy[s].push_orphan(cycle, random.line());
    end
    for (int s = 0; s < 4; s++)
      while (phy[s].busy())
        cycles(1);
    cycles(20);
    for (int s = 0; s < 4; s++) begin
      read_half_ns[s] = READ_PERIOD_NS / 2.0;
      note($sformatf("subchannel %0d: %0d words, each entry written again at least %0d ps after its word was read",
                     s, probe_words[s], probe_closest_ps[s]));
      if (probe_words[s] - words_before[s] != 60)
        fail($sformatf("subchannel %0d: %0d buffer writes replayed, expected 60", s, probe_words[s] - words_before[s]));
      if (probe_near_edge[s] != NEVER)
        fail($sformatf("subchannel %0d: an entry written again within two core cycles of its read at %0.2f ns", s,
                       period));
      check_counters(s, $sformatf("bursts at %0.2f ns", period));
      check_idle_status(s, 0);
    end
  endtask

  // Back-to-back bursts at the specified read clock and at 1.00 ns, at which the replayed buffer shows no entry
  // written again within two core cycles of its read, so that bit 16 stays clear. Then on each subchannel in turn a
  // read clock at which the buffer overruns. STATUS is read over and over until the replayed buffer shows the first
  // write that may raise bit 16, and once more at the edge by which the first write over an unread word must have
  // raised it.
  task automatic run_overrun_probe();
    real fast_period [4] = '{0.80, 0.83, 0.85, 0.88};
    probe_close_bursts(READ_PERIOD_NS);
    probe_close_bursts(1.00);

    for (int s = 0; s < 4; s++) begin
      logic [31:0] value;
      longint call;
      longint deadline;
      int words_before;
      int clear_reads;
      note($sformatf("subchannel %0d: 40 back-to-back bursts with its read clock at %0.2f ns", s, fast_period[s]));
      words_before = probe_words[s];
      read_half_ns[s] = fast_period[s] / 2.0;
      model.overrun_possible[s] = 1;
      for (int i = 0; i < 40; i++)
        phy[s].push_orphan(cycle, random.line());

      // Read STATUS until the first write that may raise bit 16, which must read clear until then
      clear_reads = 0;
      while (probe_near_edge[s] == NEVER && phy[s].busy()) begin
        call = cycle;
        read_register(register_address(s, STATUS_OFFSET), value);
        if (value[16] && cycle < probe_near_edge[s] + BUFFER_SEEN_MIN + STATUS_DELAY + 1)
          fail($sformatf("subchannel %0d: STATUS bit 16 set in the read from edge %0d to %0d, before any write that may raise it",
                         s, call, cycle));
        if (!value[16])
          clear_reads++;
      end

      // Read it once more when the first write over an unread word must show
      while (probe_overwrite_edge[s] == NEVER && phy[s].busy())
        cycles(1);
      if (probe_overwrite_edge[s] == NEVER || probe_overwrite_word[s] + BUFFER_DEPTH < words_before) begin
        fail($sformatf("subchannel %0d: no unread word overwritten at %0.2f ns", s, fast_period[s]));
        read_half_ns[s] = READ_PERIOD_NS / 2.0;
        continue;
      end
      deadline = probe_overwrite_edge[s] + OVERRUN_LAG_MAX + STATUS_DELAY;
      while (cycle < deadline)
        cycles(1);
      call = cycle;
      read_register(register_address(s, STATUS_OFFSET), value);
      note($sformatf("subchannel %0d: word %0d overwritten unread by the write after edge %0d, the first write that may raise the flag after edge %0d",
                     s, probe_overwrite_word[s], probe_overwrite_edge[s], probe_near_edge[s]));
      note($sformatf("subchannel %0d: %0d reads of STATUS clear before it, bit 16 %0d in the read from edge %0d to %0d",
                     s, clear_reads, value[16], call, cycle));
      if (!value[16])
        fail($sformatf("subchannel %0d: STATUS bit 16 clear in a read from %0d edges after the write over unread word %0d",
                       s, call - probe_overwrite_edge[s], probe_overwrite_word[s]));
      while (phy[s].busy())
        cycles(1);
      read_half_ns[s] = READ_PERIOD_NS / 2.0;
    end
    wait_quiet(3000, "after the overruns");
    for (int s = 0; s < 4; s++)
      check_idle_status(s, 1);
  endtask

  // STATUS bit 16 of every subchannel that no run has driven past its depth
  task automatic check_overrun_clear();
    logic [31:0] value;
    for (int s = 0; s < 4; s++) begin
      if (model.overrun_possible[s])
        continue;
      read_register(register_address(s, STATUS_OFFSET), value);
      if (value[16])
        fail($sformatf("subchannel %0d: STATUS bit 16 set at the end of the run", s));
    end
    note("STATUS bit 16 clear on every subchannel kept within its read clock");
  endtask

  // Release latency at the bound of the margin rule, with a DRAM latency at which the issue queue fills
  localparam int BOUND_DRAM = 48;
  localparam int BOUND_BURST = 200;
  localparam int BOUND_HOLD = 2 * BOUND_BURST + 3;
  localparam int HELD_FOREVER = 1000000;

  // Convert a time to picoseconds as core_edges_at does, so that both count edges alike
  function automatic longint time_ps(realtime now);
    return longint'(now * 1000.0 + 0.5);
  endfunction

  function automatic longint read_period_ps();
    return longint'(READ_PERIOD_NS * 1000.0);
  endfunction

  function automatic longint core_edges_at_ps(longint now_ps);
    return (now_ps - core_first_rise_ps) / (2 * core_half_ps) + 1;
  endfunction

  // Time of the read clock edge that a core edge count names, given one edge of that clock, or 0 for none
  function automatic longint read_edge_at(longint read_edge, longint count);
    longint period;
    longint earliest;
    longint found;
    period = read_period_ps();
    earliest = core_first_rise_ps + (count - 1) * 2 * core_half_ps;
    found = earliest + ((read_edge - earliest) % period + period) % period;
    return (core_edges_at_ps(found) == count) ? found : 0;
  endfunction

  // Time after which the core and read clocks repeat their phases: 590 ns, 625 core and 472 read clock cycles
  function automatic longint phase_period_ps();
    longint a;
    longint b;
    longint r;
    a = 2 * core_half_ps;
    b = read_period_ps();
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return 2 * core_half_ps * read_period_ps() / a;
  endfunction

  // Next edge at least some cycles ahead that has the phase of a reference edge
  function automatic longint aligned_edge(longint reference, int ahead);
    longint cycles_per_period;
    longint chosen;
    cycles_per_period = phase_period_ps() / (2 * core_half_ps);
    chosen = cycle + ahead;
    return chosen + ((reference - chosen) % cycles_per_period + cycles_per_period) % cycles_per_period;
  endfunction

  // One read on every subchannel, issued one edge after its accept, whose first word is captured at the read
  // clock phase of a given edge. Returns whether it left valid and its capture edge's lead over its accept.
  task automatic reference_reads(int latency [4], longint capture_ps [4], output bit valid [4], output int lead [4]);
    longint accept [4];
    longint capture [4];
    int number [4];
    for (int s = 0; s < 4; s++)
      program_latency(s, latency[s]);
    for (int s = 0; s < 4; s++) begin
      capture[s] = capture_ps[s];
      while (core_edges_at_ps(capture[s] - read_period_ps()) - 1 - BOUND_DRAM < cycle + 30)
        capture[s] += phase_period_ps();
      accept[s] = core_edges_at_ps(capture[s] - read_period_ps()) - 1 - BOUND_DRAM;
      number[s] = model.accepts[s].size();
      scheduler[s].accept_start = accept[s];
      traffic(s, 1, 100, 1, 1, BOUND_DRAM, BOUND_DRAM);
    end
    wait_quiet(LATENCY_MAX, "reference read");
    for (int s = 0; s < 4; s++) begin
      drb_accept a;
      a = model.accepts[s][number[s]];
      if (a.reads.size() != 1)
        fail($sformatf("subchannel %0d: reference read issued %0d times", s, a.reads.size()));
      else if (a.accept_cycle != accept[s] || a.reads[0].issue_cycle != accept[s] + 1
               || a.reads[0].first_cycle != core_edges_at_ps(capture[s]))
        fail($sformatf("subchannel %0d: reference read accepted at %0d, issued at %0d and captured at %0d, planned at %0d, %0d and %0d",
                       s, a.accept_cycle, a.reads[0].issue_cycle, a.reads[0].first_cycle, accept[s], accept[s] + 1,
                       core_edges_at_ps(capture[s])));
      valid[s] = a.released_valid;
      lead[s] = int'(core_edges_at_ps(capture[s]) - accept[s]);
    end
  endtask

  // Burst of one held read and BOUND_BURST reads at full rate behind it, from an aligned edge. The held read is
  // offered once all others have been issued, so that it leaves last.
  task automatic held_burst(int latency [4], longint reference, output drb_accept held [4], output int first [4],
                            output int late [4]);
    longint start;
    bit offered [4];
    for (int s = 0; s < 4; s++)
      program_latency(s, latency[s]);
    start = aligned_edge(reference, 30);
    for (int s = 0; s < 4; s++) begin
      first[s] = model.reads[s].size();
      late[s] = model.late_seen[s];
      scheduler[s].accept_start = start;
      scheduler[s].burst_base = scheduler[s].accepts_made;
      scheduler[s].held_read = 0;
      scheduler[s].held_cycles = HELD_FOREVER;
      traffic(s, BOUND_BURST + 1, 100, 1, 1, BOUND_DRAM, BOUND_DRAM);
      offered[s] = 0;
    end
    while (!(offered[0] && offered[1] && offered[2] && offered[3])) begin
      cycles(1);
      for (int s = 0; s < 4; s++)
        if (!offered[s] && scheduler[s].accept_budget == 0 && scheduler[s].plans.size() == 1) begin
          scheduler[s].plans[0].earliest = cycle;
          offered[s] = 1;
        end
    end
    wait_quiet(LATENCY_MAX, "held burst");
    for (int s = 0; s < 4; s++) begin
      held[s] = model.accepts[s][model.accepts[s].size() - BOUND_BURST - 1];
      if (held[s].accept_cycle != start || model.accepts[s][held[s].number + 1].accept_cycle != start + 2)
        fail($sformatf("subchannel %0d: burst accepted from %0d, planned at %0d", s, held[s].accept_cycle, start));
      if (held[s].reads.size() != 1)
        fail($sformatf("subchannel %0d: the held read was issued %0d times", s, held[s].reads.size()));
      else if (held[s].reads[0] != model.reads[s][model.reads[s].size() - 1])
        fail($sformatf("subchannel %0d: the held read was not issued last", s));
      scheduler[s].held_read = -1;
      late[s] = model.late_seen[s] - late[s];
    end
  endtask

  task automatic run_latency_bound();
    int maxlat [4];
    int hold_trained [4];
    int low [4];
    int high [4];
    int latency [4];
    int lead [4];
    int held_lead [4];
    int least [4];
    int first [4];
    int late [4];
    bit valid [4];
    real sum [4];
    longint capture_ps [4];
    longint read_edge [4];
    longint start;
    drb_accept held [4];

    // Train at the DRAM latency of the burst, each read issued one edge after its accept
    for (int s = 0; s < 4; s++) begin
      program_train(s, 1);
      traffic(s, 16, 100, 1, 1, BOUND_DRAM, BOUND_DRAM);
    end
    wait_quiet(3000, "training pass");
    for (int s = 0; s < 4; s++) begin
      read_maxlat(s, maxlat[s]);
      program_train(s, 0);
      hold_trained[s] = HELD_FOREVER;
      foreach (model.accepts[s][i])
        foreach (model.accepts[s][i].reads[j])
          hold_trained[s] = int'(min2(hold_trained[s], model.accepts[s][i].reads[j].issue_cycle
                                                       - model.accepts[s][i].accept_cycle));
    end

    // Note one edge of each read clock, which gives every other
    @(posedge rd_clk[0]);
    read_edge[0] = time_ps($realtime);
    @(posedge rd_clk[1]);
    read_edge[1] = time_ps($realtime);
    @(posedge rd_clk[2]);
    read_edge[2] = time_ps($realtime);
    @(posedge rd_clk[3]);
    read_edge[3] = time_ps($realtime);

    // Hold one read for BOUND_HOLD while the others fill the DFI to the backlog bound, with L from the rule
    for (int s = 0; s < 4; s++)
      latency[s] = model.latency_rule(maxlat[s], real'(BOUND_HOLD + BACKLOG_BOUND), hold_trained[s]);
    held_burst(latency, cycle, held, first, late);
    start = held[0].accept_cycle;
    for (int s = 0; s < 4; s++) begin
      int hold;
      real backlog;
      drb_read line;
      if (late[s] != 0)
        fail($sformatf("subchannel %0d: %0d late releases with L %0d from the rule", s, late[s], latency[s]));
      if (held[s].reads.size() != 1)
        continue;
      line = held[s].reads[0];
      sum[s] = model.hold_backlog_sum(s, first[s], model.reads[s].size() - 1,
                                      READ_PERIOD_NS * 1000.0 / real'(core_half_ps), hold, backlog);
      held_lead[s] = int'(line.first_cycle - held[s].accept_cycle);
      capture_ps[s] = read_edge_at(read_edge[s], line.first_cycle);
      note($sformatf("subchannel %0d: L %0d by the rule, %0d late; S %0.2f with hold up to %0d and backlog up to %0.2f, where H + B would give L %0d",
                     s, latency[s], late[s], sum[s], hold, backlog,
                     maxlat[s] + MARGIN_K + BACKLOG_BOUND + hold - hold_trained[s]));
      if (sum[s] > real'(BOUND_HOLD + BACKLOG_BOUND))
        fail($sformatf("subchannel %0d: hold and backlog reached %0.2f, above the bound %0d", s, sum[s],
                       BOUND_HOLD + BACKLOG_BOUND));
      if (hold <= BOUND_HOLD)
        fail($sformatf("subchannel %0d: no issue waited behind a full queue (hold up to %0d)", s, hold));
      if (capture_ps[s] == 0)
        fail($sformatf("subchannel %0d: no read clock edge at the held read's capture edge %0d", s, line.first_cycle));
    end

    // Find the least L of a read held H_T with no backlog whose first word is captured at the held read's phase.
    // K must cover it.
    for (int s = 0; s < 4; s++) begin
      low[s] = maxlat[s] - 10;
      high[s] = maxlat[s] + MARGIN_K;
    end
    reference_reads(high, capture_ps, valid, lead);
    for (int s = 0; s < 4; s++)
      if (!valid[s])
        fail($sformatf("subchannel %0d: reference read late with L = MAXLAT %0d + K", s, maxlat[s]));
    reference_reads(low, capture_ps, valid, lead);
    for (int s = 0; s < 4; s++)
      if (valid[s])
        fail($sformatf("subchannel %0d: reference read valid with L = MAXLAT %0d - 10", s, maxlat[s]));
    for (int step = 0; step < 6; step++) begin
      for (int s = 0; s < 4; s++)
        latency[s] = (low[s] + high[s]) / 2;
      reference_reads(latency, capture_ps, valid, lead);
      for (int s = 0; s < 4; s++)
        if (valid[s])
          high[s] = latency[s];
        else
          low[s] = latency[s];
    end

    // The least L for the burst is the reference read's plus the held read's later capture, which the derivation
    // bounds by S - H_T and a read clock cycle of DFI phase; the waits behind the full queue add nothing
    for (int s = 0; s < 4; s++) begin
      least[s] = high[s] + held_lead[s] - lead[s];
      note($sformatf("subchannel %0d: MAXLAT %0d, H_T %0d, reference read valid from L %0d; held read captured %0d edges after its accept, %0d later than the reference's, against S - H_T = %0.2f",
                     s, maxlat[s], hold_trained[s], high[s], held_lead[s], held_lead[s] - lead[s],
                     sum[s] - hold_trained[s]));
      if (high[s] != low[s] + 1)
        fail($sformatf("subchannel %0d: least L of the reference read not found between %0d and %0d", s, low[s],
                       high[s]));
      if (real'(held_lead[s] - lead[s]) > sum[s] - hold_trained[s] + READ_PERIOD_NS / core_period_ns)
        fail($sformatf("subchannel %0d: held read captured %0d edges later than the reference, beyond S - H_T", s,
                       held_lead[s] - lead[s]));
      if (least[s] > model.latency_rule(maxlat[s], sum[s], hold_trained[s]))
        fail($sformatf("subchannel %0d: least L %0d above the rule's", s, least[s]));
    end
    held_burst(least, start, held, first, late);
    for (int s = 0; s < 4; s++) begin
      note($sformatf("subchannel %0d: %0d late with L %0d, the least that the derivation allows", s, late[s],
                     least[s]));
      if (late[s] != 0)
        fail($sformatf("subchannel %0d: %0d late releases with L %0d", s, late[s], least[s]));
      latency[s] = least[s] - 1;
      check_late_tag(s, "after the reference reads");
      clear_late_tag(s);
    end
    held_burst(latency, start, held, first, late);
    for (int s = 0; s < 4; s++) begin
      note($sformatf("subchannel %0d: %0d late with L %0d", s, late[s], latency[s]));
      if (late[s] != 1 || held[s].released_valid)
        fail($sformatf("subchannel %0d: %0d late releases with L %0d, expected the held read alone", s, late[s],
                       latency[s]));
      expect_read(register_address(s, LATE_TAG_OFFSET), late_tag_word(held[s].tag, 0), 32'hffff_ffff,
                  "LATE_TAG after the held read alone was late");
      check_counters(s, "latency bound");
      check_idle_status(s, 0);
    end
  endtask

  // Take the five event counters to 0xFFFF and past it, one class of event or two on each subchannel
  localparam int SATURATION = 65535;
  localparam int LOST_BATCH = 56;
  localparam int STRAY_LATENCY = 100000;

  // Accept reads that are never issued, each released late, while the PHY returns lines that find the queue empty
  task automatic drive_late_orphan(int s, int lates, int orphans);
    int pushed;
    pushed = 0;
    traffic(s, lates, 100, 1, 1, 40, 40);
    while (pushed < orphans || scheduler[s].accept_budget > 0) begin
      if (pushed < orphans && phy[s].queue.size() < 4) begin
        phy[s].push_orphan(cycle, random.line());
        pushed++;
      end
      cycles(1);
    end
  endtask

  // Issue slots that were never accepted; DRAM returns a line for each, which the partition drops
  task automatic drive_issue_errors(int s, int count);
    int planned;
    planned = 0;
    while (planned < count || scheduler[s].plans.size() != 0) begin
      if (planned < count && scheduler[s].plans.size() < 2) begin
        scheduler[s].plan_issue(random.range(0, SLOTS - 1), cycle, 20, -1, 1);
        planned++;
      end
      cycles(1);
    end
  endtask

  // Reset the read clock of a subchannel whose issued reads will never return, and wait for the flush
  task automatic flush_lost(int s);
    drb_read on_wires[$];
    rd_release_cycle[s] = NEVER;
    rd_ready_back[s] = NEVER;
    rd_assert_cycle[s] = cycle;
    rd_sequence[s] = 1;
    rd_rst_n[s] = 0;
    phy[s].reset_assert(cycle, on_wires);
    model.rd_reset_assert(s, cycle, on_wires);
    repeat (10) @(posedge rd_clk[s]);
    #(0.37);
    rd_rst_n[s] = 1;
    phy[s].reset_release();
    model.rd_reset_release(s);
    rd_release_cycle[s] = cycle;
    while (rd_ready_back[s] == NEVER && cycle < max2(rd_release_cycle[s] + RD_RECOVER_MAX, rd_assert_cycle[s] + RD_FLUSH_MAX) + 4)
      cycles(1);
    rd_sequence[s] = 0;
  endtask

  // Fill the issue queue with reads that DRAM holds far longer than L, then lose them all in a read-clock reset;
  // each is reported lost and released late
  task automatic drive_lost(int s, int count);
    int made;
    made = 0;
    while (made < count) begin
      int batch;
      int issued_before;
      batch = int'(min2(count - made, LOST_BATCH));
      issued_before = issues_total[s];
      traffic(s, batch, 100, 1, 1, STRAY_LATENCY, STRAY_LATENCY);
      while (issues_total[s] - issued_before < batch)
        cycles(1);
      flush_lost(s);
      made += batch;
    end
  endtask

  // Accept and issue reads whose lines arrive after their late release, each discarded on arrival
  task automatic drive_discard(int s, int count);
    traffic(s, count, 100, 1, 1, 60, 60);
    while (!scheduler[s].idle())
      cycles(1);
  endtask

  // Add the same number of events to every driven counter, all subchannels at once
  task automatic drive_events(int count, string what);
    longint start;
    bit done;
    start = cycle;
    done = 0;
    fork
      begin
        fork
          drive_late_orphan(0, count, count);
          drive_issue_errors(1, count);
          drive_lost(2, count);
          drive_discard(3, count);
        join
        done = 1;
      end
      while (!done) begin
        cycles(1);
        if ((cycle - start) % 20000 == 0)
          note($sformatf("%s: %0d/%0d/%0d/%0d accepts, %0d/%0d/%0d/%0d issues so far", what, accepts_total[0],
                         accepts_total[1], accepts_total[2], accepts_total[3], issues_total[0], issues_total[1],
                         issues_total[2], issues_total[3]));
      end
    join
    wait_quiet(3000, what);
    note($sformatf("%s: %0d events of each class in %0d cycles", what, count, cycle - start));
    for (int s = 0; s < 4; s++)
      check_counters(s, what);
  endtask

  // Expect a counter at a value, compared with the model too
  task automatic expect_counter(int s, int index, int expected, string what);
    drb_counter_range range;
    range = model.counter(s, index);
    if (range.low != expected || range.high != expected)
      fail($sformatf("%s: the model holds counter %0d of subchannel %0d at %s, expected %0d", what, index, s,
                     range.image(), expected));
    expect_read(register_address(s, COUNTER_OFFSET + 4 * index), expected, 32'hffff_ffff, what);
  endtask

  task automatic run_counter_saturation();
    int driven [4][5] = '{'{0, 1, 0, 1, 0}, '{1, 0, 0, 0, 0}, '{0, 1, 1, 0, 0}, '{0, 1, 0, 0, 1}};
    int first_late;
    program_latency(0, LATENCY_MIN);
    program_latency(2, 400);
    program_latency(3, LATENCY_MIN);
    scheduler[0].auto_issue = 0;
    scheduler[0].backlog_rule = 0;
    scheduler[2].backlog_rule = 0;
    scheduler[3].backlog_bound = 20;
    note("late and orphan on subchannel 0, issue errors on 1, lost and late on 2, discard and late on 3");

    // Count up to one below the ceiling, then to it, then past it
    drive_events(SATURATION - 1, "up to 0xFFFE");
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 5; i++)
        if (driven[s][i])
          expect_counter(s, i, SATURATION - 1, "one below the ceiling");
    drive_events(1, "up to 0xFFFF");
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 5; i++)
        if (driven[s][i])
          expect_counter(s, i, SATURATION, "at the ceiling");
    drive_events(100, "past 0xFFFF");
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 5; i++)
        if (driven[s][i])
          expect_counter(s, i, SATURATION, "held at the ceiling");

    // Clear one counter per subchannel in each round, a different index on each, so that a clear that reaches
    // another counter shows among the ones still held
    for (int round = 0; round < 5; round++) begin
      for (int s = 0; s < 4; s++) begin
        int index;
        logic [31:0] value;
        index = (round + s) % 5;
        read_register(register_address(s, COUNTER_OFFSET + 4 * index), value);
        expect_write(register_address(s, COUNTER_OFFSET + 4 * index), 32'(random.next()), 0, "counter clear");
        model.counter_cleared(s, index, int'(value[15:0]));
      end
      clear_late_tag(round % 4);
      expect_read(register_address(round % 4, LATE_TAG_OFFSET), 0, 32'hffff_ffff, "LATE_TAG cleared");
      for (int s = 0; s < 4; s++) begin
        expect_counter(s, (round + s) % 5, 0, $sformatf("cleared in round %0d", round));
        check_counters(s, $sformatf("clear round %0d", round));
      end
    end

    // Count again from zero
    first_late = model.accepts[0].size();
    drive_events(7, "after the clears");
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 5; i++)
        expect_counter(s, i, driven[s][i] ? 7 : 0, "counted again after the clear");
      check_idle_status(s, 0);
    end
    expect_read(register_address(0, LATE_TAG_OFFSET), late_tag_word(model.accepts[0][first_late].tag, 1),
                32'hffff_ffff, "LATE_TAG after the clears");
  endtask

  // Report the result and stop
  task automatic finish_bench();
    if (model.error_count > 0)
      while (model.first_errors.size() > 0)
        fail(model.first_errors.pop_front());
    if (bench_errors == 0) begin
      note($sformatf("done at edge %0d", cycle));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", bench_errors, test_name);
    end
    $finish(0);
  endtask

  // Set up the models, reset every domain and run the test named by the plusarg
  initial begin
    real line_cycles;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.9434;
    seed = 1;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + test_name[i];
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace_subchannel));
    random = new(seed);
    model = new();
    line_cycles = 2.0 * READ_PERIOD_NS / core_period_ns;
    for (int s = 0; s < 4; s++) begin
      phy[s] = new(s, random, model);
      scheduler[s] = new(s, random, model, line_cycles);
      read_half_ns[s] = READ_PERIOD_NS / 2.0;
      read_start_ns[s] = READ_PERIOD_NS * random.range(0, 999) / 1000.0;
      read_clock_stopped[s] = 0;
      hold_traffic[s] = 0;
      config_write[s] = 0;
      rd_sequence[s] = 0;
      rd_last_issue_before[s] = NEVER;
      rd_first_issue_after[s] = NEVER;
      rd_ready_back[s] = NEVER;
      accepts_total[s] = 0;
      issues_total[s] = 0;
      last_issue[s] = -100;
      first_ready[s] = NEVER;
      first_issue_ready[s] = NEVER;
      rd_release_cycle[s] = NEVER;
      rd_assert_cycle[s] = NEVER;
      config_write_end[s] = NEVER;
      probe_record[s] = 0;
      probe_phases[s] = 0;
      probe_pipe[s] = '{0, 0};
      probe_words[s] = 0;
      probe_overwrite_edge[s] = NEVER;
      probe_overwrite_word[s] = -1;
      probe_near_edge[s] = NEVER;
      probe_closest_ps[s] = NEVER;
    end
    if (trace_subchannel >= 0)
      phy[trace_subchannel].trace = 1;
    ahb_phase = 0;
    fab_edges_out = 0;
    watchdog_ns = 40000.0 * core_period_ns;
    if (test_name == "counter_saturation")
      watchdog_ns = 1000000.0 * core_period_ns;
    if (test_name == "config" || test_name == "rst_core")
      watchdog_ns = 60000.0 * core_period_ns;
    $display("[0] %s: seed %0d, core period %0.4f ns, read clock phases %0.3f %0.3f %0.3f %0.3f ns", test_name, seed,
             core_period_ns, read_start_ns[0], read_start_ns[1], read_start_ns[2], read_start_ns[3]);
    setup_done = 1;
    start_up();
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "training": run_training();
      "latency_bound": run_latency_bound();
      "counter_saturation": run_counter_saturation();
      "errors": run_errors();
      "rst_core": run_rst_core();
      "rst_rd": run_rst_rd();
      "rst_fab": run_rst_fab();
      "config": run_config();
      "late_reuse": run_late_reuse();
      "burst": run_burst();
      "overrun_probe": run_overrun_probe();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_overrun_clear();
    finish_bench();
  end

endmodule
