// Accumulate tree: weights the 16 vertex nodes of an ink pair and sums them, two inks a cycle.
// Stage 1 gates every weight by one node bit and compresses the 16 rows of each node bit to a
// carry-save pair. Stage 2 compresses the eight shifted pairs of an ink to one pair, and stage 3
// adds that pair with the rounding constant and saturates the result to 8 bits.

module accum_tree #(
  parameter int INKS_PER_CYCLE = 2
) (
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic [19:0]                     stage_valid,
  input  logic [16*16-1:0]                weights,
  input  logic [16*INKS_PER_CYCLE*8-1:0]  vertex_nodes,
  output logic [INKS_PER_CYCLE*8-1:0]     ink_pair
);

  localparam int VERTICES = 16;
  localparam int NODE_BITS = 8;

  // One 3:2 carry-save step on whole words: sum in [0], carry in [1]
  function automatic logic [1:0][27:0] carry_save(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    logic [1:0][27:0] result;
    result[0] = a ^ b ^ c;
    result[1] = {(a[26:0] & b[26:0]) | (a[26:0] & c[26:0]) | (b[26:0] & c[26:0]), 1'b0};
    return result;
  endfunction

  // Sixteen rows to two in six carry-save levels. Every row stays an exact non-negative value, so
  // its bits above the bound of the whole sum are zero and the caller may drop them.
  function automatic logic [1:0][27:0] compress_rows(input logic [15:0][27:0] rows);
    logic [10:0][27:0] level1;
    logic [7:0][27:0] level2;
    logic [5:0][27:0] level3;
    logic [3:0][27:0] level4;
    logic [2:0][27:0] level5;

    for (int i = 0; i < 5; i++) begin
      level1[2*i+:2] = carry_save(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level1[10] = rows[15];

    for (int i = 0; i < 3; i++) begin
      level2[2*i+:2] = carry_save(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];

    for (int i = 0; i < 2; i++) begin
      level3[2*i+:2] = carry_save(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int i = 0; i < 2; i++) begin
      level4[2*i+:2] = carry_save(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end

    level5[1:0] = carry_save(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    return carry_save(level5[0], level5[1], level5[2]);
  endfunction

  // Stage clocks
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (|stage_valid[9:6]),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (|stage_valid[10:7]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (|stage_valid[11:8]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  // Stage 1: one carry-save pair per ink and node bit, below 16 x 65535 < 2^20. The pair's sum bit 19
  // and carry bit 1 are zero, and the lowest sum bit of node bit 0 is alone in its column of stage 2,
  // where it can never carry, so none of them is stored.
  logic [1:0][27:0] bit_pair [INKS_PER_CYCLE][NODE_BITS];
  logic [18:1] first_bit_sum [INKS_PER_CYCLE];
  logic [18:0] bit_sum [INKS_PER_CYCLE][1:NODE_BITS-1];
  logic [19:2] bit_carry [INKS_PER_CYCLE][NODE_BITS];

  always_comb begin
    for (int ink = 0; ink < INKS_PER_CYCLE; ink++) begin
      for (int j = 0; j < NODE_BITS; j++) begin
        logic [15:0][27:0] rows;
        for (int v = 0; v < VERTICES; v++) begin
          rows[v] = vertex_nodes[8*(INKS_PER_CYCLE*v+ink)+j] ? {12'b0, weights[16*v+:16]} : 28'b0;
        end
        bit_pair[ink][j] = compress_rows(rows);
      end
    end
  end

  always_ff @(posedge stage1_clk) begin
    for (int ink = 0; ink < INKS_PER_CYCLE; ink++) begin
      first_bit_sum[ink] <= bit_pair[ink][0][0][18:1];
      for (int j = 1; j < NODE_BITS; j++) begin
        bit_sum[ink][j] <= bit_pair[ink][j][0][18:0];
      end
      for (int j = 0; j < NODE_BITS; j++) begin
        bit_carry[ink][j] <= bit_pair[ink][j][1][19:2];
      end
    end
  end

  // Stage 2: the node bits weighted by their place, below 16 x 65535 x 255 < 2^28. The tree leaves
  // the carry row zero below bit 7, so the sum row's low bits never reach the rounding.
  logic [1:0][27:0] ink_pair_sum [INKS_PER_CYCLE];
  logic [27:7] total_sum [INKS_PER_CYCLE];
  logic [27:7] total_carry [INKS_PER_CYCLE];

  always_comb begin
    for (int ink = 0; ink < INKS_PER_CYCLE; ink++) begin
      logic [15:0][27:0] rows;
      rows[0] = {9'b0, first_bit_sum[ink], 1'b0};
      for (int j = 1; j < NODE_BITS; j++) begin
        rows[2*j] = {9'b0, bit_sum[ink][j]} << j;
      end
      for (int j = 0; j < NODE_BITS; j++) begin
        rows[2*j+1] = {8'b0, bit_carry[ink][j], 2'b0} << j;
      end
      ink_pair_sum[ink] = compress_rows(rows);
    end
  end

  always_ff @(posedge stage2_clk) begin
    for (int ink = 0; ink < INKS_PER_CYCLE; ink++) begin
      total_sum[ink] <= ink_pair_sum[ink][0][27:7];
      total_carry[ink] <= ink_pair_sum[ink][1][27:7];
    end
  end

  // Stage 3: round and saturate. The rounded sum stays below 2^28, so 28 bits hold it exactly.
  logic [27:0] rounded [INKS_PER_CYCLE];
  logic [INKS_PER_CYCLE*8-1:0] ink_next;

  always_comb begin
    for (int ink = 0; ink < INKS_PER_CYCLE; ink++) begin
      rounded[ink] = {total_sum[ink], 7'b0} + {total_carry[ink], 7'b0} + 28'd32768;
      ink_next[8*ink+:8] = (|rounded[ink][27:24]) ? 8'hff : rounded[ink][23:16];
    end
  end

  always_ff @(posedge stage3_clk) begin
    ink_pair <= ink_next;
  end

endmodule
