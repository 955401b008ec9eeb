// Unit testbench of cfg_cdc with wire delays on the paths between the clocks
`timescale 1ns/1ps

module crossing_delay_tb;

`ifdef FAST_GRADE
  localparam real PIXEL_PERIOD_NS = 10.0;
`else
  localparam real PIXEL_PERIOD_NS = 11.764;
`endif
  localparam real FABRIC_PERIOD_NS = 20.0;
  localparam real RESET_WIRE_NS = 2.0;
  localparam real FABRIC_RESET_NS = 60.0;
  localparam real WATCHDOG_NS = 5000.0;
  localparam real PIXEL_RESET_LIMIT_NS = 20000.0;
  localparam int PIXEL_RESET_EDGE = 70;
  localparam int MAX_ACCESSES = 4096;
  localparam int MINIMUM_ACCESSES = 200;
  localparam int ERROR_LIMIT = 10;
  localparam logic [14:2] CTRL_ADDRESS = 13'h1000;
  localparam logic [14:2] LIMIT_ADDRESS = 13'h1002;
  localparam logic [14:2] TABLE_ADDRESS = 13'h0A37;

  // Ends of an access at the slave
  localparam int END_OPEN = 0;
  localparam int END_OKAY = 1;
  localparam int END_ERROR = 2;
  localparam int END_REFUSED = 3;
  localparam int END_RESET = 4;

  // Run settings
  string test = "delays";
  real phase_ns = 1.0;
  int seed = 1;
  int accesses = 400;
  int resets = 20;
  real reset_ns = 100.0;
  real reset_hclk_ns = 1.0;
  real reset_pixel_ns = 1.0;
  longint reset_time_ps = 0;
  real address_delay_ns = -1.0;
  real write_data_delay_ns = -1.0;
  real read_data_delay_ns = -1.0;
  logic settings_read = 1'b0;
  int errors = 0;

  // Clocks and resets
  logic hclk = 1'b0;
  logic pix_clk = 1'b0;
  logic hresetn = 1'b0;
  logic pix_rst_pin = 1'b0;
  logic pix_reset_sync_n;
  logic pix_reset_n;

  // Crossing ports
  logic        start;
  logic        write_held;
  logic [14:2] address_held;
  logic        write_view;
  logic [14:2] address_view;
  logic [31:0] write_data;
  logic        link_up;
  logic        can_start;
  logic        done;
  logic        fail;
  logic [31:0] read_data;
  logic [31:0] read_data_view;
  logic        cfg_req;
  logic        cfg_write;
  logic [14:2] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_wdata_view;
  logic        cfg_done;
  logic [31:0] cfg_rdata;
  logic        cfg_abort;

  // Pixel reset as at the top: synchronizer, then the reset wire
  reset_sync u_pix_reset_sync (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_pin),
    .scan_mode (1'b0),
    .rst_out_n (pix_reset_sync_n)
  );

  wire_delay #(.WIDTH(1)) u_reset_wire (
    .d        (pix_reset_sync_n),
    .delay_ns (RESET_WIRE_NS),
    .q        (pix_reset_n)
  );

  // Release of the pixel logic
  // The synchronized reset rises at the second pix_clk edge after the pin's release, never at
  // the first, whatever the synchronizer held before the reset.
  initial begin
    forever begin
      @(posedge pix_rst_pin);
      fork : release_check
        begin
          @(posedge pix_clk);
          @(negedge pix_clk);
          if (pix_reset_sync_n !== 1'b0) begin
            error("the pixel logic left reset at the first pix_clk edge after the release of pix_rst_n");
          end
          @(posedge pix_clk);
          @(negedge pix_clk);
          if (pix_reset_sync_n !== 1'b1) begin
            error("the pixel logic did not leave reset at the second pix_clk edge after the release of pix_rst_n");
          end
        end
        begin
          @(negedge pix_rst_pin);
        end
      join_any
      disable release_check;
    end
  end

  // Held values on their way across
  wire_delay #(.WIDTH(13)) u_address_wire (
    .d        (address_held),
    .delay_ns (address_delay_ns),
    .q        (address_view)
  );

  wire_delay #(.WIDTH(1)) u_write_wire (
    .d        (write_held),
    .delay_ns (address_delay_ns),
    .q        (write_view)
  );

  wire_delay #(.WIDTH(32)) u_write_data_wire (
    .d        (cfg_wdata),
    .delay_ns (write_data_delay_ns),
    .q        (cfg_wdata_view)
  );

  wire_delay #(.WIDTH(32)) u_read_data_wire (
    .d        (read_data),
    .delay_ns (read_data_delay_ns),
    .q        (read_data_view)
  );

`ifdef FAST_GRADE
  // The grade's accepted-pixel inputs are held off, so its answer follows cfg_done alone.
  logic pix_in_valid = 1'b0;
  logic ready = 1'b0;
  logic cfg_status = 1'b0;
`endif

  cfg_cdc dut (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .start           (start),
    .write           (write_view),
    .address         (address_view),
    .write_data      (write_data),
    .link_up         (link_up),
    .can_start       (can_start),
    .done            (done),
    .fail            (fail),
    .read_data       (read_data),
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_reset_n),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
`ifdef FAST_GRADE
    .cfg_done_accept (cfg_done),
    .cfg_status      (cfg_status),
    .pix_in_valid    (pix_in_valid),
    .ready           (ready),
`endif
    .cfg_rdata       (cfg_rdata),
    .cfg_abort       (cfg_abort)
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
  logic [31:0] control_random;

  function automatic void error(string message);
    errors++;
    $display("CROSSING FAIL: %s (at %0.3f ns)", message, $realtime);
    if (errors >= ERROR_LIMIT) begin
      $display("CROSSING FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // Times in whole picoseconds
  // hclk edges fall on odd picoseconds, pix_clk edges and every wire delay on even ones, so
  // no delayed edge meets a clock edge exactly.
  function automatic longint picoseconds(real ns);
    return longint'($floor(ns * 1000.0 + 0.5));
  endfunction

  function automatic real even_ns(real ns);
    return 2.0 * $floor(ns * 500.0 + 0.5) / 1000.0;
  endfunction

  function automatic string kind(logic write_flag, logic [14:2] address);
    string space;
    string direction;
    space = "table";
    direction = "read";
    if (address[14]) begin
      space = "register";
    end
    if (write_flag) begin
      direction = "write";
    end
    return $sformatf("%s %s of %04h", space, direction, {address, 2'b00});
  endfunction

  // Settings and clocks
  initial begin
    longint phase_ps;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("phase_ns=%f", phase_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("accesses=%d", accesses));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("reset_hclk_ns=%f", reset_hclk_ns));
    void'($value$plusargs("reset_pixel_ns=%f", reset_pixel_ns));
    void'($value$plusargs("address_ns=%f", address_delay_ns));
    void'($value$plusargs("write_data_ns=%f", write_data_delay_ns));
    void'($value$plusargs("read_data_ns=%f", read_data_delay_ns));
    if (test != "delays" && test != "pixel_reset" && test != "fabric_reset") begin
      $fatal(1, "unknown test %s", test);
    end
    if (address_delay_ns < 0.0 || write_data_delay_ns < 0.0 || read_data_delay_ns < 0.0) begin
      $fatal(1, "the delays of the held values must be given");
    end
    if (accesses > MAX_ACCESSES - 8) begin
      $fatal(1, "at most %0d accesses", MAX_ACCESSES - 8);
    end
    phase_ps = picoseconds(phase_ns);
    if (phase_ps % 2 == 0) begin
      phase_ps++;
    end

    // Pixel reset at given offsets after an hclk edge and a pix_clk edge
    // Its time sets the phase of hclk. The assertion falls on 2 modulo 4 picoseconds, so that
    // neither it nor its delayed copies meet a clock edge.
    if (test == "pixel_reset") begin
      longint hclk_offset_ps;
      longint pixel_offset_ps;
      hclk_offset_ps = picoseconds(reset_hclk_ns);
      if (hclk_offset_ps % 2 == 0) begin
        hclk_offset_ps++;
      end
      pixel_offset_ps = picoseconds(reset_pixel_ns);
      while (pixel_offset_ps % 4 != 2) begin
        pixel_offset_ps++;
      end
      reset_time_ps = PIXEL_RESET_EDGE * picoseconds(PIXEL_PERIOD_NS) + pixel_offset_ps;
      phase_ps = (reset_time_ps - hclk_offset_ps) % picoseconds(FABRIC_PERIOD_NS);
      reset_hclk_ns = real'(hclk_offset_ps) / 1000.0;
      reset_pixel_ns = real'(pixel_offset_ps) / 1000.0;
    end
    phase_ns = real'(phase_ps) / 1000.0;
    address_delay_ns = even_ns(address_delay_ns);
    write_data_delay_ns = even_ns(write_data_delay_ns);
    read_data_delay_ns = even_ns(read_data_delay_ns);
    fabric_random = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5677;
    pixel_random = 32'(seed) * 32'h85EB_CA6B + 32'h0BAD_F00D;
    control_random = 32'(seed) * 32'hC2B2_AE35 + 32'h2545_F491;
    $display("test %s, pixel period %0.3f ns, hclk edge %0.3f ns after a pix_clk edge, seed %0d",
             test, PIXEL_PERIOD_NS, phase_ns, seed);
    $display("wire delay address and write %0.3f ns, write data %0.3f ns, read data %0.3f ns",
             address_delay_ns, write_data_delay_ns, read_data_delay_ns);
    settings_read = 1'b1;

    fork
      begin
        #(PIXEL_PERIOD_NS / 2.0);
        forever begin
          #(PIXEL_PERIOD_NS / 2.0);
          pix_clk = 1'b1;
          #(PIXEL_PERIOD_NS / 2.0);
          pix_clk = 1'b0;
        end
      end
      begin
        #(phase_ns);
        forever begin
          hclk = 1'b1;
          #(FABRIC_PERIOD_NS / 2.0);
          hclk = 1'b0;
          #(FABRIC_PERIOD_NS / 2.0);
        end
      end
    join_none
  end

  // Start-up resets
  // hresetn is released after an hclk edge, as AHB-Lite releases it.
  initial begin
    wait (settings_read);
    #(3.25 * PIXEL_PERIOD_NS);
    pix_rst_pin = 1'b1;
    repeat (6) @(posedge hclk);
    #2.0;
    hresetn = 1'b1;
  end

  // Access records
  logic        access_write [MAX_ACCESSES];
  logic [14:2] access_address [MAX_ACCESSES];
  logic [31:0] access_data [MAX_ACCESSES];
  logic [31:0] access_answer [MAX_ACCESSES];
  int          access_seen [MAX_ACCESSES];
  int          access_answered [MAX_ACCESSES];
  int          access_end [MAX_ACCESSES];

  initial begin
    for (int i = 0; i < MAX_ACCESSES; i++) begin
      access_seen[i] = 0;
      access_answered[i] = 0;
      access_end[i] = END_OPEN;
    end
  end

  // Accesses that a test asks for, in place of random ones
  logic        directed_write [$];
  logic [14:2] directed_address [$];

  int accepted = 0;
  int current = -1;
  int newest_started = -1;
  int completed = 0;
  int error_responses = 0;
  int refused = 0;
  int abandoned_by_reset = 0;
  int reads = 0;
  int writes = 0;
  int register_accesses = 0;
  int table_accesses = 0;
  realtime last_completion = 0.0;

  // Bus slave
  // As in the AHB slave, the address and write flag are loaded when the address phase is
  // accepted, and start follows as soon as the crossing can start. The bus write data is held
  // through the data phase and changes in every other cycle, in reset too.
  logic pending = 1'b0;
  logic active = 1'b0;
  int gap = 2;

  assign start = pending & can_start;

  function automatic logic random_wanted();
    if (test == "pixel_reset") begin
      return 1'b0;
    end
    return accepted < accesses;
  endfunction

  always @(posedge hclk or negedge hresetn) begin
    logic [31:0] draw;
    logic        next_write;
    logic [14:2] next_address;
    logic        take;
    if (!hresetn) begin
      if ((pending || active) && current >= 0 && access_end[current] == END_OPEN) begin
        access_end[current] = END_RESET;
        abandoned_by_reset++;
      end
      pending <= 1'b0;
      active <= 1'b0;
      gap <= 2;
      write_data <= step(fabric_random);
    end else begin
      draw = step(fabric_random);
      if (!pending && !active) begin
        write_data <= draw;
      end

      if (start) begin
        pending <= 1'b0;
        active <= 1'b1;
        newest_started = current;
      end

      if ((done || fail) && !active) begin
        error("done or fail without an access in progress");
      end

      if (active && done) begin
        if (access_answered[current] != 1) begin
          error($sformatf("OKAY for the %s, answered %0d times by the pixel side",
                          kind(access_write[current], access_address[current]), access_answered[current]));
        end else if (!access_write[current] && read_data_view !== access_answer[current]) begin
          error($sformatf("%s returned %08h, the pixel side answered %08h",
                          kind(access_write[current], access_address[current]), read_data_view,
                          access_answer[current]));
        end
        access_end[current] = END_OKAY;
        completed++;
        last_completion = $realtime;
        active <= 1'b0;
        gap <= int'(draw[31:30]);
      end else if (active && fail) begin
        if (test != "pixel_reset") begin
          error($sformatf("ERROR for the %s with the pixel side up",
                          kind(access_write[current], access_address[current])));
        end
        access_end[current] = END_ERROR;
        error_responses++;
        last_completion = $realtime;
        active <= 1'b0;
        gap <= int'(draw[31:30]);
      end else if (pending && !start && !link_up) begin
        if (test != "fabric_reset") begin
          error("link down with an access waiting to start");
        end
        access_end[current] = END_REFUSED;
        refused++;
        pending <= 1'b0;
      end else if (!pending && !active) begin
        take = 1'b0;
        next_write = draw[0];
        next_address = draw[3:1] < 3'd3 ? {1'b1, draw[15:4]} : {1'b0, draw[15:4]};
        if (gap != 0) begin
          gap <= gap - 1;
        end else if (link_up && directed_write.size() != 0) begin
          take = 1'b1;
          next_write = directed_write.pop_front();
          next_address = directed_address.pop_front();
        end else if (link_up && random_wanted()) begin
          take = 1'b1;
        end
        if (take) begin
          current = accepted;
          accepted++;
          access_write[current] = next_write;
          access_address[current] = next_address;
          access_data[current] = {current[15:0], draw[31:16]};
          address_held <= next_address;
          write_held <= next_write;
          write_data <= {current[15:0], draw[31:16]};
          pending <= 1'b1;
          if (next_write) begin
            writes++;
          end else begin
            reads++;
          end
          if (next_address[14]) begin
            register_accesses++;
          end else begin
            table_accesses++;
          end
        end
      end
    end
  end

  // Return to zero as the slave sees it
  // Counts the hclk edges from the fall of the request to the last one that still finds the
  // acknowledge high. The crossing's assertion allows fewer than its window.
  int request_low_edges = 0;
  int longest_return = 0;

  always @(posedge hclk) begin
    if (!hresetn || dut.request) begin
      request_low_edges = 0;
    end else begin
      request_low_edges++;
      if (dut.acknowledge_sync && request_low_edges > longest_return) begin
        longest_return = request_low_edges;
      end
    end
  end

  // Pixel side
  // A register read is answered in the cycle in which the request arrives. A register write
  // waits for the pipeline, a table write one cycle more and a table read three more.
  logic serving = 1'b0;
  int remaining = 0;
  int pipeline_wait = 0;
  logic hold_writes = 1'b0;
  logic pipeline_empty = 1'b0;
  logic write_seen = 1'b0;
  int answers = 0;
  int aborts = 0;
  int landed = 0;
  int made_after_reset = 0;
  realtime pixel_release = 0.0;

  function automatic int answer_cycles(logic write_flag, logic [14:2] address, int wait_cycles);
    if (address[14] && !write_flag) begin
      return 0;
    end
    if (address[14]) begin
      return wait_cycles;
    end
    return (write_flag ? 1 : 3) + wait_cycles;
  endfunction

  function automatic int draw_wait(logic [31:0] draw);
    if (draw[7:6] != 2'b00) begin
      return (draw[7:6] == 2'b11) ? int'(draw[11:8]) + 1 : 0;
    end
    return int'(draw[12:8] % 5'd20) + 1;
  endfunction

  assign cfg_done = !cfg_abort && !(hold_writes && cfg_write)
                    && ((cfg_req && answer_cycles(cfg_write, cfg_addr, pipeline_wait) == 0)
                        || (serving && remaining == 0));

  always @(posedge pix_reset_n) begin
    pixel_release = $realtime;
  end

  always @(posedge pix_clk or negedge pix_reset_n) begin
    logic [31:0] draw;
    int index;
    logic stale;
    if (!pix_reset_n) begin
      serving <= 1'b0;
      remaining <= 0;
      pipeline_wait <= 0;
      if (test == "pixel_reset" && write_seen) begin
        hold_writes <= 1'b0;
        pipeline_empty <= 1'b1;
      end
    end else begin
      draw = step(pixel_random);
      cfg_rdata <= step(pixel_random);
      index = newest_started;

      if (cfg_abort) begin
        aborts++;
        serving <= 1'b0;
        if (test == "delays") begin
          error("cfg_abort with both sides up");
        end
      end

      if (cfg_req) begin
        if (index < 0) begin
          error("cfg_req before any start");
        end else begin
          access_seen[index]++;
          write_seen = 1'b1;
          stale = access_seen[index] > 1
                  || (access_end[index] != END_OPEN
                      && !(test == "fabric_reset" && access_end[index] == END_RESET));
          if (stale && test == "pixel_reset") begin
            landed++;
            $display("LANDED: cfg_req for the %s again %0.3f ns after the pixel reset release, its transfer ended (%0d)",
                     kind(access_write[index], access_address[index]), $realtime - pixel_release,
                     access_end[index]);
          end else if (stale) begin
            error($sformatf("cfg_req for the %s, seen %0d times, transfer ended (%0d)",
                            kind(access_write[index], access_address[index]), access_seen[index],
                            access_end[index]));
          end
        end
      end

      if (cfg_done && (cfg_req || serving)) begin
        if (index < 0) begin
          error("answer before any start");
        end else begin
          access_answered[index]++;
          answers++;
          if (access_answered[index] > 1) begin
            error($sformatf("the %s was made %0d times", kind(access_write[index], access_address[index]),
                            access_answered[index]));
          end
          if (cfg_write !== access_write[index] || cfg_addr !== access_address[index]
              || (access_write[index] && cfg_wdata_view !== access_data[index])) begin
            error($sformatf("pixel side made write %b at %04h with %08h for the %s with %08h",
                            cfg_write, {cfg_addr, 2'b00}, cfg_wdata_view,
                            kind(access_write[index], access_address[index]), access_data[index]));
          end
          if (access_end[index] == END_RESET) begin
            made_after_reset++;
          end
          if (!cfg_write) begin
            access_answer[index] = cfg_rdata;
          end
        end
        serving <= 1'b0;
      end else if (cfg_req) begin
        serving <= 1'b1;
        remaining <= answer_cycles(cfg_write, cfg_addr, pipeline_wait) - 1;
      end else if (serving && remaining != 0) begin
        remaining <= remaining - 1;
      end

      pipeline_wait <= pipeline_empty ? 0 : draw_wait(draw);
    end
  end

  // Tests
  function automatic int ended();
    return completed + error_responses + refused + abandoned_by_reset;
  endfunction

  // Waits with a watchdog on the time since the last access ended
  task automatic wait_ended(int count, real limit_ns);
    realtime progress;
    int seen;
    progress = $realtime;
    seen = ended();
    while (ended() < count) begin
      @(posedge hclk);
      if (ended() != seen) begin
        seen = ended();
        progress = $realtime;
      end else if ($realtime - progress > limit_ns) begin
        error($sformatf("no access ended for %0.0f ns, %0d of %0d ended", limit_ns, ended(), count));
        return;
      end
    end
  endtask

  task automatic issue(logic write_flag, logic [14:2] address);
    directed_write.push_back(write_flag);
    directed_address.push_back(address);
  endtask

  task automatic pixel_reset_test();
    longint length_ps;
    string outcome;
    length_ps = 4 * ((picoseconds(reset_ns) + 2) / 4);
    hold_writes = 1'b1;

    wait (link_up);
    repeat (4) @(posedge hclk);
    issue(1'b1, CTRL_ADDRESS);
    wait (write_seen);

    // Pixel reset while the pixel side holds the write
    if (picoseconds($realtime) >= reset_time_ps) begin
      error("the write reached the pixel side after the time set for the reset");
    end
    #(real'(reset_time_ps) / 1000.0 - $realtime);
    pix_rst_pin = 1'b0;
    #(real'(length_ps) / 1000.0);
    pix_rst_pin = 1'b1;
    $display("pix_rst_n low for %0.3f ns from %0.3f ns, %0.3f ns after an hclk edge and %0.3f ns after a pix_clk edge",
             real'(length_ps) / 1000.0, real'(reset_time_ps) / 1000.0, reset_hclk_ns, reset_pixel_ns);

    wait_ended(1, 400.0);
    if (access_end[0] != END_ERROR) begin
      error($sformatf("the held write ended with %0d, not ERROR", access_end[0]));
    end
    fork
      begin
        wait (!link_up);
        wait (link_up);
      end
      begin
        #1000.0;
        error("the link did not go down and up again");
      end
    join_any
    disable fork;

    // Accesses after the release
    repeat (20) @(posedge hclk);
    issue(1'b0, CTRL_ADDRESS);
    issue(1'b1, LIMIT_ADDRESS);
    issue(1'b0, TABLE_ADDRESS);
    wait_ended(4, 1000.0);
    for (int i = 1; i < 4; i++) begin
      if (access_end[i] != END_OKAY) begin
        error($sformatf("the %s after the release ended with %0d", kind(access_write[i], access_address[i]),
                        access_end[i]));
      end
    end
    outcome = "not made";
    if (landed != 0) begin
      outcome = "landed";
    end
    $display("pixel reset of %0.3f ns: held write ended with ERROR and %s after the release, %0d later accesses OKAY",
             real'(length_ps) / 1000.0, outcome, completed);
  endtask

  task automatic fabric_reset_test();
    for (int r = 0; r < resets; r++) begin
      longint offset_ps;
      int after;
      repeat (8 + int'(step(control_random) % 24)) @(posedge hclk);
      wait (active || accepted >= accesses);
      if (!active) begin
        break;
      end
      after = int'(step(control_random) % 14);
      repeat (after) @(posedge hclk);
      offset_ps = 2 * (500 + longint'(step(control_random) % 4500));
      #(real'(offset_ps) / 1000.0);
      hresetn = 1'b0;
      #(FABRIC_RESET_NS);
      hresetn = 1'b1;
    end
    wait_ended(accesses, WATCHDOG_NS);
  endtask

  task automatic traffic_test();
    while (completed < accesses) begin
      @(posedge hclk);
      if ($realtime - last_completion > WATCHDOG_NS && hresetn) begin
        error($sformatf("no access completed for %0.0f ns after %0d", WATCHDOG_NS, completed));
        return;
      end
    end
  endtask

  // Time limit of a run
  initial begin
    wait (settings_read);
    #(test == "pixel_reset" ? PIXEL_RESET_LIMIT_NS : 50000.0 + 2000.0 * real'(accesses));
    $display("CROSSING FAIL: the run did not end by %0.0f ns", $realtime);
    $finish;
  end

  initial begin
    wait (settings_read);
    if (test == "pixel_reset") begin
      pixel_reset_test();
    end else if (test == "fabric_reset") begin
      fabric_reset_test();
    end else begin
      wait (hresetn);
      last_completion = $realtime;
      traffic_test();
    end
    repeat (8) @(posedge hclk);

    // Verdict
    for (int i = 0; i < accepted; i++) begin
      if (access_answered[i] > 1) begin
        error($sformatf("access %0d was made %0d times", i, access_answered[i]));
      end
      if (access_end[i] == END_OKAY && access_answered[i] != 1) begin
        error($sformatf("access %0d ended OKAY, answered %0d times", i, access_answered[i]));
      end
      if (test == "delays" && (access_end[i] != END_OKAY || access_answered[i] != 1)) begin
        error($sformatf("access %0d ended with %0d, answered %0d times", i, access_end[i], access_answered[i]));
      end
    end
    if (test == "delays" && completed < MINIMUM_ACCESSES) begin
      error($sformatf("only %0d accesses completed", completed));
    end
    if (test == "fabric_reset" && abandoned_by_reset == 0) begin
      error("no fabric reset met an access");
    end
    $display("accesses %0d: OKAY %0d, ERROR %0d, refused %0d, abandoned by hresetn %0d, made after hresetn %0d",
             accepted, completed, error_responses, refused, abandoned_by_reset, made_after_reset);
    $display("reads %0d, writes %0d, register %0d, table %0d, answers %0d, aborts %0d, landed %0d",
             reads, writes, register_accesses, table_accesses, answers, aborts, landed);
    $display("return to zero: acknowledge seen high up to %0d hclk edges after the request fell", longest_return);
    if (errors == 0) begin
      $display("CROSSING PASS");
    end else begin
      $display("CROSSING FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
