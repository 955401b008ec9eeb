// Limits the total ink of a pixel by scaling its chromatic channels.
// The ink pairs are collected in cycles 9 to 12, where the chromatic sum S and
// the allowance A = max(0, LIMIT - K) are formed. Cycle 13 forms 2S and 3S and
// the pass flag S <= A, the divider finds q = floor(256 A / S) in cycles 14 to
// 17, and four multipliers scale channels 0 to 3 in cycle 18 and 4 to 7 in
// cycle 19. A passing pixel and every bypassed channel keep their values.
module ink_limiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [19:0] stage_valid,
  input  logic [15:0] ink_pair,
  input  logic [10:0] limit,
  output logic [63:0] result,
  output logic        result_valid
);

  logic        clk_pair0;
  logic        clk_pair1;
  logic        clk_pair2;
  logic [15:0] pair0_q;
  logic [15:0] pair1_q;
  logic [15:0] pair2_q;

  logic [7:0]  black;
  logic [10:0] sum;
  logic [10:0] allowance;
  logic        clk_total;
  logic [15:0] pair3_q;
  logic [10:0] sum_q;
  logic [10:0] allowance_q;

  logic        clk_operand;
  logic [10:0] divide_sum_q;
  logic [12:0] divide_sum_x2_q;
  logic [12:0] divide_sum_x3_q;
  logic [10:0] divide_allowance_q;
  logic [63:0] channels_q;
  logic        pass_q;

  logic [7:0]  quotient;

  logic        clk_scale;
  logic [63:0] scale_channels_q;
  logic        scale_pass_q;

  logic [7:0]  bypass_channel;
  logic        high_half;
  logic [7:0]  factor;
  logic [7:0]  operand [4];
  logic [15:0] product [4];
  logic [7:0]  low_result [4];
  logic [7:0]  high_result [4];

  logic        clk_result;
  logic [7:0]  quotient_q;
  logic [31:0] low_result_q;

  // Pair collection
  clock_gate u_gate_pair0 (
    .clk         (clk),
    .enable      (stage_valid[9]),
    .test_enable (scan_en),
    .gated_clk   (clk_pair0)
  );

  clock_gate u_gate_pair1 (
    .clk         (clk),
    .enable      (stage_valid[10]),
    .test_enable (scan_en),
    .gated_clk   (clk_pair1)
  );

  clock_gate u_gate_pair2 (
    .clk         (clk),
    .enable      (stage_valid[11]),
    .test_enable (scan_en),
    .gated_clk   (clk_pair2)
  );

  always_ff @(posedge clk_pair0) begin
    pair0_q <= ink_pair;
  end

  always_ff @(posedge clk_pair1) begin
    pair1_q <= ink_pair;
  end

  always_ff @(posedge clk_pair2) begin
    pair2_q <= ink_pair;
  end

  // Chromatic sum and allowance
  assign black = pair1_q[15:8];
  assign sum = 11'(pair0_q[7:0]) + 11'(pair0_q[15:8]) + 11'(pair1_q[7:0])
             + 11'(pair2_q[7:0]) + 11'(pair2_q[15:8]) + 11'(ink_pair[7:0]) + 11'(ink_pair[15:8]);
  assign allowance = (limit > 11'(black)) ? limit - 11'(black) : 11'd0;

  clock_gate u_gate_total (
    .clk         (clk),
    .enable      (stage_valid[12]),
    .test_enable (scan_en),
    .gated_clk   (clk_total)
  );

  always_ff @(posedge clk_total) begin
    pair3_q <= ink_pair;
    sum_q <= sum;
    allowance_q <= allowance;
  end

  // Divider operands and channel slot
  clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (stage_valid[13]),
    .test_enable (scan_en),
    .gated_clk   (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    divide_sum_q <= sum_q;
    divide_sum_x2_q <= {1'b0, sum_q, 1'b0};
    divide_sum_x3_q <= {1'b0, sum_q, 1'b0} + 13'(sum_q);
    divide_allowance_q <= allowance_q;
    channels_q <= {pair3_q, pair2_q, pair1_q, pair0_q};
    pass_q <= (sum_q <= allowance_q);
  end

  limit_divider u_divider (
    .clk         (clk),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .allowance   (divide_allowance_q),
    .sum         (divide_sum_q),
    .sum_x2      (divide_sum_x2_q),
    .sum_x3      (divide_sum_x3_q),
    .quotient    (quotient)
  );

  // Scaling slot
  // The next pixel reloads the cycle-13 slot at the end of cycle 17, so the
  // channels and the pass flag are copied once more for cycles 18 and 19.
  clock_gate u_gate_scale (
    .clk         (clk),
    .enable      (stage_valid[17]),
    .test_enable (scan_en),
    .gated_clk   (clk_scale)
  );

  always_ff @(posedge clk_scale) begin
    scale_channels_q <= channels_q;
    scale_pass_q <= pass_q;
  end

  // Scaling multipliers
  // K takes its multiplier in cycle 18 like every other channel, and its
  // bypass keeps it unchanged.
  assign bypass_channel = 8'b0000_1000;
  assign high_half = stage_valid[19];
  assign factor = high_half ? quotient_q : quotient;

  for (genvar n = 0; n < 4; n++) begin : g_scale
    assign operand[n] = high_half ? scale_channels_q[8*(n+4) +: 8] : scale_channels_q[8*n +: 8];
    assign product[n] = operand[n] * factor;
    assign low_result[n] = (scale_pass_q | bypass_channel[n]) ? scale_channels_q[8*n +: 8] : product[n][15:8];
    assign high_result[n] = (scale_pass_q | bypass_channel[n+4]) ? scale_channels_q[8*(n+4) +: 8] : product[n][15:8];
  end

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (stage_valid[18]),
    .test_enable (scan_en),
    .gated_clk   (clk_result)
  );

  always_ff @(posedge clk_result) begin
    quotient_q <= quotient;
    low_result_q <= {low_result[3], low_result[2], low_result[1], low_result[0]};
  end

  assign result = {high_result[3], high_result[2], high_result[1], high_result[0], low_result_q};
  assign result_valid = stage_valid[19];

endmodule
