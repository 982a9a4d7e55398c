// Synchronizer model with wire delay and late resolution

`timescale 1ps/100fs

// Stands in for the synchronizer wrapper in unit runs. Each instance delays its input
// by up to the crossing's 700 ps bound, with up to 150 ps between bits, and a bit that
// changed within WINDOW ps before the sampling edge resolves to its old value half the
// time, independently of the other bits, as a metastable first stage may.
module drb_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam real WINDOW = 150.0;

  logic [WIDTH-1:0] stage_q [STAGES];
  logic [WIDTH-1:0] d_late;
  logic [WIDTH-1:0] d_last;
  realtime          change_time [WIDTH];
  realtime          bit_delay [WIDTH];
  int unsigned      random_state;
  int               delay_max;
  string            name;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Draw this instance's delays from its name and the run's seed
  initial begin
    int seed;
    realtime common;
    seed = 1;
    delay_max = 700;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sync_delay_max=%d", delay_max));
    name = $sformatf("%m");
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    for (int i = 0; i < name.len(); i++) begin
      random_state = (random_state ^ 32'(name[i])) * 32'h0100_0193;
    end
    void'(random_next());
    common = real'(random_next() % (delay_max + 1));
    for (int i = 0; i < WIDTH; i++) begin
      bit_delay[i] = common - real'(random_next() % 151);
      if (bit_delay[i] < 0.0) begin
        bit_delay[i] = 0.0;
      end
      change_time[i] = -1.0e9;
    end
    d_late = '0;
    d_last = '0;
  end

  // Delay each bit on its own wire
  for (genvar i = 0; i < WIDTH; i++) begin : g_wire
    always @(d[i]) begin
      d_late[i] <= #(bit_delay[i]) d[i];
    end
  end

  // Note when each bit last changed at the first stage
  always @(d_late) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d_late[i] !== d_last[i]) begin
        change_time[i] = $realtime;
      end
    end
    d_last = d_late;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        stage_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if ($realtime - change_time[i] < WINDOW && random_next() % 2 == 0) begin
          stage_q[0][i] <= stage_q[0][i];
        end else begin
          stage_q[0][i] <= d_late[i];
        end
      end
      for (int i = 1; i < STAGES; i++) begin
        stage_q[i] <= stage_q[i-1];
      end
    end
  end

  assign q = stage_q[STAGES-1];

endmodule
