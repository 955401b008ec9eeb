// Output buffer: nine results, first in first out.
// The limiter writes a result at the end of cycle 19 of its pixel, and the oldest
// entry is offered on pix_out_valid from the next cycle. Each entry loads through
// its own clock gate, and the read pointer selects the entry that is offered.
module pixel_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] result,
  input  logic        result_valid,
  output logic        pix_out_valid,
  output logic [63:0] pix_out_data,
  input  logic        pix_out_ready,
  output logic [3:0]  out_count
);

  localparam int ENTRIES = 9;

  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  count;
  logic        read;
  logic [63:0] entry [ENTRIES];

  assign read = pix_out_valid & pix_out_ready;

  // Pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (result_valid) begin
      write_pointer <= (write_pointer == 4'(ENTRIES - 1)) ? 4'd0 : write_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (read) begin
      read_pointer <= (read_pointer == 4'(ENTRIES - 1)) ? 4'd0 : read_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (result_valid & ~read) begin
      count <= count + 4'd1;
    end else if (read & ~result_valid) begin
      count <= count - 4'd1;
    end
  end

  // Entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic clk_entry;

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (result_valid & (write_pointer == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    logic [63:0] value;

    always_ff @(posedge clk_entry) begin
      value <= result;
    end

    assign entry[i] = value;
  end

  assign pix_out_valid = count != 4'd0;
  assign pix_out_data = entry[read_pointer];
  assign out_count = count;

  // The input credit keeps a free entry for every result.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) !(result_valid && !read && count == 4'(ENTRIES)));
  // verilator lint_on SYNCASYNCNET

endmodule
