// Line and tag memories of one subchannel

module drb_line_store (
  input  logic         core_clk,
  input  logic         rst_n,

  // Line from the partition
  input  logic         line_valid,
  input  logic [7:0]   line_slot,
  input  logic [639:0] line_data,

  // Release read
  input  logic         release_read,
  input  logic [7:0]   release_slot,
  output logic [639:0] read_data,

  // Tag memory commands
  input  logic         tag_ce,
  input  logic         tag_we,
  input  logic [7:0]   tag_addr,
  input  logic [31:0]  tag_wdata,
  output logic [31:0]  tag_rdata
);

  localparam int BANKS = 5;

  logic       read_q;
  logic [7:0] read_slot_q;
  logic       held_q;
  logic [7:0] held_slot_q;
  logic       line_ce;
  logic       line_we;
  logic [7:0] line_addr;

  // Register the release read beside the memories
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_slot_q <= '0;
    end else begin
      read_q <= release_read;
      read_slot_q <= release_slot;
    end
  end

  // Hold the slot of a store that meets a release read
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
      held_slot_q <= '0;
    end else begin
      held_q <= line_valid & read_q;
      held_slot_q <= line_slot;
    end
  end

  // Schedule the line memories, release read first
  // Every line is written straight from the partition's line register, which
  // holds it until one edge after line_valid, whatever its slot's state. A
  // write into a released or retried slot is harmless, because a valid
  // release needs a line of the current accept to have set the slot stored,
  // and a slot is freed only after all its lines have returned.
  assign line_ce = read_q | line_valid | held_q;
  assign line_we = ~read_q;

  always_comb begin
    if (read_q) begin
      line_addr = read_slot_q;
    end else if (held_q) begin
      line_addr = held_slot_q;
    end else begin
      line_addr = line_slot;
    end
  end

  // Line memories
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    drb_sram_256x128 u_line (
      .clk   (core_clk),
      .ce    (line_ce),
      .we    (line_we),
      .addr  (line_addr),
      .wdata (line_data[128*k +: 128]),
      .rdata (read_data[128*k +: 128])
    );
  end

  // Tag memory
  drb_sram_256x32 u_tag (
    .clk   (core_clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

endmodule
