// Scheduler interface

module drb_sched_if (
  input  logic        core_clk,
  input  logic        rst_n,

  // Scheduler ports
  input  logic [3:0]  sch_acc_valid,
  output logic [3:0]  sch_acc_ready,
  input  logic [63:0] sch_acc_tag,
  input  logic [3:0]  sch_iss_valid,
  output logic [3:0]  sch_iss_ready,
  input  logic [31:0] sch_iss_slot,
  output logic [35:0] sch_crd_count,

  // Read-clock resets, asynchronous
  input  logic [3:0]  rd_rst_n,

  // Columns
  output logic [3:0]  col_acc_valid,
  output logic [63:0] col_acc_tag,
  output logic [3:0]  col_iss_valid,
  output logic [31:0] col_iss_slot,
  output logic [3:0]  col_iss_flush,
  input  logic [3:0]  col_free,
  input  logic [3:0]  col_ready,
  input  logic [3:0]  col_idle,

  // Configuration and status
  input  logic [3:0]  cfg_train,
  input  logic [3:0]  acc_hold,
  output logic [3:0]  sub_idle,
  output logic [3:0]  issue_held,
  output logic        drain_active
);

  localparam logic [8:0] SLOTS = 9'd256;
  localparam int DRAIN_CYCLES = 4096;

  // A free pulse loaded at edge X is seen in the credits at edge X + FREE_DELAY
  localparam int FREE_DELAY = 4;
  localparam int RETURN_STAGES = FREE_DELAY - 2;

  // Wait out the issue path and the partition's ready after a flush marker
  localparam int FLUSH_WAIT = 32;
  localparam int ISSUE_SETTLE = 32;

  // Port registers and pipelines to the columns
  logic [3:0]       acc_ready_q;
  logic [3:0]       acc_valid_q0;
  logic [3:0]       acc_valid_q1;
  logic [3:0]       acc_valid_q2;
  logic [63:0]      acc_tag_q0;
  logic [63:0]      acc_tag_q1;
  logic [63:0]      acc_tag_q2;
  logic [3:0]       iss_ready_q;
  logic [3:0]       iss_valid_q0;
  logic [3:0]       iss_valid_q1;
  logic [3:0]       iss_valid_q2;
  logic [31:0]      iss_slot_q0;
  logic [31:0]      iss_slot_q1;
  logic [31:0]      iss_slot_q2;
  logic [3:0]       iss_flush_q0;
  logic [3:0]       iss_flush_q1;
  logic [3:0]       iss_flush_q2;

  // Returns from the columns
  logic [RETURN_STAGES-1:0][3:0] free_q;
  logic [3:0]       free_back;
  logic [3:0]       col_ready_q1;
  logic [3:0]       col_ready_q2;
  logic [3:0]       col_idle_q1;
  logic [3:0]       col_idle_q2;

  // Slot counts
  logic [3:0][8:0]  free_exact_q;
  logic [3:0][8:0]  credit_q;

  // Drain window after core reset
  logic [11:0]      drain_count_q;
  logic             drain_done_q;

  // Read-clock reset and flush
  logic [3:0]       rd_run;
  logic [3:0]       rd_run_prev_q;
  logic [3:0]       marker_pending_q;
  logic [3:0][5:0]  flush_wait_q;
  logic [3:0]       flush_open_q;
  logic [3:0]       part_started_q;
  logic [3:0][5:0]  issue_busy_q;
  logic [3:0]       sub_idle_q;
  logic [3:0]       issue_held_q;

  // Next-state terms
  logic [3:0]       acc_fire;
  logic [3:0]       acc_free_ok;
  logic [3:0]       acc_space_ok;
  logic [3:0]       acc_ok;
  logic [3:0]       iss_fire;
  logic [3:0]       iss_ok;
  logic [3:0]       rd_fall;
  logic [3:0]       marker_send;

  // Synchronize the read-clock resets
  drb_sync #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_rd_reset_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (rd_rst_n),
    .q     (rd_run)
  );

  assign free_back = free_q[RETURN_STAGES-1];

  // Decide readiness per subchannel
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      acc_fire[s] = sch_acc_valid[s] & acc_ready_q[s];
      acc_free_ok[s] = free_back[s] | (free_exact_q[s] > {8'd0, acc_valid_q0[s]});
      acc_space_ok[s] = ~(cfg_train[s] & (acc_valid_q0[s] | acc_valid_q1[s]));
      acc_ok[s] = drain_done_q & ~acc_hold[s] & acc_free_ok[s] & acc_space_ok[s];

      iss_fire[s] = sch_iss_valid[s] & iss_ready_q[s];
      rd_fall[s] = rd_run_prev_q[s] & ~rd_run[s];
      iss_ok[s] = drain_done_q & rd_run[s] & ~marker_pending_q[s] & ~flush_open_q[s] & col_ready_q2[s];
      marker_send[s] = marker_pending_q[s] & ~iss_fire[s];
    end
  end

  // Hold ready low for a cycle after each handshake
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      acc_ready_q <= '0;
      iss_ready_q <= '0;
    end else begin
      acc_ready_q <= acc_ok & ~acc_fire;
      iss_ready_q <= iss_ok & ~iss_fire;
    end
  end

  // Capture accepts at the port
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      acc_valid_q0 <= '0;
      acc_tag_q0 <= '0;
    end else begin
      acc_valid_q0 <= acc_fire;
      acc_tag_q0 <= sch_acc_tag;
    end
  end

  // Carry accepts east
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      acc_valid_q1 <= '0;
      acc_valid_q2 <= '0;
      acc_tag_q1 <= '0;
      acc_tag_q2 <= '0;
    end else begin
      acc_valid_q1 <= acc_valid_q0;
      acc_valid_q2 <= acc_valid_q1;
      for (int s = 0; s < 4; s++) begin
        if (acc_valid_q0[s]) begin
          acc_tag_q1[16*s +: 16] <= acc_tag_q0[16*s +: 16];
        end
        if (acc_valid_q1[s]) begin
          acc_tag_q2[16*s +: 16] <= acc_tag_q1[16*s +: 16];
        end
      end
    end
  end

  // Capture issues and flush markers at the port
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      iss_valid_q0 <= '0;
      iss_flush_q0 <= '0;
      iss_slot_q0 <= '0;
    end else begin
      iss_valid_q0 <= iss_fire | marker_pending_q;
      iss_flush_q0 <= marker_send;
      iss_slot_q0 <= sch_iss_slot;
    end
  end

  // Carry issues east
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      iss_valid_q1 <= '0;
      iss_valid_q2 <= '0;
      iss_flush_q1 <= '0;
      iss_flush_q2 <= '0;
      iss_slot_q1 <= '0;
      iss_slot_q2 <= '0;
    end else begin
      iss_valid_q1 <= iss_valid_q0;
      iss_valid_q2 <= iss_valid_q1;
      iss_flush_q1 <= iss_flush_q0;
      iss_flush_q2 <= iss_flush_q1;
      for (int s = 0; s < 4; s++) begin
        if (iss_valid_q0[s]) begin
          iss_slot_q1[8*s +: 8] <= iss_slot_q0[8*s +: 8];
        end
        if (iss_valid_q1[s]) begin
          iss_slot_q2[8*s +: 8] <= iss_slot_q1[8*s +: 8];
        end
      end
    end
  end

  // Carry column returns west
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      free_q <= '0;
      col_ready_q1 <= '0;
      col_ready_q2 <= '0;
      col_idle_q1 <= '0;
      col_idle_q2 <= '0;
    end else begin
      free_q[0] <= col_free;
      for (int k = 1; k < RETURN_STAGES; k++) begin
        free_q[k] <= free_q[k-1];
      end
      col_ready_q1 <= col_ready;
      col_ready_q2 <= col_ready_q1;
      col_idle_q1 <= col_idle;
      col_idle_q2 <= col_idle_q1;
    end
  end

  // Count free slots, exactly and as the scheduler sees them
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      free_exact_q <= {4{SLOTS}};
      credit_q <= {4{SLOTS}};
    end else begin
      for (int s = 0; s < 4; s++) begin
        free_exact_q[s] <= free_exact_q[s] - {8'd0, acc_valid_q0[s]} + {8'd0, free_back[s]};
        credit_q[s] <= credit_q[s] - {8'd0, acc_valid_q2[s]} + {8'd0, free_back[s]};
      end
    end
  end

  // Count the drain window
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drain_count_q <= '0;
      drain_done_q <= 1'b0;
    end else if (!drain_done_q) begin
      drain_count_q <= drain_count_q + 12'd1;
      if (drain_count_q == 12'(DRAIN_CYCLES - 2)) begin
        drain_done_q <= 1'b1;
      end
    end
  end

  // Send one flush marker after the last issue before a read-clock reset
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd_run_prev_q <= '0;
      marker_pending_q <= '0;
      flush_wait_q <= '0;
      flush_open_q <= '0;
    end else begin
      rd_run_prev_q <= rd_run;
      for (int s = 0; s < 4; s++) begin
        if (rd_fall[s]) begin
          marker_pending_q[s] <= 1'b1;
        end else if (marker_send[s]) begin
          marker_pending_q[s] <= 1'b0;
        end
        if (marker_send[s]) begin
          flush_wait_q[s] <= 6'(FLUSH_WAIT);
        end else if (flush_wait_q[s] != '0) begin
          flush_wait_q[s] <= flush_wait_q[s] - 6'd1;
        end
        if (marker_send[s]) begin
          flush_open_q[s] <= 1'b1;
        end else if (flush_wait_q[s] == '0 && col_ready_q2[s]) begin
          flush_open_q[s] <= 1'b0;
        end
      end
    end
  end

  // Note when each partition first takes issues after core reset
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      part_started_q <= '0;
    end else begin
      part_started_q <= part_started_q | col_ready_q2;
    end
  end

  // Track issues still travelling to the partition
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_busy_q <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (iss_valid_q0[s]) begin
          issue_busy_q[s] <= 6'(ISSUE_SETTLE);
        end else if (issue_busy_q[s] != '0) begin
          issue_busy_q[s] <= issue_busy_q[s] - 6'd1;
        end
      end
    end
  end

  // Report idle subchannels and held issue paths
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sub_idle_q <= '0;
      issue_held_q <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        sub_idle_q[s] <= (free_exact_q[s] == SLOTS) & ~acc_valid_q0[s] & ~iss_valid_q0[s] & (issue_busy_q[s] == '0)
                         & ~marker_pending_q[s] & col_idle_q2[s];
        issue_held_q[s] <= ~part_started_q[s] | ~rd_run[s] | marker_pending_q[s] | flush_open_q[s];
      end
    end
  end

  // Drive outputs
  assign sch_acc_ready = acc_ready_q;
  assign sch_iss_ready = iss_ready_q;
  assign sch_crd_count = credit_q;
  assign col_acc_valid = acc_valid_q2;
  assign col_acc_tag = acc_tag_q2;
  assign col_iss_valid = iss_valid_q2;
  assign col_iss_slot = iss_slot_q2;
  assign col_iss_flush = iss_flush_q2;
  assign sub_idle = sub_idle_q;
  assign issue_held = issue_held_q;
  assign drain_active = ~drain_done_q;

endmodule
