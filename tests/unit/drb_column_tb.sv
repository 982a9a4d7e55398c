// Subchannel column testbench

module drb_column_tb;

  localparam int ACCEPT_DELAY = 3;
  localparam int SLOTS = 256;
  localparam int CUTOFF = 6;
  localparam int STAMP_BASE = 65536 - 700;

  // Line timing modes of the partition model
  localparam int LINE_RANDOM = 0;
  localparam int LINE_CUTOFF = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Column inputs
  logic         acc_valid = 1'b0;
  logic [15:0]  acc_tag = '0;
  logic         iss_valid = 1'b0;
  logic [7:0]   iss_slot = '0;
  logic         iss_flush = 1'b0;
  logic [15:0]  now_ts = '0;
  logic [11:0]  cfg_latency = 12'd256;
  logic         cfg_train = 1'b0;
  logic         part_iss_ready = 1'b1;
  logic         line_valid = 1'b0;
  logic [7:0]   line_slot = '0;
  logic [15:0]  line_stamp = '0;
  logic [639:0] line_data = '0;
  logic         lost_valid = 1'b0;
  logic [7:0]   lost_slot = '0;
  logic         part_queue_empty = 1'b1;

  // Column outputs
  logic         free_pulse;
  logic         part_ready;
  logic         idle;
  logic [15:0]  maxlat;
  logic         issue_error;
  logic         late_release;
  logic         lost;
  logic         discard;
  logic         orphan;
  logic         overrun;
  logic         part_iss_valid;
  logic [7:0]   part_iss_slot;
  logic         part_iss_drop;
  logic         part_iss_flush;
  logic         tag_ce;
  logic         tag_we;
  logic [7:0]   tag_addr;
  logic [31:0]  tag_wdata;
  logic [31:0]  tag_rdata;
  logic [639:0] read_data;
  logic         release_read;
  logic [7:0]   release_slot;
  logic         release_go;
  logic         release_late;
  logic [15:0]  release_tag;
  logic         ret_valid;
  logic         ret_late;
  logic [15:0]  ret_tag;
  logic [639:0] ret_data;

  drb_slot_ctrl #(
    .ACCEPT_DELAY (ACCEPT_DELAY)
  ) u_slot (
    .core_clk         (clk),
    .rst_n            (rst_n),
    .acc_valid        (acc_valid),
    .acc_tag          (acc_tag),
    .iss_valid        (iss_valid),
    .iss_slot         (iss_slot),
    .iss_flush        (iss_flush),
    .free_pulse       (free_pulse),
    .part_ready       (part_ready),
    .idle             (idle),
    .now_ts           (now_ts),
    .cfg_latency      (cfg_latency),
    .cfg_train        (cfg_train),
    .maxlat           (maxlat),
    .issue_error      (issue_error),
    .late_release     (late_release),
    .lost             (lost),
    .discard          (discard),
    .orphan           (orphan),
    .overrun          (overrun),
    .part_iss_valid   (part_iss_valid),
    .part_iss_slot    (part_iss_slot),
    .part_iss_drop    (part_iss_drop),
    .part_iss_flush   (part_iss_flush),
    .part_iss_ready   (part_iss_ready),
    .line_valid       (line_valid),
    .line_slot        (line_slot),
    .line_stamp       (line_stamp),
    .lost_valid       (lost_valid),
    .lost_slot        (lost_slot),
    .part_queue_empty (part_queue_empty),
    .part_orphan      (1'b0),
    .part_overrun     (1'b0),
    .tag_ce           (tag_ce),
    .tag_we           (tag_we),
    .tag_addr         (tag_addr),
    .tag_wdata        (tag_wdata),
    .tag_rdata        (tag_rdata),
    .release_read     (release_read),
    .release_slot     (release_slot),
    .release_go       (release_go),
    .release_late     (release_late),
    .release_tag      (release_tag)
  );

  drb_line_store u_store (
    .core_clk     (clk),
    .rst_n        (rst_n),
    .line_valid   (line_valid),
    .line_slot    (line_slot),
    .line_data    (line_data),
    .release_read (release_read),
    .release_slot (release_slot),
    .read_data    (read_data),
    .tag_ce       (tag_ce),
    .tag_we       (tag_we),
    .tag_addr     (tag_addr),
    .tag_wdata    (tag_wdata),
    .tag_rdata    (tag_rdata)
  );

  drb_return_port u_port (
    .core_clk     (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .release_go   (release_go),
    .release_late (release_late),
    .release_tag  (release_tag),
    .release_data (read_data),
    .ret_valid    (ret_valid),
    .ret_late     (ret_late),
    .ret_tag      (ret_tag),
    .ret_data     (ret_data)
  );

  // Phase settings
  string phase_name;
  int    latency;
  int    accept_total;
  int    accept_spacing;
  int    accept_percent;
  int    retry_percent;
  int    bad_issue_percent;
  int    bad_lost_percent;
  int    twin_lost_percent;
  int    issues_fixed;
  int    cutoff_fixed;
  int    flush_every;
  int    line_mode;
  int    line_min;
  int    line_max;
  int    late_percent;
  int    late_min;
  int    late_max;
  int    late_every;
  int    unissued_percent;
  bit    running;

  // Results
  int errors;
  int total_checks;

  // Expected releases at the return port
  typedef struct {
    int           edge_at;
    bit           valid;
    logic [15:0]  tag;
    logic [639:0] data;
    int           capture;
    int           origin;
  } release_t;

  // Accepts waiting for their release decision
  typedef struct {
    int          slot;
    logic [15:0] tag;
    int          origin;
  } accept_t;

  // Issues waiting to be sent
  typedef struct {
    int slot;
    bit flush;
    int earliest;
  } issue_t;

  // Partition issue queue entries
  typedef struct {
    int  slot;
    bit  drop;
    bit  flush;
    int  send_at;
  } entry_t;

  // Events driven at one edge, seen by the column one edge later
  typedef struct {
    bit          accept;
    int          accept_slot;
    logic [15:0] accept_tag;
    bit          issue;
    bit          issue_flush;
    int          issue_slot;
    bit          line;
    int          line_slot;
    logic [15:0] line_stamp;
    logic [639:0] line_data;
    bit          lost;
    int          lost_slot;
  } events_t;

  release_t expect_q[$];
  accept_t  decide_q[$];
  issue_t   issue_q[$];
  entry_t   queue_q[$];
  bit       forward_q[$];
  int       forward_slot_q[$];
  bit       forward_flush_q[$];

  events_t driven;
  events_t captured;
  events_t effective;

  // Slot model
  bit           m_occupied [SLOTS];
  bit           m_released [SLOTS];
  bit           m_stored [SLOTS];
  int           m_pending [SLOTS];
  logic [639:0] m_data [SLOTS];
  logic [15:0]  m_stamp [SLOTS];
  int           m_origin [SLOTS];
  int           m_capture [SLOTS];
  bit           m_was_late [SLOTS];
  bit           m_after_late [SLOTS];
  bit           m_issued [SLOTS];
  bit           m_left_stored [SLOTS];
  bit           m_reset_waited [SLOTS];
  int           m_free_ptr;

  // Traffic state
  int cycle;
  int credits;
  int accept_count;
  int accept_last;
  int issue_last;
  int line_last;
  int line_serial;
  int issue_serial;
  bit flushing;
  int model_maxlat;

  // Expected pulses, seen one edge after their cause
  bit exp_issue_error;
  bit exp_lost;
  bit exp_discard;
  bit chk_issue_error;
  bit chk_lost;
  bit chk_discard;
  bit exp_late_a;
  bit exp_late_b;
  bit exp_late_c;

  // Phase statistics
  int n_valid;
  int n_at_cutoff;
  int n_past_cutoff;
  int n_late;
  int n_discard;
  int n_lost;
  int n_error;
  int n_held;
  int n_lines;
  int n_retry;
  int n_restore;
  int n_two_pending;
  int n_issue_released;
  int n_issue_free;
  int n_reuse_late;
  int n_reuse_late_valid;
  int n_unissued_stored;
  int n_unissued_waited;
  int n_twin;
  int n_twin_two;
  int n_stale;
  int train_peak;
  int n_full;
  int occupied_now;
  int occupied_before;
  int accept_256;
  int credit_low;
  int first_accept;
  int last_accept;
  int first_port;
  int last_port;

  // Report a mismatch
  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s cycle %0d: %s", phase_name, cycle, what);
    end
  endtask

  // Build a line pattern from its serial number
  function automatic logic [639:0] pattern(int serial);
    logic [639:0] value;
    logic [31:0]  word;
    word = 32'(serial) * 32'h9e37_79b9 + 32'h7f4a_7c15;
    for (int j = 0; j < 20; j++) begin
      word = (word ^ (word >> 15)) * 32'h2c1b_3c6d + 32'(j);
      value[32*j +: 32] = word;
    end
    return value;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Clear the model and the traffic state
  task automatic model_reset();
    for (int s = 0; s < SLOTS; s++) begin
      m_occupied[s] = 1'b0;
      m_released[s] = 1'b0;
      m_stored[s] = 1'b0;
      m_pending[s] = 0;
      m_data[s] = '0;
      m_stamp[s] = '0;
      m_origin[s] = 0;
      m_capture[s] = 0;
      m_was_late[s] = 1'b0;
      m_after_late[s] = 1'b0;
      m_issued[s] = 1'b0;
      m_left_stored[s] = 1'b0;
      m_reset_waited[s] = 1'b0;
    end
    m_free_ptr = 0;
    expect_q.delete();
    decide_q.delete();
    issue_q.delete();
    queue_q.delete();
    forward_q.delete();
    forward_slot_q.delete();
    forward_flush_q.delete();
    driven = '{default: '0};
    captured = '{default: '0};
    effective = '{default: '0};
    credits = SLOTS;
    accept_count = 0;
    accept_last = -100;
    issue_last = -100;
    line_last = -100;
    flushing = 1'b0;
    model_maxlat = 0;
    exp_issue_error = 1'b0;
    exp_lost = 1'b0;
    exp_discard = 1'b0;
    chk_issue_error = 1'b0;
    chk_lost = 1'b0;
    chk_discard = 1'b0;
    exp_late_a = 1'b0;
    exp_late_b = 1'b0;
    exp_late_c = 1'b0;
    n_valid = 0;
    n_at_cutoff = 0;
    n_past_cutoff = 0;
    n_late = 0;
    n_discard = 0;
    n_lost = 0;
    n_error = 0;
    n_held = 0;
    n_lines = 0;
    n_retry = 0;
    n_restore = 0;
    n_two_pending = 0;
    n_issue_released = 0;
    n_issue_free = 0;
    n_reuse_late = 0;
    n_reuse_late_valid = 0;
    n_unissued_stored = 0;
    n_unissued_waited = 0;
    n_twin = 0;
    n_twin_two = 0;
    n_stale = 0;
    train_peak = 0;
    n_full = 0;
    occupied_now = 0;
    occupied_before = 0;
    accept_256 = -1;
    credit_low = SLOTS;
    first_accept = -1;
    last_accept = -1;
    first_port = -1;
    last_port = -1;
  endtask

  // Apply the effects of one edge to the slot model
  task automatic model_edge();
    bit           o_occupied [SLOTS];
    bit           o_released [SLOTS];
    bit           o_stored [SLOTS];
    int           o_pending [SLOTS];
    bit           issue_ok;
    bit           line_take;
    bit           lost_take;
    bit           line_store;
    bit           late_now;
    bit           decided_now;
    int           decided_slot;
    int           s;
    int           origin;
    o_occupied = m_occupied;
    o_released = m_released;
    o_stored = m_stored;
    o_pending = m_pending;
    issue_ok = 1'b0;
    line_take = 1'b0;
    line_store = 1'b0;
    late_now = 1'b0;
    occupied_before = occupied_now;
    chk_issue_error = exp_issue_error;
    chk_lost = exp_lost;
    chk_discard = exp_discard;

    // Decide the release due at this edge
    decided_now = 1'b0;
    if (decide_q.size() > 0) begin
      origin = decide_q[0].origin;
      if (origin + latency - 4 == cycle) begin
        release_t r;
        s = decide_q[0].slot;
        r.edge_at = origin + latency;
        r.valid = o_stored[s] && (o_pending[s] == 0);
        r.tag = decide_q[0].tag;
        r.data = r.valid ? m_data[s] : '0;
        r.capture = m_capture[s];
        r.origin = origin;
        if (!o_occupied[s]) begin
          fail($sformatf("release of free slot %0d", s));
        end
        if (r.valid && m_after_late[s]) begin
          n_reuse_late_valid++;
        end
        if (!m_issued[s] && m_left_stored[s]) begin
          n_unissued_stored++;
          if (m_reset_waited[s]) begin
            n_unissued_waited++;
          end
        end
        expect_q.push_back(r);
        m_released[s] = 1'b1;
        decided_now = 1'b1;
        decided_slot = s;
        late_now = !r.valid;
        void'(decide_q.pop_front());
      end else if (origin + latency - 4 < cycle) begin
        fail("release decision passed");
        void'(decide_q.pop_front());
      end
    end
    exp_late_c = exp_late_b;
    exp_late_b = exp_late_a;
    exp_late_a = late_now;

    // Accept
    if (effective.accept) begin
      s = effective.accept_slot;
      if (o_occupied[s]) begin
        fail($sformatf("accept into occupied slot %0d", s));
      end
      m_occupied[s] = 1'b1;
      occupied_now++;
      m_after_late[s] = m_was_late[s];
      if (m_was_late[s]) begin
        n_reuse_late++;
        m_was_late[s] = 1'b0;
      end
      m_issued[s] = 1'b0;
      m_reset_waited[s] = effective.issue && !effective.issue_flush;
      m_stamp[s] = 16'(STAMP_BASE + cycle - 1);
      m_origin[s] = cycle - 1 - ACCEPT_DELAY;
      m_capture[s] = 1 << 30;
      decide_q.push_back('{slot: s, tag: effective.accept_tag, origin: cycle - 1 - ACCEPT_DELAY});
    end

    // Line, applied before lost and issue
    if (effective.line) begin
      s = effective.line_slot;
      line_take = o_pending[s] != 0;
      line_store = line_take && !o_released[s];
      if (line_take) begin
        m_capture[s] = cycle - 1;
        for (int i = 0; i < expect_q.size(); i++) begin
          if (expect_q[i].origin == m_origin[s]) begin
            expect_q[i].capture = cycle - 1;
          end
        end
        m_pending[s] = m_pending[s] - 1;
        if (cfg_train) begin
          int diff;
          diff = int'(16'(effective.line_stamp - m_stamp[s]));
          if (diff > model_maxlat) begin
            model_maxlat = diff;
          end
        end
      end
      if (line_store) begin
        m_data[s] = effective.line_data;
        if (o_pending[s] == 1) begin
          m_stored[s] = 1'b1;
        end
      end
      if (line_take && o_released[s]) begin
        n_discard++;
        m_was_late[s] = 1'b1;
      end
    end

    // Lost report, dropped when it comes with a line
    lost_take = 1'b0;
    if (effective.lost && !effective.line) begin
      s = effective.lost_slot;
      lost_take = m_pending[s] != 0;
      if (lost_take) begin
        m_pending[s] = m_pending[s] - 1;
        m_stored[s] = 1'b0;
        n_lost++;
      end
    end

    // Issue
    if (effective.issue && !effective.issue_flush) begin
      s = effective.issue_slot;
      issue_ok = o_occupied[s] && !o_released[s] && (o_pending[s] != 2) && !(decided_now && decided_slot == s);
      if (issue_ok) begin
        m_issued[s] = 1'b1;
        if (o_pending[s] != 0) begin
          n_retry++;
        end
        if (o_stored[s]) begin
          n_restore++;
        end
        m_pending[s] = m_pending[s] + 1;
        m_stored[s] = 1'b0;
      end else if (!o_occupied[s]) begin
        n_issue_free++;
      end else if (o_released[s]) begin
        n_issue_released++;
      end else begin
        n_two_pending++;
      end
    end
    if (effective.issue) begin
      forward_q.push_back(effective.issue && !effective.issue_flush && !issue_ok);
      forward_slot_q.push_back(effective.issue_slot);
      forward_flush_q.push_back(effective.issue_flush);
    end

    // Expected event pulses
    exp_issue_error = (effective.issue && !effective.issue_flush && !issue_ok) || (effective.line && !line_take) || (effective.lost && !lost_take);
    exp_lost = lost_take;
    exp_discard = line_take && o_released[effective.line_slot];
    if (exp_issue_error) begin
      n_error++;
    end

    // Stored implies nothing pending
    for (int i = 0; i < SLOTS; i++) begin
      if (m_stored[i] && m_pending[i] != 0) begin
        fail($sformatf("slot %0d stored with %0d pending", i, m_pending[i]));
      end
    end

    // Free, when the column frees a slot at this edge
    if (u_slot.free_now) begin
      s = m_free_ptr;
      if (u_slot.free_ptr_q[7:0] != 8'(s)) begin
        fail($sformatf("free pointer %0d, model %0d", u_slot.free_ptr_q[7:0], s));
      end
      if (!(o_occupied[s] && o_released[s] && o_pending[s] == 0)) begin
        fail($sformatf("slot %0d freed while occupied %0d released %0d pending %0d", s, o_occupied[s], o_released[s], o_pending[s]));
      end
      m_left_stored[s] = o_stored[s];
      m_occupied[s] = 1'b0;
      m_released[s] = 1'b0;
      m_stored[s] = 1'b0;
      m_pending[s] = 0;
      m_free_ptr = (m_free_ptr + 1) % SLOTS;
      occupied_now--;
    end
  endtask

  // Compare the column's outputs with the model
  task automatic check_outputs();
    release_t r;
    bit       want;
    want = (expect_q.size() > 0) && (expect_q[0].edge_at == cycle);
    total_checks++;
    if (want) begin
      r = expect_q.pop_front();
      if (ret_valid !== r.valid || ret_late !== !r.valid || ret_tag !== r.tag) begin
        fail($sformatf("release: valid %0b late %0b tag %h, expected valid %0b tag %h", ret_valid, ret_late, ret_tag, r.valid, r.tag));
      end else if (ret_data !== r.data) begin
        fail("release data differs");
      end
      // Hold single-issue lines to the cut-off edge A+L-C
      if (line_mode == LINE_CUTOFF) begin
        if (r.valid != (r.capture <= r.origin + latency - CUTOFF)) begin
          fail($sformatf("line captured at A+L%0d released valid %0b", r.capture - r.origin - latency, r.valid));
        end
        if (r.capture == r.origin + latency - CUTOFF) begin
          n_at_cutoff++;
        end
        if (r.capture == r.origin + latency - CUTOFF + 1) begin
          n_past_cutoff++;
        end
      end
      if (r.valid) begin
        n_valid++;
        if (first_port < 0) begin
          first_port = cycle;
        end
        last_port = cycle;
      end else begin
        n_late++;
      end
    end else if (ret_valid !== 1'b0 || ret_late !== 1'b0 || ret_tag !== '0 || ret_data !== '0) begin
      fail("return port not idle");
    end
    if (expect_q.size() > 0 && expect_q[0].edge_at < cycle) begin
      fail("release missed");
      void'(expect_q.pop_front());
    end

    // Event pulses
    if (issue_error !== chk_issue_error) begin
      fail($sformatf("issue_error %0b, expected %0b", issue_error, chk_issue_error));
    end
    if (lost !== chk_lost) begin
      fail($sformatf("lost %0b, expected %0b", lost, chk_lost));
    end
    if (discard !== chk_discard) begin
      fail($sformatf("discard %0b, expected %0b", discard, chk_discard));
    end
    if (late_release !== exp_late_c) begin
      fail($sformatf("late_release %0b, expected %0b", late_release, exp_late_c));
    end

    // Forwarded issues
    if (part_iss_valid) begin
      if (forward_q.size() == 0) begin
        fail("unexpected issue to the partition");
      end else begin
        bit drop;
        int slot;
        bit flush;
        drop = forward_q.pop_front();
        slot = forward_slot_q.pop_front();
        flush = forward_flush_q.pop_front();
        if (part_iss_drop !== drop || part_iss_flush !== flush || (!flush && part_iss_slot !== 8'(slot))) begin
          fail($sformatf("issue slot %0d drop %0b flush %0b, expected %0d %0b %0b", part_iss_slot, part_iss_drop, part_iss_flush, slot, drop, flush));
        end
        queue_q.push_back('{slot: int'(part_iss_slot), drop: part_iss_drop, flush: part_iss_flush, send_at: 0});
        plan_line(queue_q.size() - 1);
      end
    end

    // Idle only with every slot free
    if (idle && occupied_before != 0) begin
      fail($sformatf("idle with %0d occupied slots", occupied_before));
    end

    // Store collisions and training queue
    if (u_store.held_q) begin
      n_held++;
    end
    if (int'(2'(u_slot.train_write_q - u_slot.train_read_q)) > train_peak) begin
      train_peak = int'(2'(u_slot.train_write_q - u_slot.train_read_q));
    end
    if (line_valid && cfg_train && u_slot.train_full) begin
      fail("training queue overflow");
    end
  endtask

  int cutoff_order [5] = '{-8, -6, -5, -7, -4};

  // Choose when the partition returns the line of a queue entry
  task automatic plan_line(int index);
    int s;
    int origin;
    s = queue_q[index].slot;
    origin = m_origin[s];
    issue_serial++;
    if (line_mode == LINE_CUTOFF) begin
      // Capture at A+L-8, -6, -5, -7 and -4 in turn, so a line at A+L-6
      // meets the release read of the accept before
      queue_q[index].send_at = origin + latency - 1 + cutoff_order[issue_serial % 5];
      if (cutoff_fixed != 0) begin
        queue_q[index].send_at = origin + latency - 1 + cutoff_fixed;
      end
    end else if (chance(late_percent) || (late_every > 0 && issue_serial % late_every == 0)) begin
      queue_q[index].send_at = cycle + $urandom_range(late_max, late_min);
    end else begin
      queue_q[index].send_at = cycle + $urandom_range(line_max, line_min);
    end
  endtask

  // Drive the traffic of the next cycle
  task automatic drive();
    driven = '{default: '0};

    // Accept
    if (accept_count < accept_total && credits > 0 && cycle - accept_last >= accept_spacing && chance(accept_percent)) begin
      int s;
      int issues;
      s = accept_count % SLOTS;
      driven.accept = 1'b1;
      driven.accept_slot = s;
      driven.accept_tag = 16'($urandom);
      accept_count++;
      accept_last = cycle;
      credits--;
      if (first_accept < 0) begin
        first_accept = cycle;
      end
      last_accept = cycle;
      if (accept_count == SLOTS) begin
        accept_256 = cycle;
      end
      issues = chance(unissued_percent) ? 0 : 1;
      while (issues > 0 && issues < 4 && chance(retry_percent)) begin
        issues++;
      end
      if (issues_fixed > 0) begin
        issues = issues_fixed;
      end
      for (int k = 0; k < issues; k++) begin
        int gap;
        gap = (k == 0) ? 1 + $urandom_range(2) : $urandom_range(chance(50) ? 10 : latency / 3, 4);
        if (retry_percent == 0 && issues_fixed == 0) begin
          gap = 1;
        end
        insert_issue('{slot: s, flush: 1'b0, earliest: cycle + 1 + k * gap});
      end
      if (flush_every > 0 && (accept_count % flush_every) == 0) begin
        insert_issue('{slot: 0, flush: 1'b1, earliest: cycle + 6});
      end
    end
    if (credits < credit_low) begin
      credit_low = credits;
    end
    if (credits == 0) begin
      n_full++;
    end

    // Issue, one every two cycles, none during a flush
    if (!flushing && cycle - issue_last >= 2) begin
      if (bad_issue_percent > 0 && chance(bad_issue_percent)) begin
        driven.issue = 1'b1;
        driven.issue_slot = $urandom_range(SLOTS - 1);
        issue_last = cycle;
      end else if (issue_q.size() > 0 && issue_q[0].earliest <= cycle) begin
        issue_t item;
        item = issue_q.pop_front();

        // Skip a retry that has waited past half the latency
        while (!item.flush && cycle > item.earliest + latency / 2 && issue_q.size() > 0 && issue_q[0].earliest <= cycle) begin
          item = issue_q.pop_front();
          n_stale++;
        end
        driven.issue = 1'b1;
        driven.issue_slot = item.slot;
        driven.issue_flush = item.flush;
        issue_last = cycle;
      end
    end

    // Partition: lines in issue order, lost reports during a flush
    if (queue_q.size() > 0) begin
      if (flushing) begin
        if (queue_q[0].flush) begin
          void'(queue_q.pop_front());
          flushing = 1'b0;
        end else if (queue_q[0].drop) begin
          void'(queue_q.pop_front());
        end else begin
          driven.lost = 1'b1;
          driven.lost_slot = queue_q[0].slot;
          void'(queue_q.pop_front());
        end
      end else if (queue_q[0].flush) begin
        void'(queue_q.pop_front());
      end else if (queue_q[0].send_at <= cycle && cycle - line_last >= 2) begin
        if (queue_q[0].drop) begin
          void'(queue_q.pop_front());
        end else begin
          driven.line = 1'b1;
          driven.line_slot = queue_q[0].slot;
          driven.line_stamp = 16'(STAMP_BASE + cycle + 1 - stamp_lag(queue_q[0].slot));
          driven.line_data = pattern(line_serial);
          line_serial++;
          line_last = cycle;
          n_lines++;
          void'(queue_q.pop_front());
        end
      end
    end

    // Start a flush when a marker is queued behind entries
    if (!flushing && !driven.line && !driven.lost) begin
      for (int i = 0; i < queue_q.size(); i++) begin
        if (queue_q[i].flush) begin
          flushing = 1'b1;
          break;
        end
      end
    end

    // Lost report beside the line of the same slot
    if (driven.line && !driven.lost && twin_lost_percent > 0 && (chance(twin_lost_percent) || m_pending[driven.line_slot] >= 2)) begin
      driven.lost = 1'b1;
      driven.lost_slot = driven.line_slot;
      n_twin++;
      if (m_pending[driven.line_slot] >= 2) begin
        n_twin_two++;
      end
    end

    // Lost report for a slot with nothing pending
    if (!driven.lost && bad_lost_percent > 0 && chance(bad_lost_percent)) begin
      int s;
      s = $urandom_range(SLOTS - 1);
      if (m_pending[s] == 0 && !pending_anywhere(s)) begin
        driven.lost = 1'b1;
        driven.lost_slot = s;
      end
    end

    // Apply to the column's inputs
    acc_valid <= driven.accept;
    acc_tag <= driven.accept ? driven.accept_tag : 16'($urandom);
    iss_valid <= driven.issue;
    iss_slot <= driven.issue ? 8'(driven.issue_slot) : 8'($urandom);
    iss_flush <= driven.issue_flush;
    line_valid <= driven.line;
    line_slot <= driven.line ? 8'(driven.line_slot) : 8'($urandom);
    line_stamp <= driven.line ? driven.line_stamp : 16'($urandom);

    // Hold the line data until one edge after line_valid, as the
    // partition's line register does, and change it at the next edge
    if (driven.line) begin
      line_data <= driven.line_data;
    end else if (cycle - line_last != 1) begin
      line_data <= pattern(-1 - cycle);
    end
    lost_valid <= driven.lost;
    lost_slot <= 8'(driven.lost_slot);
    part_queue_empty <= (queue_q.size() == 0);
    now_ts <= 16'(STAMP_BASE + cycle + 1);
  endtask

  // Stamp a line up to 12 cycles before it arrives, never before its accept
  function automatic int stamp_lag(int s);
    int since;
    since = cycle + 1 - (m_origin[s] + ACCEPT_DELAY);
    if (since > 12) begin
      since = 12;
    end
    if (since < 0) begin
      since = 0;
    end
    return $urandom_range(since);
  endfunction

  // Keep issues in time order
  task automatic insert_issue(issue_t item);
    int at;
    at = issue_q.size();
    while (at > 0 && issue_q[at - 1].earliest > item.earliest) begin
      at--;
    end
    issue_q.insert(at, item);
  endtask

  // Find whether a slot has an issue or line still on its way
  function automatic bit pending_anywhere(int s);
    if ((driven.issue && driven.issue_slot == s) || (captured.issue && captured.issue_slot == s) || (effective.issue && effective.issue_slot == s)) begin
      return 1'b1;
    end
    for (int i = 0; i < forward_slot_q.size(); i++) begin
      if (forward_slot_q[i] == s) begin
        return 1'b1;
      end
    end
    if (part_iss_valid && part_iss_slot == 8'(s)) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Run the bench one edge at a time
  always @(posedge clk) begin
    if (running) begin
      effective = captured;
      captured = driven;
      model_edge();
      check_outputs();
      if (free_pulse) begin
        credits++;
        if (credits > SLOTS) begin
          fail("credits above 256");
        end
      end
      drive();
    end
    cycle++;
  end

  // Reset the column and the model
  // Inputs keep whatever the last phase drove while reset is low, and the
  // first accept is taken in the first cycle after reset ends.
  task automatic reset_column();
    running = 1'b0;
    rst_n = 1'b0;
    model_reset();
    repeat (4) @(posedge clk);
    #1;
    running = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  // Run one phase until the column drains
  task automatic run_phase(string name, int limit, int stop_after = 0);
    int start;
    int errors_before;
    phase_name = name;
    errors_before = errors;
    $display("phase %s: L %0d, %0d accepts", name, latency, accept_total);
    cfg_latency = 12'(latency);
    reset_column();
    start = cycle;
    while (accept_count < accept_total || expect_q.size() > 0 || decide_q.size() > 0 || issue_q.size() > 0 || queue_q.size() > 0 || credits != SLOTS || !idle) begin
      @(posedge clk);
      if (stop_after > 0 && cycle - start >= stop_after) begin
        $display("phase %s: reset in mid-traffic after %0d cycles, %0d accepts, %0d slots occupied", name, stop_after, accept_count, occupied_now);
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("no drain after %0d cycles: accepts %0d credits %0d queue %0d", limit, accept_count, credits, queue_q.size()));
        break;
      end
    end
    repeat (4) @(posedge clk);
    if (cfg_train && maxlat !== 16'(model_maxlat)) begin
      fail($sformatf("MAXLAT %0d, expected %0d", maxlat, model_maxlat));
    end
    if (line_mode == LINE_CUTOFF) begin
      $display("phase %s: %0d lines at A+L-%0d, %0d at A+L-%0d", name, n_at_cutoff, CUTOFF, n_past_cutoff, CUTOFF - 1);
    end
    if (cfg_train) begin
      $display("phase %s: training queue peak %0d", name, train_peak);
    end
    $display("phase %s: stale issues skipped %0d, lost beside a line %0d, retries %0d, after a store %0d, issue errors on free %0d, released %0d, two pending %0d, reuse after a late line %0d (valid %0d), unissued after a store %0d (reset waited %0d)", name, n_stale, n_twin, n_retry, n_restore, n_issue_free, n_issue_released, n_two_pending, n_reuse_late, n_reuse_late_valid, n_unissued_stored, n_unissued_waited);
    $display("phase %s: %0d cycles, valid %0d late %0d discard %0d lost %0d errors %0d held %0d lines %0d, credits low %0d, full %0d cycles, MAXLAT %0d, %0d mismatches", name, cycle - start, n_valid, n_late, n_discard, n_lost, n_error, n_held, n_lines, credit_low, n_full, maxlat, errors - errors_before);
  endtask

  // Set default traffic
  task automatic defaults();
    latency = 256;
    accept_total = 300;
    accept_spacing = 2;
    accept_percent = 100;
    retry_percent = 0;
    bad_issue_percent = 0;
    bad_lost_percent = 0;
    twin_lost_percent = 0;
    issues_fixed = 0;
    cutoff_fixed = 0;
    flush_every = 0;
    line_mode = LINE_RANDOM;
    line_min = 3;
    line_max = 12;
    late_percent = 0;
    late_min = 0;
    late_max = 0;
    late_every = 0;
    unissued_percent = 0;
    cfg_train = 1'b0;
  endtask

  // Print accept and release spacing of a full-rate phase
  task automatic report_rate();
    $display("phase %s: %0.2f cycles per accept over the first 256, %0.2f over all, %0.2f cycles per valid release", phase_name, real'(accept_256 - first_accept) / (SLOTS - 1), real'(last_accept - first_accept) / (accept_total - 1), real'(last_port - first_port) / (n_valid - 1));
    if (accept_256 - first_accept != 2 * (SLOTS - 1)) begin
      fail("accepts not every two cycles");
    end
  endtask

  // Require a phase figure
  task automatic expect_at_least(string what, int value, int bound);
    if (value < bound) begin
      fail($sformatf("%s %0d, expected at least %0d", what, value, bound));
    end
  endtask

  initial begin
    errors = 0;
    total_checks = 0;
    cycle = 0;
    line_serial = 0;
    running = 1'b0;
    defaults();

    // Reset in mid-traffic at six neighbouring cycles, then traffic from the
    // first cycle after it
    for (int k = 0; k < 6; k++) begin
      defaults();
      latency = 60;
      accept_total = 1000;
      retry_percent = 20;
      line_max = 40;
      run_phase("reset_mid", 40000, 700 + k);
    end

    // Ring wrap with late lines holding back credits
    defaults();
    latency = 40;
    accept_total = 1200;
    accept_percent = 50;
    late_every = 500;
    late_min = 1200;
    late_max = 1500;
    run_phase("ring_wrap_late", 60000);
    expect_at_least("slot reuse after a late line", n_reuse_late, 100);
    expect_at_least("valid releases", n_valid, 100);
    expect_at_least("late releases", n_late, 100);
    expect_at_least("discarded lines", n_discard, 100);
    expect_at_least("full ring cycles", n_full, 10);

    // Retries, some after the first line is stored
    defaults();
    latency = 200;
    accept_total = 400;
    accept_spacing = 4;
    retry_percent = 45;
    line_max = 40;
    run_phase("retry", 40000);
    expect_at_least("valid releases", n_valid, 100);
    expect_at_least("retries", n_retry, 50);
    expect_at_least("retries after a store", n_restore, 20);
    expect_at_least("issues with two pending", n_two_pending, 10);

    // Three issues of every slot close together, so the third finds two
    // outstanding and goes to the partition as a drop entry
    defaults();
    latency = 200;
    accept_total = 200;
    accept_spacing = 8;
    issues_fixed = 3;
    line_min = 30;
    line_max = 40;
    run_phase("third_issue", 40000);
    expect_at_least("issues with two pending", n_two_pending, 80);
    expect_at_least("valid releases", n_valid, 150);

    // Late lines, which are written into their released slots, and reuse of
    // those slots with lines of their own
    defaults();
    latency = 60;
    accept_total = 2000;
    accept_percent = 20;
    late_every = 25;
    late_min = 65;
    late_max = 80;
    run_phase("late_reuse", 60000);
    expect_at_least("discarded lines", n_discard, 100);
    expect_at_least("valid releases after a late line", n_reuse_late_valid, 100);

    // Accepts that are never issued, reusing slots whose previous use left
    // a stored line, some accepted beside an issue that delays the reset
    defaults();
    latency = 40;
    accept_total = 1500;
    accept_percent = 70;
    retry_percent = 30;
    unissued_percent = 30;
    run_phase("unissued", 60000);
    expect_at_least("unissued slots after a stored use", n_unissued_stored, 200);
    expect_at_least("of them reset behind an issue", n_unissued_waited, 50);

    // Issue errors and drop entries
    defaults();
    latency = 120;
    accept_total = 400;
    accept_percent = 60;
    retry_percent = 30;
    bad_issue_percent = 15;
    line_max = 60;
    run_phase("drop", 40000);
    expect_at_least("issue errors", n_error, 20);
    expect_at_least("issues to free slots", n_issue_free, 10);
    expect_at_least("issues to released slots", n_issue_released, 2);

    // Read-clock flush with lost reports, and lost reports without a read
    defaults();
    latency = 150;
    accept_total = 400;
    accept_percent = 50;
    retry_percent = 30;
    flush_every = 37;
    line_min = 20;
    line_max = 90;
    bad_lost_percent = 3;
    twin_lost_percent = 30;
    run_phase("lost", 40000);
    expect_at_least("lost reports", n_lost, 20);
    expect_at_least("lost beside a line", n_twin, 5);
    expect_at_least("lost beside a line with two pending", n_twin_two, 3);
    expect_at_least("retries", n_retry, 20);

    // Lost report beside a line, which the partition never sends and the
    // column drops as an issue error
    defaults();
    latency = 200;
    accept_total = 200;
    accept_spacing = 8;
    issues_fixed = 2;
    line_min = 30;
    line_max = 40;
    twin_lost_percent = 30;
    run_phase("twin", 40000);
    expect_at_least("lost beside a line with two pending", n_twin_two, 20);
    expect_at_least("valid releases", n_valid, 100);
    expect_at_least("issue errors", n_error, 20);

    // Lines captured at A+L-8 to A+L-4, some meeting the release read before
    defaults();
    latency = 60;
    accept_total = 400;
    line_mode = LINE_CUTOFF;
    accept_spacing = 4;
    run_phase("cutoff", 40000);
    expect_at_least("valid releases", n_valid, 200);
    expect_at_least("late releases", n_late, 100);
    expect_at_least("lines at the cut-off edge", n_at_cutoff, 50);
    expect_at_least("lines one edge past it", n_past_cutoff, 50);
    expect_at_least("held stores", n_held, 10);

    // Every line at the cut-off edge A+L-6 with accepts two cycles apart, so
    // each store waits behind the release read of the accept two before,
    // takes the line data one edge after line_valid while the data changes at
    // the next edge, and must still count as on time
    defaults();
    latency = 40;
    accept_total = 300;
    line_mode = LINE_CUTOFF;
    cutoff_fixed = -CUTOFF;
    run_phase("cutoff_held", 20000);
    expect_at_least("valid releases", n_valid, 300);
    expect_at_least("held stores", n_held, 250);

    // Training with lines late and on time
    defaults();
    latency = 90;
    accept_total = 300;
    accept_spacing = 4;
    line_min = 10;
    line_max = 40;
    late_every = 100;
    late_min = 100;
    late_max = 200;
    retry_percent = 20;
    cfg_train = 1'b1;
    run_phase("train", 40000);
    expect_at_least("valid releases", n_valid, 10);
    expect_at_least("discarded lines", n_discard, 10);
    expect_at_least("MAXLAT", int'(maxlat), 80);

    // Clear MAXLAT when training starts again
    cfg_train = 1'b0;
    repeat (3) @(posedge clk);
    if (maxlat === 16'd0) begin
      fail("MAXLAT cleared without a new training start");
    end
    cfg_train = 1'b1;
    repeat (3) @(posedge clk);
    if (maxlat !== 16'd0) begin
      fail("MAXLAT not cleared by a new training start");
    end
    cfg_train = 1'b0;

    // Training with dense retries at the smallest latency
    defaults();
    latency = 24;
    accept_total = 400;
    accept_spacing = 4;
    retry_percent = 40;
    line_min = 2;
    line_max = 4;
    cfg_train = 1'b1;
    run_phase("train_dense", 40000);
    expect_at_least("discarded lines", n_discard, 50);
    cfg_train = 1'b0;

    // Full rate at the smallest latency
    defaults();
    latency = 24;
    accept_total = 300;
    line_min = 2;
    line_max = 6;
    run_phase("rate_l24", 20000);
    expect_at_least("valid releases", n_valid, 300);
    report_rate();
    if (last_accept - first_accept > 2 * 299 || last_port - first_port > 2 * 299) begin
      fail($sformatf("rate: accepts over %0d cycles, releases over %0d", last_accept - first_accept, last_port - first_port));
    end

    // Full rate at the largest latency
    defaults();
    latency = 4095;
    accept_total = 300;
    line_max = 2000;
    run_phase("rate_l4095", 40000);
    expect_at_least("valid releases", n_valid, 300);
    report_rate();

    $display("checked %0d cycles, %0d mismatches", total_checks, errors);
    if (errors == 0) begin
      $display("PASS drb_column_tb");
    end else begin
      $error("FAIL drb_column_tb");
    end
    $finish;
  end

endmodule
