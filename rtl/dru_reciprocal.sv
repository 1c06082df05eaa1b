// Rounded reciprocal divider

module dru_reciprocal #(
  parameter int NUM_W          = 24,
  parameter int DEN_W          = 16,
  parameter int Q_W            = 12,
  parameter int SIDE_W         = 1,
  parameter int BITS_PER_STAGE = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [NUM_W-1:0]  in_num,
  input  logic [DEN_W-1:0]  in_den,
  input  logic [SIDE_W-1:0] in_side,
  output logic              out_valid,
  output logic [Q_W-1:0]    out_quo,
  output logic [SIDE_W-1:0] out_side
);

  localparam int LATENCY = Q_W / BITS_PER_STAGE + 2;
  localparam int STAGES  = Q_W / BITS_PER_STAGE;
  localparam int SUM_W   = (NUM_W + 1 > DEN_W ? NUM_W + 1 : DEN_W) + 1;
  localparam int HIGH_W  = SUM_W - Q_W;
  localparam int REM_W   = DEN_W + 1;
  localparam int CMP_W   = HIGH_W > REM_W ? HIGH_W : REM_W;

  logic              input_clk;
  logic [STAGES:0]   stage_clk;
  logic [LATENCY-1:0] valid;

  logic [NUM_W-1:0]  num_q;
  logic [DEN_W-1:0]  den_q;
  logic [SIDE_W-1:0] side_q;

  logic [SUM_W-1:0]  num_twice;
  logic [SUM_W-1:0]  den_wide;
  logic [SUM_W-1:0]  sum;
  logic [CMP_W-1:0]  sum_high;
  logic [CMP_W-1:0]  den_twice;
  logic [Q_W:0]      low_sum;
  logic [CMP_W:0]    margin;
  logic              den_zero;
  logic              saturate;

  // Stage 0 is the set-up register and stage STAGES holds the quotient
  logic [DEN_W-1:0]  divisor  [STAGES+1];
  logic [REM_W-1:0]  remainder [STAGES+1];
  logic [Q_W-1:0]    bits     [STAGES+1];
  logic [SIDE_W-1:0] side     [STAGES+1];

  // Clock each register only in the cycle its word arrives
  dru_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (in_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  for (genvar stage = 0; stage <= STAGES; stage++) begin : g_stage_gate
    dru_clock_gate u_gate (
      .clk     (clk),
      .enable  (valid[stage] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (stage_clk[stage])
    );
  end

  // Valid chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], in_valid};
    end
  end

  // Input register
  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      num_q  <= '0;
      den_q  <= '0;
      side_q <= '0;
    end else begin
      num_q  <= in_num;
      den_q  <= in_den;
      side_q <= in_side;
    end
  end

  // Saturation decision on 2K + den against 2 * 2^Q_W * den.
  // Compare the high part without the carry out of the low Q_W bits, and
  // let that carry decide only a margin of exactly -1, so the low add and
  // the compare run side by side rather than in series.
  always_comb begin
    num_twice = SUM_W'({num_q, 1'b0});
    den_wide  = SUM_W'(den_q);
    sum       = num_twice + den_wide;
    sum_high  = CMP_W'(sum[SUM_W-1:Q_W]);
    den_twice = CMP_W'({den_q, 1'b0});
    low_sum   = {1'b0, num_twice[Q_W-1:0]} + {1'b0, den_wide[Q_W-1:0]};
    margin    = (CMP_W+1)'(num_twice[SUM_W-1:Q_W]) + (CMP_W+1)'(den_wide[SUM_W-1:Q_W]) - (CMP_W+1)'(den_twice);
    den_zero  = den_q == '0;
    saturate  = ~margin[CMP_W] | (low_sum[Q_W] & (&margin));
  end

  // Set up the divider so that zero and saturation fall out of the loop.
  // A divisor of 0 makes every quotient bit 1, and a cleared dividend
  // over a divisor of 1 makes every bit 0.
  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      divisor[0]   <= '0;
      remainder[0] <= '0;
      bits[0]      <= '0;
      side[0]      <= '0;
    end else begin
      side[0] <= side_q;
      if (den_zero) begin
        divisor[0]   <= DEN_W'(1);
        remainder[0] <= '0;
        bits[0]      <= '0;
      end else if (saturate) begin
        divisor[0]   <= '0;
        remainder[0] <= sum_high[REM_W-1:0];
        bits[0]      <= sum[Q_W-1:0];
      end else begin
        divisor[0]   <= den_q;
        remainder[0] <= sum_high[REM_W-1:0];
        bits[0]      <= sum[Q_W-1:0];
      end
    end
  end

  // Quotient stages
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    logic [REM_W-1:0] rem_next;
    logic [Q_W-1:0]   bits_next;
    logic [REM_W:0]   shifted;
    logic [REM_W+1:0] diff;

    // Shift the next dividend bit in, subtract 2 * den where it fits
    always_comb begin
      rem_next  = remainder[stage-1];
      bits_next = bits[stage-1];
      for (int step = 0; step < BITS_PER_STAGE; step++) begin
        shifted   = {rem_next, bits_next[Q_W-1]};
        diff      = {1'b0, shifted} - {2'b0, divisor[stage-1], 1'b0};
        bits_next = {bits_next[Q_W-2:0], ~diff[REM_W+1]};
        rem_next  = diff[REM_W+1] ? shifted[REM_W-1:0] : diff[REM_W-1:0];
      end
    end

    always_ff @(posedge stage_clk[stage] or negedge rst_n) begin
      if (!rst_n) begin
        divisor[stage]   <= '0;
        remainder[stage] <= '0;
        bits[stage]      <= '0;
        side[stage]      <= '0;
      end else begin
        divisor[stage]   <= divisor[stage-1];
        remainder[stage] <= rem_next;
        bits[stage]      <= bits_next;
        side[stage]      <= side[stage-1];
      end
    end
  end

  assign out_valid = valid[LATENCY-1];
  assign out_quo   = bits[STAGES];
  assign out_side  = side[STAGES];

endmodule
