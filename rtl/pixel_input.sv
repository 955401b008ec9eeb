// Accepts pixels into the pipeline and numbers their cycles.
// A pixel is taken at most once in four cycles, and only while the output buffer has
// an entry for it and for every pixel still in flight, so nothing behind the input
// ever stalls. The stage_valid shift register marks the cycle that each pixel is in,
// and every later unit loads its registers from it.
module pixel_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_in_valid,
  input  logic [31:0] pix_in_data,
  output logic        pix_in_ready,
  input  logic        hold,
  input  logic        access_pending,
  input  logic [3:0]  out_count,
  input  logic        scan_en,
  output logic [19:0] stage_valid,
  output logic [31:0] pixel,
  output logic        pipe_empty
);

  localparam int BUFFER_ENTRIES = 9;

  logic        ready_q;
  logic        accept;
  logic [19:1] stage_q;
  logic [2:0]  in_flight;
  logic        slot_free;
  logic        room;
  logic        clk_pixel;

  assign accept = pix_in_valid & ready_q;

  // Pipeline cycle marks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[18:1], accept};
    end
  end

  assign stage_valid = {stage_q, accept};
  assign pipe_empty = ~accept & (stage_q == '0);

  // Pixels between acceptance and the output buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (accept & ~stage_q[19]) begin
      in_flight <= in_flight + 3'd1;
    end else if (stage_q[19] & ~accept) begin
      in_flight <= in_flight - 3'd1;
    end
  end

  // Ready for the next cycle
  // The buffer count is taken before this cycle's read, so the credit is one cycle
  // conservative, and the far-away pix_out_ready stays off this path.
  assign slot_free = ~(accept | stage_q[1] | stage_q[2]);
  assign room = ({1'b0, out_count} + {2'b0, in_flight}) < 5'(BUFFER_ENTRIES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= slot_free & room & ~hold & ~access_pending;
    end
  end

  assign pix_in_ready = ready_q;

  // Input register
  clock_gate u_gate_pixel (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (clk_pixel)
  );

  always_ff @(posedge clk_pixel) begin
    pixel <= pix_in_data;
  end

  // Every pixel must find a free entry when it reaches the output buffer.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) !(accept && (out_count + in_flight >= 4'(BUFFER_ENTRIES))));
  // verilator lint_on SYNCASYNCNET

endmodule
