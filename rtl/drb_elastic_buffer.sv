// Read data elastic buffer

module drb_elastic_buffer #(
  parameter int DEPTH = 5
) (
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         test_enable,
  input  logic         write_valid,
  input  logic         write_first,
  input  logic [15:0]  write_stamp,
  input  logic [319:0] write_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         read_enable,
  output logic         read_valid,
  output logic         read_first,
  output logic [15:0]  read_stamp,
  output logic [319:0] read_data,
  output logic         err_overrun
);

  localparam int STATES = 2 * DEPTH;
  localparam int WIDTH = $clog2(STATES);
  localparam int OFFSET = ((1 << WIDTH) - STATES) / 2;
  localparam int ENTRY_BITS = 320 + 16 + 1;

  // Take the cyclic code from the middle of the reflected code
  function automatic logic [WIDTH-1:0] to_gray(input logic [WIDTH-1:0] count);
    logic [WIDTH-1:0] code;
    code = count + WIDTH'(OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [WIDTH-1:0] from_gray(input logic [WIDTH-1:0] gray);
    logic [WIDTH-1:0] code;
    for (int i = 0; i < WIDTH; i++) begin
      code[i] = ^(gray >> i);
    end
    return code - WIDTH'(OFFSET);
  endfunction

  function automatic logic [WIDTH-1:0] next_count(input logic [WIDTH-1:0] count);
    if (count == WIDTH'(STATES - 1)) begin
      return '0;
    end
    return count + 1'b1;
  endfunction

  logic [WIDTH-1:0]      wr_count;
  logic [WIDTH-1:0]      wr_count_next;
  logic [WIDTH-1:0]      wr_ptr_gray;
  logic [DEPTH-1:0]      wr_select;
  logic [DEPTH-1:0]      entry_enable;
  logic [DEPTH-1:0]      entry_clk;
  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [ENTRY_BITS-1:0] entry_in;
  logic [WIDTH-1:0]      wr_ptr_synced;
  logic [WIDTH-1:0]      synced_count;
  logic [WIDTH:0]        distance;
  logic [WIDTH-1:0]      rd_count;
  logic [WIDTH-1:0]      rd_count_next;
  logic [WIDTH-1:0]      rd_gray;
  logic [DEPTH-1:0]      rd_select;
  logic                  read_take;
  logic [ENTRY_BITS-1:0] entry_out;
  logic                  read_enable_gate;
  logic                  read_clk;
  logic [2:0]            read_history;
  logic [WIDTH-1:0]      trail_count;

  // Advance the write pointer on each completed word
  assign wr_count_next = next_count(wr_count);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      wr_count <= '0;
      wr_ptr_gray <= to_gray('0);
      wr_select <= DEPTH'(1);
    end else if (write_valid) begin
      wr_count <= wr_count_next;
      wr_ptr_gray <= to_gray(wr_count_next);
      wr_select <= {wr_select[DEPTH-2:0], wr_select[DEPTH-1]};
    end
  end

  // Write entries whole, each under its own clock gate
  assign entry_in = {write_first, write_stamp, write_data};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_enable[e] = (write_valid & wr_select[e]) | !rd_rst_n;

    drb_clock_gate u_entry_gate (
      .clk         (rd_clk),
      .enable      (entry_enable[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    logic [ENTRY_BITS-1:0] entry_q;

    always_ff @(posedge entry_clk[e]) begin
      if (!rd_rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= entry_in;
      end
    end

    assign entry[e] = entry_q;
  end

  // Bring the write pointer into the core clock
  drb_sync #(
    .WIDTH  (WIDTH),
    .STAGES (2)
  ) u_wr_ptr_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (wr_ptr_gray),
    .q     (wr_ptr_synced)
  );

  // Read one word a cycle while the synced pointer is ahead
  assign read_take = read_enable & (wr_ptr_synced != rd_gray);
  assign rd_count_next = next_count(rd_count);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rd_count <= '0;
      rd_gray <= to_gray('0);
      rd_select <= DEPTH'(1);
    end else if (read_take) begin
      rd_count <= rd_count_next;
      rd_gray <= to_gray(rd_count_next);
      rd_select <= {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
    end
  end

  always_comb begin
    entry_out = '0;
    for (int e = 0; e < DEPTH; e++) begin
      entry_out = entry_out | (entry[e] & {ENTRY_BITS{rd_select[e]}});
    end
  end

  // Register the word read, so that only the select lies between the entries and the core clock
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_take;
    end
  end

  assign read_enable_gate = read_take | !core_rst_n;

  drb_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_enable_gate),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!core_rst_n) begin
      read_first <= 1'b0;
      read_stamp <= '0;
      read_data <= '0;
    end else begin
      read_first <= entry_out[ENTRY_BITS-1];
      read_stamp <= entry_out[335:320];
      read_data <= entry_out[319:0];
    end
  end

  // Trail the read count by four core edges. A write that the reader first sees at edge t was made after edge t-5,
  // so its entry's old word, if it was still unread then, was read no earlier than edge t-4.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_history <= '0;
      trail_count <= '0;
    end else begin
      read_history <= {read_history[1:0], read_valid};
      if (read_history[2]) begin
        trail_count <= next_count(trail_count);
      end
    end
  end

  // Flag a writer more than DEPTH words ahead of the trailing count
  assign synced_count = from_gray(wr_ptr_synced);

  always_comb begin
    distance = {1'b0, synced_count} - {1'b0, trail_count};
    if (synced_count < trail_count) begin
      distance = distance + (WIDTH+1)'(STATES);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      err_overrun <= 1'b0;
    end else if (read_enable && distance > (WIDTH+1)'(DEPTH)) begin
      err_overrun <= 1'b1;
    end
  end

endmodule
