// AHB register file testbench

`timescale 1ps / 1ps

module drb_ahb_regs_tb;

  localparam logic [31:0] ID_VALUE = 32'h4452_4231;

  typedef struct {
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    int          gap;
    logic [31:0] rdata;
    logic        error;
    int          waits;
    int          address_waits;
  } transfer_t;

  logic fab_clk = 1'b0;
  logic core_clk = 1'b0;
  logic fab_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  always #1250 fab_clk = ~fab_clk;

  always begin
    #471 core_clk = 1'b1;
    #472 core_clk = 1'b0;
  end

  // AHB-Lite
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  // The bus has one subordinate
  assign ahb_hready = ahb_hreadyout;

  // Core side
  logic [47:0] cfg_latency;
  logic [3:0]  cfg_train;
  logic [3:0]  acc_hold;
  logic [3:0]  sub_idle = '1;
  logic [35:0] free_count = {4{9'd256}};
  logic        drain_active = 1'b0;
  logic [3:0]  issue_held = '0;
  logic [63:0] maxlat = '0;
  logic [3:0]  overrun = '0;
  logic [3:0]  queue_empty = '1;
  logic [3:0]  ev_issue_error = '0;
  logic [3:0]  ev_late = '0;
  logic [63:0] ev_late_tag = '0;
  logic [3:0]  ev_lost = '0;
  logic [3:0]  ev_orphan = '0;
  logic [3:0]  ev_discard = '0;

  drb_ahb_regs u_dut (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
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
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_latency    (cfg_latency),
    .cfg_train      (cfg_train),
    .acc_hold       (acc_hold),
    .sub_idle       (sub_idle),
    .free_count     (free_count),
    .drain_active   (drain_active),
    .issue_held     (issue_held),
    .maxlat         (maxlat),
    .overrun        (overrun),
    .queue_empty    (queue_empty),
    .ev_issue_error (ev_issue_error),
    .ev_late        (ev_late),
    .ev_late_tag    (ev_late_tag),
    .ev_lost        (ev_lost),
    .ev_orphan      (ev_orphan),
    .ev_discard     (ev_discard)
  );

  int    errors = 0;
  int    checks = 0;
  string phase_name = "reset";

  task automatic fail(input string what);
    errors++;
    $display("ERROR %s at %0t ps: %s", phase_name, $time, what);
  endtask

  // Check the response shape at every fabric edge
  logic last_hreadyout = 1'b1;
  logic last_hresp = 1'b0;

  always @(posedge fab_clk) begin
    if (fab_rst_n) begin
      if (ahb_hresp && ahb_hreadyout && !(last_hresp && !last_hreadyout)) begin
        fail("ERROR response without its first cycle");
      end
      if (last_hresp && !last_hreadyout && !(ahb_hresp && ahb_hreadyout)) begin
        fail("ERROR response without its second cycle");
      end
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail("unknown response");
      end
    end
    last_hreadyout = ahb_hreadyout;
    last_hresp = ahb_hresp;
  end

  // Check ready and OKAY whenever the fabric reset is asserted, from its first instant
  int reset_samples = 0;

  always begin
    @(fab_rst_n or ahb_hreadyout or ahb_hresp or posedge fab_clk);
    #1;
    if (fab_rst_n === 1'b0) begin
      reset_samples++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b in fabric reset", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  // Check that a refused write never holds accepts
  logic hold_forbidden = 1'b0;

  always @(negedge core_clk) begin
    if (hold_forbidden && acc_hold !== 4'b0000) begin
      fail($sformatf("hold %b for a refused write", acc_hold));
    end
  end

  // Check that the crossing command changes only while the core side is idle
  logic        core_busy = 1'b0;
  logic [22:0] last_command;
  int          command_loads = 0;

  always @(negedge core_clk) begin
    core_busy = u_dut.u_request_sync.stage_q[0] | u_dut.request_core | (int'(u_dut.core_state_q) != 0);
  end

  always @(posedge fab_clk) begin
    #1;
    if ({u_dut.xfer_write_q, u_dut.xfer_addr_q, u_dut.xfer_wdata_q} !== last_command) begin
      command_loads++;
      if (core_busy) begin
        fail("crossing command changed while the core side works");
      end
    end
    last_command = {u_dut.xfer_write_q, u_dut.xfer_addr_q, u_dut.xfer_wdata_q};
  end

  // Check that configuration changes only under a hold
  logic [47:0] last_latency;
  logic [3:0]  last_train;
  int          hold_cycles [4];
  int          config_writes = 0;

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      for (int s = 0; s < 4; s++) begin
        if (cfg_latency[12*s +: 12] !== last_latency[12*s +: 12] || cfg_train[s] !== last_train[s]) begin
          config_writes++;
          if (!acc_hold[s] || hold_cycles[s] < 16) begin
            fail($sformatf("subchannel %0d configuration changed after %0d held cycles", s, hold_cycles[s]));
          end
          if (!sub_idle[s]) begin
            fail($sformatf("subchannel %0d configuration changed while busy", s));
          end
        end
        hold_cycles[s] = acc_hold[s] ? hold_cycles[s] + 1 : 0;
        if (hold_cycles[s] > 40) begin
          fail($sformatf("subchannel %0d held for %0d cycles", s, hold_cycles[s]));
        end
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        hold_cycles[s] = 0;
      end
    end
    last_latency = cfg_latency;
    last_train = cfg_train;
  end

  // Check that an event in a counter's clearing cycle is counted
  int              clear_checks = 0;
  int              clear_events = 0;
  logic [4:0][3:0] clear_seen = '0;
  logic [4:0][3:0] event_seen = '0;

  always @(negedge core_clk) begin
    for (int k = 0; k < 5; k++) begin
      for (int s = 0; s < 4; s++) begin
        if (core_rst_n && clear_seen[k][s]) begin
          clear_checks++;
          clear_events += int'(event_seen[k][s]);
          if (u_dut.count_q[k][s] != {15'd0, event_seen[k][s]}) begin
            fail($sformatf("counter %0d of subchannel %0d is %0d after a clear", k, s, u_dut.count_q[k][s]));
          end
        end
      end
    end
    clear_seen = u_dut.clear;
    event_seen = u_dut.event_q;
  end

  // Note the core edge at which a core reset reaches the block
  logic core_reset_seen = 1'b0;
  time  core_reset_time = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0 && !core_reset_seen) begin
      core_reset_seen = 1'b1;
      core_reset_time = $time;
    end else if (core_rst_n === 1'b1) begin
      core_reset_seen = 1'b0;
    end
  end

  // Keep the response as it stood before that edge
  logic        error_before;
  logic [31:0] rdata_before;

  always @(negedge core_clk) begin
    if (!core_reset_seen) begin
      error_before = u_dut.error_q;
      rdata_before = u_dut.rdata_q;
    end
  end

  // Registers that the fabric side loads from error_q and rdata_q when it acts on the acknowledge
  typedef struct packed {
    logic        to_error;
    logic        hresp;
    logic        hreadyout;
    logic [31:0] hrdata;
  } response_t;

  function automatic response_t response_next(input logic error, input logic [31:0] rdata, input logic hresp,
                                              input logic hreadyout);
    response_t next;

    next.to_error = error;
    next.hresp = error ? 1'b1 : hresp;
    next.hreadyout = error ? hreadyout : 1'b1;
    next.hrdata = error ? 32'h0 : rdata;
    return next;
  endfunction

  // Bits of the race mix: the state, HRESP and HREADYOUT registers take the value from before the
  // core reset when their bit is set, and the data register by one of four bit patterns
  function automatic logic [31:0] data_pattern(input int mix);
    case (mix / 8)
      0: return 32'h0000_0000;
      1: return 32'hFFFF_FFFF;
      2: return 32'h5555_5555;
      default: return 32'hAAAA_AAAA;
    endcase
  endfunction

  // Model the race at the edge at which the fabric side acts on the acknowledge. Zero-delay simulation
  // loads every register with the value after a core reset that came before the edge, so each register
  // chosen by race_mix is then loaded with the value that it would have taken from before the reset,
  // as wire delays of up to the crossing's bound can make it do.
  int          race_mix = -1;
  logic        race_acted;
  logic        race_cut;
  logic        race_changed;
  time         race_time;

  always @(negedge fab_clk) begin
    logic        hresp_now;
    logic        hreadyout_now;
    logic        error_after;
    logic [31:0] rdata_after;
    response_t   response_after;
    response_t   response_before;
    response_t   seen;
    logic [31:0] mask;

    if (race_mix >= 0 && int'(u_dut.fab_state_q) == 3 && u_dut.ack_fab === 1'b1) begin
      hresp_now = u_dut.hresp_q;
      hreadyout_now = u_dut.hreadyout_q;
      @(posedge fab_clk);
      race_time = $time;
      race_cut = core_reset_seen;
      error_after = u_dut.error_q;
      rdata_after = u_dut.rdata_q;
      response_after = response_next(error_after, rdata_after, hresp_now, hreadyout_now);
      response_before = response_after;
      if (race_cut) begin
        response_before = response_next(error_before, rdata_before, hresp_now, hreadyout_now);
      end
      race_changed = response_before !== response_after;
      #10;

      // Check that the model matches what the block loaded
      seen.to_error = int'(u_dut.fab_state_q) == 4;
      seen.hresp = u_dut.hresp_q;
      seen.hreadyout = u_dut.hreadyout_q;
      seen.hrdata = u_dut.hrdata_q;
      checks++;
      if (seen !== response_after || !(int'(u_dut.fab_state_q) inside {0, 4})) begin
        fail($sformatf("race model gives %h, the block loaded %h in state %0d", response_after, seen,
                       int'(u_dut.fab_state_q)));
      end

      // Load the chosen registers with their values from before the reset
      if (race_mix % 2 == 1) begin
        u_dut.fab_state_q = response_before.to_error ? u_dut.F_ERROR : u_dut.F_IDLE;
      end
      if ((race_mix / 2) % 2 == 1) begin
        u_dut.hresp_q = response_before.hresp;
      end
      if ((race_mix / 4) % 2 == 1) begin
        u_dut.hreadyout_q = response_before.hreadyout;
      end
      mask = data_pattern(race_mix);
      u_dut.hrdata_q = (response_before.hrdata & mask) | (response_after.hrdata & ~mask);
      race_acted = 1'b1;
    end
  end

  // Run a list of transfers as a pipelined AHB-Lite manager
  task automatic run_transfers(ref transfer_t list[$]);
    int next_addr;
    int in_data;
    int gap_left;
    int stall;

    foreach (list[i]) begin
      list[i].address_waits = 0;
    end
    next_addr = 0;
    in_data = -1;
    gap_left = (list.size() > 0) ? list[0].gap : 0;
    stall = 0;
    while (next_addr < list.size() || in_data >= 0) begin
      // Drive the address phase and the write data after the edge
      #100;
      if (next_addr < list.size() && gap_left == 0) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = list[next_addr].addr;
        ahb_hwrite = list[next_addr].write;
        ahb_hsize = list[next_addr].size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = 12'hFFF;
        ahb_hwrite = 1'b0;
      end
      if (in_data >= 0 && stall == 0) begin
        ahb_hwdata = list[in_data].wdata;
      end else begin
        ahb_hwdata = 32'hDEAD_BEEF;
      end

      // Sample at the next edge, with read data only in a read's last cycle
      @(posedge fab_clk);
      if (ahb_hrdata !== 32'h0 && !(in_data >= 0 && ahb_hready && !list[in_data].write && !ahb_hresp)) begin
        fail($sformatf("read data %h outside a read's last cycle", ahb_hrdata));
      end
      if (in_data >= 0) begin
        if (ahb_hready) begin
          list[in_data].rdata = ahb_hrdata;
          list[in_data].error = ahb_hresp;
          list[in_data].waits = stall;
          in_data = -1;
          stall = 0;
        end else begin
          stall++;
          if (stall > 2000) begin
            fail($sformatf("transfer to %h never completes", list[in_data].addr));
            list[in_data].error = 1'bx;
            in_data = -1;
          end
        end
      end
      if (ahb_hsel && !ahb_hready) begin
        list[next_addr].address_waits++;
      end
      if (ahb_hready && ahb_hsel) begin
        in_data = next_addr;
        next_addr++;
        gap_left = (next_addr < list.size()) ? list[next_addr].gap : 0;
      end else if (gap_left > 0 && in_data < 0) begin
        gap_left--;
      end
    end
    #100;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                        output logic [31:0] rdata, output logic error);
    transfer_t list[$];
    transfer_t one;

    one.write = write;
    one.addr = addr;
    one.wdata = wdata;
    one.size = size;
    one.gap = 0;
    list.push_back(one);
    run_transfers(list);
    rdata = list[0].rdata;
    error = list[0].error;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic error_expected);
    logic [31:0] rdata;
    logic        error;

    access(1'b0, addr, 32'h0, 3'b010, rdata, error);
    checks++;
    if (error !== error_expected) begin
      fail($sformatf("read %h: response %b, expected %b", addr, error, error_expected));
    end else if (!error && rdata !== value) begin
      fail($sformatf("read %h: %h, expected %h", addr, rdata, value));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input logic error_expected);
    logic [31:0] rdata;
    logic        error;

    access(1'b1, addr, value, 3'b010, rdata, error);
    checks++;
    if (error !== error_expected) begin
      fail($sformatf("write %h = %h: response %b, expected %b", addr, value, error, error_expected));
    end
  endtask

  task automatic refuse_write(input logic [11:0] addr, input logic [31:0] value);
    hold_forbidden = 1'b1;
    expect_write(addr, value, 1'b1);
    hold_forbidden = 1'b0;
  endtask

  task automatic expect_sized(input logic write, input logic [11:0] addr, input logic [2:0] size);
    logic [31:0] rdata;
    logic        error;

    access(write, addr, 32'h18, size, rdata, error);
    checks++;
    if (error !== 1'b1) begin
      fail($sformatf("%s %h of size %0d: no ERROR", write ? "write" : "read", addr, size));
    end
  endtask

  function automatic logic [11:0] sub_addr(input int s, input int offset);
    return 12'(256 + 64 * s + offset);
  endfunction

  task automatic pulse_events(ref logic [3:0] events, input int s, input int n);
    for (int i = 0; i < n; i++) begin
      @(negedge core_clk);
      events[s] = 1'b1;
      @(negedge core_clk);
      events[s] = 1'b0;
    end
  endtask

  task automatic reset_all();
    fab_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (4) @(posedge fab_clk);
    #300;
    core_rst_n = 1'b1;
    #700;
    fab_rst_n = 1'b1;
    repeat (20) @(posedge fab_clk);
  endtask

  // Reset values, the map and illegal accesses
  task automatic run_map();
    phase_name = "map";
    expect_read(12'h000, ID_VALUE, 1'b0);
    drain_active = 1'b1;
    issue_held = 4'b1010;
    repeat (10) @(posedge core_clk);
    expect_read(12'h004, 32'h0000_00A0, 1'b0);
    drain_active = 1'b0;
    issue_held = 4'b0000;
    repeat (10) @(posedge core_clk);
    expect_read(12'h004, 32'h0000_0001, 1'b0);
    for (int s = 0; s < 4; s++) begin
      expect_read(sub_addr(s, 'h00), 32'h0, 1'b0);
      expect_read(sub_addr(s, 'h04), 32'd256, 1'b0);
      expect_read(sub_addr(s, 'h08), 32'h0, 1'b0);
      for (int k = 0; k < 5; k++) begin
        expect_read(sub_addr(s, 'h10 + 4 * k), 32'h0, 1'b0);
      end
      expect_read(sub_addr(s, 'h24), 32'h0, 1'b0);
    end

    // Read status fields
    for (int s = 0; s < 4; s++) begin
      maxlat[16*s +: 16] = 16'(1000 * s + 77);
      free_count[9*s +: 9] = 9'(255 - 50 * s);
      overrun[s] = s[0];
      queue_empty[s] = ~s[1];
      sub_idle[s] = s[0] ^ s[1];
    end
    repeat (10) @(posedge core_clk);
    for (int s = 0; s < 4; s++) begin
      expect_read(sub_addr(s, 'h08), 32'(1000 * s + 77), 1'b0);
      expect_read(sub_addr(s, 'h0C), {13'd0, 1'(s[0] ^ s[1]), ~s[1], s[0], 7'd0, 9'(255 - 50 * s)}, 1'b0);
    end
    sub_idle = '1;
    free_count = {4{9'd256}};
    repeat (10) @(posedge core_clk);

    // Reject unmapped and read-only targets
    expect_read(12'h008, 32'h0, 1'b1);
    expect_read(12'h0FC, 32'h0, 1'b1);
    expect_read(12'h128, 32'h0, 1'b1);
    expect_read(12'h13C, 32'h0, 1'b1);
    expect_read(12'h200, 32'h0, 1'b1);
    expect_read(12'hFFC, 32'h0, 1'b1);
    expect_write(12'h000, 32'h1, 1'b1);
    expect_write(12'h004, 32'h1, 1'b1);
    expect_write(sub_addr(1, 'h08), 32'h1, 1'b1);
    expect_write(sub_addr(2, 'h0C), 32'h1, 1'b1);
    expect_write(12'h300, 32'h1, 1'b1);
    expect_sized(1'b0, sub_addr(0, 'h04), 3'b000);
    expect_sized(1'b0, sub_addr(0, 'h04), 3'b001);
    expect_sized(1'b1, sub_addr(0, 'h04), 3'b001);
    expect_sized(1'b0, 12'h000, 3'b011);
    expect_sized(1'b0, sub_addr(0, 'h06), 3'b010);
    expect_sized(1'b1, sub_addr(3, 'h01), 3'b010);
    expect_read(sub_addr(0, 'h04), 32'd256, 1'b0);
    $display("phase map: %0d checks, %0d errors", checks, errors);
  endtask

  // Idle-checked configuration writes
  task automatic run_config();
    int writes_before;

    phase_name = "config";
    writes_before = config_writes;
    expect_write(sub_addr(2, 'h04), 32'd100, 1'b0);
    expect_read(sub_addr(2, 'h04), 32'd100, 1'b0);

    // Refuse LATENCY values with bits above the field or below 24, without a hold
    refuse_write(sub_addr(2, 'h04), 32'h0000_1018);
    refuse_write(sub_addr(2, 'h04), 32'd4100);
    refuse_write(sub_addr(2, 'h04), 32'd4096);
    refuse_write(sub_addr(2, 'h04), 32'h8000_0100);
    refuse_write(sub_addr(2, 'h04), 32'hFFFF_F018);
    refuse_write(sub_addr(2, 'h04), 32'd23);
    refuse_write(sub_addr(2, 'h04), 32'd0);
    expect_read(sub_addr(2, 'h04), 32'd100, 1'b0);
    expect_write(sub_addr(2, 'h04), 32'h0000_0018, 1'b0);
    expect_read(sub_addr(2, 'h04), 32'd24, 1'b0);
    expect_write(sub_addr(3, 'h04), 32'd4095, 1'b0);
    expect_read(sub_addr(3, 'h04), 32'd4095, 1'b0);

    // Refuse CTRL values with reserved bits set
    refuse_write(sub_addr(0, 'h00), 32'h3);
    refuse_write(sub_addr(0, 'h00), 32'h8000_0001);
    expect_read(sub_addr(0, 'h00), 32'h0, 1'b0);
    expect_write(sub_addr(0, 'h00), 32'h1, 1'b0);
    expect_read(sub_addr(0, 'h00), 32'h1, 1'b0);
    checks++;
    if (cfg_train !== 4'b0001 || cfg_latency[24 +: 12] !== 12'd24 || cfg_latency[36 +: 12] !== 12'd4095) begin
      fail($sformatf("configuration outputs %b %h", cfg_train, cfg_latency));
    end

    // Fail the check on a busy subchannel
    sub_idle[1] = 1'b0;
    expect_write(sub_addr(1, 'h00), 32'h1, 1'b1);
    expect_write(sub_addr(1, 'h04), 32'd300, 1'b1);
    expect_read(sub_addr(1, 'h00), 32'h0, 1'b0);
    expect_read(sub_addr(1, 'h04), 32'd256, 1'b0);

    // Let the other subchannels change while one is busy
    expect_write(sub_addr(0, 'h00), 32'h0, 1'b0);
    expect_read(sub_addr(0, 'h00), 32'h0, 1'b0);
    sub_idle[1] = 1'b1;
    checks++;
    if (config_writes - writes_before != 5) begin
      fail($sformatf("%0d configuration changes, expected 5", config_writes - writes_before));
    end
    $display("phase config: %0d configuration changes seen under hold", config_writes - writes_before);
  endtask

  // Pipelined transfers back to back, errors among them
  task automatic run_pipelined();
    transfer_t list[$];
    transfer_t one;
    logic [31:0] expect_data [8];
    logic        expect_error [8];

    phase_name = "pipelined";
    one.size = 3'b010;
    one.gap = 0;
    one.write = 1'b1; one.addr = sub_addr(3, 'h04); one.wdata = 32'd500; list.push_back(one);
    expect_data[0] = 0; expect_error[0] = 1'b0;
    one.write = 1'b0; one.addr = sub_addr(3, 'h04); one.wdata = 0; list.push_back(one);
    expect_data[1] = 32'd500; expect_error[1] = 1'b0;
    one.write = 1'b0; one.addr = 12'h000; list.push_back(one);
    expect_data[2] = ID_VALUE; expect_error[2] = 1'b0;
    one.write = 1'b0; one.addr = 12'h0F0; list.push_back(one);
    expect_data[3] = 0; expect_error[3] = 1'b1;
    one.write = 1'b1; one.addr = sub_addr(3, 'h04); one.wdata = 32'd10; list.push_back(one);
    expect_data[4] = 0; expect_error[4] = 1'b1;
    one.write = 1'b0; one.addr = 12'h000; list.push_back(one);
    expect_data[5] = ID_VALUE; expect_error[5] = 1'b0;
    one.write = 1'b0; one.addr = sub_addr(3, 'h04); one.gap = 3; list.push_back(one);
    expect_data[6] = 32'd500; expect_error[6] = 1'b0;
    one.write = 1'b1; one.addr = sub_addr(3, 'h00); one.wdata = 1; one.gap = 0; list.push_back(one);
    expect_data[7] = 0; expect_error[7] = 1'b0;
    run_transfers(list);
    checks++;
    if (list[2].waits != 0 || list[5].waits != 0) begin
      fail($sformatf("ID read with %0d and %0d wait states", list[2].waits, list[5].waits));
    end
    for (int i = 0; i < 8; i++) begin
      checks++;
      if (list[i].error !== expect_error[i] || (!expect_error[i] && !list[i].write && list[i].rdata !== expect_data[i])) begin
        fail($sformatf("transfer %0d to %h: %h error %b", i, list[i].addr, list[i].rdata, list[i].error));
      end
    end
    expect_read(sub_addr(3, 'h00), 32'h1, 1'b0);
    expect_write(sub_addr(3, 'h00), 32'h0, 1'b0);
    $display("phase pipelined: 8 transfers back to back, waits %0d %0d %0d", list[0].waits, list[1].waits, list[2].waits);
  endtask

  // Counters count, saturate and clear
  task automatic run_counters();
    phase_name = "counters";
    fork
      pulse_events(ev_issue_error, 0, 5);
      pulse_events(ev_late, 1, 37);
      pulse_events(ev_lost, 2, 12);
      pulse_events(ev_orphan, 3, 3);
      pulse_events(ev_discard, 0, 9);
    join
    repeat (5) @(posedge core_clk);
    expect_read(sub_addr(0, 'h10), 32'd5, 1'b0);
    expect_read(sub_addr(1, 'h14), 32'd37, 1'b0);
    expect_read(sub_addr(2, 'h18), 32'd12, 1'b0);
    expect_read(sub_addr(3, 'h1C), 32'd3, 1'b0);
    expect_read(sub_addr(0, 'h20), 32'd9, 1'b0);
    expect_read(sub_addr(1, 'h10), 32'd0, 1'b0);
    expect_write(sub_addr(1, 'h14), 32'h1234, 1'b0);
    expect_read(sub_addr(1, 'h14), 32'd0, 1'b0);
    expect_read(sub_addr(0, 'h10), 32'd5, 1'b0);

    // Saturate one counter
    @(negedge core_clk);
    ev_lost[3] = 1'b1;
    repeat (65540) @(negedge core_clk);
    ev_lost[3] = 1'b0;
    repeat (5) @(posedge core_clk);
    expect_read(sub_addr(3, 'h18), 32'h0000_FFFF, 1'b0);

    // Clear while an event is present in every cycle
    @(negedge core_clk);
    ev_discard[2] = 1'b1;
    expect_write(sub_addr(2, 'h20), 32'h0, 1'b0);
    ev_discard[2] = 1'b0;
    expect_write(sub_addr(3, 'h18), 32'h0, 1'b0);
    expect_read(sub_addr(3, 'h18), 32'd0, 1'b0);
    checks++;
    if (clear_checks < 3 || clear_events == 0) begin
      fail($sformatf("%0d clears seen", clear_checks));
    end
    $display("phase counters: %0d clears checked, %0d with an event in the same cycle", clear_checks, clear_events);
  endtask

  // Core reset during accesses and an access right after
  task automatic run_core_reset();
    logic [31:0] rdata;
    logic        error;
    int          first_ok;
    int          outcome_error;
    int          outcome_okay;

    phase_name = "core_reset";

    // Reset the core in the middle of an idle check
    fork
      expect_write(sub_addr(1, 'h04), 32'd700, 1'b1);
      begin
        wait (acc_hold[1]);
        repeat (5) @(posedge core_clk);
        #100;
        core_rst_n = 1'b0;
      end
    join
    checks++;
    if (acc_hold !== 4'b0000) begin
      fail("hold survives the core reset");
    end

    // Answer ERROR during core reset, except for the ID
    expect_read(12'h000, ID_VALUE, 1'b0);
    expect_read(12'h004, 32'h0, 1'b1);
    expect_read(sub_addr(0, 'h04), 32'h0, 1'b1);
    expect_write(sub_addr(0, 'h04), 32'd99, 1'b1);

    // Release the core reset during a read's wait
    fork
      access(1'b0, sub_addr(0, 'h04), 32'h0, 3'b010, rdata, error);
      begin
        #1100;
        core_rst_n = 1'b1;
      end
    join
    checks++;
    if (error === 1'b0 && rdata !== 32'd256) begin
      fail($sformatf("read at the end of core reset gives %h", rdata));
    end

    // Access from the first fabric cycle after the reset ends until one passes
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    @(posedge fab_clk);
    #200;
    core_rst_n = 1'b1;
    first_ok = -1;
    for (int i = 0; i < 20 && first_ok < 0; i++) begin
      access(1'b0, sub_addr(1, 'h04), 32'h0, 3'b010, rdata, error);
      if (!error) begin
        first_ok = i;
        checks++;
        if (rdata !== 32'd256) begin
          fail($sformatf("LATENCY after core reset %0d", rdata));
        end
      end
    end
    checks++;
    if (first_ok < 0) begin
      fail("no access passes after core reset");
    end
    expect_read(sub_addr(0, 'h04), 32'd256, 1'b0);
    $display("phase core_reset: first access after the reset passes at try %0d", first_ok);

    // Reset the core at every phase around a write's request: either ERROR and no change, or OKAY and done
    outcome_error = 0;
    outcome_okay = 0;
    for (int trial = 0; trial < 48; trial++) begin
      fork
        access(1'b1, sub_addr(0, 'h00), 32'h1, 3'b010, rdata, error);
        begin
          @(posedge fab_clk);
          #(200 + 250 * trial);
          core_rst_n = 1'b0;
          repeat (1 + trial % 3) @(posedge core_clk);
          #100;
          core_rst_n = 1'b1;
        end
      join
      repeat (10) @(posedge fab_clk);
      if (error) begin
        outcome_error++;
      end else begin
        outcome_okay++;
      end
      expect_read(sub_addr(0, 'h00), {31'd0, ~error}, 1'b0);
      expect_write(sub_addr(0, 'h00), 32'h0, 1'b0);
    end
    checks++;
    if (outcome_error == 0 || outcome_okay == 0) begin
      fail("the core reset sweep missed one outcome");
    end
    $display("phase core_reset: writes against a short core reset: %0d ERROR and unchanged, %0d OKAY and done", outcome_error, outcome_okay);
  endtask

  // Core reset against the acknowledge of a LATENCY access to RACE_SUB
  localparam int          RACE_SUB = 1;
  localparam int          RACE_OTHER = 3;
  localparam logic [31:0] RACE_LATENCY = 32'h0000_0A5C;

  int race_window = 0;
  int race_after = 0;
  int race_changes = 0;
  int race_okay = 0;
  int race_error = 0;

  // Cut a refused LATENCY write or a LATENCY read by a core reset that reaches the block at the given
  // core edge after the fabric edge at which the acknowledge enters its synchronizer
  task automatic race_trial(input logic write, input int placement, input int mix);
    transfer_t list[$];
    transfer_t one;
    time       stage_time;
    string     kind;

    kind = "read";
    if (write) begin
      kind = "write";
    end

    // Make the subchannel busy for a write, or give LATENCY a known value for a read
    if (write) begin
      sub_idle[RACE_SUB] = 1'b0;
      repeat (4) @(posedge core_clk);
    end else begin
      expect_write(sub_addr(RACE_SUB, 'h04), RACE_LATENCY, 1'b0);
    end
    wait (u_dut.ack_q === 1'b0);

    // Queue the access, an ID read and a read of another subchannel back to back
    one.size = 3'b010;
    one.gap = 0;
    one.write = write;
    one.addr = sub_addr(RACE_SUB, 'h04);
    one.wdata = 32'd300;
    list.push_back(one);
    one.write = 1'b0;
    one.addr = 12'h000;
    one.wdata = 32'h0;
    list.push_back(one);
    one.addr = sub_addr(RACE_OTHER, 'h04);
    list.push_back(one);

    race_acted = 1'b0;
    race_cut = 1'b0;
    race_changed = 1'b0;
    race_mix = mix;
    fork
      run_transfers(list);
      begin
        wait (u_dut.ack_q === 1'b1);
        @(posedge fab_clk);
        stage_time = $time;
        #1;
        if (u_dut.u_core_status_sync.stage_q[0][0] !== 1'b1) begin
          fail("acknowledge not taken by the first synchronizer stage");
        end
        repeat (placement - 1) @(posedge core_clk);
        #1;
        core_rst_n = 1'b0;
      end
    join
    race_mix = -1;

    // Check the cut access, then the ID read and the read in core reset behind it
    checks += 4;
    if (!race_acted) begin
      fail("the fabric side never acted on the acknowledge");
    end else if (race_cut) begin
      race_window++;
      race_changes += int'(race_changed);
      if (core_reset_time <= stage_time) begin
        fail("core reset placed before the acknowledge entered the synchronizer");
      end
    end else begin
      race_after++;
    end
    if (list[0].error === 1'b1) begin
      race_error++;
    end else if (list[0].error === 1'b0) begin
      race_okay++;
    end
    if (list[0].error !== 1'b1 && list[0].error !== 1'b0) begin
      fail($sformatf("cut %s, mix %0d: response %b", kind, mix, list[0].error));
    end else if (!write && !list[0].error && list[0].rdata !== RACE_LATENCY) begin
      fail($sformatf("cut read, mix %0d: OKAY with %h, expected %h", mix, list[0].rdata, RACE_LATENCY));
    end
    if (list[1].error !== 1'b0 || list[1].rdata !== ID_VALUE) begin
      fail($sformatf("ID read after the cut %s, mix %0d: %h error %b", kind, mix, list[1].rdata, list[1].error));
    end
    if (list[2].error !== 1'b1) begin
      fail($sformatf("read of %h in core reset, mix %0d: %h error %b", list[2].addr, mix, list[2].rdata,
                     list[2].error));
    end

    // End the reset and read the reset value
    repeat (8) @(posedge core_clk);
    #100;
    core_rst_n = 1'b1;
    sub_idle[RACE_SUB] = 1'b1;
    repeat (20) @(posedge core_clk);
    expect_read(sub_addr(RACE_SUB, 'h04), 32'd256, 1'b0);
  endtask

  task automatic run_core_reset_race();
    int window_start;
    int after_start;
    int changes_start;
    int okay_start;
    int error_start;
    string kind;

    phase_name = "core_reset_race";
    for (int write = 1; write >= 0; write--) begin
      kind = "read";
      if (write == 1) begin
        kind = "refused write";
      end
      for (int placement = 1; placement <= 7; placement++) begin
        window_start = race_window;
        after_start = race_after;
        changes_start = race_changes;
        okay_start = race_okay;
        error_start = race_error;
        for (int mix = 0; mix < 32; mix++) begin
          race_trial(write[0], placement, mix);
        end

        // Check that the first five core edges after the first stage all come before the acting edge
        checks++;
        if (placement <= 5 && race_after != after_start) begin
          fail($sformatf("core edge %0d after the first stage came after the acting edge", placement));
        end
        $display("phase core_reset_race: %s, reset at core edge %0d after the first stage: %s", kind, placement,
                 $sformatf("%0d before the acting edge (%0d changed the response), %0d after, %0d OKAY, %0d ERROR",
                           race_window - window_start, race_changes - changes_start, race_after - after_start,
                           race_okay - okay_start, race_error - error_start));
      end
    end
    checks++;
    if (race_after == 0 || race_window < 2 * 5 * 32) begin
      fail($sformatf("%0d cuts before the acting edge, %0d after", race_window, race_after));
    end
    $display("phase core_reset_race: %0d cuts before the acting edge, %0d of them with a changed response, %0d after",
             race_window, race_changes, race_after);
  endtask

  // Reset the fabric side while the core side checks a LATENCY write of subchannel 2
  task automatic cut_write(input logic [31:0] value);
    logic [31:0] rdata;
    logic        error;

    fork
      begin
        fork
          access(1'b1, sub_addr(2, 'h04), value, 3'b010, rdata, error);
        join_none
        wait (acc_hold[2]);
        repeat (3) @(posedge core_clk);
        #50;
        fab_rst_n = 1'b0;
        disable fork;
      end
    join
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge fab_clk);
    @(posedge fab_clk);
    #300;
    fab_rst_n = 1'b1;
  endtask

  // Start a transfer in the first cycle after the fabric reset, and see its data phase wait for the core side
  task automatic first_transfer(input logic write, input logic [11:0] addr, input logic [31:0] value);
    transfer_t list[$];
    transfer_t one;
    string     kind;

    kind = write ? "write" : "read";
    one.write = write;
    one.addr = addr;
    one.wdata = value;
    one.size = 3'b010;
    one.gap = 0;
    list.push_back(one);
    checks++;
    if (!acc_hold[2]) begin
      fail("the core side finished before the fabric reset ended");
    end
    fork
      run_transfers(list);
      begin
        @(posedge fab_clk);
        while (acc_hold[2]) begin
          #1;
          if (ahb_hreadyout) begin
            fail("ready after a fabric reset while the core side still works");
          end
          @(posedge fab_clk);
        end
      end
    join
    checks++;
    if (list[0].address_waits != 0 || list[0].waits == 0 || list[0].error !== 1'b0
        || (!write && list[0].rdata !== value)) begin
      fail($sformatf("first %s of %h after the fabric reset: address waits %0d, data waits %0d, error %b, data %h",
                     kind, addr, list[0].address_waits, list[0].waits, list[0].error,
                     list[0].rdata));
    end
    $display("phase fab_reset: %s in the first cycle after the reset taken at once, %0d wait states",
             kind, list[0].waits);
  endtask

  // Fabric reset during a write and a read
  task automatic run_fab_reset();
    logic [31:0] rdata;
    logic        error;

    phase_name = "fab_reset";

    // Read, then write, in the first cycle after a reset that cut a write, and find the cut write done
    for (int variant = 0; variant < 2; variant++) begin
      cut_write(variant == 0 ? 32'd333 : 32'd600);
      if (variant == 0) begin
        first_transfer(1'b0, sub_addr(2, 'h04), 32'd333);
      end else begin
        first_transfer(1'b1, sub_addr(1, 'h04), 32'd222);
      end
      expect_read(12'h000, ID_VALUE, 1'b0);
    end
    expect_read(sub_addr(2, 'h04), 32'd600, 1'b0);
    expect_read(sub_addr(1, 'h04), 32'd222, 1'b0);

    // Reset the fabric side in the first cycle of an ERROR response
    fork
      begin
        fork
          access(1'b1, sub_addr(2, 'h04), 32'd23, 3'b010, rdata, error);
        join_none
        wait (ahb_hresp === 1'b1);
        #50;
        fab_rst_n = 1'b0;
        disable fork;
      end
    join
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge fab_clk);
    #300;
    fab_rst_n = 1'b1;
    expect_read(sub_addr(2, 'h04), 32'd600, 1'b0);

    // Reset the fabric side in a read's wait
    fork
      begin
        fork
          access(1'b0, sub_addr(1, 'h08), 32'h0, 3'b010, rdata, error);
        join_none
        @(posedge fab_clk);
        @(posedge fab_clk);
        #50;
        fab_rst_n = 1'b0;
        disable fork;
      end
    join
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge fab_clk);
    #300;
    fab_rst_n = 1'b1;
    expect_write(sub_addr(2, 'h04), 32'd444, 1'b0);
    expect_read(sub_addr(2, 'h04), 32'd444, 1'b0);

    // Reset the fabric side just after an address phase, before the request
    fork
      begin
        fork
          access(1'b1, sub_addr(2, 'h04), 32'd555, 3'b010, rdata, error);
        join_none
        @(posedge fab_clk);
        #300;
        fab_rst_n = 1'b0;
        disable fork;
      end
    join
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge fab_clk);
    #300;
    fab_rst_n = 1'b1;
    expect_read(sub_addr(2, 'h04), 32'd444, 1'b0);

    @(posedge fab_clk);
    expect_read(12'h000, ID_VALUE, 1'b0);

    // Recover from a fabric reset while the core is in reset, and answer the ID
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (3) @(posedge fab_clk);
    #300;
    fab_rst_n = 1'b1;
    expect_read(12'h000, ID_VALUE, 1'b0);
    expect_read(sub_addr(2, 'h04), 32'd0, 1'b1);
    core_rst_n = 1'b1;
    repeat (10) @(posedge fab_clk);
    expect_read(sub_addr(2, 'h04), 32'd256, 1'b0);
    $display("phase fab_reset: done");
  endtask

  initial begin
    $display("drb_ahb_regs_tb: start");
    for (int s = 0; s < 4; s++) begin
      hold_cycles[s] = 0;
    end
    reset_all();
    run_map();
    run_config();
    run_pipelined();
    run_counters();
    run_core_reset();
    run_core_reset_race();
    run_fab_reset();
    run_config();
    checks++;
    if (reset_samples == 0 || command_loads == 0) begin
      fail($sformatf("%0d samples in fabric reset, %0d command loads", reset_samples, command_loads));
    end
    $display("fabric reset: %0d samples of ready and OKAY, %0d crossing commands loaded", reset_samples, command_loads);
    $display("checked %0d items, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS drb_ahb_regs_tb");
    end else begin
      $error("FAIL drb_ahb_regs_tb");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #400000000;
    $error("FAIL drb_ahb_regs_tb: watchdog");
    $finish;
  end

endmodule
