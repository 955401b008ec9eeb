// Scan shift through every chain of a colorsep netlist
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 65536;
  localparam int REPORTED_ERRORS = 4;

  // Both clocks run at the shift period, in phase.
  logic clock = 1'b1;
  always #20ns clock = ~clock;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  colorsep dut (
    .pix_clk       (clock),
    .pix_rst_n     (1'b1),
    .pix_in_valid  (1'b0),
    .pix_in_data   (32'd0),
    .pix_in_ready  (),
    .pix_out_valid (),
    .pix_out_data  (),
    .pix_out_ready (1'b0),
    .hclk          (clock),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (15'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  logic [31:0] state [CHAINS];
  int cycles;
  int longest;
  int seed;
  int failed;

  // Chain lengths and inversions from the trace of the netlist, as lists such as 523,523,88
  function automatic void read_list(string name, string text, output int values [CHAINS]);
    int count;
    int value;
    bit digits;
    count = 0;
    value = 0;
    digits = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
        value = value * 10 + (text[i] - "0");
        digits = 1;
      end else begin
        if (!digits || count >= CHAINS) begin
          $fatal(1, "scan shift: +%s=%s is not a list of %0d numbers", name, text, CHAINS);
        end
        values[count] = value;
        count++;
        value = 0;
        digits = 0;
      end
    end
    if (count != CHAINS) begin
      $fatal(1, "scan shift: +%s=%s is not a list of %0d numbers", name, text, CHAINS);
    end
  endfunction

  initial begin
    int inversions [CHAINS];
    string text;
    if (!$value$plusargs("lengths=%s", text)) begin
      $fatal(1, "scan shift: +lengths is missing");
    end
    read_list("lengths", text, length);
    if (!$value$plusargs("inverted=%s", text)) begin
      $fatal(1, "scan shift: +inverted is missing");
    end
    read_list("inverted", text, inversions);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 1) begin
        $fatal(1, "scan shift: chain %0d has no flops", k);
      end
      invert[k] = inversions[k] != 0;
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // The pattern runs twice the longest chain, so every chain passes more bits than it holds.
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: %0d cycles do not fit the pattern store", cycles);
    end

    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ (k + 1);
      errors[k] = 0;
      checked[k] = 0;
    end

    // Shift
    // After c rising edges the last flop of a chain of length L holds the bit sent at edge c - L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          logic expected;
          expected = sent[k][cycle - length[k]] ^ invert[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < REPORTED_ERRORS) begin
              $display("chain %0d: bit %0d out as %b, sent as %b", k, cycle - length[k], scan_out[k], expected);
            end
            errors[k]++;
          end
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = state[k] ^ (state[k] << 13);
        state[k] = state[k] ^ (state[k] >> 17);
        state[k] = state[k] ^ (state[k] << 5);
        sent[k][cycle] = state[k][0];
        scan_in[k] = state[k][0];
      end
    end

    // Results
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", k, length[k], checked[k], errors[k]);
      if (errors[k] != 0) begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
