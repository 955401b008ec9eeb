// Unit testbench of cfg_cdc: random reads and writes through the crossing
`timescale 1ns/1ps

module crossing_tb;

  localparam real PIX_HALF_NS = 5.0;
  localparam real HCLK_HALF_NS = 10.0;
  localparam int MINIMUM_ACCESSES = 200;
  localparam real WATCHDOG_NS = 2000.0;
  localparam logic [14:2] STATUS_ADDRESS = 13'h1001;

  // Run settings
  real phase_ns = 0.0;
  int seed = 1;
  int accesses = 1000;
  int errors = 0;

  // Clocks and resets
  logic hclk = 1'b0;
  logic pix_clk = 1'b0;
  logic hresetn = 1'b0;
  logic pix_rst_n = 1'b0;

  // Ports
  logic        start;
  logic        write;
  logic [14:2] address;
  logic [31:0] write_data;
  logic        link_up;
  logic        can_start;
  logic        done;
  logic        fail;
  logic [31:0] read_data;
  logic        cfg_req;
  logic        cfg_write;
  logic [14:2] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_done;
  logic        cfg_done_accept;
  logic [31:0] cfg_rdata;
  logic        cfg_status;
  logic        pix_in_valid;
  logic        ready;
  logic        cfg_abort;

  cfg_cdc dut (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .start      (start),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .link_up    (link_up),
    .can_start  (can_start),
    .done       (done),
    .fail       (fail),
    .read_data  (read_data),
    .pix_clk    (pix_clk),
    .pix_rst_n  (pix_rst_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_done   (cfg_done),
    .cfg_done_accept (cfg_done_accept),
    .cfg_rdata  (cfg_rdata),
    .cfg_status (cfg_status),
    .pix_in_valid (pix_in_valid),
    .ready      (ready),
    .cfg_abort  (cfg_abort)
  );

  // Random numbers, one generator a clock domain
  function automatic logic [31:0] step(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  logic [31:0] fabric_random;
  logic [31:0] pixel_random;

  function automatic void error(string message);
    errors++;
    $display("CROSSING FAIL: %s (at %0.3f ns)", message, $realtime);
    if (errors >= 10) begin
      $display("CROSSING FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // Settings, clocks and resets
  // The hclk edge comes phase_ns after a pix_clk edge. The resets end at falling edges.
  initial begin
    void'($value$plusargs("phase_ns=%f", phase_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("accesses=%d", accesses));
    fabric_random = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5677;
    pixel_random = 32'(seed) * 32'h85EB_CA6B + 32'h0BAD_F00D;
    $display("phase %0.3f ns, seed %0d, %0d accesses", phase_ns, seed, accesses);
  end

  initial begin
    forever begin
      #(PIX_HALF_NS);
      pix_clk = ~pix_clk;
    end
  end

  initial begin
    #(PIX_HALF_NS + phase_ns);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF_NS);
      hclk = 1'b0;
      #(HCLK_HALF_NS);
    end
  end

  initial begin
    repeat (4) @(negedge pix_clk);
    pix_rst_n = 1'b1;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
  end

  // Expected accesses and answers
  typedef struct packed {
    logic        write;
    logic [14:2] address;
    logic [31:0] data;
  } access_t;

  access_t issued[$];
  logic [31:0] answers[$];
  int completed = 0;
  int writes = 0;
  int reads = 0;
  realtime last_completion = 0.0;

  // Fabric side
  // As the bus slave, the address and write flag are loaded on the accepted cycle, and start
  // follows from the cycle after, as soon as the crossing can start. The write data is the
  // bus's data phase: held from the accepted cycle until done, and different in every other
  // cycle, so that only a correct load can pass it on.
  logic pending = 1'b0;
  logic active = 1'b0;
  int gap = 2;
  logic [31:0] next_data = 32'h0000_0001;

  assign start = pending & can_start;

  always @(posedge hclk) begin
    logic [31:0] draw;
    if (hresetn) begin
      draw = step(fabric_random);
      if (!active && !pending) begin
        write_data <= draw;
      end

      if (start) begin
        pending <= 1'b0;
        active <= 1'b1;
        issued.push_back('{write: write, address: address, data: write_data});
      end

      if (fail) begin
        error("fail raised with the pixel side up");
      end

      if (done) begin
        if (!active) begin
          error("done without an access");
        end else if (!write) begin
          if (answers.size() == 0) begin
            error("read done before the pixel side answered");
          end else begin
            logic [31:0] expected;
            expected = answers.pop_front();
            if (read_data !== expected) begin
              error($sformatf("read of %04h returned %08h, expected %08h", {address, 2'b00}, read_data, expected));
            end
          end
        end
        active <= 1'b0;
        completed++;
        last_completion = $realtime;
        gap <= int'(draw[31:30]);
      end else if (!active && !pending && link_up && completed < accesses) begin
        if (gap != 0) begin
          gap <= gap - 1;
        end else begin
          pending <= 1'b1;
          address <= (draw[27:25] == 3'b000) ? STATUS_ADDRESS : draw[14:2];
          write <= draw[20];
          write_data <= next_data ^ {draw[7:0], 24'h0};
          next_data <= next_data + 32'h0101_0103;
          if (draw[20]) begin
            writes++;
          end else begin
            reads++;
          end
        end
      end
    end
  end

  // Pixel side
  // Each access is answered 0 to 5 cycles after cfg_req rises, with read data that changes in
  // every cycle. The answer is given as the configuration registers give it: an accepted pixel
  // holds back a register write and clears bit 0 of a STATUS read, and pix_in_ready is low from
  // the cycle after a write or table access arrives until its answer. Pixels are offered at
  // random, so accepts meet the first cycle of every kind of access.
  logic serving = 1'b0;
  int remaining = 0;
  int delay = 0;
  logic due;
  logic stalled;
  logic accept;
  logic answer;
  int answers_accepted = 0;
  int writes_held = 0;
  int status_accepted = 0;

  assign due = (cfg_req && delay == 0) || (serving && remaining == 0);
  assign stalled = cfg_write | ~cfg_addr[14];
  assign cfg_done = due;
  assign cfg_done_accept = due & ~(cfg_write & cfg_addr[14]);
  assign cfg_status = (cfg_addr[13:2] == 12'h001) & ~(due & ~cfg_addr[14]);
  assign accept = pix_in_valid & ready;
  assign answer = accept ? cfg_done_accept : cfg_done;

  initial begin
    pix_in_valid = 1'b0;
    ready = 1'b0;
  end

  // Pixel offers and ready
  always @(posedge pix_clk) begin
    logic [31:0] offer;
    offer = step(pixel_random);
    pix_in_valid <= offer[0] | offer[1];
    ready <= (offer[2] | offer[3]) & ~((cfg_req | serving) & stalled) & pix_rst_n;
  end

  always @(posedge pix_clk) begin
    logic [31:0] draw;
    draw = step(pixel_random);
    cfg_rdata <= step(pixel_random);

    if (cfg_abort) begin
      error("cfg_abort with both sides up");
    end

    if (due && accept && !cfg_done_accept && (cfg_req || serving)) begin
      writes_held++;
    end

    if (answer && (cfg_req || serving)) begin
      if (issued.size() == 0) begin
        error("pixel side answered with no access issued");
      end else begin
        access_t expected;
        expected = issued.pop_front();
        if (cfg_write !== expected.write || cfg_addr !== expected.address
            || (expected.write && cfg_wdata !== expected.data)) begin
          error($sformatf("pixel side saw write %b address %04h data %08h, expected %b %04h %08h",
                          cfg_write, {cfg_addr, 2'b00}, cfg_wdata,
                          expected.write, {expected.address, 2'b00}, expected.data));
        end
        if (!cfg_write) begin
          answers.push_back({cfg_rdata[31:1], cfg_rdata[0] & ~(accept & cfg_status)});
        end
      end
      if (accept) begin
        answers_accepted++;
        if (!cfg_write && cfg_status) begin
          status_accepted++;
        end
      end
      serving <= 1'b0;
      delay <= int'(draw % 6);
    end else if (cfg_req) begin
      serving <= 1'b1;
      remaining <= (delay == 0) ? 0 : delay - 1;
    end else if (serving && remaining != 0) begin
      remaining <= remaining - 1;
    end
  end

  // Answers taken by the crossing
  // The crossing's acknowledge must rise exactly on the edges at which the pixel side answers,
  // so that an answer taken in a cycle that holds it back cannot pass unseen.
  logic acknowledge_before = 1'b0;
  logic answered_before = 1'b0;

  always @(posedge pix_clk) begin
    if (pix_rst_n && answered_before && !(dut.acknowledge && !acknowledge_before)) begin
      error("acknowledge did not rise after an answer from the pixel side");
    end
    if (pix_rst_n && !answered_before && dut.acknowledge && !acknowledge_before) begin
      error("acknowledge rose without an answer from the pixel side");
    end
    acknowledge_before <= dut.acknowledge;
    answered_before <= answer && (cfg_req || serving);
  end

  // Watchdog and verdict
  initial begin
    forever begin
      #(WATCHDOG_NS);
      if ($realtime - last_completion > WATCHDOG_NS && hresetn) begin
        error($sformatf("no access completed for %0.0f ns after %0d", WATCHDOG_NS, completed));
        $display("CROSSING FAIL: watchdog");
        $finish;
      end
      if (completed >= accesses) begin
        repeat (8) @(posedge hclk);
        if (completed < MINIMUM_ACCESSES) begin
          error($sformatf("only %0d accesses completed", completed));
        end
        if (issued.size() != 0 || answers.size() != 0) begin
          error("accesses left over at the end");
        end
        if (answers_accepted == 0 || writes_held == 0 || status_accepted == 0) begin
          error($sformatf("accept paths not exercised: %0d answers with an accept, %0d writes held back, %0d STATUS reads with an accept",
                          answers_accepted, writes_held, status_accepted));
        end
        $display("accesses %0d: writes %0d, reads %0d, answers with an accept %0d, writes held back %0d, STATUS reads with an accept %0d",
                 completed, writes, reads, answers_accepted, writes_held, status_accepted);
        if (errors == 0) begin
          $display("CROSSING PASS");
        end else begin
          $display("CROSSING FAIL: %0d errors", errors);
        end
        $finish;
      end
    end
  end

endmodule
