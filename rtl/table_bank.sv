// One table bank: the SRAM, the flops that drive its pins, and the read capture.
// Addresses, write data and mask are held inverted, because the wrapper drives
// those macro pins through inverters. Each port's capture register takes word 0
// at the end of cycle 4 and word 1 at the end of cycle 6, and the half select
// passes one ink pair a cycle, from bits 15:0 in cycles 5 and 7 and bits 31:16
// in cycles 6 and 8.
module table_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [19:0] stage_valid,
  input  logic [8:0]  addr0,
  input  logic [8:0]  addr1,
  input  logic        addr_load,
  input  logic        read0_n,
  input  logic        read1_n,
  input  logic        write0_n,
  input  logic [31:0] wdata,
  input  logic        table_capture,
  output logic [31:0] pair_data,
  output logic [31:0] read_word
);

  logic        clk_address;
  logic [8:0]  addr0_n_q;
  logic [8:0]  addr1_n_q;
  logic [3:0]  wmask0_n_q;

  logic        clk_data;
  logic [31:0] din0_q;

  logic        csb0_q;
  logic        csb1_q;
  logic        web0_q;

  logic [31:0] dout0;
  logic [31:0] dout1;

  logic        capture0;
  logic        capture1;
  logic        clk_capture0;
  logic        clk_capture1;
  logic [31:0] capture0_q;
  logic [31:0] capture1_q;

  logic        upper_half;

  // Address and mask flops
  // They have no reset, so a reset that meets a write cannot move its address.
  clock_gate u_gate_address (
    .clk         (clk),
    .enable      (addr_load),
    .test_enable (scan_en),
    .gated_clk   (clk_address)
  );

  always_ff @(posedge clk_address) begin
    addr0_n_q <= ~addr0;
    addr1_n_q <= ~addr1;
    wmask0_n_q <= {4{write0_n}};
  end

  // Write data
  clock_gate u_gate_data (
    .clk         (clk),
    .enable      (addr_load & ~write0_n),
    .test_enable (scan_en),
    .gated_clk   (clk_data)
  );

  always_ff @(posedge clk_data) begin
    din0_q <= wdata;
  end

  // Chip selects and write enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb0_q <= 1'b1;
      csb1_q <= 1'b1;
      web0_q <= 1'b1;
    end else begin
      csb0_q <= ~addr_load | read0_n;
      csb1_q <= ~addr_load | read1_n;
      web0_q <= ~addr_load | write0_n;
    end
  end

  sram_512x32_1rw1r u_sram (
    .clk0     (clk),
    .csb0     (csb0_q),
    .web0     (web0_q),
    .wmask0_n (wmask0_n_q),
    .addr0_n  (addr0_n_q),
    .din0     (din0_q),
    .dout0    (dout0),
    .clk1     (clk),
    .csb1     (csb1_q),
    .addr1_n  (addr1_n_q),
    .dout1    (dout1)
  );

  // Read capture
  assign capture0 = stage_valid[4] | stage_valid[6] | table_capture;
  assign capture1 = stage_valid[4] | stage_valid[6];

  clock_gate u_gate_capture0 (
    .clk         (clk),
    .enable      (capture0),
    .test_enable (scan_en),
    .gated_clk   (clk_capture0)
  );

  clock_gate u_gate_capture1 (
    .clk         (clk),
    .enable      (capture1),
    .test_enable (scan_en),
    .gated_clk   (clk_capture1)
  );

  always_ff @(posedge clk_capture0) begin
    capture0_q <= dout0;
  end

  always_ff @(posedge clk_capture1) begin
    capture1_q <= dout1;
  end

  // Ink pair select
  assign upper_half = stage_valid[6] | stage_valid[8];
  assign pair_data = upper_half ? {capture1_q[31:16], capture0_q[31:16]} : {capture1_q[15:0], capture0_q[15:0]};
  assign read_word = capture0_q;

  // Port 0 capture is shared with table reads, which must wait for an empty pipeline.
  assert property (@(posedge clk) disable iff (!rst_n) !(table_capture && (stage_valid != 20'd0)));

endmodule
