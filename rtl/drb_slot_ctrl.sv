// Slot controller

module drb_slot_ctrl #(
  parameter int ACCEPT_DELAY = 3
) (
  input  logic        core_clk,
  input  logic        rst_n,

  // Scheduler interface
  input  logic        acc_valid,
  input  logic [15:0] acc_tag,
  input  logic        iss_valid,
  input  logic [7:0]  iss_slot,
  input  logic        iss_flush,
  output logic        free_pulse,
  output logic        part_ready,
  output logic        idle,

  // Timestamp and configuration
  input  logic [15:0] now_ts,
  input  logic [11:0] cfg_latency,
  input  logic        cfg_train,

  // Status and events
  output logic [15:0] maxlat,
  output logic        issue_error,
  output logic        late_release,
  output logic        lost,
  output logic        discard,
  output logic        orphan,
  output logic        overrun,

  // Partition
  output logic        part_iss_valid,
  output logic [7:0]  part_iss_slot,
  output logic        part_iss_drop,
  output logic        part_iss_flush,
  input  logic        part_iss_ready,
  input  logic        line_valid,
  input  logic [7:0]  line_slot,
  input  logic [15:0] line_stamp,
  input  logic        lost_valid,
  input  logic [7:0]  lost_slot,
  input  logic        part_queue_empty,
  input  logic        part_orphan,
  input  logic        part_overrun,

  // Line and tag memories
  output logic        line_ce,
  output logic        line_we,
  output logic [7:0]  line_addr,
  output logic        tag_ce,
  output logic        tag_we,
  output logic [7:0]  tag_addr,
  output logic [31:0] tag_wdata,
  input  logic [31:0] tag_rdata,

  // Release
  output logic        release_go,
  output logic        release_late,
  output logic [15:0] release_tag
);

  assign free_pulse = 1'b0;
  assign part_ready = 1'b0;
  assign idle = 1'b0;
  assign maxlat = '0;
  assign issue_error = 1'b0;
  assign late_release = 1'b0;
  assign lost = 1'b0;
  assign discard = 1'b0;
  assign orphan = 1'b0;
  assign overrun = 1'b0;
  assign part_iss_valid = 1'b0;
  assign part_iss_slot = '0;
  assign part_iss_drop = 1'b0;
  assign part_iss_flush = 1'b0;
  assign line_ce = 1'b0;
  assign line_we = 1'b0;
  assign line_addr = '0;
  assign tag_ce = 1'b0;
  assign tag_we = 1'b0;
  assign tag_addr = '0;
  assign tag_wdata = '0;
  assign release_go = 1'b0;
  assign release_late = 1'b0;
  assign release_tag = '0;

endmodule
