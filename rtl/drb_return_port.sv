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

  assign ret_valid = 1'b0;
  assign ret_late = 1'b0;
  assign ret_tag = '0;
  assign ret_data = '0;

endmodule
