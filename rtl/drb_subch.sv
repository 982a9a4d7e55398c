// Subchannel read return partition

module drb_subch #(
  parameter int DEPTH = 5
) (
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic [319:0] dfi_rddata,
  input  logic [3:0]   dfi_rddata_valid,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [15:0]  ts_gray,
  input  logic         iss_valid,
  output logic         iss_ready,
  input  logic [7:0]   iss_slot,
  input  logic         iss_drop,
  input  logic         iss_flush,
  output logic         line_valid,
  output logic [7:0]   line_slot,
  output logic [15:0]  line_stamp,
  output logic [639:0] line_data,
  output logic         lost_valid,
  output logic [7:0]   lost_slot,
  output logic         err_orphan,
  output logic         err_overrun,
  output logic         queue_empty,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int DRAIN_CYCLES = 4096;
  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES) + 1;

  logic                  core_clock;
  logic                  rd_clock;
  logic                  rd_domain_rst_n;
  logic                  clear_req;
  logic                  clear_req_rd;
  logic                  clear_ack_n;
  logic                  clear_ack_n_core;
  logic                  clear_done;
  logic                  rd_rst_n_rd;
  logic                  rd_rst_n_core;
  logic                  capture_rst_n;
  logic [15:0]           stamp;
  logic                  word_valid;
  logic                  word_first;
  logic [319:0]          word_data;
  logic                  read_valid;
  logic                  read_first;
  logic [15:0]           read_stamp;
  logic [319:0]          read_data;
  logic [DRAIN_BITS-1:0] drain_count;
  logic                  drain_active;
  logic                  accept_enable;
  logic                  flush_active;
  logic                  line_load;

  // Select the scan clock at each root in test mode
  drb_clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  drb_clock_mux u_rd_clk_mux (
    .clk_func  (rd_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rd_clock)
  );

  // Reset the read clock side whenever the core side is in reset
  drb_reset_sync u_core_rst_sync_rd (
    .clk       (rd_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rd_domain_rst_n)
  );

  // Take the clear request into the read clock
  drb_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_clear_req_sync (
    .clk   (rd_clock),
    .rst_n (rd_domain_rst_n),
    .d     (clear_req),
    .q     (clear_req_rd)
  );

  // Return the acknowledge inverted. The core side's synchronizer resets to 0, which then
  // reads as not cleared, so a stale acknowledge left by a stopped read clock is never taken.
  always_ff @(posedge rd_clock) begin
    if (!rd_domain_rst_n) begin
      clear_ack_n <= 1'b1;
    end else begin
      clear_ack_n <= !clear_req_rd;
    end
  end

  // Take the acknowledge into the core clock
  drb_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_clear_ack_sync (
    .clk   (core_clock),
    .rst_n (core_rst_n),
    .d     (clear_ack_n),
    .q     (clear_ack_n_core)
  );

  // Count the drain window after core reset
  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      drain_count <= '0;
    end else if (drain_active) begin
      drain_count <= drain_count + 1'b1;
    end
  end

  assign drain_active = !drain_count[DRAIN_BITS-1];

  // Release the read side once it has shown itself cleared and the drain window is over.
  // Holding it cleared through the window drops the old reads, and burst alignment then
  // starts while the PHY is quiet rather than in the middle of an old burst.
  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      clear_req <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      if (clear_ack_n_core && !drain_active) begin
        clear_req <= 1'b1;
      end
      if (clear_req && !clear_ack_n_core) begin
        clear_done <= 1'b1;
      end
    end
  end

  // Synchronize the read clock reset into both domains
  drb_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_rd_rst_sync_rd (
    .clk   (rd_clock),
    .rst_n (rd_domain_rst_n),
    .d     (rd_rst_n),
    .q     (rd_rst_n_rd)
  );

  drb_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_rd_rst_sync_core (
    .clk   (core_clock),
    .rst_n (core_rst_n),
    .d     (rd_rst_n),
    .q     (rd_rst_n_core)
  );

  assign capture_rst_n = clear_req_rd & rd_rst_n_rd;

  // Stamp and capture the DFI words
  drb_stamp_sync u_stamp (
    .clk     (rd_clock),
    .rst_n   (rd_domain_rst_n),
    .ts_gray (ts_gray),
    .stamp   (stamp)
  );

  drb_dfi_capture u_capture (
    .clk              (rd_clock),
    .rst_n            (capture_rst_n),
    .test_enable      (scan_en),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .word_valid       (word_valid),
    .word_first       (word_first),
    .word_data        (word_data)
  );

  // Cross into the core clock
  drb_elastic_buffer #(
    .DEPTH (DEPTH)
  ) u_buffer (
    .rd_clk      (rd_clock),
    .rd_rst_n    (clear_req_rd),
    .test_enable (scan_en),
    .write_valid (word_valid),
    .write_first (word_first),
    .write_stamp (stamp),
    .write_data  (word_data),
    .core_clk    (core_clock),
    .core_rst_n  (core_rst_n),
    .read_enable (clear_done),
    .read_valid  (read_valid),
    .read_first  (read_first),
    .read_stamp  (read_stamp),
    .read_data   (read_data),
    .err_overrun (err_overrun)
  );

  // Assemble lines, dropping every word during a flush
  drb_line_assembler u_assembler (
    .clk         (core_clock),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .drop        (flush_active),
    .read_valid  (read_valid),
    .read_first  (read_first),
    .read_stamp  (read_stamp),
    .read_data   (read_data),
    .line_load   (line_load),
    .line_stamp  (line_stamp),
    .line_data   (line_data)
  );

  // Queue issues and tag lines
  assign accept_enable = clear_done & rd_rst_n_core;

  drb_issue_queue u_queue (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .accept_enable (accept_enable),
    .iss_valid     (iss_valid),
    .iss_slot      (iss_slot),
    .iss_drop      (iss_drop),
    .iss_flush     (iss_flush),
    .iss_ready     (iss_ready),
    .queue_empty   (queue_empty),
    .line_load     (line_load),
    .line_valid    (line_valid),
    .line_slot     (line_slot),
    .err_orphan    (err_orphan),
    .lost_valid    (lost_valid),
    .lost_slot     (lost_slot),
    .flush_active  (flush_active)
  );

  // Leave the chains to the flow
  assign scan_out = '0;

endmodule
