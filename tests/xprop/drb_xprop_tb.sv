// Reset from unknown state testbench

`timescale 1ns / 1ps

module drb_xprop_tb;

  localparam real CORE_HALF = 0.4717;
  localparam real READ_HALF = 0.625;
  localparam real FABRIC_HALF = 1.25;
  localparam int  RESET_CYCLES = 64;

  logic         core_clk;
  logic         core_rst_n;
  logic [3:0]   sch_acc_ready;
  logic [3:0]   sch_iss_ready;
  logic [35:0]  sch_crd_count;
  logic [3:0]   ret_valid;
  logic [3:0]   ret_late;
  logic [3:0]   rd_clk;
  logic [3:0]   rd_rst_n;
  logic         fab_clk;
  logic         fab_rst_n;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  int           check_cycles;
  int           unknown_count;
  int           core_checks;
  int           fabric_checks;
  bit           checking;

  // Quiet ports, functional mode
  drb_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .sch_acc_valid     ('0),
    .sch_acc_ready     (sch_acc_ready),
    .sch_acc_tag       ('0),
    .sch_iss_valid     ('0),
    .sch_iss_ready     (sch_iss_ready),
    .sch_iss_slot      ('0),
    .sch_crd_count     (sch_crd_count),
    .ret0_valid        (ret_valid[0]),
    .ret0_late         (ret_late[0]),
    .ret0_tag          (),
    .ret0_data         (),
    .ret1_valid        (ret_valid[1]),
    .ret1_late         (ret_late[1]),
    .ret1_tag          (),
    .ret1_data         (),
    .ret2_valid        (ret_valid[2]),
    .ret2_late         (ret_late[2]),
    .ret2_tag          (),
    .ret2_data         (),
    .ret3_valid        (ret_valid[3]),
    .ret3_late         (ret_late[3]),
    .ret3_tag          (),
    .ret3_data         (),
    .rd_clk0           (rd_clk[0]),
    .rd_rst0_n         (rd_rst_n[0]),
    .dfi0_rddata       ('0),
    .dfi0_rddata_valid ('0),
    .rd_clk1           (rd_clk[1]),
    .rd_rst1_n         (rd_rst_n[1]),
    .dfi1_rddata       ('0),
    .dfi1_rddata_valid ('0),
    .rd_clk2           (rd_clk[2]),
    .rd_rst2_n         (rd_rst_n[2]),
    .dfi2_rddata       ('0),
    .dfi2_rddata_valid ('0),
    .rd_clk3           (rd_clk[3]),
    .rd_rst3_n         (rd_rst_n[3]),
    .dfi3_rddata       ('0),
    .dfi3_rddata_valid ('0),
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .ahb_hsel          (1'b0),
    .ahb_haddr         ('0),
    .ahb_htrans        ('0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         ('0),
    .ahb_hwdata        ('0),
    .ahb_hready        (1'b1),
    .ahb_hrdata        (),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .scan_clk          (1'b0),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          ()
  );

  // Run the clocks, the read clocks at their own phases
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end
  for (genvar n = 0; n < 4; n++) begin : g_read_clock
    initial begin
      rd_clk[n] = 1'b0;
      #(0.17 + 0.29 * n);
      forever #(READ_HALF) rd_clk[n] = ~rd_clk[n];
    end
  end
  initial begin
    fab_clk = 1'b0;
    #0.31;
    forever #(FABRIC_HALF) fab_clk = ~fab_clk;
  end

  // Report an unknown control output
  int unknown_of [string];
  task automatic report_unknown(string name, logic [63:0] value, bit unknown);
    if (!unknown_of.exists(name)) begin
      unknown_of[name] = 0;
    end
    if (unknown) begin
      unknown_of[name]++;
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("%t: %s is unknown (%b)", $realtime, name, value);
      end
    end
  endtask

  // Check the core outputs between core edges
  always @(negedge core_clk) begin
    if (checking) begin
      core_checks++;
      report_unknown("sch_acc_ready", 64'(sch_acc_ready), $isunknown(sch_acc_ready));
      report_unknown("sch_iss_ready", 64'(sch_iss_ready), $isunknown(sch_iss_ready));
      report_unknown("sch_crd_count", 64'(sch_crd_count), $isunknown(sch_crd_count));
      for (int n = 0; n < 4; n++) begin
        report_unknown($sformatf("ret%0d_valid", n), 64'(ret_valid[n]), $isunknown(ret_valid[n]));
        report_unknown($sformatf("ret%0d_late", n), 64'(ret_late[n]), $isunknown(ret_late[n]));
      end
    end
  end

  // Check the fabric outputs between fabric edges
  always @(negedge fab_clk) begin
    if (checking) begin
      fabric_checks++;
      report_unknown("ahb_hreadyout", 64'(ahb_hreadyout), $isunknown(ahb_hreadyout));
      report_unknown("ahb_hresp", 64'(ahb_hresp), $isunknown(ahb_hresp));
    end
  end

  // Reset every domain from unknown state, then watch past the drain window
  initial begin
    if (!$value$plusargs("cycles=%d", check_cycles)) begin
      check_cycles = 4400;
    end
    checking = 1'b0;
    unknown_count = 0;
    core_checks = 0;
    fabric_checks = 0;
    core_rst_n = 1'b0;
    rd_rst_n = '0;
    fab_rst_n = 1'b0;
    $display("Resets asserted for %0d core cycles, registers unknown", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    rd_rst_n = '1;
    fab_rst_n = 1'b1;
    $display("%t: resets released, checking %0d core cycles", $realtime, check_cycles);
    checking = 1'b1;
    for (int cycle = 1; cycle <= check_cycles; cycle++) begin
      @(posedge core_clk);
      if (cycle % 1000 == 0) begin
        $display("%t: %0d core cycles checked, %0d unknown outputs", $realtime, cycle, unknown_count);
      end
    end
    @(negedge core_clk);
    checking = 1'b0;
    $display("%0d core and %0d fabric samples of the control outputs", core_checks, fabric_checks);
    $display("%-14s %8s  %s", "Output", "Unknown", "Result");
    foreach (unknown_of[name]) begin
      $display("%-14s %8d  %s", name, unknown_of[name], unknown_of[name] == 0 ? "PASS" : "FAIL");
    end
    if (unknown_count == 0 && core_checks >= check_cycles) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL (%0d unknown outputs)", unknown_count);
    end
    $finish;
  end

endmodule
