// Timestamp synchronizer

module drb_stamp_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] ts_gray,
  output logic [15:0] stamp
);

  logic [15:0] stamp_gray;
  logic [15:0] stamp_binary;

  drb_sync #(
    .WIDTH  (16),
    .STAGES (2)
  ) u_stamp_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ts_gray),
    .q     (stamp_gray)
  );

  // Convert Gray to binary
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      stamp_binary[i] = ^(stamp_gray >> i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp_binary;
    end
  end

endmodule
