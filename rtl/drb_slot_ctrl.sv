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

  // Line and tag memories
  output logic        line_ce,
  output logic        line_we,
  output logic [7:0]  line_addr,
  output logic        tag_ce,
  output logic        tag_we,
  output logic [7:0]  tag_addr,
  output logic [31:0] tag_wdata,
  input  logic [31:0] tag_rdata,

  // Release
  output logic        release_go,
  output logic        release_late,
  output logic [15:0] release_tag
);

  localparam int SLOTS = 256;
  localparam int TRAIN_DEPTH = 4;

  // The decision for accept edge A loads at A+L-4. The accept timestamp is
  // now_ts as sampled with acc_valid, ACCEPT_DELAY edges after A, and the
  // comparison reads registers loaded one edge before the decision.
  localparam logic [15:0] DECISION_LEAD = 16'(ACCEPT_DELAY + 5);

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
  logic [15:0] line_stamp_q;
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
      line_stamp_q <= '0;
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
      line_stamp_q <= line_stamp;
      lost_dropped_q <= line_valid & lost_valid;
      queue_empty_q <= part_queue_empty;
      train_q <= cfg_train;
      part_ready <= part_iss_ready;
      orphan <= part_orphan;
      overrun <= part_overrun;
    end
  end

  // Slot state
  logic [SLOTS-1:0] occupied_q;
  logic [SLOTS-1:0] released_q;
  logic [SLOTS-1:0] stored_q;
  logic [1:0]       pending_q [SLOTS];

  // Ring pointers
  logic [8:0] accept_ptr_q;
  logic [8:0] fetch_ptr_q;
  logic [7:0] release_ptr_q;
  logic [8:0] free_ptr_q;
  logic [8:0] free_next_q;
  logic [7:0] free_slot_q;

  // Release prefetch and decision
  logic        head_valid_q;
  logic [15:0] head_tag_q;
  logic [15:0] head_stamp_q;
  logic        next_valid_q;
  logic [15:0] next_tag_q;
  logic [15:0] next_stamp_q;
  logic        fetch_busy_q;
  logic [15:0] latency_lead_q;
  logic [15:0] reference_q;
  logic        decision_go_q;
  logic        decision_valid_q;
  logic [15:0] decision_tag_q;
  logic [7:0]  decision_slot_q;
  logic        relay_go_q;
  logic        relay_late_q;
  logic [15:0] relay_tag_q;

  // Store holding
  logic       held_q;
  logic [7:0] held_slot_q;

  // Training
  logic [7:0]  train_slot_q [TRAIN_DEPTH];
  logic [15:0] train_stamp_q [TRAIN_DEPTH];
  logic [2:0]  train_write_q;
  logic [2:0]  train_read_q;
  logic        train_empty;
  logic        train_full;
  logic        train_busy_q;
  logic [15:0] train_line_stamp_q;
  logic        latency_valid_q;
  logic [15:0] latency_q;
  logic [15:0] maxlat_q;

  // Per-slot conditions
  logic [SLOTS-1:0] issue_ok;
  logic [SLOTS-1:0] outstanding;
  logic [SLOTS-1:0] freeable;
  logic [SLOTS-1:0] accept_hit;
  logic [SLOTS-1:0] issue_hit;
  logic [SLOTS-1:0] report_hit;
  logic [SLOTS-1:0] release_hit;
  logic [SLOTS-1:0] free_hit;
  logic [SLOTS-1:0] increment;
  logic [SLOTS-1:0] decrement;
  logic [SLOTS-1:0] count_up;
  logic [SLOTS-1:0] count_down;
  logic [SLOTS-1:0] store_done;
  logic [SLOTS-1:0] occupied_d;
  logic [SLOTS-1:0] released_d;
  logic [SLOTS-1:0] stored_d;
  logic [1:0]       pending_d [SLOTS];

  // Shared control
  logic issue_entry;
  logic line_valid_q;
  logic lost_valid_q;
  logic due;
  logic free_allowed;
  logic free_now;

  assign issue_entry = iss_valid_q & ~iss_flush_q;
  assign line_valid_q = report_valid_q & ~report_lost_q;
  assign lost_valid_q = report_valid_q & report_lost_q;
  assign due = head_valid_q & (reference_q == head_stamp_q);
  assign free_allowed = train_empty & ~train_busy_q;
  assign free_now = free_allowed & freeable[free_ptr_q[7:0]];

  // Decode every event to its slot
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      issue_ok[i] = occupied_q[i] & ~released_q[i] & (pending_q[i] != 2'd3);
      outstanding[i] = pending_q[i] != 2'd0;
      freeable[i] = occupied_q[i] & released_q[i] & ~outstanding[i];
      accept_hit[i] = acc_valid_q & (accept_ptr_q[7:0] == 8'(i));
      issue_hit[i] = issue_entry & (iss_slot_q == 8'(i));
      report_hit[i] = report_valid_q & (report_slot_q == 8'(i));
      release_hit[i] = due & (release_ptr_q == 8'(i));
    end
  end

  // Count issues up and lines or lost reports down
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      free_hit[i] = free_pulse & (free_slot_q == 8'(i));
      increment[i] = issue_hit[i] & issue_ok[i];
      decrement[i] = report_hit[i] & outstanding[i];
      count_up[i] = increment[i] & ~decrement[i];
      count_down[i] = decrement[i] & ~increment[i];
      store_done[i] = decrement[i] & ~report_lost_q & ~released_q[i] & (pending_q[i] == 2'd1) & ~increment[i];
      occupied_d[i] = accept_hit[i] | (occupied_q[i] & ~free_hit[i]);
      released_d[i] = release_hit[i] | (released_q[i] & ~free_hit[i]);
      stored_d[i] = store_done[i] | (stored_q[i] & ~increment[i] & ~free_hit[i]);
      pending_d[i][0] = pending_q[i][0] ^ (count_up[i] | count_down[i]);
      pending_d[i][1] = pending_q[i][1] ^ ((count_up[i] & pending_q[i][0]) | (count_down[i] & ~pending_q[i][0]));
    end
  end

  // Update slot state
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      occupied_q <= '0;
      released_q <= '0;
      stored_q <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        pending_q[i] <= 2'd0;
      end
    end else begin
      occupied_q <= occupied_d;
      released_q <= released_d;
      stored_q <= stored_d;
      for (int i = 0; i < SLOTS; i++) begin
        pending_q[i] <= pending_d[i];
      end
    end
  end

  // Select the addressed slot's outcome
  logic issue_accepted;
  logic report_taken;
  logic report_released;
  logic line_stored;
  logic line_late;
  logic lost_taken;

  assign issue_accepted = issue_ok[iss_slot_q];
  assign report_taken = outstanding[report_slot_q];
  assign report_released = released_q[report_slot_q];
  assign line_stored = line_valid_q & report_taken & ~report_released;
  assign line_late = line_valid_q & report_taken & report_released;
  assign lost_taken = lost_valid_q & report_taken;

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

  // Advance the accept and free pointers. The freed slot is cleared one edge
  // after the pointer passes it, to keep the 256-way fanout out of the cycle
  // of the free decision. A released slot with nothing pending reacts to no
  // event in that cycle, and its credit is not yet out.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      accept_ptr_q <= '0;
      free_ptr_q <= '0;
      free_next_q <= 9'd1;
      free_slot_q <= '0;
    end else begin
      if (acc_valid_q) begin
        accept_ptr_q <= accept_ptr_q + 9'd1;
      end
      if (free_now) begin
        free_ptr_q <= free_next_q;
        free_next_q <= free_next_q + 9'd1;
      end
      free_slot_q <= free_ptr_q[7:0];
    end
  end

  // Schedule the tag memory: accept write, then release prefetch, then training
  logic       tag_write;
  logic [1:0] prefetch_count;
  logic       fetch_now;
  logic       train_now;

  assign tag_write = acc_valid_q;
  assign prefetch_count = 2'(head_valid_q) + 2'(next_valid_q) + 2'(fetch_busy_q);
  assign fetch_now = ~tag_write & (fetch_ptr_q != accept_ptr_q) & (prefetch_count < 2'd2);
  assign train_now = ~tag_write & ~fetch_now & ~train_empty;

  assign tag_ce = tag_write | fetch_now | train_now;
  assign tag_we = tag_write;
  assign tag_wdata = {acc_tag_q, now_q};

  always_comb begin
    if (tag_write) begin
      tag_addr = accept_ptr_q[7:0];
    end else if (fetch_now) begin
      tag_addr = fetch_ptr_q[7:0];
    end else begin
      tag_addr = train_slot_q[train_read_q[1:0]];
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

  // Count down to the decision edge with one subtraction per cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      latency_lead_q <= '0;
      reference_q <= '0;
    end else begin
      latency_lead_q <= 16'(cfg_latency) - DECISION_LEAD;
      reference_q <= now_ts - latency_lead_q;
    end
  end

  // Decide the release and carry it to the port. A stored slot has nothing
  // pending, because every accepted issue clears stored.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_ptr_q <= '0;
      decision_go_q <= 1'b0;
      decision_valid_q <= 1'b0;
      decision_tag_q <= '0;
      decision_slot_q <= '0;
      relay_go_q <= 1'b0;
      relay_late_q <= 1'b0;
      relay_tag_q <= '0;
      release_go <= 1'b0;
      release_late <= 1'b0;
      release_tag <= '0;
    end else begin
      if (due) begin
        release_ptr_q <= release_ptr_q + 8'd1;
      end
      decision_go_q <= due;
      decision_valid_q <= due & stored_q[release_ptr_q];
      decision_tag_q <= head_tag_q;
      decision_slot_q <= release_ptr_q;
      relay_go_q <= decision_go_q;
      relay_late_q <= decision_go_q & ~decision_valid_q;
      relay_tag_q <= decision_tag_q;
      release_go <= relay_go_q;
      release_late <= relay_late_q;
      release_tag <= relay_tag_q;
    end
  end

  // Schedule the line memory: release read first, store waits one cycle
  logic read_now;
  logic store_now;

  assign read_now = decision_go_q & decision_valid_q;
  assign store_now = line_stored | held_q;
  assign line_ce = read_now | store_now;
  assign line_we = ~read_now;

  always_comb begin
    if (read_now) begin
      line_addr = decision_slot_q;
    end else if (held_q) begin
      line_addr = held_slot_q;
    end else begin
      line_addr = report_slot_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
      held_slot_q <= '0;
    end else begin
      held_q <= line_stored & read_now;
      held_slot_q <= report_slot_q;
    end
  end

  // Queue the arrival stamps that training must measure
  logic train_push;

  assign train_empty = train_write_q == train_read_q;
  assign train_full = (train_write_q[1:0] == train_read_q[1:0]) & (train_write_q[2] != train_read_q[2]);
  assign train_push = cfg_train & (line_stored | line_late) & ~train_full;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < TRAIN_DEPTH; i++) begin
        train_slot_q[i] <= '0;
        train_stamp_q[i] <= '0;
      end
      train_write_q <= '0;
      train_read_q <= '0;
    end else begin
      if (train_push) begin
        train_slot_q[train_write_q[1:0]] <= report_slot_q;
        train_stamp_q[train_write_q[1:0]] <= line_stamp_q;
        train_write_q <= train_write_q + 3'd1;
      end
      if (train_now) begin
        train_read_q <= train_read_q + 3'd1;
      end
    end
  end

  // Measure each line against its accept timestamp
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      train_busy_q <= 1'b0;
      train_line_stamp_q <= '0;
      latency_valid_q <= 1'b0;
      latency_q <= '0;
      maxlat_q <= '0;
    end else begin
      train_busy_q <= train_now;
      train_line_stamp_q <= train_stamp_q[train_read_q[1:0]];
      latency_valid_q <= train_busy_q;
      latency_q <= train_line_stamp_q - tag_rdata[15:0];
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
                & ~line_valid & ~lost_valid & ~report_valid_q & ~held_q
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
