// Forms the word addresses that each bank's two ports read for a pixel's cell.
// Bank b holds the corner whose C, M and Y node parities equal b, so each bank
// takes the low node of an axis when the interval's parity matches its bit and
// the node above otherwise. Port 0 reads node k and port 1 node k+1, word 0 in
// cycle 2 and word 1 in cycle 4. A table access uses port 0 of one bank while
// the pipeline is empty.
module bank_addr_gen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [19:0]  stage_valid,
  input  logic [3:0]   interval_c,
  input  logic [3:0]   interval_m,
  input  logic [3:0]   interval_y,
  input  logic [3:0]   interval_k,
  input  logic         table_issue,
  input  logic         table_write,
  input  logic [2:0]   table_bank,
  input  logic [8:0]   table_word,
  output logic [8*9-1:0] addr0,
  output logic [8*9-1:0] addr1,
  output logic         addr_load,
  output logic [7:0]   read0_n,
  output logic [7:0]   read1_n,
  output logic [7:0]   write0_n
);

  logic       pixel_read;
  logic       word;
  logic [3:0] node_k0;
  logic [3:0] node_k1;

  assign pixel_read = stage_valid[2] | stage_valid[4];
  assign word = stage_valid[4];
  assign node_k0 = interval_k;
  assign node_k1 = interval_k + 4'd1;

  // Per-bank addresses
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [2:0] half_c;
    logic [2:0] half_m;
    logic [2:0] half_y;
    logic [8:0] cell_base;
    logic [8:0] pixel_addr0;
    logic [8:0] pixel_addr1;

    assign half_c = 3'((interval_c + 4'(interval_c[0] ^ b[2])) >> 1);
    assign half_m = 3'((interval_m + 4'(interval_m[0] ^ b[1])) >> 1);
    assign half_y = 3'((interval_y + 4'(interval_y[0] ^ b[0])) >> 1);

    assign cell_base = 9'(half_c) * 9'd162 + 9'(half_m) * 9'd54 + 9'(half_y) * 9'd18;
    assign pixel_addr0 = cell_base + {4'd0, node_k0, word};
    assign pixel_addr1 = cell_base + {4'd0, node_k1, word};

    assign addr0[9*b +: 9] = pixel_read ? pixel_addr0 : table_word;
    assign addr1[9*b +: 9] = pixel_addr1;

    assign read0_n[b] = ~(pixel_read | (table_issue & (table_bank == 3'(b))));
    assign read1_n[b] = ~pixel_read;
    assign write0_n[b] = ~(table_issue & table_write & (table_bank == 3'(b)));
  end

  assign addr_load = pixel_read | table_issue;

  // A table access must never meet a pixel read, because both use port 0.
  assert property (@(posedge clk) disable iff (!rst_n) !(table_issue && pixel_read));

endmodule
