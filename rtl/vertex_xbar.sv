// Crossbar: steers the bank words of one ink pair to the 16 vertex positions. The vertex with
// C/M/Y offsets d lies in bank d ^ parity, where parity holds the low bits of the cell's low
// corner, so three butterfly stages, one per parity bit, move bank b to position b ^ parity.
// Port 0 of each bank gives the vertices at node ik and port 1 those at ik + 1.

module vertex_xbar (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [19:0]        stage_valid,
  input  logic [8*32-1:0]    bank_pairs,
  input  logic [2:0]         parity,
  output logic [16*2*8-1:0]  vertex_nodes
);

  // Parity copy. The locators load the next pixel's interval at the end of cycle 5, while pairs are
  // steered until cycle 8, so the parity is held here from the end of cycle 4.
  logic parity_clk;
  logic [2:0] cell_parity;

  clock_gate u_parity_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (parity_clk)
  );

  always_ff @(posedge parity_clk) begin
    cell_parity <= parity;
  end

  // Butterfly stages
  logic [7:0][31:0] level0;
  logic [7:0][31:0] level1;
  logic [7:0][31:0] level2;
  logic [7:0][31:0] level3;

  always_comb begin
    level0 = bank_pairs;
    for (int b = 0; b < 8; b++) begin
      level1[b] = cell_parity[0] ? level0[b^1] : level0[b];
    end
    for (int b = 0; b < 8; b++) begin
      level2[b] = cell_parity[1] ? level1[b^2] : level1[b];
    end
    for (int b = 0; b < 8; b++) begin
      level3[b] = cell_parity[2] ? level2[b^4] : level2[b];
    end
  end

  // Vertex register, vertex {dk, dc, dm, dy}
  logic vertex_clk;

  clock_gate u_vertex_gate (
    .clk         (clk),
    .enable      (|stage_valid[8:5]),
    .test_enable (scan_en),
    .gated_clk   (vertex_clk)
  );

  always_ff @(posedge vertex_clk) begin
    for (int v = 0; v < 8; v++) begin
      vertex_nodes[16*v+:16] <= level3[v][15:0];
      vertex_nodes[16*(v+8)+:16] <= level3[v][31:16];
    end
  end

endmodule
