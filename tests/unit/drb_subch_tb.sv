// Subchannel partition unit testbench

`timescale 1ps/100fs

module drb_subch_tb;

  parameter int DEPTH = 4;

  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_LINE = 1;
  localparam int EXPECT_ORPHAN = 2;
  localparam int DRAIN_CYCLES = 4096;
  localparam int MAX_BURSTS = 4096;

  localparam int MODE_FULL = 0;
  localparam int MODE_PHASE = 1;
  localparam int MODE_RANDOM = 2;

  typedef struct {
    int           kind;
    int           burst;
    logic [7:0]   slot;
  } expect_t;

  typedef struct {
    int  burst;
    longint ready_cycle;
  } return_t;

  typedef struct {
    bit          valid;
    logic [79:0] data;
    int          burst;
    int          index;
  } phase_t;

  // Clocks and ports
  real core_half = 471.7;
  real rd_half = 625.0;
  real rd_offset = 0.0;
  bit  rd_run = 1'b1;

  logic         core_clk = 1'b0;
  logic         rd_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rd_rst_n = 1'b0;
  logic [319:0] dfi_rddata = '0;
  logic [3:0]   dfi_rddata_valid = '0;
  logic [15:0]  ts_gray = '0;
  logic         iss_valid = 1'b0;
  logic         iss_ready;
  logic [7:0]   iss_slot = '0;
  logic         iss_drop = 1'b0;
  logic         iss_flush = 1'b0;
  logic         line_valid;
  logic [7:0]   line_slot;
  logic [15:0]  line_stamp;
  logic [639:0] line_data;
  logic         lost_valid;
  logic [7:0]   lost_slot;
  logic         err_orphan;
  logic         err_overrun;
  logic         queue_empty;
  logic [7:0]   scan_out;

  drb_subch #(
    .DEPTH (DEPTH)
  ) dut (
    .rd_clk           (rd_clk),
    .rd_rst_n         (rd_rst_n),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ts_gray          (ts_gray),
    .iss_valid        (iss_valid),
    .iss_ready        (iss_ready),
    .iss_slot         (iss_slot),
    .iss_drop         (iss_drop),
    .iss_flush        (iss_flush),
    .line_valid       (line_valid),
    .line_slot        (line_slot),
    .line_stamp       (line_stamp),
    .line_data        (line_data),
    .lost_valid       (lost_valid),
    .lost_slot        (lost_slot),
    .err_orphan       (err_orphan),
    .err_overrun      (err_overrun),
    .queue_empty      (queue_empty),
    .scan_clk         (1'b0),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // Random numbers that match in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  // Bench state
  logic [639:0] burst_beats [MAX_BURSTS];
  int           burst_count = 0;
  longint       word_stamp_ts [MAX_BURSTS];
  logic [15:0]  word_stamp_pin [MAX_BURSTS];
  logic [15:0]  pin_history [4];
  longint       capture_edge [MAX_BURSTS];
  longint       first_edge [MAX_BURSTS];
  bit           burst_sent [MAX_BURSTS];
  expect_t      expect_queue [$];
  return_t      return_queue [$];
  phase_t       stream [$];
  phase_t       bus [4];
  int           gap_mode = MODE_RANDOM;
  int           target_phase = 0;
  longint       rd_cycle = 0;
  longint       core_edges = 0;
  longint       reset_end_edge = 0;
  logic [15:0]  ts_count = '0;
  int           errors = 0;
  int           lines_seen = 0;
  int           orphans_seen = 0;
  int           lost_seen = 0;
  int           latency_min = 1000;
  int           latency_max = 0;
  int           line_lag_min = 1000;
  int           line_lag_max = 0;
  int           lag_min = 1000;
  int           lag_max = 0;
  int           return_delay = 12;
  bit           check_enable = 1'b1;
  bit           phy_reset = 1'b0;
  bit           phy_hold = 1'b0;
  bit           stop_issue = 1'b0;
  longint       marker_edge = 0;
  longint       first_lost_edge = 0;
  int           flush_wait_min = 1000;
  int           flush_wait_max = 0;
  int           slot_counter = 0;

  // Generate clocks, the read clock at its own phase and rate
  initial begin
    forever begin
      #(core_half);
      core_clk = !core_clk;
    end
  end

  initial begin
    #(rd_offset);
    forever begin
      #(rd_half);
      if (rd_run) begin
        rd_clk = !rd_clk;
      end else begin
        rd_clk = 1'b0;
      end
    end
  end

  // Drive the core timestamp as a Gray copy
  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    ts_count <= ts_count + 1'b1;
    ts_gray <= ts_count ^ (ts_count >> 1);
  end

  // Model the PHY returning bursts in issue order
  task automatic fill_stream();
    int gap;
    phase_t phase;
    while (stream.size() < 4) begin
      if (return_queue.size() != 0 && return_queue[0].ready_cycle <= rd_cycle && !phy_reset && !phy_hold) begin
        if (gap_mode == MODE_FULL) begin
          gap = 0;
        end else if (gap_mode == MODE_PHASE) begin
          gap = (target_phase - stream.size()) & 3;
          target_phase = (target_phase + 1) & 3;
        end else begin
          gap = random_range(0, 9);
        end
        for (int i = 0; i < gap; i++) begin
          phase.valid = 1'b0;
          phase.data = '0;
          phase.burst = -1;
          phase.index = -1;
          stream.push_back(phase);
        end
        for (int i = 0; i < 8; i++) begin
          phase.valid = 1'b1;
          phase.data = burst_beats[return_queue[0].burst][80*i +: 80];
          phase.burst = return_queue[0].burst;
          phase.index = i;
          stream.push_back(phase);
        end
        void'(return_queue.pop_front());
      end else begin
        phase.valid = 1'b0;
        phase.data = '0;
        phase.burst = -1;
        phase.index = -1;
        stream.push_back(phase);
      end
    end
  endtask

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] value;
    for (int i = 0; i < 16; i++) begin
      value[i] = ^(gray >> i);
    end
    return value;
  endfunction

  always @(posedge rd_clk) begin
    rd_cycle <= rd_cycle + 1;
    pin_history[2] = pin_history[1];
    pin_history[1] = pin_history[0];
    pin_history[0] = gray_to_binary(ts_gray);
    for (int p = 0; p < 4; p++) begin
      if (bus[p].valid && bus[p].index == 3) begin
        word_stamp_ts[bus[p].burst] = longint'(ts_count);
        word_stamp_pin[bus[p].burst] = pin_history[2];
        first_edge[bus[p].burst] = core_edges;
      end
      if (bus[p].valid && bus[p].index == 7) begin
        capture_edge[bus[p].burst] = core_edges;
        burst_sent[bus[p].burst] = 1'b1;
      end
    end
    #1;
    if (phy_reset) begin
      stream.delete();
    end
    fill_stream();
    for (int p = 0; p < 4; p++) begin
      bus[p] = stream.pop_front();
      dfi_rddata_valid[p] = bus[p].valid;
      dfi_rddata[80*p +: 80] = bus[p].valid ? bus[p].data : {20{4'hA}};
    end
  end

  // Make a burst and its expected outcome
  function automatic int new_burst();
    int id;
    id = burst_count;
    burst_count = burst_count + 1;
    for (int i = 0; i < 20; i++) begin
      burst_beats[id][32*i +: 32] = random_next();
    end
    burst_sent[id] = 1'b0;
    return id;
  endfunction

  function automatic logic [639:0] line_of(input int id);
    logic [639:0] line;
    for (int b = 0; b < 16; b++) begin
      line[32*b +: 32] = burst_beats[id][40*b +: 32];
      line[512 + 8*b +: 8] = burst_beats[id][40*b + 32 +: 8];
    end
    return line;
  endfunction

  function automatic void queue_return(input int id);
    return_t item;
    item.burst = id;
    item.ready_cycle = rd_cycle + return_delay;
    if (!phy_reset) begin
      return_queue.push_back(item);
    end
  endfunction

  // Carry iss_ready back over the top's pipeline
  localparam int READY_DELAY = 3;

  logic [READY_DELAY-1:0] ready_pipe = '0;
  logic                   ready_seen;

  always @(posedge core_clk) begin
    ready_pipe <= {ready_pipe[READY_DELAY-2:0], iss_ready};
  end

  assign ready_seen = ready_pipe[READY_DELAY-1];

  // Issue one read, as the scheduler does, and have the PHY answer it
  task automatic issue(input bit drop);
    expect_t item;
    int id;
    @(posedge core_clk);
    #1;
    while (!ready_seen && !stop_issue) begin
      @(posedge core_clk);
      #1;
    end
    if (stop_issue) begin
      return;
    end
    id = new_burst();
    item.kind = drop ? EXPECT_NONE : EXPECT_LINE;
    item.burst = id;
    item.slot = 8'(slot_counter);
    slot_counter = slot_counter + random_range(1, 3);
    expect_queue.push_back(item);
    queue_return(id);
    iss_valid = 1'b1;
    iss_slot = item.slot;
    iss_drop = drop;
    iss_flush = 1'b0;
    @(posedge core_clk);
    #1;
    iss_valid = 1'b0;
    iss_drop = 1'b0;
  endtask

  task automatic send_orphan();
    expect_t item;
    int id;
    id = new_burst();
    item.kind = EXPECT_ORPHAN;
    item.burst = id;
    item.slot = '0;
    expect_queue.push_back(item);
    queue_return(id);
  endtask

  task automatic send_marker();
    @(posedge core_clk);
    #2;
    while (iss_valid) begin
      @(posedge core_clk);
      #2;
    end
    iss_valid = 1'b1;
    iss_flush = 1'b1;
    iss_slot = 8'hEE;
    marker_edge = core_edges;
    first_lost_edge = 0;
    @(posedge core_clk);
    #1;
    iss_valid = 1'b0;
    iss_flush = 1'b0;
  endtask

  // Take the next expectation that makes an event
  function automatic bit next_expect(output expect_t item);
    while (expect_queue.size() != 0 && expect_queue[0].kind == EXPECT_NONE) begin
      void'(expect_queue.pop_front());
    end
    if (expect_queue.size() == 0) begin
      return 1'b0;
    end
    item = expect_queue.pop_front();
    return 1'b1;
  endfunction

  // Check that the write pointer moves one bit at a time while it is read
  logic [$bits(dut.u_buffer.wr_ptr_gray)-1:0] pointer_last = '0;

  always @(posedge rd_clk) begin
    #10;
    if (dut.u_buffer.wr_ptr_gray !== pointer_last) begin
      if (dut.u_buffer.read_enable && $countones(dut.u_buffer.wr_ptr_gray ^ pointer_last) != 1) begin
        $error("write pointer moved from %b to %b", pointer_last, dut.u_buffer.wr_ptr_gray);
        errors++;
      end
      pointer_last = dut.u_buffer.wr_ptr_gray;
    end
  end

  // Check that no word crosses between the end of a flush and the next issue
  bit flush_seen = 1'b0;
  bit straggler_watch = 1'b0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      flush_seen = 1'b0;
      straggler_watch = 1'b0;
    end else begin
      if (flush_seen && !dut.u_queue.flush_active) begin
        straggler_watch = 1'b1;
      end
      if (iss_valid) begin
        straggler_watch = 1'b0;
      end
      flush_seen = dut.u_queue.flush_active;
      if (straggler_watch && dut.u_buffer.read_valid) begin
        $error("a word crossed after the flush had ended");
        errors++;
      end
    end
  end

  // Check every event of the partition
  always @(negedge core_clk) begin
    expect_t item;
    int latency;
    int line_lag;
    int lag;
    if (core_rst_n && check_enable) begin
      if (core_edges - reset_end_edge < DRAIN_CYCLES && iss_ready) begin
        $error("iss_ready high %0d cycles after core reset", core_edges - reset_end_edge);
        errors++;
      end
      if (line_valid) begin
        lines_seen++;
        if (!next_expect(item)) begin
          $error("line for slot %0d with nothing expected", line_slot);
          errors++;
        end else if (item.kind != EXPECT_LINE) begin
          $error("line for slot %0d where an orphan was expected", line_slot);
          errors++;
        end else if (!burst_sent[item.burst]) begin
          $error("line for slot %0d before its burst was sent", line_slot);
          errors++;
        end else begin
          if (line_slot !== item.slot) begin
            $error("line slot %0d, expected %0d", line_slot, item.slot);
            errors++;
          end
          if (line_data !== line_of(item.burst)) begin
            $error("line data of slot %0d differs from burst %0d", line_slot, item.burst);
            errors++;
          end
          latency = int'(core_edges - capture_edge[item.burst]);
          lag = int'(16'(word_stamp_ts[item.burst]) - line_stamp);
          latency_min = latency < latency_min ? latency : latency_min;
          latency_max = latency > latency_max ? latency : latency_max;
          line_lag = int'(core_edges + 1 - first_edge[item.burst]);
          line_lag_min = line_lag < line_lag_min ? line_lag : line_lag_min;
          line_lag_max = line_lag > line_lag_max ? line_lag : line_lag_max;
          lag_min = lag < lag_min ? lag : lag_min;
          lag_max = lag > lag_max ? lag : lag_max;
          if (latency < 5 || latency > 7) begin
            $error("capture to line_valid took %0d cycles", latency);
            errors++;
          end
          if (line_stamp !== word_stamp_pin[item.burst] && line_stamp !== word_stamp_pin[item.burst] - 1'b1) begin
            $error("line stamp %0d, timestamp two read clock edges before capture %0d", line_stamp, word_stamp_pin[item.burst]);
            errors++;
          end
        end
      end
      if (err_orphan) begin
        orphans_seen++;
        if (!next_expect(item) || item.kind != EXPECT_ORPHAN) begin
          $error("unexpected orphan");
          errors++;
        end
      end
      if (lost_valid) begin
        lost_seen++;
        if (first_lost_edge == 0) begin
          first_lost_edge = core_edges;
        end
        if (!next_expect(item) || item.kind != EXPECT_LINE) begin
          $error("unexpected lost report for slot %0d", lost_slot);
          errors++;
        end else if (lost_slot !== item.slot) begin
          $error("lost slot %0d, expected %0d", lost_slot, item.slot);
          errors++;
        end
      end
      if (err_overrun) begin
        $error("overrun in traffic within the DFI rate");
        errors++;
      end
    end
  end

  // Wait for the partition to go idle
  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 60) begin
      @(posedge core_clk);
      if (return_queue.size() == 0 && stream.size() <= 4 && dfi_rddata_valid == 4'b0000) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic expect_drained(input string step);
    expect_t item;
    if (next_expect(item)) begin
      $error("%s: burst %0d for slot %0d never came out", step, item.burst, item.slot);
      errors++;
      expect_queue.delete();
    end
    if (!queue_empty) begin
      $error("%s: queue not empty when idle", step);
      errors++;
    end
  endtask

  task automatic core_reset(input int cycles);
    core_rst_n = 1'b0;
    expect_queue.delete();
    repeat (cycles) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    reset_end_edge = core_edges;
  endtask

  task automatic wait_ready();
    int cycles;
    cycles = 0;
    while (!iss_ready) begin
      @(posedge core_clk);
      #1;
      cycles++;
      if (cycles > 20000) begin
        $fatal(1, "iss_ready never rose");
      end
    end
  endtask

  // Run bursts with a mix of drop entries
  task automatic traffic(input int count, input int mode, input int drop_percent);
    gap_mode = mode;
    for (int i = 0; i < count && !stop_issue; i++) begin
      issue(random_range(0, 99) < drop_percent);
      if (mode == MODE_RANDOM) begin
        repeat (random_range(0, 6)) @(posedge core_clk);
      end
    end
  endtask

  // Cut a burst with a read clock reset, then flush with a marker
  task automatic rd_reset_flush(input int lead_issues, input bit at_burst_end, input bit fast_marker);
    int lost_before;
    int last_burst;
    gap_mode = MODE_FULL;
    return_delay = 4;
    lost_before = lost_seen;
    last_burst = burst_count + lead_issues - 1;
    fork
      traffic(lead_issues, MODE_FULL, 10);
      begin
        if (at_burst_end) begin
          while (!(bus[3].valid && bus[3].burst == last_burst)) begin
            @(posedge rd_clk);
          end
          repeat (random_range(0, 2)) @(posedge rd_clk);
        end else begin
          repeat (random_range(8, 4 * lead_issues)) @(posedge core_clk);
        end
        @(posedge rd_clk);
        #(fast_marker ? real'(random_range(1100, 1240)) : real'(random_range(2, 1240)));
        rd_rst_n = 1'b0;
        stop_issue = 1'b1;
        fork
          begin
            repeat (fast_marker ? 2 : random_range(0, 2)) @(posedge rd_clk);
            phy_reset = 1'b1;
            return_queue.delete();
          end
          begin
            repeat (fast_marker ? 1 : random_range(2, 6)) @(posedge core_clk);
            send_marker();
          end
        join
      end
    join
    stop_issue = 1'b0;
    repeat (random_range(10, 14)) @(posedge rd_clk);
    phy_reset = 1'b0;
    rd_rst_n = 1'b1;
    wait_ready();
    if (first_lost_edge != 0) begin
      flush_wait_min = int'(first_lost_edge - marker_edge) < flush_wait_min ? int'(first_lost_edge - marker_edge) : flush_wait_min;
      flush_wait_max = int'(first_lost_edge - marker_edge) > flush_wait_max ? int'(first_lost_edge - marker_edge) : flush_wait_max;
    end
    $display("flush: %0d entries reported lost", lost_seen - lost_before);
    expect_drained("flush");
    return_delay = 12;
  endtask

  initial begin
    int seed;
    real core_period;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    end
    void'(random_next());
    rd_offset = real'(random_range(0, 1249));
    rd_half = 625.0 + real'(random_range(-20, 20)) / 10.0;
    if ($value$plusargs("core_period=%f", core_period)) begin
      core_half = core_period / 2.0;
    end
    $display("seed %0d, DEPTH %0d, read clock offset %0.1f ps, period %0.1f ps, core period %0.1f ps",
             seed, DEPTH, rd_offset, 2.0 * rd_half, 2.0 * core_half);

    // Release both resets and wait out the drain window
    repeat (5) @(posedge core_clk);
    #1;
    rd_rst_n = 1'b1;
    core_reset(0);
    wait_ready();
    $display("ready %0d cycles after core reset", core_edges - reset_end_edge);

    if ($test$plusargs("overrun")) begin
      check_enable = 1'b0;
      phy_hold = 1'b1;
      traffic(40, MODE_FULL, 0);
      phy_hold = 1'b0;
      wait_quiet();
      if (!err_overrun) begin
        $error("no overrun with the reader slower than the writer");
        errors++;
      end
      $display("overrun run: err_overrun %0b", err_overrun);
      $display("RESULT %s errors %0d", errors == 0 ? "PASS" : "FAIL", errors);
      $finish;
    end

    // Start bursts at each phase, with a drop entry
    $display("step: bursts at every start phase");
    return_delay = 12;
    traffic(16, MODE_PHASE, 15);
    wait_quiet();
    expect_drained("phases");

    // Send a line with an empty queue
    $display("step: orphan line");
    gap_mode = MODE_RANDOM;
    send_orphan();
    wait_quiet();
    traffic(3, MODE_RANDOM, 0);
    wait_quiet();
    expect_drained("orphan");

    // Run back to back at the full DFI rate
    $display("step: 200 bursts at full rate");
    return_delay = 30;
    traffic(200, MODE_FULL, 5);
    wait_quiet();
    expect_drained("full rate");

    // Fill the queue while the PHY holds its data back
    $display("step: full queue");
    phy_hold = 1'b1;
    fork
      traffic(80, MODE_FULL, 5);
      begin
        repeat (400) @(posedge core_clk);
        phy_hold = 1'b0;
      end
    join
    wait_quiet();
    expect_drained("full queue");

    // Cut traffic with a read clock reset, several times
    for (int i = 0; i < 12; i++) begin
      $display("step: read clock reset mid-burst %0d", i);
      rd_reset_flush(random_range(6, 30), 1'b0, 1'b0);
      traffic(8, MODE_RANDOM, 10);
      wait_quiet();
      expect_drained("after flush");
    end

    // Reset the read clock while a lone burst is on the bus
    for (int i = 0; i < 12; i++) begin
      $display("step: read clock reset in a lone burst %0d", i);
      rd_reset_flush(random_range(1, 2), 1'b1, i[0]);
      traffic(8, MODE_RANDOM, 10);
      wait_quiet();
      expect_drained("after flush");
    end

    // Reset the core side with old reads still returning
    $display("step: core reset in traffic");
    return_delay = 20;
    fork
      traffic(30, MODE_FULL, 0);
      begin
        repeat (random_range(20, 50)) @(posedge core_clk);
        core_reset(random_range(3, 12));
      end
    join_any
    disable fork;
    iss_valid = 1'b0;
    wait_ready();
    $display("ready %0d cycles after core reset", core_edges - reset_end_edge);
    expect_queue.delete();
    traffic(20, MODE_RANDOM, 10);
    wait_quiet();
    expect_drained("after core reset");

    // Reset the core side with the read clock stopped
    $display("step: core reset with the read clock stopped");
    return_delay = 6;
    traffic(5, MODE_FULL, 0);
    repeat (3) @(posedge core_clk);
    rd_run = 1'b0;
    return_queue.delete();
    stream.delete();
    core_reset(8);
    repeat (DRAIN_CYCLES + 500) begin
      @(posedge core_clk);
      if (iss_ready) begin
        $error("iss_ready rose with the read clock stopped");
        errors++;
        break;
      end
    end
    rd_run = 1'b1;
    wait_ready();
    $display("ready %0d cycles after the read clock started", core_edges - reset_end_edge - DRAIN_CYCLES - 500);
    traffic(20, MODE_RANDOM, 10);
    traffic(40, MODE_FULL, 0);
    wait_quiet();
    expect_drained("after stopped clock");

    $display("FIGURE lines %0d orphans %0d lost %0d", lines_seen, orphans_seen, lost_seen);
    $display("FIGURE capture_to_line_valid_cycles min %0d max %0d", latency_min, latency_max);
    $display("FIGURE first_word_capture_to_top_sample_cycles min %0d max %0d", line_lag_min, line_lag_max);
    $display("FIGURE stamp_lag_cycles min %0d max %0d", lag_min, lag_max);
    $display("FIGURE marker_to_first_lost_cycles min %0d max %0d", flush_wait_min, flush_wait_max);
    $display("RESULT %s errors %0d", errors == 0 ? "PASS" : "FAIL", errors);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
