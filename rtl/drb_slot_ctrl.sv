// Slot controller

module drb_slot_ctrl #(
  parameter int ACCEPT_DELAY = 3
) (
  input  logic        core_clk,
  input  logic        rst_n,

  // Scheduler interface
  input  logic        acc_valid,
  input  logic [15:0] acc_tag,
  input  logic        iss_valid,
  input  logic [7:0]  iss_slot,
  input  logic        iss_flush,
  output logic        free_pulse,
  output logic        part_ready,
  output logic        idle,

  // Timestamp and configuration
  input  logic [15:0] now_ts,
  input  logic [11:0] cfg_latency,
  input  logic        cfg_train,

  // Status and events
  output logic [15:0] maxlat,
  output logic        issue_error,
  output logic        late_release,
  output logic        lost,
  output logic        discard,
  output logic        orphan,
  output logic        overrun,

  // Partition
  output logic        part_iss_valid,
  output logic [7:0]  part_iss_slot,
  output logic        part_iss_drop,
  output logic        part_iss_flush,
  input  logic        part_iss_ready,
  input  logic        line_valid,
  input  logic [7:0]  line_slot,
  input  logic [15:0] line_stamp,
  input  logic        lost_valid,
  input  logic [7:0]  lost_slot,
  input  logic        part_queue_empty,
  input  logic        part_orphan,
  input  logic        part_overrun,

  // Tag memory commands
  output logic        tag_ce,
  output logic        tag_we,
  output logic [7:0]  tag_addr,
  output logic [31:0] tag_wdata,
  input  logic [31:0] tag_rdata,

  // Release
  output logic        release_read,
  output logic [7:0]  release_slot,
  output logic        release_go,
  output logic        release_late,
  output logic [15:0] release_tag
);

  localparam int SLOTS = 256;
  localparam int TRAIN_DEPTH = 2;

  // The decision for accept edge A loads at A+L-4. The accept timestamp is
  // now_ts as sampled with acc_valid, ACCEPT_DELAY edges after A. The
  // comparison reads a register loaded one edge before the decision from the
  // local copy of now_ts, which lags it by one more edge.
  localparam logic [15:0] DECISION_LEAD = 16'(ACCEPT_DELAY + 6);

  // Slot states. Bit 1 is set while an issue is outstanding.
  localparam logic [1:0] EMPTY = 2'b00;
  localparam logic [1:0] STORED = 2'b01;
  localparam logic [1:0] WAIT1 = 2'b10;
  localparam logic [1:0] WAIT2 = 2'b11;

  // Input registers. Lines and lost reports share one slot port, because the
  // partition never sends both in one cycle; if it did, the lost report is
  // counted as an issue error and dropped.
  logic        acc_valid_q;
  logic [15:0] acc_tag_q;
  logic [15:0] now_q;
  logic        iss_valid_q;
  logic [7:0]  iss_slot_q;
  logic        iss_flush_q;
  logic        report_valid_q;
  logic        report_lost_q;
  logic [7:0]  report_slot_q;
  logic        lost_dropped_q;
  logic        queue_empty_q;
  logic        train_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      acc_valid_q <= 1'b0;
      acc_tag_q <= '0;
      now_q <= '0;
      iss_valid_q <= 1'b0;
      iss_slot_q <= '0;
      iss_flush_q <= 1'b0;
      report_valid_q <= 1'b0;
      report_lost_q <= 1'b0;
      report_slot_q <= '0;
      lost_dropped_q <= 1'b0;
      queue_empty_q <= 1'b0;
      train_q <= 1'b0;
      part_ready <= 1'b0;
      orphan <= 1'b0;
      overrun <= 1'b0;
    end else begin
      acc_valid_q <= acc_valid;
      acc_tag_q <= acc_tag;
      now_q <= now_ts;
      iss_valid_q <= iss_valid;
      iss_slot_q <= iss_slot;
      iss_flush_q <= iss_flush;
      report_valid_q <= line_valid | lost_valid;
      report_lost_q <= lost_valid & ~line_valid;
      report_slot_q <= line_valid ? line_slot : lost_slot;
      lost_dropped_q <= line_valid & lost_valid;
      queue_empty_q <= part_queue_empty;
      train_q <= cfg_train;
      part_ready <= part_iss_ready;
      orphan <= part_orphan;
      overrun <= part_overrun;
    end
  end

  // Ring pointers, each with a wrap bit. A slot in [release, accept) is
  // occupied and unreleased, and a slot in [free, release) is released and
  // not yet freed.
  logic [8:0] accept_ptr_q;
  logic [8:0] fetch_ptr_q;
  logic [8:0] release_ptr_q;
  logic [8:0] free_ptr_q;

  // Release prefetch and decision
  logic        head_valid_q;
  logic [15:0] head_tag_q;
  logic [15:0] head_stamp_q;
  logic        next_valid_q;
  logic [15:0] next_tag_q;
  logic [15:0] next_stamp_q;
  logic        fetch_busy_q;
  logic [15:0] reference_q;
  logic        decision_go_q;
  logic        decision_valid_q;
  logic [15:0] decision_tag_q;
  logic [7:0]  decision_slot_q;
  logic        relay_go_q;

  // Training
  logic [7:0]  train_slot_q [TRAIN_DEPTH];
  logic [15:0] train_stamp_q [TRAIN_DEPTH];
  logic [1:0]  train_write_q;
  logic [1:0]  train_read_q;
  logic        train_written_q;
  logic        train_empty;
  logic        train_full;
  logic        train_busy_q;
  logic        latency_valid_q;
  logic [15:0] latency_q;
  logic [15:0] maxlat_q;

  // Slot state
  logic [1:0] state_n_q [SLOTS];
  logic [1:0] state_q [SLOTS];
  logic [1:0] state_d [SLOTS];

  // Find whether a slot lies in the ring window [first, last)
  function automatic logic in_window(logic [7:0] slot, logic [8:0] first, logic [8:0] last);
    logic [8:0] offset;
    logic [8:0] count;
    offset = {1'b0, slot - first[7:0]};
    count = last - first;
    return offset < count;
  endfunction

  // Step one slot's state by an issue and a report that address it
  function automatic logic [1:0] slot_next(logic [1:0] state, logic issue, logic report, logic store);
    logic [1:0] next;
    next = state;
    case (state)
      EMPTY, STORED: begin
        if (issue) begin
          next = WAIT1;
        end
      end
      WAIT1: begin
        if (issue && !report) begin
          next = WAIT2;
        end else if (!issue && report) begin
          next = store ? STORED : EMPTY;
        end
      end
      default: begin
        if (report) begin
          next = WAIT1;
        end
      end
    endcase
    return next;
  endfunction

  // Classify the events against the ring and the addressed slots
  logic       issue_entry;
  logic       issue_apply;
  logic [1:0] issue_old;
  logic       issue_accepted;
  logic       line_valid_q;
  logic       lost_valid_q;
  logic       report_unreleased;
  logic [1:0] report_old;
  logic       report_taken;
  logic       report_store;
  logic       line_taken;
  logic       line_late;
  logic       lost_taken;
  logic       due;
  logic       free_allowed;
  logic       free_now;

  assign issue_entry = iss_valid_q & ~iss_flush_q;
  // An issue that meets its slot's release decision is refused like one after
  // it, since the decision has already taken the earlier copy.
  assign issue_apply = issue_entry & in_window(iss_slot_q, release_ptr_q, accept_ptr_q)
                     & ~(due & (iss_slot_q == release_ptr_q[7:0]));
  assign issue_old = state_q[iss_slot_q];
  assign issue_accepted = issue_apply & (issue_old != WAIT2);
  assign line_valid_q = report_valid_q & ~report_lost_q;
  assign lost_valid_q = report_valid_q & report_lost_q;
  assign report_unreleased = in_window(report_slot_q, release_ptr_q, accept_ptr_q);
  assign report_old = state_q[report_slot_q];
  assign report_taken = report_old[1];
  assign report_store = line_valid_q & report_unreleased;
  assign line_taken = line_valid_q & report_taken;
  assign line_late = line_taken & ~report_unreleased;
  assign lost_taken = lost_valid_q & report_taken;
  assign due = head_valid_q & (reference_q == head_stamp_q);
  assign free_allowed = train_empty & ~train_busy_q;
  assign free_now = free_allowed & (free_ptr_q != release_ptr_q) & ~state_q[free_ptr_q[7:0]][1];

  // Clear each accepted slot through the issue port, so that a slot that is
  // never issued is released late whatever its previous use left. A clear
  // that meets an issue waits one cycle, which is always free because issues
  // and accepts each come at most every two cycles, and no issue of the slot
  // can be applied before it.
  logic       clear_waiting_q;
  logic [7:0] clear_slot_q;
  logic       port_valid;
  logic [7:0] port_slot;
  logic       port_same;
  logic [1:0] port_state;
  logic [1:0] report_state;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clear_waiting_q <= 1'b0;
      clear_slot_q <= '0;
    end else begin
      clear_waiting_q <= acc_valid_q & issue_entry;
      clear_slot_q <= accept_ptr_q[7:0];
    end
  end

  assign port_valid = issue_entry | acc_valid_q | clear_waiting_q;

  always_comb begin
    if (issue_entry) begin
      port_slot = iss_slot_q;
    end else if (clear_waiting_q) begin
      port_slot = clear_slot_q;
    end else begin
      port_slot = accept_ptr_q[7:0];
    end
  end

  // Compute the new state of each addressed slot. When both ports address
  // one slot, both write the combined outcome.
  assign port_same = port_valid & report_valid_q & (port_slot == report_slot_q);
  assign port_state = issue_entry ? slot_next(issue_old, issue_apply, port_same, report_store) : EMPTY;
  assign report_state = port_same ? port_state : slot_next(report_old, 1'b0, 1'b1, report_store);

  // Write the addressed slots
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic port_hit;
      logic report_hit;
      port_hit = port_valid & (port_slot == 8'(i));
      report_hit = report_valid_q & (report_slot_q == 8'(i));
      state_d[i] = ({2{port_hit}} & port_state)
                 | ({2{report_hit}} & report_state)
                 | ({2{~port_hit & ~report_hit}} & state_q[i]);
    end
  end

  // Hold each state as its complement, because the kit's flops have only an
  // inverted output and a true state would need an inverter behind every bit
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        state_n_q[i] <= ~EMPTY;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        state_n_q[i] <= ~state_d[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      state_q[i] = ~state_n_q[i];
    end
  end

  // Forward issues and report events
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      part_iss_valid <= 1'b0;
      part_iss_slot <= '0;
      part_iss_drop <= 1'b0;
      part_iss_flush <= 1'b0;
      issue_error <= 1'b0;
      lost <= 1'b0;
      discard <= 1'b0;
      late_release <= 1'b0;
      free_pulse <= 1'b0;
    end else begin
      part_iss_valid <= iss_valid_q;
      part_iss_slot <= iss_slot_q;
      part_iss_drop <= issue_entry & ~issue_accepted;
      part_iss_flush <= iss_valid_q & iss_flush_q;
      issue_error <= (issue_entry & ~issue_accepted)
                   | (report_valid_q & ~report_taken)
                   | lost_dropped_q;
      lost <= lost_taken;
      discard <= line_late;
      late_release <= decision_go_q & ~decision_valid_q;
      free_pulse <= free_now;
    end
  end

  // Advance the accept and free pointers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      accept_ptr_q <= '0;
      free_ptr_q <= '0;
    end else begin
      if (acc_valid_q) begin
        accept_ptr_q <= accept_ptr_q + 9'd1;
      end
      if (free_now) begin
        free_ptr_q <= free_ptr_q + 9'd1;
      end
    end
  end

  // Schedule the tag memory: accept write, then training, then release
  // prefetch. A training read waits at most one cycle behind an accept
  // write, so the training queue never holds more than one entry when a
  // line arrives, and the prefetch still gets one cycle in any four.
  logic       tag_write;
  logic [1:0] prefetch_count;
  logic       fetch_now;
  logic       train_now;

  assign tag_write = acc_valid_q;
  assign prefetch_count = 2'(head_valid_q) + 2'(next_valid_q) + 2'(fetch_busy_q);
  assign train_now = ~tag_write & ~train_empty;
  assign fetch_now = ~tag_write & ~train_now & (fetch_ptr_q != accept_ptr_q) & (prefetch_count < 2'd2);

  assign tag_ce = tag_write | fetch_now | train_now;
  assign tag_we = tag_write;
  assign tag_wdata = {acc_tag_q, now_q};

  always_comb begin
    if (tag_write) begin
      tag_addr = accept_ptr_q[7:0];
    end else if (train_now) begin
      tag_addr = train_slot_q[train_read_q[0]];
    end else begin
      tag_addr = fetch_ptr_q[7:0];
    end
  end

  // Fill the two-entry release queue from the tag memory
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fetch_ptr_q <= '0;
      fetch_busy_q <= 1'b0;
      head_valid_q <= 1'b0;
      head_tag_q <= '0;
      head_stamp_q <= '0;
      next_valid_q <= 1'b0;
      next_tag_q <= '0;
      next_stamp_q <= '0;
    end else begin
      fetch_busy_q <= fetch_now;
      if (fetch_now) begin
        fetch_ptr_q <= fetch_ptr_q + 9'd1;
      end

      if (due) begin
        if (next_valid_q) begin
          head_tag_q <= next_tag_q;
          head_stamp_q <= next_stamp_q;
          if (fetch_busy_q) begin
            next_tag_q <= tag_rdata[31:16];
            next_stamp_q <= tag_rdata[15:0];
          end else begin
            next_valid_q <= 1'b0;
          end
        end else begin
          head_valid_q <= fetch_busy_q;
          head_tag_q <= tag_rdata[31:16];
          head_stamp_q <= tag_rdata[15:0];
        end
      end else if (fetch_busy_q) begin
        if (head_valid_q) begin
          next_valid_q <= 1'b1;
          next_tag_q <= tag_rdata[31:16];
          next_stamp_q <= tag_rdata[15:0];
        end else begin
          head_valid_q <= 1'b1;
          head_tag_q <= tag_rdata[31:16];
          head_stamp_q <= tag_rdata[15:0];
        end
      end
    end
  end

  // Count down to the decision edge
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reference_q <= '0;
    end else begin
      reference_q <= now_q - 16'(cfg_latency) + DECISION_LEAD;
    end
  end

  // Decide the release and carry it to the port. The decision tag holds
  // until the next decision, at least two edges later, so the port stage
  // takes it without a relay register.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_ptr_q <= '0;
      decision_go_q <= 1'b0;
      decision_valid_q <= 1'b0;
      decision_tag_q <= '0;
      decision_slot_q <= '0;
      relay_go_q <= 1'b0;
      release_go <= 1'b0;
      release_late <= 1'b0;
      release_tag <= '0;
    end else begin
      if (due) begin
        release_ptr_q <= release_ptr_q + 9'd1;
        decision_tag_q <= head_tag_q;
      end
      decision_go_q <= due;
      decision_valid_q <= due & (state_q[release_ptr_q[7:0]] == STORED);
      decision_slot_q <= release_ptr_q[7:0];
      relay_go_q <= decision_go_q;
      release_go <= relay_go_q;
      release_late <= late_release;
      release_tag <= decision_tag_q;
    end
  end

  assign release_read = decision_valid_q;
  assign release_slot = decision_slot_q;

  // Queue the arrival stamps that training must measure. The entry is
  // written from the partition's pins at the edge that samples line_valid
  // and counted one edge later, once the slot's state shows the line taken.
  logic train_push;

  assign train_empty = train_write_q == train_read_q;
  assign train_full = (train_write_q[0] == train_read_q[0]) & (train_write_q[1] != train_read_q[1]);
  assign train_push = train_written_q & line_taken;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < TRAIN_DEPTH; i++) begin
        train_slot_q[i] <= '0;
        train_stamp_q[i] <= '0;
      end
      train_written_q <= 1'b0;
      train_write_q <= '0;
      train_read_q <= '0;
    end else begin
      train_written_q <= cfg_train & line_valid & ~train_full;
      if (cfg_train & line_valid & ~train_full) begin
        train_slot_q[train_write_q[0]] <= line_slot;
        train_stamp_q[train_write_q[0]] <= line_stamp;
      end
      if (train_push) begin
        train_write_q <= train_write_q + 2'd1;
      end
      if (train_now) begin
        train_read_q <= train_read_q + 2'd1;
      end
    end
  end

  // Measure each line against its accept timestamp. The entry just read
  // stays in place for one more cycle, because the next line can only be
  // written into the other entry.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      train_busy_q <= 1'b0;
      latency_valid_q <= 1'b0;
      latency_q <= '0;
      maxlat_q <= '0;
    end else begin
      train_busy_q <= train_now;
      latency_valid_q <= train_busy_q;
      latency_q <= train_stamp_q[~train_read_q[0]] - tag_rdata[15:0];
      if (cfg_train & ~train_q) begin
        maxlat_q <= '0;
      end else if (latency_valid_q & (latency_q > maxlat_q)) begin
        maxlat_q <= latency_q;
      end
    end
  end

  assign maxlat = maxlat_q;

  // Report the column idle
  logic idle_d;

  assign idle_d = (accept_ptr_q == free_ptr_q)
                & ~acc_valid & ~acc_valid_q
                & ~iss_valid & ~iss_valid_q & ~part_iss_valid
                & ~line_valid & ~lost_valid & ~report_valid_q
                & train_empty & ~train_busy_q & ~latency_valid_q
                & ~decision_go_q & ~relay_go_q & ~release_go
                & queue_empty_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= idle_d;
    end
  end

endmodule
