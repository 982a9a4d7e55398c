// Issue queue and line tagging

module drb_issue_queue #(
  parameter int ENTRIES    = 64,
  parameter int RESERVE    = 8,
  parameter int FLUSH_WAIT = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       accept_enable,
  input  logic       iss_valid,
  input  logic [7:0] iss_slot,
  input  logic       iss_drop,
  input  logic       iss_flush,
  output logic       iss_ready,
  output logic       queue_empty,
  input  logic       line_load,
  output logic       line_valid,
  output logic [7:0] line_slot,
  output logic       err_orphan,
  output logic       lost_valid,
  output logic [7:0] lost_slot,
  output logic       flush_active
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = INDEX_BITS + 1;
  localparam int WAIT_BITS = $clog2(FLUSH_WAIT);

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_WAIT_WORDS,
    FLUSH_POP
  } flush_state_t;

  logic [9:0]            queue_entry [ENTRIES];
  logic [INDEX_BITS-1:0] head_following;
  logic                  count_is_one;
  logic [INDEX_BITS-1:0] tail_index;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] marker_count;
  logic [COUNT_BITS-1:0] marker_count_next;
  logic [WAIT_BITS-1:0]  wait_count;
  flush_state_t          flush_state;
  flush_state_t          flush_state_next;
  logic                  entry_valid;
  logic [7:0]            entry_slot;
  logic                  entry_drop;
  logic                  entry_flush;
  logic                  push;
  logic                  marker_push;
  logic                  marker_pop;
  logic                  line_pop;
  logic                  flush_pop;
  logic                  pop;
  logic [9:0]            entry_in;
  logic [9:0]            head;
  logic [7:0]            head_slot;
  logic                  head_drop;
  logic                  head_flush;

  // Register the issue port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_slot <= '0;
      entry_drop <= 1'b0;
      entry_flush <= 1'b0;
    end else begin
      entry_valid <= iss_valid;
      entry_slot <= iss_slot;
      entry_drop <= iss_drop;
      entry_flush <= iss_flush;
    end
  end

  // Take every issue that arrives while there is room. The issue pipeline above cannot
  // stall, so iss_ready only advises and RESERVE entries stay free for issues in flight.
  assign push = entry_valid & !count[COUNT_BITS-1];
  assign marker_push = push & entry_flush;
  assign entry_in = {entry_flush, entry_drop, entry_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        queue_entry[i] <= '0;
      end
    end else if (push) begin
      queue_entry[tail_index] <= entry_in;
    end
  end

  // Pop for a line, or for the flush
  assign line_pop = line_load & !queue_empty;
  assign flush_pop = (flush_state == FLUSH_POP) & !queue_empty;
  assign pop = line_pop | flush_pop;
  assign marker_pop = flush_pop & head_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_following <= INDEX_BITS'(1);
      tail_index <= '0;
    end else begin
      if (push) begin
        tail_index <= tail_index + 1'b1;
      end
      if (pop) begin
        head_following <= head_following + 1'b1;
      end
    end
  end

  // Keep the head entry in a register, taking a push straight in when it becomes the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (push && (queue_empty || (count_is_one && pop))) begin
      head <= entry_in;
    end else if (pop) begin
      head <= queue_entry[head_following];
    end
  end

  assign head_slot = head[7:0];
  assign head_drop = head[8];
  assign head_flush = head[9];

  // Count entries and flush markers
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign count_is_one = count == COUNT_BITS'(1);
  assign marker_count_next = marker_count + COUNT_BITS'(marker_push) - COUNT_BITS'(marker_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      marker_count <= '0;
      queue_empty <= 1'b1;
    end else begin
      count <= count_next;
      marker_count <= marker_count_next;
      queue_empty <= count_next == '0;
    end
  end

  // Wait for words in flight, then pop through the marker
  always_comb begin
    flush_state_next = flush_state;
    case (flush_state)
      FLUSH_IDLE: begin
        if (marker_push || marker_count != '0) begin
          flush_state_next = FLUSH_WAIT_WORDS;
        end
      end
      FLUSH_WAIT_WORDS: begin
        if (wait_count == WAIT_BITS'(FLUSH_WAIT - 1)) begin
          flush_state_next = FLUSH_POP;
        end
      end
      FLUSH_POP: begin
        if (queue_empty) begin
          flush_state_next = FLUSH_IDLE;
        end else if (head_flush) begin
          flush_state_next = (marker_count_next != '0) ? FLUSH_WAIT_WORDS : FLUSH_IDLE;
        end
      end
      default: begin
        flush_state_next = FLUSH_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      wait_count <= '0;
    end else begin
      flush_state <= flush_state_next;
      if (flush_state_next == FLUSH_WAIT_WORDS && flush_state == FLUSH_WAIT_WORDS) begin
        wait_count <= wait_count + 1'b1;
      end else begin
        wait_count <= '0;
      end
    end
  end

  assign flush_active = flush_state != FLUSH_IDLE;

  // Tag each line with the head entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      err_orphan <= 1'b0;
      line_slot <= '0;
    end else begin
      line_valid <= line_pop & !head_drop;
      err_orphan <= line_load & queue_empty;
      if (line_pop) begin
        line_slot <= head_slot;
      end
    end
  end

  // Report entries ahead of the marker as lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_valid <= 1'b0;
      lost_slot <= '0;
    end else begin
      lost_valid <= flush_pop & !head_drop & !head_flush;
      if (flush_pop) begin
        lost_slot <= head_slot;
      end
    end
  end

  // Keep a reserve for issues already on their way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_ready <= 1'b0;
    end else begin
      iss_ready <= accept_enable & (flush_state_next == FLUSH_IDLE) & (marker_count_next == '0) & (count_next < COUNT_BITS'(ENTRIES - RESERVE));
    end
  end

endmodule
