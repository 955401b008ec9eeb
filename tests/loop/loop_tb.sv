// Sustained workload that prints every output port on every pixel clock cycle
module loop_tb;

  localparam int PIXELS = 2048;
  localparam logic [31:0] SEED = 32'h1D2C_3B4A;
  localparam logic [14:0] ADDR_LIMIT = 15'h4008;
  // Below the ink totals of the case's tables, so that nearly every pixel is scaled
  localparam logic [31:0] LIMIT = 32'd700;
  localparam int CASE_WORDS = 8192;
  localparam int DRAIN_CYCLES = 64;
  localparam int STALL_CYCLES = 5000;

  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        pix_in_valid = 1'b0;
  logic [31:0] pix_in_data = '0;
  logic        pix_in_ready;
  logic        pix_out_valid;
  logic [63:0] pix_out_data;
  logic        pix_out_ready = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [14:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_mode = 1'b1;
  logic [8:0]  scan_out;

  // Clocks, in picoseconds
  // hclk starts 1233 ps late, an odd offset, so that no hclk edge ever falls in the
  // same time step as a pix_clk edge and the crossing never depends on event order.
  always #5882 pix_clk = ~pix_clk;

  initial begin
    #1233;
    forever #10000 hclk = ~hclk;
  end

  colorsep dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_data   (pix_in_data),
    .pix_in_ready  (pix_in_ready),
    .pix_out_valid (pix_out_valid),
    .pix_out_data  (pix_out_data),
    .pix_out_ready (pix_out_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // Port trace
  // Outputs are read at the falling edge of pix_clk, half a cycle away from every
  // edge that changes them.
  longint cycle = 0;

  always @(negedge pix_clk) begin
    $display("%0d %b %b %016x %b %b %08x %03x", cycle, pix_in_ready, pix_out_valid, pix_out_data,
             ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_out);
    cycle++;
  end

  // Pixel source and sink
  logic [31:0] state = SEED;
  int offered = 0;
  int accepted = 0;
  int delivered = 0;
  int scaled = 0;
  int idle_cycles = 0;
  logic streaming = 1'b0;

  function automatic logic [31:0] next_pixel(logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  always @(posedge pix_clk) begin
    if (streaming & (~pix_in_valid | pix_in_ready)) begin
      if (offered < PIXELS) begin
        pix_in_valid <= 1'b1;
        pix_in_data <= next_pixel(state);
        state <= next_pixel(state);
        offered <= offered + 1;
      end else begin
        pix_in_valid <= 1'b0;
      end
    end
  end

  // Counts
  // A pixel is scaled when its result leaves the limiter without the pass flag.
  always @(negedge pix_clk) begin
    if (streaming) begin
      if (pix_in_valid & pix_in_ready) begin
        accepted++;
      end
      if (pix_out_valid & pix_out_ready) begin
        delivered++;
        idle_cycles = 0;
      end else begin
        idle_cycles++;
      end
      if (dut.u_ink_limiter.result_valid & ~dut.u_ink_limiter.scale_pass_q) begin
        scaled++;
      end
      if (idle_cycles > STALL_CYCLES) begin
        $fatal(1, "loop: no result for %0d cycles, %0d of %0d pixels delivered", STALL_CYCLES, delivered, PIXELS);
      end
    end
  end

  // Bus writes
  task automatic bus_write(logic [14:0] address, logic [31:0] data);
    @(negedge hclk);
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    if (ahb_hresp) begin
      $fatal(1, "loop: write of %08x to %04x ended with ERROR", data, address);
    end
  endtask

  // Configuration and workload
  logic [95:0] case_words [CASE_WORDS];
  string case_file;
  int writes;

  initial begin
    if (!$value$plusargs("case=%s", case_file)) begin
      case_file = "tests/cases/full_grid.hex";
    end
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = '0;
    end
    $readmemh(case_file, case_words);
    writes = int'(case_words[0][63:32]);
    if (writes == 0 || writes >= CASE_WORDS) begin
      $fatal(1, "loop: case file %s cannot be read", case_file);
    end

    // Both resets, held for 200 ns
    // scan_mode holds the synchronized resets high until both reset inputs are low, so
    // that they fall and clear every flop before the first clock edge, also where a
    // random start state had already left a synchronizer low.
    #1;
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    #1;
    scan_mode = 1'b0;
    #200000;
    pix_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (20) @(posedge hclk);

    for (int i = 1; i <= writes; i++) begin
      bus_write(case_words[i][46:32], case_words[i][31:0]);
    end
    bus_write(ADDR_LIMIT, LIMIT);
    repeat (10) @(posedge hclk);

    @(negedge pix_clk);
    streaming = 1'b1;
    wait (delivered == PIXELS);
    repeat (DRAIN_CYCLES) @(negedge pix_clk);
    $display("loop: %0d writes, %0d pixels accepted, %0d delivered, %0d scaled", writes + 1, accepted,
             delivered, scaled);
    $finish;
  end

endmodule
