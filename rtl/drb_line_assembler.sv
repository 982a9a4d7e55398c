// Line assembler

module drb_line_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         drop,
  input  logic         read_valid,
  input  logic         read_first,
  input  logic [15:0]  read_stamp,
  input  logic [319:0] read_data,
  output logic         line_load,
  output logic [15:0]  line_stamp,
  output logic [639:0] line_data
);

  logic         half_load;
  logic         half_enable;
  logic         half_clk;
  logic         half_valid;
  logic [319:0] half_data;
  logic [15:0]  half_stamp;
  logic         line_enable;
  logic         line_clk;
  logic [639:0] line_next;

  // Pair a first word with the word after it
  assign half_load = read_valid & read_first & !drop;
  assign line_load = read_valid & !read_first & half_valid & !drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else if (drop) begin
      half_valid <= 1'b0;
    end else if (half_load) begin
      half_valid <= 1'b1;
    end else if (line_load) begin
      half_valid <= 1'b0;
    end
  end

  // Hold the first word
  assign half_enable = half_load | !rst_n;

  drb_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (half_enable),
    .test_enable (test_enable),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    if (!rst_n) begin
      half_data <= '0;
      half_stamp <= '0;
    end else begin
      half_data <= read_data;
      half_stamp <= read_stamp;
    end
  end

  // Put data bytes low and check bytes high, in beat order
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      line_next[32*b +: 32] = half_data[40*b +: 32];
      line_next[32*(b+8) +: 32] = read_data[40*b +: 32];
      line_next[512 + 8*b +: 8] = half_data[40*b + 32 +: 8];
      line_next[512 + 8*(b+8) +: 8] = read_data[40*b + 32 +: 8];
    end
  end

  // Load the line register
  assign line_enable = line_load | !rst_n;

  drb_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      line_data <= '0;
      line_stamp <= '0;
    end else begin
      line_data <= line_next;
      line_stamp <= half_stamp;
    end
  end

endmodule
