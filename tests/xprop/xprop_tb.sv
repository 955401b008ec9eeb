// Control outputs of colorsep from an unknown start through reset
`timescale 1ns/1ps

module xprop_tb;

  localparam time PIXEL_HALF = 5.882ns;
  localparam time FABRIC_HALF = 10ns;
  localparam time PIXEL_RESET_LENGTH = 100ns;
  localparam time FABRIC_RESET_LENGTH = 60ns;
  localparam int FABRIC_CYCLES = 200;
  localparam logic [14:0] CTRL = 15'h4000;
  localparam logic [14:0] STATUS = 15'h4004;

  logic pix_clk = 1'b0;
  logic hclk = 1'b0;
  always #(PIXEL_HALF) pix_clk = ~pix_clk;
  always #(FABRIC_HALF) hclk = ~hclk;

  logic        pix_rst_n;
  logic        hresetn;
  logic        pix_in_valid = 1'b0;
  logic [31:0] pix_in_data = '0;
  logic        ahb_hsel = 1'b0;
  logic [14:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire         pix_in_ready;
  wire         pix_out_valid;
  wire  [63:0] pix_out_data;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [8:0]  scan_out;

  // The slave is alone on its bus, so its own ready closes the data phase.
  colorsep dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_data   (pix_in_data),
    .pix_in_ready  (pix_in_ready),
    .pix_out_valid (pix_out_valid),
    .pix_out_data  (pix_out_data),
    .pix_out_ready (1'b1),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  wire [3:0] controls = {pix_in_ready, pix_out_valid, ahb_hreadyout, ahb_hresp};
  bit checking = 1'b0;
  int unknown = 0;
  int samples = 0;

  // Control output check
  // Every change after the reset window is looked at, and the outputs are also sampled
  // at each clock edge, so an output that stays unknown is counted as well.
  always @(controls or posedge pix_clk or posedge hclk) begin
    if (checking) begin
      samples++;
      if ($isunknown(controls)) begin
        if (unknown < 8) begin
          $display("%t: unknown control output: pix_in_ready %b pix_out_valid %b ahb_hreadyout %b ahb_hresp %b",
            $realtime, pix_in_ready, pix_out_valid, ahb_hreadyout, ahb_hresp);
        end
        unknown++;
      end
    end
  end

  // Stream events
  always @(posedge pix_clk) begin
    if (checking && pix_in_valid === 1'b1 && pix_in_ready === 1'b1) begin
      $display("%t: pixel accepted", $realtime);
    end
    if (checking && pix_out_valid === 1'b1) begin
      $display("%t: result offered", $realtime);
    end
  end

  task automatic transfer(input logic [14:0] address, input logic write, input logic [31:0] data);
    @(posedge hclk);
    #1ns;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'd2;
    ahb_hwrite = write;
    @(posedge hclk);
    #1ns;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = data;
    for (int wait_cycles = 0; wait_cycles < 64 && ahb_hreadyout !== 1'b1; wait_cycles++) begin
      @(posedge hclk);
      #1ns;
    end
    $display("%t: %s 0x%h: hresp %b, hrdata %h", $realtime, write ? "write" : "read", address, ahb_hresp, ahb_hrdata);
  endtask

  // Reset from an unknown state
  // Both resets fall at the start and each stays low for its minimum, 100 ns for pix_rst_n
  // and 60 ns for hresetn. hresetn rises just after the first hclk edge after its minimum,
  // pix_rst_n at any time.
  initial begin
    #1ns;
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        #(PIXEL_RESET_LENGTH);
        pix_rst_n = 1'b1;
      end
      begin
        #(FABRIC_RESET_LENGTH);
        @(posedge hclk);
        #1ns;
        hresetn = 1'b1;
      end
    join
    checking = 1'b1;
    $display("%t: resets released", $realtime);

    // Traffic after reset
    // The first transfers follow the sixth hclk edge after the release. Clearing the hold
    // lets one pixel in, whose result comes from unloaded tables, so only its data is unknown.
    repeat (6) @(posedge hclk);
    transfer(STATUS, 1'b0, 32'd0);
    transfer(CTRL, 1'b1, 32'd0);
    @(posedge pix_clk);
    #1ns;
    pix_in_valid = 1'b1;
    pix_in_data = 32'h4080_c0ff;
    for (int cycle = 0; cycle < 64 && pix_in_ready !== 1'b1; cycle++) begin
      @(posedge pix_clk);
      #1ns;
    end
    @(posedge pix_clk);
    #1ns;
    pix_in_valid = 1'b0;
    repeat (FABRIC_CYCLES) @(posedge hclk);

    $display("%0d samples of the control outputs after reset, %0d unknown", samples, unknown);
    if (unknown != 0) begin
      $error("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
