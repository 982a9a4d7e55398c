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

  assign read_data = '0;
  assign tag_rdata = '0;

endmodule
