// Integrated clock gate

module drb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

`ifdef SYNTHESIS
  // Use the kit's gate, since synthesis maps no latch
  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );
`else
  logic enable_latched;

  // Latch the enable while the clock is low
  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;
`endif

endmodule
