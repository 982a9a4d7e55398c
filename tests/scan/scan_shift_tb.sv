// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 48;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_CYCLES = 4096;
  localparam int WINDOW = 64;

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Run the functional clocks and hold every reset asserted, which test mode must keep from the chains
  logic       core_clk = 1'b0;
  logic       fab_clk = 1'b0;
  logic [3:0] rd_clk = '0;
  logic [3:0] dfi_valid = '0;
  logic       clocks_run = 1'b1;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;

  always #0.4717 core_clk = clocks_run & ~core_clk;
  always #1.25 fab_clk = clocks_run & ~fab_clk;
  for (genvar n = 0; n < 4; n++) begin : read_clock
    initial begin
      #(0.15 + 0.29 * n);
      forever #0.625 rd_clk[n] = clocks_run & ~rd_clk[n];
    end
  end
  always @(posedge core_clk) dfi_valid <= dfi_valid + 4'd5;

  // Shift mode
`ifdef SCAN_TOP
  drb_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (1'b0),
    .sch_acc_valid     ('0),
    .sch_acc_ready     (),
    .sch_acc_tag       ('0),
    .sch_iss_valid     ('0),
    .sch_iss_ready     (),
    .sch_iss_slot      ('0),
    .sch_crd_count     (),
    .ret0_valid        (),
    .ret0_late         (),
    .ret0_tag          (),
    .ret0_data         (),
    .ret1_valid        (),
    .ret1_late         (),
    .ret1_tag          (),
    .ret1_data         (),
    .ret2_valid        (),
    .ret2_late         (),
    .ret2_tag          (),
    .ret2_data         (),
    .ret3_valid        (),
    .ret3_late         (),
    .ret3_tag          (),
    .ret3_data         (),
    .rd_clk0           (rd_clk[0]),
    .rd_rst0_n         (1'b0),
    .dfi0_rddata       ('0),
    .dfi0_rddata_valid (dfi_valid),
    .rd_clk1           (rd_clk[1]),
    .rd_rst1_n         (1'b0),
    .dfi1_rddata       ('0),
    .dfi1_rddata_valid (dfi_valid),
    .rd_clk2           (rd_clk[2]),
    .rd_rst2_n         (1'b0),
    .dfi2_rddata       ('0),
    .dfi2_rddata_valid (dfi_valid),
    .rd_clk3           (rd_clk[3]),
    .rd_rst3_n         (1'b0),
    .dfi3_rddata       ('0),
    .dfi3_rddata_valid (dfi_valid),
    .fab_clk           (fab_clk),
    .fab_rst_n         (1'b0),
    .ahb_hsel          (1'b0),
    .ahb_haddr         ('0),
    .ahb_htrans        ('0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         ('0),
    .ahb_hwdata        ('0),
    .ahb_hready        (1'b1),
    .ahb_hrdata        (),
    .ahb_hreadyout     (),
    .ahb_hresp         (),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`else
  drb_subch dut (
    .rd_clk           (rd_clk[0]),
    .rd_rst_n         (1'b0),
    .dfi_rddata       ('0),
    .dfi_rddata_valid (dfi_valid),
    .core_clk         (core_clk),
    .core_rst_n       (1'b0),
    .ts_gray          ('0),
    .iss_valid        (1'b0),
    .iss_ready        (),
    .iss_slot         ('0),
    .iss_drop         (1'b0),
    .iss_flush        (1'b0),
    .line_valid       (),
    .line_slot        (),
    .line_stamp       (),
    .line_data        (),
    .lost_valid       (),
    .lost_slot        (),
    .err_orphan       (),
    .err_overrun      (),
    .queue_empty      (),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  int     expected_length [CHAINS];
  bit     expected_inverting [CHAINS];
  bit     sent [CHAINS][MAX_CYCLES];
  bit     seen [CHAINS][MAX_CYCLES];
  int     cycles;
  int     failures;
  bit     captured [CHAINS];
  bit     functional [CHAINS];

  // Read the chain list
  // Each line gives a chain, its length in flops and 1 where it inverts.
  initial begin
    int file;
    int chain;
    int length;
    int inverting;
    string list;
    if (!$value$plusargs("chains=%s", list) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "give +chains=FILE and +cycles=N");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "%0d cycles, at most %0d", cycles, MAX_CYCLES);
    end
    for (int c = 0; c < CHAINS; c++) begin
      expected_length[c] = -1;
    end
    file = $fopen(list, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", list);
    end
    while ($fscanf(file, "%d %d %d", chain, length, inverting) == 3) begin
      expected_length[chain] = length;
      expected_inverting[chain] = inverting[0];
    end
    $fclose(file);
  end

  // Shift a random stream through every chain
  // Each chain gets its own stream, and an output is sampled after the falling edge, so it shows
  // the state that the rising edge before it shifted in. The bit that reaches the output at the
  // last edge is chosen to show 1 there, so that an output gated outside shift shows.
  initial begin
    logic [31:0] state [CHAINS];
    scan_clk = 1'b0;
    scan_in = '0;
    failures = 0;
    #1;
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9e37_79b9 ^ (32'(c + 1) * 32'h85eb_ca6b);
    end
    $display("Shifting %0d cycles through %0d chains", cycles, CHAINS);
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
        scan_in[c] = state[c][0];
        if (expected_length[c] > 0 && t == cycles - expected_length[c]) begin
          scan_in[c] = ~expected_inverting[c];
        end
        sent[c][t] = scan_in[c];
      end
      #2 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      #2;
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
      end
      #1;
      if (t % 500 == 499) begin
        $display("  %0d cycles shifted", t + 1);
      end
    end

    // Stop every clock, then leave shift for capture and capture for functional mode
    // No flop changes, so each output must keep showing the last flop of its chain.
    clocks_run = 1'b0;
    #10 scan_en = 1'b0;
    #5;
    for (int c = 0; c < CHAINS; c++) begin
      captured[c] = scan_out[c];
    end
    test_mode = 1'b0;
    #5;
    for (int c = 0; c < CHAINS; c++) begin
      functional[c] = scan_out[c];
    end

    // Find each chain's delay and polarity
    // The delay is the one for which the output repeats the input over every cycle after it, and
    // the random streams make a wrong delay fail within a few cycles. An output with no chain in
    // the list must hold 0 throughout.
    for (int c = 0; c < CHAINS; c++) begin
      int found_length;
      int found_inverting;
      int high_cycles;
      if (expected_length[c] < 0) begin
        high_cycles = 0;
        for (int t = 0; t < cycles; t++) begin
          high_cycles += int'(seen[c][t]);
        end
        if (high_cycles == 0 && !captured[c] && !functional[c]) begin
          $display("chain %2d: no chain, held at 0  PASS", c);
        end else begin
          $display("chain %2d: no chain, high in %0d of %0d shift cycles, %0d in capture and %0d in functional mode, expected 0  FAIL",
                   c, high_cycles, cycles, captured[c], functional[c]);
          failures++;
        end
        continue;
      end
      found_length = -1;
      found_inverting = 0;
      for (int delay = 0; delay + WINDOW <= cycles && found_length < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && found_length < 0; polarity++) begin
          bit matched;
          matched = 1'b1;
          for (int t = delay; t < cycles && matched; t++) begin
            if (seen[c][t] != (sent[c][t - delay] ^ polarity[0])) begin
              matched = 1'b0;
            end
          end
          if (matched) begin
            found_length = delay + 1;
            found_inverting = polarity;
          end
        end
      end
      if (found_length < 0) begin
        $display("chain %2d: no delay up to %0d cycles repeats the input, expected %0d flops  FAIL", c,
                 cycles - WINDOW, expected_length[c]);
        failures++;
      end else if (found_length != expected_length[c] || found_inverting != int'(expected_inverting[c])) begin
        $display("chain %2d: %4d flops, %s, expected %4d flops, %s  FAIL", c, found_length,
                 found_inverting ? "inverting" : "true", expected_length[c],
                 expected_inverting[c] ? "inverting" : "true");
        failures++;
      end else if (captured[c] != seen[c][cycles - 1] || functional[c] != seen[c][cycles - 1]) begin
        $display("chain %2d: %4d flops, %s, then %0d in capture and %0d in functional mode, expected %0d  FAIL", c,
                 found_length, found_inverting ? "inverting" : "true", captured[c], functional[c],
                 seen[c][cycles - 1]);
        failures++;
      end else begin
        $display("chain %2d: %4d flops, %s, held outside shift  PASS", c, found_length,
                 found_inverting ? "inverting" : "true");
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d chains)", failures);
    end
    $finish;
  end

endmodule
