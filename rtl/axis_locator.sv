// Locates one axis value in its breakpoint table and forms the 8-bit fraction.
// In cycle 1 the value is compared with every breakpoint, the interval index
// counts the breakpoints at or below it, and the offset and reciprocal of that
// interval are selected. In cycle 2 the offset is scaled by the reciprocal and
// saturated, and a value at or above the last breakpoint gets 255.
module axis_locator #(
  parameter int NODES_MAX = 6
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic [19:0]                   stage_valid,
  input  logic [7:0]                    x,
  input  logic [8*NODES_MAX-1:0]        breakpoints,
  input  logic [16*(NODES_MAX-1)-1:0]   reciprocals,
  input  logic [3:0]                    nodes,
  output logic [3:0]                    interval,
  output logic [7:0]                    fraction
);

  logic [NODES_MAX-1:1] at_or_above;
  logic                 last;
  logic [3:0]           count;
  logic [3:0]           index;
  logic [7:0]           base;
  logic [15:0]          reciprocal;

  logic                 clk_select;
  logic [3:0]           interval_q;
  logic [7:0]           offset_q;
  logic [15:0]          reciprocal_q;
  logic                 last_q;

  logic [23:0]          product;
  logic [15:0]          shifted;
  logic [7:0]           scaled;
  logic                 clk_fraction;
  logic [7:0]           fraction_q;

  // Breakpoint compare
  always_comb begin
    for (int j = 1; j < NODES_MAX; j++) begin
      at_or_above[j] = x >= breakpoints[8*j +: 8];
    end
  end

  always_comb begin
    last = 1'b0;
    count = 4'd0;
    for (int j = 1; j < NODES_MAX; j++) begin
      if (4'(j) == nodes - 4'd1) begin
        last = at_or_above[j];
      end
      if (4'(j) < nodes - 4'd1) begin
        count = count + 4'(at_or_above[j]);
      end
    end
  end

  assign index = last ? nodes - 4'd2 : count;

  // Interval select
  always_comb begin
    base = breakpoints[7:0];
    reciprocal = reciprocals[15:0];
    for (int i = 1; i < NODES_MAX - 1; i++) begin
      if (index == 4'(i)) begin
        base = breakpoints[8*i +: 8];
        reciprocal = reciprocals[16*i +: 16];
      end
    end
  end

  clock_gate u_gate_select (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_select)
  );

  always_ff @(posedge clk_select) begin
    interval_q <= index;
    offset_q <= x - base;
    reciprocal_q <= reciprocal;
    last_q <= last;
  end

  // Fraction multiply
  assign product = offset_q * reciprocal_q;
  assign shifted = 16'(product >> 8);
  assign scaled = (shifted[15:8] != 8'd0) ? 8'd255 : shifted[7:0];

  clock_gate u_gate_fraction (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_fraction)
  );

  always_ff @(posedge clk_fraction) begin
    fraction_q <= last_q ? 8'd255 : scaled;
  end

  assign interval = interval_q;
  assign fraction = fraction_q;

endmodule
