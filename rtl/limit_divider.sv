// Radix-4 restoring divider for the ink limit, q = floor(256 * A / S) with A < S.
// Each of the cycles 14 to 17 takes one step: S, 2S and 3S are subtracted in parallel
// from four times the remainder, the three signs select one of four candidates, and
// the selected candidate becomes the new remainder. The first step starts from A,
// and four digits give the quotient.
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

  logic [10:0] high1;
  logic [10:0] high2;
  logic [10:0] high3;
  logic [1:0]  low1;
  logic [1:0]  low2;
  logic [1:0]  low3;
  logic        borrow1;
  logic        borrow2;
  logic        borrow3;
  // While A < S a new remainder is below S, so bits 10:9 of the chosen trial are zero.
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] trial1;
  logic [11:0] trial2;
  logic [11:0] trial3;
  // verilator lint_on UNUSEDSIGNAL

  logic        select0;
  logic        select1;
  logic        select2;
  logic        select3;
  logic [1:0]  digit;
  logic [10:0] remainder_next;

  logic        clk_step;
  logic [10:0] remainder_q;
  logic [7:0]  quotient_q;

  logic [47:0] operands;

  assign step = stage_valid[14] | stage_valid[15] | stage_valid[16] | stage_valid[17];
  assign remainder = stage_valid[14] ? allowance : remainder_q;

  // Operand split
  // The shifted remainder ends in two zeros, so the two low bits of each difference
  // and their borrow depend on the operand alone. Only an 11-bit subtraction is left
  // in the loop, and its borrow out is the sign of the trial.
  assign high1 = {2'b00, sum[10:2]};
  assign high2 = sum_x2[12:2];
  assign high3 = sum_x3[12:2];
  assign low1 = 2'b00 - sum[1:0];
  assign low2 = 2'b00 - sum_x2[1:0];
  assign low3 = 2'b00 - sum_x3[1:0];
  assign borrow1 = |sum[1:0];
  assign borrow2 = |sum_x2[1:0];
  assign borrow3 = |sum_x3[1:0];

  // Trial subtractions
  assign trial1 = {1'b0, remainder} - {1'b0, high1} - 12'(borrow1);
  assign trial2 = {1'b0, remainder} - {1'b0, high2} - 12'(borrow2);
  assign trial3 = {1'b0, remainder} - {1'b0, high3} - 12'(borrow3);

  // Digit select
  // A trial that fails makes every larger one fail too, so the three signs form a
  // thermometer code and each select takes at most two of them.
  assign select3 = ~trial3[11];
  assign select2 = trial3[11] & ~trial2[11];
  assign select1 = trial2[11] & ~trial1[11];
  assign select0 = trial1[11];
  assign digit = {select3 | select2, select3 | select1};

  // Remainder select
  assign remainder_next = ({11{select3}} & {trial3[8:0], low3})
                        | ({11{select2}} & {trial2[8:0], low2})
                        | ({11{select1}} & {trial1[8:0], low1})
                        | ({11{select0}} & {remainder[8:0], 2'b00});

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
  // Each step is checked only when the stage before it was seen in the cycle before,
  // because the first clock edge can still sample stage bits that a random start
  // state has set and the asynchronous reset has not yet cleared.
  assign operands = {allowance, sum, sum_x2, sum_x3};
  assert property (@(posedge clk)
      (stage_valid[15] & $past(stage_valid[14])) | (stage_valid[16] & $past(stage_valid[15]))
    | (stage_valid[17] & $past(stage_valid[16])) |-> $stable(operands));

endmodule
