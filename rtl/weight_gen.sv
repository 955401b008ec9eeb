// Weight generator: forms the 16 vertex weights of a cell as products of one factor per axis,
// 256 - f for the low node and f for the high node. Stage 1 forms the four C x M products,
// stage 2 multiplies them by the Y factor and stage 3 by the K factor, then rounds the exact
// product to 16 bits and saturates it.

module weight_gen (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [19:0]       stage_valid,
  input  logic [7:0]        fraction_c,
  input  logic [7:0]        fraction_m,
  input  logic [7:0]        fraction_y,
  input  logic [7:0]        fraction_k,
  output logic [16*16-1:0]  weights
);

  // Fraction copies and complements
  logic [7:0] copy_y;
  logic [7:0] copy_k;

  // A low factor 256 - f equals ~f + 1, so x * (256 - f) is formed as x * ~f + x, which adds one
  // row to the product in place of a subtractor before it.
  logic [7:0] complement_c;
  logic [7:0] complement_m;
  logic [7:0] complement_y;
  logic [7:0] complement_k;

  assign complement_c = ~fraction_c;
  assign complement_m = ~fraction_m;
  assign complement_y = ~copy_y;
  assign complement_k = ~copy_k;

  // Stage clocks
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  // Stage 1: C x M products, index {dc, dm}. Only the all-low product can reach 2^16, so it alone
  // keeps bit 16, and likewise in the later stages.
  logic [16:0] cm_next [4];
  logic [15:0] product_cm [4];
  logic product_cm_top;

  always_comb begin
    cm_next[3] = 17'(fraction_c) * 17'(fraction_m);
    cm_next[2] = 17'(fraction_c) * 17'(complement_m) + 17'(fraction_c);
    cm_next[1] = 17'(complement_c) * 17'(fraction_m) + 17'(fraction_m);
    cm_next[0] = 17'(complement_c) * 17'(complement_m) + 17'(complement_c) + 17'(complement_m) + 17'd1;
  end

  // The Y and K fractions are copied here, so that the wires from the locators end at a flop and
  // the copies drive the wide fan-out of stages 2 and 3.
  always_ff @(posedge stage1_clk) begin
    for (int i = 0; i < 4; i++) begin
      product_cm[i] <= cm_next[i][15:0];
    end
    product_cm_top <= cm_next[0][16];
    copy_y <= fraction_y;
    copy_k <= fraction_k;
  end

  // Stage 2: C x M x Y products, index {dc, dm, dy}, at most 2^24
  logic [16:0] cm_value [4];
  logic [24:0] cmy_next [8];
  logic [23:0] product_cmy [8];
  logic product_cmy_top;

  always_comb begin
    cm_value[0] = {product_cm_top, product_cm[0]};
    for (int i = 1; i < 4; i++) begin
      cm_value[i] = {1'b0, product_cm[i]};
    end
    for (int i = 0; i < 4; i++) begin
      cmy_next[2*i+1] = 25'(cm_value[i]) * 25'(copy_y);
      cmy_next[2*i] = 25'(cm_value[i]) * 25'(complement_y) + 25'(cm_value[i]);
    end
  end

  always_ff @(posedge stage2_clk) begin
    for (int i = 0; i < 8; i++) begin
      product_cmy[i] <= cmy_next[i][23:0];
    end
    product_cmy_top <= cmy_next[0][24];
  end

  // Stage 3: the full product, index {dk, dc, dm, dy}, at most 2^32, rounded and saturated
  logic [24:0] cmy_value [8];
  logic [32:0] product [16];
  logic [32:0] rounded [16];
  logic [16*16-1:0] weights_next;

  always_comb begin
    cmy_value[0] = {product_cmy_top, product_cmy[0]};
    for (int i = 1; i < 8; i++) begin
      cmy_value[i] = {1'b0, product_cmy[i]};
    end
    for (int i = 0; i < 8; i++) begin
      product[i+8] = 33'(cmy_value[i]) * 33'(copy_k);
      product[i] = 33'(cmy_value[i]) * 33'(complement_k) + 33'(cmy_value[i]);
    end
    for (int v = 0; v < 16; v++) begin
      rounded[v] = product[v] + 33'd32768;
    end

    // Only the all-low product reaches 2^32, when all four fractions are 0, so it alone saturates
    weights_next[15:0] = rounded[0][32] ? 16'hffff : rounded[0][31:16];
    for (int v = 1; v < 16; v++) begin
      weights_next[16*v+:16] = rounded[v][31:16];
    end
  end

  always_ff @(posedge stage3_clk) begin
    weights <= weights_next;
  end

  // No weight overflows or wraps
  // The check also asks for stage 2 in the cycle before, so that it never samples the random
  // state of the first edge, before the reset has cleared the stage valids.
  for (genvar v = 0; v < 16; v++) begin : g_overflow_check
    assert property (@(posedge clk) stage_valid[5] && $past(stage_valid[4]) && rounded[v][32] |-> product[v] == 33'h1_0000_0000 && weights_next[16*v+:16] == 16'hffff);
  end

endmodule
