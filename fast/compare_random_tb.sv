// Random comparison of two colorsep trees with the same inputs, every output on every clock edge
`timescale 1ns/1ps

module compare_random_tb;

  localparam real HCLK_HALF_NS = 10.0;
  localparam real PIXEL_RESET_NS = 100.0;
  localparam real FABRIC_RESET_NS = 60.0;
  localparam real EDGE_MARGIN_NS = 0.2;
  localparam int BUS_WATCHDOG = 1000;
  localparam int MINIMUM_ACCESSES = 1000;
  localparam int MINIMUM_PIXELS = 1000;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  // Run settings
  int seed = 1;
  int cycles = 100000;
  real phase_ns = 0.0;

  // Clocks and resets
  logic pix_clk = 1'b0;
  logic hclk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic hresetn = 1'b0;

  // Inputs, shared by both designs
  logic        pix_in_valid = 1'b0;
  logic [31:0] pix_in_data = '0;
  logic        pix_out_ready = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [14:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = TRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;

  // Outputs of each design
  logic        reference_pix_in_ready;
  logic        reference_pix_out_valid;
  logic [63:0] reference_pix_out_data;
  logic [31:0] reference_ahb_hrdata;
  logic        reference_ahb_hreadyout;
  logic        reference_ahb_hresp;
  logic [8:0]  reference_scan_out;
  logic        grade_pix_in_ready;
  logic        grade_pix_out_valid;
  logic [63:0] grade_pix_out_data;
  logic [31:0] grade_ahb_hrdata;
  logic        grade_ahb_hreadyout;
  logic        grade_ahb_hresp;
  logic [8:0]  grade_scan_out;

  reference_colorsep u_reference (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_data   (pix_in_data),
    .pix_in_ready  (reference_pix_in_ready),
    .pix_out_valid (reference_pix_out_valid),
    .pix_out_data  (reference_pix_out_data),
    .pix_out_ready (pix_out_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (reference_ahb_hrdata),
    .ahb_hreadyout (reference_ahb_hreadyout),
    .ahb_hresp     (reference_ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out)
  );

  grade_colorsep u_grade (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_data   (pix_in_data),
    .pix_in_ready  (grade_pix_in_ready),
    .pix_out_valid (grade_pix_out_valid),
    .pix_out_data  (grade_pix_out_data),
    .pix_out_ready (pix_out_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (grade_ahb_hrdata),
    .ahb_hreadyout (grade_ahb_hreadyout),
    .ahb_hresp     (grade_ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (grade_scan_out)
  );

  // Random numbers, one generator for each process that draws
  function automatic logic [31:0] step(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [31:0] seeded(int index);
    logic [31:0] state;
    state = 32'(seed) * 32'h9E37_79B9 + 32'(index) * 32'h85EB_CA6B + 32'h1234_5677;
    if (state == 0) begin
      state = 32'h1;
    end
    void'(step(state));
    return state;
  endfunction

  logic [31:0] pixel_random;
  logic [31:0] bus_random;
  logic [31:0] reset_random;
  logic [31:0] segment_random;

  function automatic bit chance(ref logic [31:0] state, input int percent);
    return int'(step(state) % 100) < percent;
  endfunction

  // Settings and clocks
  // The hclk edges come phase_ns after the pix_clk edges, at a phase drawn from the seed.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    pixel_random = seeded(1);
    bus_random = seeded(2);
    reset_random = seeded(3);
    segment_random = seeded(4);
    phase_ns = real'(seeded(5) % 20000) / 1000.0;
    $display("seed %0d, %0d pix_clk cycles, hclk phase %0.3f ns", seed, cycles, phase_ns);
  end

  // pix_clk at +period_ns, the grade's 10 ns unless given
  real pix_half_ns = 5.0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      pix_half_ns = period_ns / 2.0;
    end
    forever begin
      #(pix_half_ns);
      pix_clk = ~pix_clk;
    end
  end

  initial begin
    #(phase_ns + 0.001);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF_NS);
      hclk = 1'b0;
      #(HCLK_HALF_NS);
    end
  end

  // Traffic segments
  // Every few thousand cycles the offer rate, the sink's ready rate and the bus gaps change,
  // from a stream that never stops to single pixels that find the pipeline empty.
  int offer_percent = 100;
  int sink_percent = 100;
  int bus_idle_percent = 0;
  int segment_left = 0;

  always @(posedge pix_clk) begin
    if (segment_left == 0) begin
      logic [31:0] draw;
      draw = step(segment_random);
      segment_left <= 1000 + int'(draw % 4000);
      case (int'(draw[15:13]))
        0, 1: offer_percent <= 100;
        2: offer_percent <= 25;
        3: offer_percent <= 5;
        4, 5: offer_percent <= 1;
        default: offer_percent <= 0;
      endcase
      case (int'(draw[18:17]))
        0: sink_percent <= 40;
        1: sink_percent <= 80;
        default: sink_percent <= 100;
      endcase
      case (int'(draw[21:20]))
        0: bus_idle_percent <= 60;
        1: bus_idle_percent <= 20;
        default: bus_idle_percent <= 0;
      endcase
    end else begin
      segment_left <= segment_left - 1;
    end
  end

  // Pixel source and sink
  // A pixel is offered until it is taken. Besides the segment's rate, a pixel is offered in
  // three of four cycles in which a bus request reaches the pixel side, so that accepted
  // pixels often meet the first cycle of an access. The arrival is read from the reference's
  // request synchronizer, which gives both designs the same inputs.
  logic arriving;

  assign arriving = u_reference.u_cfg_cdc.u_request_sync.stage1 & ~u_reference.u_cfg_cdc.u_request_sync.stage2;

  always @(posedge pix_clk) begin
    logic offer;
    if (!pix_in_valid || reference_pix_in_ready) begin
      offer = chance(pixel_random, offer_percent) || (arriving && chance(pixel_random, 75));
      pix_in_valid <= offer;
      pix_in_data <= step(pixel_random);
    end
    pix_out_ready <= chance(pixel_random, sink_percent);
  end

  // Bus master
  // AHB-Lite single transfers, with the next address phase held on the bus while the data
  // phase waits. Transfers go to the design, to a second slave that adds wait states, or
  // nowhere (IDLE), and some are BUSY, of a size other than a word or unaligned. While
  // pix_rst_n is low every transfer goes to the design, so that one is on the bus in the
  // first cycle after the release.
  logic        data_active = 1'b0;
  logic        data_other = 1'b0;
  logic        data_design = 1'b0;
  int          other_waits = 0;
  logic [31:0] address_data = '0;
  bit          released = 1'b0;
  int          transfers = 0;
  int          okays = 0;
  int          errors = 0;
  int          idle_cycles = 0;

  assign ahb_hready = !data_active || (data_other ? other_waits == 0 : reference_ahb_hreadyout);

  // Register offsets, weighted towards CTRL and STATUS
  // Half of the table accesses go to words 0 to 17 of banks 0 and 1, the nodes of the first
  // cells, which the pixels read whatever the node counts, so that table accesses often meet
  // on one bank and one word.
  localparam int REGISTER_CHOICES = 16;
  localparam logic [14:0] REGISTER_ADDRESS [REGISTER_CHOICES] = '{
    15'h4000, 15'h4000, 15'h4004, 15'h4004, 15'h4004, 15'h4008, 15'h400C, 15'h4010,
    15'h4014, 15'h4020, 15'h4034, 15'h4058, 15'h4104, 15'h41DC, 15'h4018, 15'h7FFC
  };

  task automatic next_address(bit to_design);
    logic [31:0] draw;
    logic [31:0] kind;
    logic [14:0] address;
    logic        write;
    logic [31:0] data;
    draw = step(bus_random);
    kind = step(bus_random);
    data = step(bus_random);
    write = draw[0];

    // Address
    if (kind % 100 < 40) begin
      address = REGISTER_ADDRESS[int'(draw[11:8])];
      if (draw[12] && draw[13] && draw[14]) begin
        address = {3'b100, draw[27:16], 2'b00};
      end
    end else if (kind[29]) begin
      address = {1'b0, draw[27:16], 2'b00};
    end else begin
      address = {1'b0, 2'b00, draw[25], 4'b0000, 5'(draw[20:16] % 5'd18), 2'b00};
    end

    // CTRL: HOLD mostly cleared, LOCK set rarely
    if (address == 15'h4000) begin
      data[0] = chance(bus_random, 15);
      data[1] = chance(bus_random, 3);
    end

    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    ahb_hsel <= 1'b1;
    ahb_htrans <= TRANS_NONSEQ;
    address_data <= data;
    ahb_hburst <= draw[31:29];
    ahb_hprot <= draw[7:4];

    if (!to_design) begin
      // Idle, BUSY or the other slave
      if (kind[31:30] == 2'b00) begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= TRANS_NONSEQ;
      end else if (kind[31:28] == 4'b0100) begin
        ahb_htrans <= TRANS_BUSY;
      end else begin
        ahb_hsel <= kind[27];
        ahb_htrans <= TRANS_IDLE;
      end
    end else begin
      // Illegal sizes and alignments, and SEQ
      if (kind[23:20] == 4'b0000) begin
        ahb_hsize <= (draw[2:1] == 2'b00) ? 3'd0 : (draw[2:1] == 2'b01) ? 3'd1 : 3'd3;
      end else if (kind[23:20] == 4'b0001) begin
        ahb_haddr <= {address[14:2], draw[2:1] == 2'b00 ? 2'b01 : draw[2:1]};
      end
      if (kind[19:17] == 3'b000) begin
        ahb_htrans <= TRANS_SEQ;
      end
    end
  endtask

  // The master leaves hresetn with the design, so its first address phase can be sampled
  // at the first hclk edge after the release.
  always @(posedge hclk or negedge hresetn or posedge hresetn) begin
    if (!hresetn) begin
      released = 1'b0;
      data_active <= 1'b0;
      data_other <= 1'b0;
      data_design <= 1'b0;
      other_waits <= 0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= TRANS_IDLE;
    end else if (!released) begin
      released = 1'b1;
      next_address(chance(bus_random, 75));
    end else begin
      ahb_hwdata <= step(bus_random);
      if (ahb_hready) begin
        // The transfer in its data phase ends, and the one in the address phase is taken
        if (data_active && data_design) begin
          transfers++;
          if (reference_ahb_hresp) begin
            errors++;
          end else begin
            okays++;
          end
        end
        if (data_active) begin
          idle_cycles = 0;
        end
        data_active <= ahb_htrans[1] || ahb_hsel;
        data_design <= ahb_hsel && ahb_htrans[1];
        data_other <= !ahb_hsel;
        other_waits <= int'(step(bus_random) % 4);
        ahb_hwdata <= address_data;
        next_address(!pix_rst_n || !chance(bus_random, bus_idle_percent));
      end else begin
        ahb_hwdata <= ahb_hwdata;
        if (data_other && other_waits != 0) begin
          other_waits <= other_waits - 1;
        end
      end
      idle_cycles++;
      if (idle_cycles > BUS_WATCHDOG) begin
        $display("RANDOM COMPARE FAIL: seed %0d, no transfer ended in %0d hclk cycles at %0.3f ns",
                 seed, BUS_WATCHDOG, $realtime);
        $finish;
      end
    end
  end

  // Resets
  // Each reset is held for its minimum in the specification, 100 ns for pix_rst_n and 60 ns
  // for hresetn, in mid-traffic, alone or with the other at an offset of up to 40 ns.
  // pix_rst_n is asserted and released between pix_clk edges; hresetn is asserted and
  // released between 0.5 and 3 ns after an hclk edge, away from the pix_clk edges, so that
  // no reset edge meets a clock edge.
  int pixel_resets = 0;
  int fabric_resets = 0;
  int both_resets = 0;

  function automatic bit clear_of_pixel_edges(real at);
    real inside_period;
    inside_period = at - pix_half_ns * $floor(at / pix_half_ns);
    return inside_period > EDGE_MARGIN_NS && inside_period < pix_half_ns - EDGE_MARGIN_NS;
  endfunction

  // A reset of a whole number of half periods ends at the phase at which it started, as at
  // 10 ns. At other periods its end is checked as well.
  function automatic bit release_clear_of_pixel_edges(real at, real length_ns);
    if (length_ns == pix_half_ns * $floor(length_ns / pix_half_ns)) begin
      return 1'b1;
    end
    return clear_of_pixel_edges(at + length_ns);
  endfunction

  task automatic pixel_reset();
    real offset;
    @(posedge pix_clk);
    do begin
      offset = 0.3 + real'(step(reset_random) % 4400) / 1000.0;
    end while (!release_clear_of_pixel_edges($realtime + offset, PIXEL_RESET_NS));
    #(offset);
    pix_rst_n = 1'b0;
    #(PIXEL_RESET_NS);
    pix_rst_n = 1'b1;
  endtask

  task automatic fabric_reset();
    real offset;
    do begin
      @(posedge hclk);
      offset = 0.5 + real'(step(reset_random) % 2500) / 1000.0;
    end while (!clear_of_pixel_edges($realtime + offset) || !release_clear_of_pixel_edges($realtime + offset, FABRIC_RESET_NS));
    #(offset);
    hresetn = 1'b0;
    #(FABRIC_RESET_NS);
    hresetn = 1'b1;
  endtask

  initial begin
    // Power-on, both resets
    #(PIXEL_RESET_NS + 3.3);
    pix_rst_n = 1'b1;
    do begin
      @(posedge hclk);
    end while (!clear_of_pixel_edges($realtime + 1.0));
    #1.0;
    hresetn = 1'b1;

    forever begin
      logic [31:0] draw;
      draw = step(reset_random);
      #(real'(5000 + (draw % 60000)) * 2.0 * pix_half_ns / 10.0);
      case (int'(draw[31:30]))
        0: begin
          pixel_resets++;
          pixel_reset();
        end
        1: begin
          fabric_resets++;
          fabric_reset();
        end
        default: begin
          both_resets++;
          fork
            begin
              #(real'(step(reset_random) % 40000) / 1000.0);
              pixel_reset();
            end
            begin
              #(real'(step(reset_random) % 40000) / 1000.0);
              fabric_reset();
            end
          join
        end
      endcase
    end
  end

  // Port comparison
  // The values before each edge are compared, as a register outside the block would take
  // them. The first edge with a difference names every port that differs there.
  int pixel_edges = 0;
  int fabric_edges = 0;
  bit different = 1'b0;

  function automatic void compare_port(string clock, string name, logic [63:0] reference, logic [63:0] grade);
    if (reference !== grade) begin
      $display("RANDOM COMPARE FAIL: seed %0d, %s edge at %0.3f ns, port %s: reference %0h, grade %0h",
               seed, clock, $realtime, name, reference, grade);
      different = 1'b1;
    end
  endfunction

  function automatic void compare_ports(string clock);
    compare_port(clock, "pix_in_ready", 64'(reference_pix_in_ready), 64'(grade_pix_in_ready));
    compare_port(clock, "pix_out_valid", 64'(reference_pix_out_valid), 64'(grade_pix_out_valid));
    compare_port(clock, "pix_out_data", reference_pix_out_data, grade_pix_out_data);
    compare_port(clock, "ahb_hrdata", 64'(reference_ahb_hrdata), 64'(grade_ahb_hrdata));
    compare_port(clock, "ahb_hreadyout", 64'(reference_ahb_hreadyout), 64'(grade_ahb_hreadyout));
    compare_port(clock, "ahb_hresp", 64'(reference_ahb_hresp), 64'(grade_ahb_hresp));
    compare_port(clock, "scan_out", 64'(reference_scan_out), 64'(grade_scan_out));
  endfunction

  // Accesses that meet an accepted pixel, from the grade's configuration registers
  // A start that is due (go_due) or an answer (cfg_done or cfg_done_accept) in a cycle that
  // accepts a pixel is a collision. Requests that arrive with an accepted pixel are counted
  // beside them. A second tree with the metal-only revision's registers (ACCESS_WAITS_FOR_PIPE)
  // has no go_due, and its start is due when an access waits on an empty pipeline behind the
  // accepted pixel.
  int collisions = 0;
  int deferred_starts = 0;
  int accepted_answers = 0;
  int arrivals = 0;
  int pixels_in = 0;
  int pixels_out = 0;

  always @(posedge pix_clk) begin
    logic accept;
    compare_ports("pix_clk");
    pixel_edges++;

`ifdef ACCESS_WAITS_FOR_PIPE
    accept = u_grade.stage_valid[0];
    if (u_grade.u_config_regs.rst_n && accept) begin
      logic start_due;
      start_due = u_grade.u_config_regs.waiting && !u_grade.u_config_regs.cfg_abort
          && u_grade.u_pixel_input.stage_q == '0;
      if (start_due) begin
        deferred_starts++;
      end
      if (u_grade.u_config_regs.cfg_done) begin
        accepted_answers++;
      end
      if (start_due || u_grade.u_config_regs.cfg_done) begin
        collisions++;
      end
`else
    accept = u_grade.u_config_regs.accept;
    if (u_grade.u_config_regs.rst_n && accept) begin
      if (u_grade.u_config_regs.go_due) begin
        deferred_starts++;
      end
      if (u_grade.u_config_regs.cfg_done || u_grade.u_config_regs.cfg_done_accept) begin
        accepted_answers++;
      end
      if (u_grade.u_config_regs.go_due || u_grade.u_config_regs.cfg_done || u_grade.u_config_regs.cfg_done_accept) begin
        collisions++;
      end
`endif
      if (u_grade.u_config_regs.cfg_req) begin
        arrivals++;
      end
    end
    if (pix_in_valid && reference_pix_in_ready) begin
      pixels_in++;
    end
    if (reference_pix_out_valid && pix_out_ready) begin
      pixels_out++;
    end

    if (different) begin
      $finish;
    end

    if (pixel_edges >= cycles) begin
      $display("seed %0d: %0d pix_clk and %0d hclk edges equal, %0d collisions (%0d deferred starts, %0d answers), %0d arrivals with a pixel",
               seed, pixel_edges, fabric_edges, collisions, deferred_starts, accepted_answers, arrivals);
      $display("seed %0d: %0d transfers (%0d OKAY, %0d ERROR), %0d pixels in, %0d out, resets: %0d pix_rst_n, %0d hresetn, %0d both",
               seed, transfers, okays, errors, pixels_in, pixels_out, pixel_resets, fabric_resets, both_resets);
      if (okays < MINIMUM_ACCESSES || pixels_in < MINIMUM_PIXELS) begin
        $display("RANDOM COMPARE FAIL: seed %0d, too little traffic: %0d accesses answered OKAY, %0d pixels",
                 seed, okays, pixels_in);
      end else begin
        $display("RANDOM SEED PASS");
      end
      $finish;
    end
  end

  always @(posedge hclk) begin
    compare_ports("hclk");
    fabric_edges++;
    if (different) begin
      $finish;
    end
  end

endmodule
