// Return port registers

module drb_return_port (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Release
  input  logic         release_go,
  input  logic         release_late,
  input  logic [15:0]  release_tag,
  input  logic [639:0] release_data,

  // Return port
  output logic         ret_valid,
  output logic         ret_late,
  output logic [15:0]  ret_tag,
  output logic [639:0] ret_data
);

  localparam int BANKS = 5;

  logic line_go;
  logic data_enable;

  assign line_go = release_go & ~release_late;

  // Load a line, then clear it in the following cycle
  assign data_enable = line_go | ret_valid | ~rst_n;

  // Register valid, late and tag
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_late <= 1'b0;
      ret_tag <= '0;
    end else begin
      ret_valid <= line_go;
      ret_late <= release_go & release_late;
      ret_tag <= release_go ? release_tag : 16'd0;
    end
  end

  // Register the line data under its own clock gates. The data comes
  // straight from the line memories' outputs, about 220 ps after the read
  // edge, so the bank stands in the output band just above the memories. The
  // bank holds the complement, because the kit's flops have only an inverted
  // output and a true bank would need an inverter behind every bit.
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic         data_clk;
    logic [127:0] data_n_q;

    drb_clock_gate u_data_gate (
      .clk         (core_clk),
      .enable      (data_enable),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        data_n_q <= '1;
      end else if (line_go) begin
        data_n_q <= ~release_data[128*k +: 128];
      end else begin
        data_n_q <= '1;
      end
    end

    assign ret_data[128*k +: 128] = ~data_n_q;
  end

endmodule
