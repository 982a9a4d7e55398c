// AHB-Lite register file

module drb_ahb_regs (
  // Fabric side
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Configuration
  output logic [47:0] cfg_latency,
  output logic [3:0]  cfg_train,
  output logic [3:0]  acc_hold,

  // Status
  input  logic [3:0]  sub_idle,
  input  logic [35:0] free_count,
  input  logic        drain_active,
  input  logic [3:0]  issue_held,
  input  logic [63:0] maxlat,
  input  logic [3:0]  overrun,
  input  logic [3:0]  queue_empty,

  // Events
  input  logic [3:0]  ev_issue_error,
  input  logic [3:0]  ev_late,
  input  logic [63:0] ev_late_tag,
  input  logic [3:0]  ev_lost,
  input  logic [3:0]  ev_orphan,
  input  logic [3:0]  ev_discard
);

  localparam logic [31:0] ID_VALUE = 32'h4452_4231;
  localparam logic [11:0] LATENCY_RESET = 12'd256;
  localparam logic [11:0] LATENCY_MIN = 12'd24;

  // Register indices within a subchannel
  localparam logic [3:0] IDX_CTRL = 4'd0;
  localparam logic [3:0] IDX_LATENCY = 4'd1;
  localparam logic [3:0] IDX_MAXLAT = 4'd2;
  localparam logic [3:0] IDX_STATUS = 4'd3;
  localparam logic [3:0] IDX_ISSUE_ERRORS = 4'd4;
  localparam logic [3:0] IDX_DISCARD = 4'd8;
  localparam logic [3:0] IDX_LATE_TAG = 4'd9;

  // Cycles between holding accepts and reading the idle status, and after the write
  localparam logic [4:0] CHECK_WAIT = 5'd16;
  localparam logic [4:0] SETTLE_WAIT = 5'd4;

  typedef enum logic [2:0] {
    F_IDLE,
    F_DECODE,
    F_WAIT,
    F_REQUEST,
    F_ERROR
  } fab_state_t;

  typedef enum logic [2:0] {
    C_IDLE,
    C_DECODE,
    C_CHECK,
    C_SETTLE,
    C_ACK
  } core_state_t;

  // Fabric side state
  fab_state_t   fab_state_q;
  logic         hreadyout_q;
  logic         hresp_q;
  logic [31:0]  hrdata_q;
  logic         pend_write_q;
  logic         pend_word_q;
  logic [9:0]   pend_addr_q;
  logic         wdata_due_q;
  logic [11:0]  pend_wdata_q;
  logic         request_q;
  logic [1:0]   request_age_q;

  // Crossing command, held for the core side
  logic         xfer_write_q;
  logic [9:0]   xfer_addr_q;
  logic [11:0]  xfer_wdata_q;

  // Core side status seen in fab_clk
  logic [2:0]   core_status_fab;
  logic         core_up_fab;
  logic         xfer_idle_fab;
  logic         ack_fab;

  // Address phase decode
  logic         addr_phase;
  logic         id_read;
  logic         is_id;
  logic         is_block_status;
  logic         is_sub;
  logic [3:0]   pend_index;
  logic         readable;
  logic         writable;
  logic         access_error;
  logic         ctrl_value_error;
  logic         latency_value_error;
  logic         value_error;
  logic         xfer_start;

  // Core side handshake
  core_state_t  core_state_q;
  logic         request_core;
  logic [1:0]   settle_q;
  logic         core_up_q;
  logic         ack_q;
  logic         xfer_idle_q;
  logic         xfer_take;
  logic         cmd_write_q;
  logic [9:0]   cmd_addr_q;
  logic [11:0]  cmd_wdata_q;
  logic [31:0]  rdata_q;
  logic         error_q;
  logic [4:0]   wait_q;
  logic [3:0]   hold_q;

  // Core side decode
  logic         cmd_block;
  logic [1:0]   cmd_sub;
  logic [3:0]   cmd_index;
  logic         cmd_config;
  logic         cmd_counter;
  logic [31:0]  read_value;
  logic [4:0][3:0] clear;
  logic [3:0]       late_tag_clear;

  // Configuration registers
  logic [3:0][11:0] latency_q;
  logic [3:0]       train_q;

  // Status input registers
  logic [3:0]       sub_idle_q;
  logic [3:0][8:0]  free_count_q;
  logic             drain_active_q;
  logic [3:0]       issue_held_q;
  logic [3:0][15:0] maxlat_q;
  logic [3:0]       overrun_q;
  logic [3:0]       queue_empty_q;
  logic [4:0][3:0]  event_q;

  // Event counters, indexed by counter then subchannel
  logic [4:0][3:0][15:0] count_q;

  // First late release of each subchannel
  logic [3:0]       late_valid_q;
  logic [3:0][15:0] late_tag_q;

  // A late release taken while the first one is held
  logic [3:0]       late_again_q;
  logic             late_tag_cmd_q;

  // Take an address phase when idle, and answer an ID read at once
  assign addr_phase = ahb_hsel & ahb_htrans[1] & ahb_hready & (fab_state_q == F_IDLE);
  assign id_read = (ahb_haddr == 12'h000) & ~ahb_hwrite & (ahb_hsize == 3'b010);

  // Decode the held address phase
  assign is_id = pend_addr_q == 10'h000;
  assign is_block_status = pend_addr_q == 10'h001;
  assign pend_index = pend_addr_q[3:0];
  assign is_sub = (pend_addr_q[9:6] == 4'h1) & (pend_index <= IDX_LATE_TAG);
  assign readable = is_id | is_block_status | is_sub;
  assign writable = is_sub & (pend_index != IDX_MAXLAT) & (pend_index != IDX_STATUS);
  assign access_error = ~pend_word_q | ~readable | (pend_write_q & ~writable);

  // Refuse a CTRL or LATENCY write with a reserved bit set or with L below the minimum. The check reads
  // ahb_hwdata in the first data-phase cycle, which is the decode cycle.
  assign ctrl_value_error = (pend_index == IDX_CTRL) & (ahb_hwdata[31:1] != '0);
  assign latency_value_error = (pend_index == IDX_LATENCY)
                             & ((ahb_hwdata[31:12] != '0) | (ahb_hwdata[11:0] < LATENCY_MIN));
  assign value_error = pend_write_q & (ctrl_value_error | latency_value_error);

  // Synchronize the core side status
  drb_sync #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_core_status_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     ({core_up_q, xfer_idle_q, ack_q}),
    .q     (core_status_fab)
  );

  assign core_up_fab = core_status_fab[2];
  assign xfer_idle_fab = core_status_fab[1];
  assign ack_fab = core_status_fab[0];

  // Start a crossing once the core side has finished the last one
  assign xfer_start = (fab_state_q == F_WAIT) & core_up_fab & xfer_idle_fab;

  // Hold each address phase for decoding, and its write data from the end of the first data-phase cycle
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      pend_write_q <= 1'b0;
      pend_word_q <= 1'b0;
      pend_addr_q <= '0;
      wdata_due_q <= 1'b0;
      pend_wdata_q <= '0;
    end else begin
      wdata_due_q <= addr_phase;
      if (addr_phase) begin
        pend_write_q <= ahb_hwrite;
        pend_word_q <= (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
        pend_addr_q <= ahb_haddr[11:2];
      end
      if (wdata_due_q) begin
        pend_wdata_q <= ahb_hwdata[11:0];
      end
    end
  end

  // Run the AHB data phase. A transfer taken after a fabric reset waits in F_WAIT until the core side has
  // finished or dropped the request that the reset cut. Its address phase is taken at the first edge out of
  // reset at the earliest, so F_WAIT never reads a status synchronizer stage that still holds its reset value,
  // which would look like a core side in reset. A request is cancelled only on a core status sampled two fabric
  // edges after it rose, by which time the core side has seen it, so that a stale status from a core reset that
  // ended before the request cannot cancel a request that the core side will still carry out.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_state_q <= F_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
      request_q <= 1'b0;
      request_age_q <= '0;
    end else begin
      hrdata_q <= '0;
      case (fab_state_q)
        F_IDLE: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          if (addr_phase && id_read) begin
            hrdata_q <= ID_VALUE;
          end else if (addr_phase) begin
            hreadyout_q <= 1'b0;
            fab_state_q <= F_DECODE;
          end
        end
        F_DECODE: begin
          if (access_error || value_error) begin
            fab_state_q <= F_ERROR;
            hresp_q <= 1'b1;
          end else begin
            fab_state_q <= F_WAIT;
          end
        end
        F_WAIT: begin
          if (!core_up_fab) begin
            fab_state_q <= F_ERROR;
            hresp_q <= 1'b1;
          end else if (xfer_idle_fab) begin
            fab_state_q <= F_REQUEST;
            request_q <= 1'b1;
            request_age_q <= '0;
          end
        end
        F_REQUEST: begin
          if (request_age_q != 2'd3) begin
            request_age_q <= request_age_q + 2'd1;
          end
          if (ack_fab) begin
            request_q <= 1'b0;
            if (error_q) begin
              fab_state_q <= F_ERROR;
              hresp_q <= 1'b1;
            end else begin
              fab_state_q <= F_IDLE;
              hreadyout_q <= 1'b1;
              hrdata_q <= rdata_q;
            end
          end else if (!core_up_fab && request_age_q == 2'd3) begin
            request_q <= 1'b0;
            fab_state_q <= F_ERROR;
            hresp_q <= 1'b1;
          end
        end
        F_ERROR: begin
          fab_state_q <= F_IDLE;
          hreadyout_q <= 1'b1;
        end
        default: begin
          fab_state_q <= F_IDLE;
          hreadyout_q <= 1'b1;
        end
      endcase
    end
  end

  // Load the crossing command without a reset: a fabric reset must not change it while the core side may read it
  always_ff @(posedge fab_clk) begin
    if (xfer_start) begin
      xfer_write_q <= pend_write_q;
      xfer_addr_q <= pend_addr_q;
      xfer_wdata_q <= pend_wdata_q;
    end
  end

  // Drive OKAY, ready and zero data from the assertion of the fabric reset on, as AHB-Lite asks of a subordinate in reset
  assign ahb_hreadyout = hreadyout_q | ~fab_rst_n;
  assign ahb_hresp = hresp_q & fab_rst_n;
  assign ahb_hrdata = hrdata_q & {32{fab_rst_n}};

  // Synchronize the request
  drb_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_q),
    .q     (request_core)
  );

  // Take a request only after the synchronizer has refilled and shown no request, so none from before a core reset runs
  assign xfer_take = (core_state_q == C_IDLE) & core_up_q & request_core;

  // Track the core side handshake
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle_q <= '0;
      core_up_q <= 1'b0;
      xfer_idle_q <= 1'b1;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      if (settle_q[1] && !request_core) begin
        core_up_q <= 1'b1;
      end
      xfer_idle_q <= (core_state_q == C_IDLE) & ~request_core;
    end
  end

  // Capture the command from the fabric side
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_write_q <= 1'b0;
      cmd_addr_q <= '0;
      cmd_wdata_q <= '0;
    end else if (xfer_take) begin
      cmd_write_q <= xfer_write_q;
      cmd_addr_q <= xfer_addr_q;
      cmd_wdata_q <= xfer_wdata_q;
    end
  end

  // Decode the command
  assign cmd_block = cmd_addr_q[9:6] == 4'h0;
  assign cmd_sub = cmd_addr_q[5:4];
  assign cmd_index = cmd_addr_q[3:0];
  assign cmd_config = ~cmd_block & ((cmd_index == IDX_CTRL) | (cmd_index == IDX_LATENCY));
  assign cmd_counter = ~cmd_block & (cmd_index >= IDX_ISSUE_ERRORS) & (cmd_index <= IDX_DISCARD);

  // Select the read value
  always_comb begin
    read_value = '0;
    if (cmd_block) begin
      read_value[0] = ~drain_active_q;
      read_value[7:4] = issue_held_q;
    end else begin
      case (cmd_index)
        IDX_CTRL: read_value[0] = train_q[cmd_sub];
        IDX_LATENCY: read_value[11:0] = latency_q[cmd_sub];
        IDX_MAXLAT: read_value[15:0] = maxlat_q[cmd_sub];
        IDX_STATUS: begin
          read_value[8:0] = free_count_q[cmd_sub];
          read_value[16] = overrun_q[cmd_sub];
          read_value[17] = queue_empty_q[cmd_sub];
          read_value[18] = sub_idle_q[cmd_sub];
        end
        IDX_LATE_TAG: begin
          read_value[15:0] = late_tag_q[cmd_sub];
          read_value[31] = late_valid_q[cmd_sub];
        end
        default: begin
          for (int k = 0; k < 5; k++) begin
            if (cmd_index == IDX_ISSUE_ERRORS + 4'(k)) begin
              read_value[15:0] = count_q[k][cmd_sub];
            end
          end
        end
      endcase
    end
    read_value[30] = late_tag_cmd_q & late_again_q[cmd_sub];
  end

  // Run the core side of an access
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state_q <= C_IDLE;
      ack_q <= 1'b0;
      wait_q <= '0;
      hold_q <= '0;
      latency_q <= {4{LATENCY_RESET}};
      train_q <= '0;
    end else begin
      case (core_state_q)
        C_IDLE: begin
          if (xfer_take) begin
            core_state_q <= C_DECODE;
          end
        end
        C_DECODE: begin
          core_state_q <= C_ACK;
          if (cmd_write_q && cmd_config) begin
            hold_q[cmd_sub] <= 1'b1;
            wait_q <= CHECK_WAIT;
            core_state_q <= C_CHECK;
          end
        end
        C_CHECK: begin
          if (wait_q != '0) begin
            wait_q <= wait_q - 5'd1;
          end else if (sub_idle_q[cmd_sub]) begin
            if (cmd_index == IDX_CTRL) begin
              train_q[cmd_sub] <= cmd_wdata_q[0];
            end else begin
              latency_q[cmd_sub] <= cmd_wdata_q[11:0];
            end
            wait_q <= SETTLE_WAIT;
            core_state_q <= C_SETTLE;
          end else begin
            hold_q[cmd_sub] <= 1'b0;
            core_state_q <= C_ACK;
          end
        end
        C_SETTLE: begin
          if (wait_q != '0) begin
            wait_q <= wait_q - 5'd1;
          end else begin
            hold_q[cmd_sub] <= 1'b0;
            core_state_q <= C_ACK;
          end
        end
        C_ACK: begin
          ack_q <= 1'b1;
          if (!request_core) begin
            ack_q <= 1'b0;
            core_state_q <= C_IDLE;
          end
        end
        default: begin
          core_state_q <= C_IDLE;
        end
      endcase
    end
  end

  // Load the response without a core reset
  // The fabric side takes error_q and rdata_q into several registers at the edge at which it first
  // sees the synchronized acknowledge, up to two fabric edges after a core reset has cleared ack_q.
  // A core reset therefore holds them, so that every one of those registers takes the same value.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && core_state_q == C_DECODE) begin
      error_q <= 1'b0;
      rdata_q <= cmd_write_q ? '0 : read_value;
    end else if (core_rst_n && core_state_q == C_CHECK && wait_q == '0 && !sub_idle_q[cmd_sub]) begin
      error_q <= 1'b1;
    end
  end

  // Clear a counter on any write to it
  always_comb begin
    clear = '0;
    if (core_state_q == C_DECODE && cmd_write_q && cmd_counter) begin
      clear[cmd_index - IDX_ISSUE_ERRORS][cmd_sub] = 1'b1;
    end
  end

  // Clear the late tag on any write to it
  always_comb begin
    late_tag_clear = '0;
    if (core_state_q == C_DECODE && cmd_write_q && !cmd_block && cmd_index == IDX_LATE_TAG) begin
      late_tag_clear[cmd_sub] = 1'b1;
    end
  end

  // Register status from the columns and the west edge
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sub_idle_q <= '0;
      free_count_q <= '0;
      drain_active_q <= 1'b1;
      issue_held_q <= '1;
      maxlat_q <= '0;
      overrun_q <= '0;
      queue_empty_q <= '0;
      event_q <= '0;
    end else begin
      sub_idle_q <= sub_idle;
      free_count_q <= free_count;
      drain_active_q <= drain_active;
      issue_held_q <= issue_held;
      maxlat_q <= maxlat;
      overrun_q <= overrun;
      queue_empty_q <= queue_empty;
      event_q <= {ev_discard, ev_orphan, ev_lost, ev_late, ev_issue_error};
    end
  end

  // Count events, saturating; an event in the clearing cycle counts
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_q <= '0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        for (int s = 0; s < 4; s++) begin
          if (clear[k][s]) begin
            count_q[k][s] <= {15'd0, event_q[k][s]};
          end else if (event_q[k][s] && count_q[k][s] != 16'hFFFF) begin
            count_q[k][s] <= count_q[k][s] + 16'd1;
          end
        end
      end
    end
  end

  // Keep the tag of the first late release. It is taken at the edge at which the release leaves
  // the port, one edge ahead of LATE_COUNT, and a release at the clearing edge is kept.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      late_valid_q <= '0;
      late_tag_q <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (late_tag_clear[s] || !late_valid_q[s]) begin
          late_valid_q[s] <= ev_late[s];
          late_tag_q[s] <= ev_late[s] ? ev_late_tag[16*s +: 16] : 16'd0;
        end
      end
    end
  end

  // Decode a LATE_TAG access when the command is taken
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      late_tag_cmd_q <= 1'b0;
    end else if (xfer_take) begin
      late_tag_cmd_q <= (xfer_addr_q[9:6] != 4'h0) && (xfer_addr_q[3:0] == IDX_LATE_TAG);
    end
  end

  // Note a late release taken while bit 31 already holds one. A clear at the same edge goes first, as it does for
  // bit 31, so a release taken at the clearing edge is the first one again and leaves this bit 0.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      late_again_q <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (late_tag_clear[s]) begin
          late_again_q[s] <= 1'b0;
        end else if (late_valid_q[s] && ev_late[s]) begin
          late_again_q[s] <= 1'b1;
        end
      end
    end
  end

  assign cfg_latency = latency_q;
  assign cfg_train = train_q;
  assign acc_hold = hold_q;

endmodule
