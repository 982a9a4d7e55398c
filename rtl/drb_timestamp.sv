// Core timestamp

module drb_timestamp (
  input  logic        core_clk,
  input  logic        rst_n,

  // Binary copies for the slot controllers
  output logic [63:0] now_ts,

  // Gray copies for the partitions
  output logic [15:0] ts_gray0,
  output logic [15:0] ts_gray1,
  output logic [15:0] ts_gray2,
  output logic [15:0] ts_gray3
);

  logic [15:0]      count_q;
  logic [15:0]      count_next;
  logic [15:0]      gray_next;
  logic [3:0][15:0] now_q;
  logic [15:0]      gray_q0;
  logic [15:0]      gray_q1;
  logic [15:0]      gray_q2;
  logic [15:0]      gray_q3;

  // Encode the next count
  assign count_next = count_q + 16'd1;
  assign gray_next = count_next ^ (count_next >> 1);

  // Count core cycles from the end of reset
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_next;
    end
  end

  // Load every copy from the next count so that each equals the counter
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      now_q <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        now_q[c] <= count_next;
      end
    end
  end

  // Launch one Gray copy at each partition's pins
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      gray_q0 <= '0;
      gray_q1 <= '0;
      gray_q2 <= '0;
      gray_q3 <= '0;
    end else begin
      gray_q0 <= gray_next;
      gray_q1 <= gray_next;
      gray_q2 <= gray_next;
      gray_q3 <= gray_next;
    end
  end

  assign now_ts = now_q;
  assign ts_gray0 = gray_q0;
  assign ts_gray1 = gray_q1;
  assign ts_gray2 = gray_q2;
  assign ts_gray3 = gray_q3;

endmodule
