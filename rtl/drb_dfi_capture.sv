// DFI read data capture

module drb_dfi_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [319:0] dfi_rddata,
  input  logic [3:0]   dfi_rddata_valid,
  output logic         word_valid,
  output logic         word_first,
  output logic [319:0] word_data
);

  logic [3:0]  phase_enable;
  logic [3:0]  phase_clk;
  logic [79:0] phase_data [4];
  logic [3:0]  phase_valid;
  logic [1:0]  phase_lane [4];
  logic [2:0]  phase_count;
  logic [2:0]  burst_pos;
  logic        word_done;
  logic [3:0]  lane_write;
  logic [3:0]  lane_next;
  logic [79:0] lane_data [4];
  logic [3:0]  hold_enable;
  logic [3:0]  hold_clk;
  logic [79:0] hold_data [4];

  // Register each phase under its own valid
  for (genvar p = 0; p < 4; p++) begin : g_phase
    assign phase_enable[p] = dfi_rddata_valid[p] | !rst_n;

    drb_clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (phase_enable[p]),
      .test_enable (test_enable),
      .gated_clk   (phase_clk[p])
    );

    logic [79:0] data_q;

    always_ff @(posedge phase_clk[p]) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= dfi_rddata[80*p +: 80];
      end
    end

    assign phase_data[p] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid <= '0;
    end else begin
      phase_valid <= dfi_rddata_valid;
    end
  end

  // Number the valid phases in burst order
  always_comb begin
    phase_count = '0;
    for (int p = 0; p < 4; p++) begin
      phase_lane[p] = burst_pos[1:0] + phase_count[1:0];
      phase_count = phase_count + 3'(phase_valid[p]);
    end
  end

  assign word_done = ({1'b0, burst_pos[1:0]} + phase_count) > 3'd3;
  assign lane_next = (4'b0001 << burst_pos[1:0]) - 4'b0001;

  // Steer each phase to its lane of the word
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_write[j] = 1'b0;
      lane_data[j] = '0;
      for (int p = 0; p < 4; p++) begin
        if (phase_valid[p] && phase_lane[p] == 2'(j)) begin
          lane_write[j] = 1'b1;
          lane_data[j] = lane_data[j] | phase_data[p];
        end
      end
    end
  end

  // Hold the lanes of the unfinished word
  for (genvar j = 0; j < 4; j++) begin : g_lane
    assign hold_enable[j] = (lane_write[j] & (lane_next[j] | !word_done)) | !rst_n;

    drb_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_enable[j]),
      .test_enable (test_enable),
      .gated_clk   (hold_clk[j])
    );

    logic [79:0] hold_q;

    always_ff @(posedge hold_clk[j]) begin
      if (!rst_n) begin
        hold_q <= '0;
      end else begin
        hold_q <= lane_data[j];
      end
    end

    assign hold_data[j] = hold_q;

    assign word_data[80*j +: 80] = (lane_write[j] && !lane_next[j]) ? lane_data[j] : hold_data[j];
  end

  // Advance the burst position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_pos <= '0;
    end else begin
      burst_pos <= burst_pos + phase_count;
    end
  end

  assign word_valid = word_done & rst_n;
  assign word_first = !burst_pos[2];

endmodule
