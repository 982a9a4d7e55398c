// Line and tag memories of one subchannel

module drb_line_store (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Line from the partition
  input  logic         line_valid,
  input  logic [639:0] line_data,

  // Line memory commands
  input  logic         line_ce,
  input  logic         line_we,
  input  logic [7:0]   line_addr,
  output logic [639:0] read_data,

  // Tag memory commands
  input  logic         tag_ce,
  input  logic         tag_we,
  input  logic [7:0]   tag_addr,
  input  logic [31:0]  tag_wdata,
  output logic [31:0]  tag_rdata
);

  localparam int BANKS = 5;

  logic read_q;
  logic hold_enable;
  logic read_enable;

  // Mark the cycle after a release read
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= line_ce & ~line_we;
    end
  end

  assign hold_enable = line_valid | ~rst_n;
  assign read_enable = read_q | ~rst_n;

  // Hold each line, store it and register what the release reads. Both
  // banks hold the complement, because the kit's flops have only an inverted
  // output and a true bank would need an inverter behind every bit.
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic         hold_clk;
    logic         read_clk;
    logic [127:0] hold_n_q;
    logic [127:0] sram_data;
    logic [127:0] read_data_n_q;

    drb_clock_gate u_hold_gate (
      .clk         (core_clk),
      .enable      (hold_enable),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (!rst_n) begin
        hold_n_q <= '1;
      end else begin
        hold_n_q <= ~line_data[128*k +: 128];
      end
    end

    drb_sram_256x128 u_line (
      .clk   (core_clk),
      .ce    (line_ce),
      .we    (line_we),
      .addr  (line_addr),
      .wdata (~hold_n_q),
      .rdata (sram_data)
    );

    drb_clock_gate u_read_gate (
      .clk         (core_clk),
      .enable      (read_enable),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (!rst_n) begin
        read_data_n_q <= '1;
      end else begin
        read_data_n_q <= ~sram_data;
      end
    end

    assign read_data[128*k +: 128] = ~read_data_n_q;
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
