// Read return buffer top

module drb_top (
  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Scheduler
  input  logic [3:0]   sch_acc_valid,
  output logic [3:0]   sch_acc_ready,
  input  logic [63:0]  sch_acc_tag,
  input  logic [3:0]   sch_iss_valid,
  output logic [3:0]   sch_iss_ready,
  input  logic [31:0]  sch_iss_slot,
  output logic [35:0]  sch_crd_count,

  // Return port 0
  output logic         ret0_valid,
  output logic         ret0_late,
  output logic [15:0]  ret0_tag,
  output logic [639:0] ret0_data,

  // Return port 1
  output logic         ret1_valid,
  output logic         ret1_late,
  output logic [15:0]  ret1_tag,
  output logic [639:0] ret1_data,

  // Return port 2
  output logic         ret2_valid,
  output logic         ret2_late,
  output logic [15:0]  ret2_tag,
  output logic [639:0] ret2_data,

  // Return port 3
  output logic         ret3_valid,
  output logic         ret3_late,
  output logic [15:0]  ret3_tag,
  output logic [639:0] ret3_data,

  // DFI 0
  input  logic         rd_clk0,
  input  logic         rd_rst0_n,
  input  logic [319:0] dfi0_rddata,
  input  logic [3:0]   dfi0_rddata_valid,

  // DFI 1
  input  logic         rd_clk1,
  input  logic         rd_rst1_n,
  input  logic [319:0] dfi1_rddata,
  input  logic [3:0]   dfi1_rddata_valid,

  // DFI 2
  input  logic         rd_clk2,
  input  logic         rd_rst2_n,
  input  logic [319:0] dfi2_rddata,
  input  logic [3:0]   dfi2_rddata_valid,

  // DFI 3
  input  logic         rd_clk3,
  input  logic         rd_rst3_n,
  input  logic [319:0] dfi3_rddata,
  input  logic [3:0]   dfi3_rddata_valid,

  // AHB-Lite
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Scan
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  // Clock roots and resets
  logic                  core_clock;
  logic                  fab_clock;
  logic                  core_rst_sync_n;
  logic                  fab_rst_sync_n;
  logic                  reset_root_q;
  logic                  reset_sched_q;
  logic                  reset_timestamp_q;
  logic                  reset_ahb_q;
  logic [3:0]            reset_slot_q;
  logic [3:0]            reset_store_q;
  logic [3:0]            reset_return_q;
  logic [3:0]            reset_subch_q;

  // Scheduler interface to the columns
  logic [3:0]            col_acc_valid;
  logic [63:0]           col_acc_tag;
  logic [3:0]            col_iss_valid;
  logic [31:0]           col_iss_slot;
  logic [3:0]            col_iss_flush;
  logic [3:0]            col_free;
  logic [3:0]            col_ready;
  logic [3:0]            col_idle;

  // Timestamp copies
  logic [63:0]           now_ts;
  logic [3:0][15:0]      ts_gray;

  // Configuration, at the register file and at its users
  logic [47:0]           cfg_latency;
  logic [3:0]            cfg_train;
  logic [3:0]            acc_hold;
  logic [47:0]           cfg_latency_col_q;
  logic [3:0]            cfg_train_col_q;
  logic [3:0]            cfg_train_west_q;
  logic [3:0]            acc_hold_west_q;

  // Status, at its sources and on its way east
  logic [3:0]            sub_idle;
  logic [3:0]            issue_held;
  logic                  drain_active;
  logic [3:0]            sub_idle_east_q;
  logic [35:0]           credit_east_q;
  logic                  drain_active_east_q;
  logic [3:0]            issue_held_east_q;
  logic [3:0][15:0]      maxlat;
  logic [3:0]            issue_error;
  logic [3:0]            late_release;
  logic [3:0]            lost;
  logic [3:0]            discard;
  logic [3:0]            orphan;
  logic [3:0]            overrun;
  logic [63:0]           maxlat_east_q;
  logic [3:0]            issue_error_east_q;
  logic [3:0]            late_release_east_q;
  logic [3:0][15:0]      late_tag_east_q;
  logic [3:0]            lost_east_q;
  logic [3:0]            discard_east_q;
  logic [3:0]            orphan_east_q;
  logic [3:0]            overrun_east_q;
  logic [3:0]            queue_empty_east_q;

  // Partition ports
  logic [3:0]            part_iss_valid;
  logic [3:0][7:0]       part_iss_slot;
  logic [3:0]            part_iss_drop;
  logic [3:0]            part_iss_flush;
  logic [3:0]            part_iss_ready;
  logic [3:0]            line_valid;
  logic [3:0][7:0]       line_slot;
  logic [3:0][15:0]      line_stamp;
  logic [3:0][639:0]     line_data;
  logic [3:0]            lost_valid;
  logic [3:0][7:0]       lost_slot;
  logic [3:0]            err_orphan;
  logic [3:0]            err_overrun;
  logic [3:0]            queue_empty;

  // Column memories and release
  logic [3:0][639:0]     read_data;
  logic [3:0]            tag_ce;
  logic [3:0]            tag_we;
  logic [3:0][7:0]       tag_addr;
  logic [3:0][31:0]      tag_wdata;
  logic [3:0][31:0]      tag_rdata;
  logic [3:0]            release_read;
  logic [3:0][7:0]       release_slot;
  logic [3:0]            release_go;
  logic [3:0]            release_late;
  logic [3:0][15:0]      release_tag;

  // Select the scan clock at the top's roots in test mode
  drb_clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  drb_clock_mux u_fab_clk_mux (
    .clk_func  (fab_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (fab_clock)
  );

  // Synchronize the reset inputs
  drb_reset_sync u_core_rst_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  drb_reset_sync u_fab_rst_sync (
    .clk       (fab_clock),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_rst_sync_n)
  );

  // Distribute the core reset in two stages, the same depth to every unit and partition
  always_ff @(posedge core_clock) begin
    if (!core_rst_sync_n) begin
      reset_root_q <= 1'b0;
    end else begin
      reset_root_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clock) begin
    if (!reset_root_q) begin
      reset_sched_q <= 1'b0;
      reset_timestamp_q <= 1'b0;
      reset_ahb_q <= 1'b0;
      reset_slot_q <= '0;
      reset_store_q <= '0;
      reset_return_q <= '0;
      reset_subch_q <= '0;
    end else begin
      reset_sched_q <= 1'b1;
      reset_timestamp_q <= 1'b1;
      reset_ahb_q <= 1'b1;
      reset_slot_q <= '1;
      reset_store_q <= '1;
      reset_return_q <= '1;
      reset_subch_q <= '1;
    end
  end

  // Carry configuration to the columns and the west edge
  always_ff @(posedge core_clock) begin
    if (!reset_ahb_q) begin
      cfg_latency_col_q <= '0;
      cfg_train_col_q <= '0;
      cfg_train_west_q <= '0;
      acc_hold_west_q <= '0;
    end else begin
      cfg_latency_col_q <= cfg_latency;
      cfg_train_col_q <= cfg_train;
      cfg_train_west_q <= cfg_train;
      acc_hold_west_q <= acc_hold;
    end
  end

  // Carry status and events east
  always_ff @(posedge core_clock) begin
    if (!reset_ahb_q) begin
      sub_idle_east_q <= '0;
      credit_east_q <= '0;
      drain_active_east_q <= 1'b1;
      issue_held_east_q <= '1;
      maxlat_east_q <= '0;
      issue_error_east_q <= '0;
      late_release_east_q <= '0;
      late_tag_east_q <= '0;
      lost_east_q <= '0;
      discard_east_q <= '0;
      orphan_east_q <= '0;
      overrun_east_q <= '0;
      queue_empty_east_q <= '0;
    end else begin
      sub_idle_east_q <= sub_idle;
      credit_east_q <= sch_crd_count;
      drain_active_east_q <= drain_active;
      issue_held_east_q <= issue_held;
      maxlat_east_q <= maxlat;
      issue_error_east_q <= issue_error;
      late_release_east_q <= late_release;
      late_tag_east_q <= release_tag;
      lost_east_q <= lost;
      discard_east_q <= discard;
      orphan_east_q <= orphan;
      overrun_east_q <= overrun;
      queue_empty_east_q <= queue_empty;
    end
  end

  // Scheduler ports at the west edge
  drb_sched_if u_sched_if (
    .core_clk      (core_clock),
    .rst_n         (reset_sched_q),
    .sch_acc_valid (sch_acc_valid),
    .sch_acc_ready (sch_acc_ready),
    .sch_acc_tag   (sch_acc_tag),
    .sch_iss_valid (sch_iss_valid),
    .sch_iss_ready (sch_iss_ready),
    .sch_iss_slot  (sch_iss_slot),
    .sch_crd_count (sch_crd_count),
    .rd_rst_n      ({rd_rst3_n, rd_rst2_n, rd_rst1_n, rd_rst0_n}),
    .col_acc_valid (col_acc_valid),
    .col_acc_tag   (col_acc_tag),
    .col_iss_valid (col_iss_valid),
    .col_iss_slot  (col_iss_slot),
    .col_iss_flush (col_iss_flush),
    .col_free      (col_free),
    .col_ready     (col_ready),
    .col_idle      (col_idle),
    .cfg_train     (cfg_train_west_q),
    .acc_hold      (acc_hold_west_q),
    .sub_idle      (sub_idle),
    .issue_held    (issue_held),
    .drain_active  (drain_active)
  );

  // Timestamp between columns 1 and 2
  drb_timestamp u_timestamp (
    .core_clk (core_clock),
    .rst_n    (reset_timestamp_q),
    .now_ts   (now_ts),
    .ts_gray0 (ts_gray[0]),
    .ts_gray1 (ts_gray[1]),
    .ts_gray2 (ts_gray[2]),
    .ts_gray3 (ts_gray[3])
  );

  // Registers at the east edge
  drb_ahb_regs u_ahb_regs (
    .fab_clk        (fab_clock),
    .fab_rst_n      (fab_rst_sync_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .core_clk       (core_clock),
    .core_rst_n     (reset_ahb_q),
    .cfg_latency    (cfg_latency),
    .cfg_train      (cfg_train),
    .acc_hold       (acc_hold),
    .sub_idle       (sub_idle_east_q),
    .free_count     (credit_east_q),
    .drain_active   (drain_active_east_q),
    .issue_held     (issue_held_east_q),
    .maxlat         (maxlat_east_q),
    .overrun        (overrun_east_q),
    .queue_empty    (queue_empty_east_q),
    .ev_issue_error (issue_error_east_q),
    .ev_late        (late_release_east_q),
    .ev_late_tag    (late_tag_east_q),
    .ev_lost        (lost_east_q),
    .ev_orphan      (orphan_east_q),
    .ev_discard     (discard_east_q)
  );

  // Column 0
  drb_slot_ctrl u_slot_ctrl0 (
    .core_clk         (core_clock),
    .rst_n            (reset_slot_q[0]),
    .acc_valid        (col_acc_valid[0]),
    .acc_tag          (col_acc_tag[15:0]),
    .iss_valid        (col_iss_valid[0]),
    .iss_slot         (col_iss_slot[7:0]),
    .iss_flush        (col_iss_flush[0]),
    .free_pulse       (col_free[0]),
    .part_ready       (col_ready[0]),
    .idle             (col_idle[0]),
    .now_ts           (now_ts[15:0]),
    .cfg_latency      (cfg_latency_col_q[11:0]),
    .cfg_train        (cfg_train_col_q[0]),
    .maxlat           (maxlat[0]),
    .issue_error      (issue_error[0]),
    .late_release     (late_release[0]),
    .lost             (lost[0]),
    .discard          (discard[0]),
    .orphan           (orphan[0]),
    .overrun          (overrun[0]),
    .part_iss_valid   (part_iss_valid[0]),
    .part_iss_slot    (part_iss_slot[0]),
    .part_iss_drop    (part_iss_drop[0]),
    .part_iss_flush   (part_iss_flush[0]),
    .part_iss_ready   (part_iss_ready[0]),
    .line_valid       (line_valid[0]),
    .line_slot        (line_slot[0]),
    .line_stamp       (line_stamp[0]),
    .lost_valid       (lost_valid[0]),
    .lost_slot        (lost_slot[0]),
    .part_queue_empty (queue_empty[0]),
    .part_orphan      (err_orphan[0]),
    .part_overrun     (err_overrun[0]),
    .tag_ce           (tag_ce[0]),
    .tag_we           (tag_we[0]),
    .tag_addr         (tag_addr[0]),
    .tag_wdata        (tag_wdata[0]),
    .tag_rdata        (tag_rdata[0]),
    .release_read     (release_read[0]),
    .release_slot     (release_slot[0]),
    .release_go       (release_go[0]),
    .release_late     (release_late[0]),
    .release_tag      (release_tag[0])
  );

  drb_line_store u_line_store0 (
    .core_clk     (core_clock),
    .rst_n        (reset_store_q[0]),
    .line_valid   (line_valid[0]),
    .line_slot    (line_slot[0]),
    .line_data    (line_data[0]),
    .release_read (release_read[0]),
    .release_slot (release_slot[0]),
    .read_data    (read_data[0]),
    .tag_ce       (tag_ce[0]),
    .tag_we       (tag_we[0]),
    .tag_addr     (tag_addr[0]),
    .tag_wdata    (tag_wdata[0]),
    .tag_rdata    (tag_rdata[0])
  );

  drb_return_port u_return_port0 (
    .core_clk     (core_clock),
    .rst_n        (reset_return_q[0]),
    .scan_en      (scan_en),
    .release_go   (release_go[0]),
    .release_late (release_late[0]),
    .release_tag  (release_tag[0]),
    .release_data (read_data[0]),
    .ret_valid    (ret0_valid),
    .ret_late     (ret0_late),
    .ret_tag      (ret0_tag),
    .ret_data     (ret0_data)
  );

  drb_subch u_subch0 (
    .rd_clk           (rd_clk0),
    .rd_rst_n         (rd_rst0_n),
    .dfi_rddata       (dfi0_rddata),
    .dfi_rddata_valid (dfi0_rddata_valid),
    .core_clk         (core_clk),
    .core_rst_n       (reset_subch_q[0]),
    .ts_gray          (ts_gray[0]),
    .iss_valid        (part_iss_valid[0]),
    .iss_ready        (part_iss_ready[0]),
    .iss_slot         (part_iss_slot[0]),
    .iss_drop         (part_iss_drop[0]),
    .iss_flush        (part_iss_flush[0]),
    .line_valid       (line_valid[0]),
    .line_slot        (line_slot[0]),
    .line_stamp       (line_stamp[0]),
    .line_data        (line_data[0]),
    .lost_valid       (lost_valid[0]),
    .lost_slot        (lost_slot[0]),
    .err_orphan       (err_orphan[0]),
    .err_overrun      (err_overrun[0]),
    .queue_empty      (queue_empty[0]),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16])
  );

  // Column 1
  drb_slot_ctrl u_slot_ctrl1 (
    .core_clk         (core_clock),
    .rst_n            (reset_slot_q[1]),
    .acc_valid        (col_acc_valid[1]),
    .acc_tag          (col_acc_tag[31:16]),
    .iss_valid        (col_iss_valid[1]),
    .iss_slot         (col_iss_slot[15:8]),
    .iss_flush        (col_iss_flush[1]),
    .free_pulse       (col_free[1]),
    .part_ready       (col_ready[1]),
    .idle             (col_idle[1]),
    .now_ts           (now_ts[31:16]),
    .cfg_latency      (cfg_latency_col_q[23:12]),
    .cfg_train        (cfg_train_col_q[1]),
    .maxlat           (maxlat[1]),
    .issue_error      (issue_error[1]),
    .late_release     (late_release[1]),
    .lost             (lost[1]),
    .discard          (discard[1]),
    .orphan           (orphan[1]),
    .overrun          (overrun[1]),
    .part_iss_valid   (part_iss_valid[1]),
    .part_iss_slot    (part_iss_slot[1]),
    .part_iss_drop    (part_iss_drop[1]),
    .part_iss_flush   (part_iss_flush[1]),
    .part_iss_ready   (part_iss_ready[1]),
    .line_valid       (line_valid[1]),
    .line_slot        (line_slot[1]),
    .line_stamp       (line_stamp[1]),
    .lost_valid       (lost_valid[1]),
    .lost_slot        (lost_slot[1]),
    .part_queue_empty (queue_empty[1]),
    .part_orphan      (err_orphan[1]),
    .part_overrun     (err_overrun[1]),
    .tag_ce           (tag_ce[1]),
    .tag_we           (tag_we[1]),
    .tag_addr         (tag_addr[1]),
    .tag_wdata        (tag_wdata[1]),
    .tag_rdata        (tag_rdata[1]),
    .release_read     (release_read[1]),
    .release_slot     (release_slot[1]),
    .release_go       (release_go[1]),
    .release_late     (release_late[1]),
    .release_tag      (release_tag[1])
  );

  drb_line_store u_line_store1 (
    .core_clk     (core_clock),
    .rst_n        (reset_store_q[1]),
    .line_valid   (line_valid[1]),
    .line_slot    (line_slot[1]),
    .line_data    (line_data[1]),
    .release_read (release_read[1]),
    .release_slot (release_slot[1]),
    .read_data    (read_data[1]),
    .tag_ce       (tag_ce[1]),
    .tag_we       (tag_we[1]),
    .tag_addr     (tag_addr[1]),
    .tag_wdata    (tag_wdata[1]),
    .tag_rdata    (tag_rdata[1])
  );

  drb_return_port u_return_port1 (
    .core_clk     (core_clock),
    .rst_n        (reset_return_q[1]),
    .scan_en      (scan_en),
    .release_go   (release_go[1]),
    .release_late (release_late[1]),
    .release_tag  (release_tag[1]),
    .release_data (read_data[1]),
    .ret_valid    (ret1_valid),
    .ret_late     (ret1_late),
    .ret_tag      (ret1_tag),
    .ret_data     (ret1_data)
  );

  drb_subch u_subch1 (
    .rd_clk           (rd_clk1),
    .rd_rst_n         (rd_rst1_n),
    .dfi_rddata       (dfi1_rddata),
    .dfi_rddata_valid (dfi1_rddata_valid),
    .core_clk         (core_clk),
    .core_rst_n       (reset_subch_q[1]),
    .ts_gray          (ts_gray[1]),
    .iss_valid        (part_iss_valid[1]),
    .iss_ready        (part_iss_ready[1]),
    .iss_slot         (part_iss_slot[1]),
    .iss_drop         (part_iss_drop[1]),
    .iss_flush        (part_iss_flush[1]),
    .line_valid       (line_valid[1]),
    .line_slot        (line_slot[1]),
    .line_stamp       (line_stamp[1]),
    .line_data        (line_data[1]),
    .lost_valid       (lost_valid[1]),
    .lost_slot        (lost_slot[1]),
    .err_orphan       (err_orphan[1]),
    .err_overrun      (err_overrun[1]),
    .queue_empty      (queue_empty[1]),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24])
  );

  // Column 2
  drb_slot_ctrl u_slot_ctrl2 (
    .core_clk         (core_clock),
    .rst_n            (reset_slot_q[2]),
    .acc_valid        (col_acc_valid[2]),
    .acc_tag          (col_acc_tag[47:32]),
    .iss_valid        (col_iss_valid[2]),
    .iss_slot         (col_iss_slot[23:16]),
    .iss_flush        (col_iss_flush[2]),
    .free_pulse       (col_free[2]),
    .part_ready       (col_ready[2]),
    .idle             (col_idle[2]),
    .now_ts           (now_ts[47:32]),
    .cfg_latency      (cfg_latency_col_q[35:24]),
    .cfg_train        (cfg_train_col_q[2]),
    .maxlat           (maxlat[2]),
    .issue_error      (issue_error[2]),
    .late_release     (late_release[2]),
    .lost             (lost[2]),
    .discard          (discard[2]),
    .orphan           (orphan[2]),
    .overrun          (overrun[2]),
    .part_iss_valid   (part_iss_valid[2]),
    .part_iss_slot    (part_iss_slot[2]),
    .part_iss_drop    (part_iss_drop[2]),
    .part_iss_flush   (part_iss_flush[2]),
    .part_iss_ready   (part_iss_ready[2]),
    .line_valid       (line_valid[2]),
    .line_slot        (line_slot[2]),
    .line_stamp       (line_stamp[2]),
    .lost_valid       (lost_valid[2]),
    .lost_slot        (lost_slot[2]),
    .part_queue_empty (queue_empty[2]),
    .part_orphan      (err_orphan[2]),
    .part_overrun     (err_overrun[2]),
    .tag_ce           (tag_ce[2]),
    .tag_we           (tag_we[2]),
    .tag_addr         (tag_addr[2]),
    .tag_wdata        (tag_wdata[2]),
    .tag_rdata        (tag_rdata[2]),
    .release_read     (release_read[2]),
    .release_slot     (release_slot[2]),
    .release_go       (release_go[2]),
    .release_late     (release_late[2]),
    .release_tag      (release_tag[2])
  );

  drb_line_store u_line_store2 (
    .core_clk     (core_clock),
    .rst_n        (reset_store_q[2]),
    .line_valid   (line_valid[2]),
    .line_slot    (line_slot[2]),
    .line_data    (line_data[2]),
    .release_read (release_read[2]),
    .release_slot (release_slot[2]),
    .read_data    (read_data[2]),
    .tag_ce       (tag_ce[2]),
    .tag_we       (tag_we[2]),
    .tag_addr     (tag_addr[2]),
    .tag_wdata    (tag_wdata[2]),
    .tag_rdata    (tag_rdata[2])
  );

  drb_return_port u_return_port2 (
    .core_clk     (core_clock),
    .rst_n        (reset_return_q[2]),
    .scan_en      (scan_en),
    .release_go   (release_go[2]),
    .release_late (release_late[2]),
    .release_tag  (release_tag[2]),
    .release_data (read_data[2]),
    .ret_valid    (ret2_valid),
    .ret_late     (ret2_late),
    .ret_tag      (ret2_tag),
    .ret_data     (ret2_data)
  );

  drb_subch u_subch2 (
    .rd_clk           (rd_clk2),
    .rd_rst_n         (rd_rst2_n),
    .dfi_rddata       (dfi2_rddata),
    .dfi_rddata_valid (dfi2_rddata_valid),
    .core_clk         (core_clk),
    .core_rst_n       (reset_subch_q[2]),
    .ts_gray          (ts_gray[2]),
    .iss_valid        (part_iss_valid[2]),
    .iss_ready        (part_iss_ready[2]),
    .iss_slot         (part_iss_slot[2]),
    .iss_drop         (part_iss_drop[2]),
    .iss_flush        (part_iss_flush[2]),
    .line_valid       (line_valid[2]),
    .line_slot        (line_slot[2]),
    .line_stamp       (line_stamp[2]),
    .line_data        (line_data[2]),
    .lost_valid       (lost_valid[2]),
    .lost_slot        (lost_slot[2]),
    .err_orphan       (err_orphan[2]),
    .err_overrun      (err_overrun[2]),
    .queue_empty      (queue_empty[2]),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[39:32]),
    .scan_out         (scan_out[39:32])
  );

  // Column 3
  drb_slot_ctrl u_slot_ctrl3 (
    .core_clk         (core_clock),
    .rst_n            (reset_slot_q[3]),
    .acc_valid        (col_acc_valid[3]),
    .acc_tag          (col_acc_tag[63:48]),
    .iss_valid        (col_iss_valid[3]),
    .iss_slot         (col_iss_slot[31:24]),
    .iss_flush        (col_iss_flush[3]),
    .free_pulse       (col_free[3]),
    .part_ready       (col_ready[3]),
    .idle             (col_idle[3]),
    .now_ts           (now_ts[63:48]),
    .cfg_latency      (cfg_latency_col_q[47:36]),
    .cfg_train        (cfg_train_col_q[3]),
    .maxlat           (maxlat[3]),
    .issue_error      (issue_error[3]),
    .late_release     (late_release[3]),
    .lost             (lost[3]),
    .discard          (discard[3]),
    .orphan           (orphan[3]),
    .overrun          (overrun[3]),
    .part_iss_valid   (part_iss_valid[3]),
    .part_iss_slot    (part_iss_slot[3]),
    .part_iss_drop    (part_iss_drop[3]),
    .part_iss_flush   (part_iss_flush[3]),
    .part_iss_ready   (part_iss_ready[3]),
    .line_valid       (line_valid[3]),
    .line_slot        (line_slot[3]),
    .line_stamp       (line_stamp[3]),
    .lost_valid       (lost_valid[3]),
    .lost_slot        (lost_slot[3]),
    .part_queue_empty (queue_empty[3]),
    .part_orphan      (err_orphan[3]),
    .part_overrun     (err_overrun[3]),
    .tag_ce           (tag_ce[3]),
    .tag_we           (tag_we[3]),
    .tag_addr         (tag_addr[3]),
    .tag_wdata        (tag_wdata[3]),
    .tag_rdata        (tag_rdata[3]),
    .release_read     (release_read[3]),
    .release_slot     (release_slot[3]),
    .release_go       (release_go[3]),
    .release_late     (release_late[3]),
    .release_tag      (release_tag[3])
  );

  drb_line_store u_line_store3 (
    .core_clk     (core_clock),
    .rst_n        (reset_store_q[3]),
    .line_valid   (line_valid[3]),
    .line_slot    (line_slot[3]),
    .line_data    (line_data[3]),
    .release_read (release_read[3]),
    .release_slot (release_slot[3]),
    .read_data    (read_data[3]),
    .tag_ce       (tag_ce[3]),
    .tag_we       (tag_we[3]),
    .tag_addr     (tag_addr[3]),
    .tag_wdata    (tag_wdata[3]),
    .tag_rdata    (tag_rdata[3])
  );

  drb_return_port u_return_port3 (
    .core_clk     (core_clock),
    .rst_n        (reset_return_q[3]),
    .scan_en      (scan_en),
    .release_go   (release_go[3]),
    .release_late (release_late[3]),
    .release_tag  (release_tag[3]),
    .release_data (read_data[3]),
    .ret_valid    (ret3_valid),
    .ret_late     (ret3_late),
    .ret_tag      (ret3_tag),
    .ret_data     (ret3_data)
  );

  drb_subch u_subch3 (
    .rd_clk           (rd_clk3),
    .rd_rst_n         (rd_rst3_n),
    .dfi_rddata       (dfi3_rddata),
    .dfi_rddata_valid (dfi3_rddata_valid),
    .core_clk         (core_clk),
    .core_rst_n       (reset_subch_q[3]),
    .ts_gray          (ts_gray[3]),
    .iss_valid        (part_iss_valid[3]),
    .iss_ready        (part_iss_ready[3]),
    .iss_slot         (part_iss_slot[3]),
    .iss_drop         (part_iss_drop[3]),
    .iss_flush        (part_iss_flush[3]),
    .line_valid       (line_valid[3]),
    .line_slot        (line_slot[3]),
    .line_stamp       (line_stamp[3]),
    .line_data        (line_data[3]),
    .lost_valid       (lost_valid[3]),
    .lost_slot        (lost_slot[3]),
    .err_orphan       (err_orphan[3]),
    .err_overrun      (err_overrun[3]),
    .queue_empty      (queue_empty[3]),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[47:40]),
    .scan_out         (scan_out[47:40])
  );

  // Leave the top's own chains to scan insertion
  assign scan_out[15:0] = '0;

endmodule
