// Radix-4 restoring divider for the ink limit, q = floor(256 * A / S) with A < S.
// Each of the cycles 14 to 17 takes one step: the remainder is shifted left by
// two bits, S, 2S and 3S are subtracted from it in parallel, the largest digit
// whose difference is not negative is chosen, and its difference becomes the
// new remainder. The first step starts from A, and four digits give the quotient.
module limit_divider (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [19:0] stage_valid,
  input  logic [10:0] allowance,
  input  logic [10:0] sum,
  input  logic [12:0] sum_x2,
  input  logic [12:0] sum_x3,
  output logic [7:0]  quotient
);

  logic        step;
  logic [10:0] remainder;
  logic [12:0] shifted;
  logic [13:0] trial1;
  logic [13:0] trial2;
  logic [13:0] trial3;
  logic [1:0]  digit;
  logic [10:0] remainder_next;

  logic        clk_step;
  logic [10:0] remainder_q;
  logic [7:0]  quotient_q;

  assign step = stage_valid[14] | stage_valid[15] | stage_valid[16] | stage_valid[17];

  // Trial subtractions
  assign remainder = stage_valid[14] ? allowance : remainder_q;
  assign shifted = {remainder, 2'b00};
  assign trial1 = {1'b0, shifted} - {3'b000, sum};
  assign trial2 = {1'b0, shifted} - {1'b0, sum_x2};
  assign trial3 = {1'b0, shifted} - {1'b0, sum_x3};

  // Digit select
  always_comb begin
    if (!trial3[13]) begin
      digit = 2'd3;
      remainder_next = trial3[10:0];
    end else if (!trial2[13]) begin
      digit = 2'd2;
      remainder_next = trial2[10:0];
    end else if (!trial1[13]) begin
      digit = 2'd1;
      remainder_next = trial1[10:0];
    end else begin
      digit = 2'd0;
      remainder_next = shifted[10:0];
    end
  end

  clock_gate u_gate_step (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (clk_step)
  );

  always_ff @(posedge clk_step) begin
    remainder_q <= remainder_next;
    quotient_q <= {quotient_q[5:0], digit};
  end

  assign quotient = quotient_q;

  // The operands are registered once a slot, so they must hold over all four steps.
  assert property (@(posedge clk) (stage_valid[15] | stage_valid[16] | stage_valid[17]) |-> $stable({allowance, sum, sum_x2, sum_x3}));

endmodule
