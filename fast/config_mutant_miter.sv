// Miter of the grade's access path against the same path with the surviving mutant.
// Copy 0 holds the grade's config_regs and copy 1 the mutant's (config_regs_mutant, a renamed
// copy made by the build). Both copies share every input, start in reset, and must agree on
// every signal that leaves the path, as colorsep connects it.
module config_mutant_miter (
  input  logic            pix_clk,
  input  logic            pix_reset_n,
  input  logic            hclk,
  input  logic            hresetn,
  input  logic            pix_in_valid,
  input  logic [31:0]     pix_in_data,
  input  logic [3:0]      out_count,
  input  logic            start,
  input  logic            write,
  input  logic [14:2]     address,
  input  logic [31:0]     write_data,
  input  logic [8*32-1:0] table_read_words
);

  // Functional mode
  localparam logic SCAN_EN = 1'b0;

  // Pixel input
  logic        pix_in_ready [2];
  logic [19:0] stage_valid [2];
  logic [31:0] pixel [2];
  logic        stages_empty [2];
  logic [8:0]  ready_copy [2];

  // Crossing
  logic        link_up [2];
  logic        can_start [2];
  logic        done [2];
  logic        fail [2];
  logic [31:0] read_data [2];
  logic        cfg_req [2];
  logic        cfg_write [2];
  logic [14:2] cfg_addr [2];
  logic [31:0] cfg_wdata [2];
  logic        cfg_abort [2];

  // Configuration
  logic        cfg_done [2];
  logic        cfg_done_accept [2];
  logic [31:0] cfg_rdata [2];
  logic        cfg_status [2];
  logic        hold [2];
  logic        access_pending [2];
  logic        table_due [2];
  logic        table_write [2];
  logic [2:0]  table_bank [2];
  logic [8:0]  table_word [2];
  logic [31:0] table_wdata [2];
  logic        table_capture [2];
  logic [47:0] breakpoints_c [2];
  logic [47:0] breakpoints_m [2];
  logic [47:0] breakpoints_y [2];
  logic [71:0] breakpoints_k [2];
  logic [79:0] reciprocals_c [2];
  logic [79:0] reciprocals_m [2];
  logic [79:0] reciprocals_y [2];
  logic [127:0] reciprocals_k [2];
  logic [3:0]  nodes_c [2];
  logic [3:0]  nodes_m [2];
  logic [3:0]  nodes_y [2];
  logic [3:0]  nodes_k [2];
  logic [10:0] limit [2];
  logic [7:0]  protect [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    pixel_input u_pixel_input (
      .clk            (pix_clk),
      .rst_n          (pix_reset_n),
      .pix_in_valid   (pix_in_valid),
      .pix_in_data    (pix_in_data),
      .pix_in_ready   (pix_in_ready[copy]),
      .hold           (hold[copy]),
      .access_pending (access_pending[copy]),
      .out_count      (out_count),
      .scan_en        (SCAN_EN),
      .stage_valid    (stage_valid[copy]),
      .pixel          (pixel[copy]),
      .stages_empty   (stages_empty[copy]),
      .ready_copy     (ready_copy[copy])
    );

    cfg_cdc u_cfg_cdc (
      .hclk            (hclk),
      .hresetn         (hresetn),
      .start           (start),
      .write           (write),
      .address         (address),
      .write_data      (write_data),
      .link_up         (link_up[copy]),
      .can_start       (can_start[copy]),
      .done            (done[copy]),
      .fail            (fail[copy]),
      .read_data       (read_data[copy]),
      .pix_clk         (pix_clk),
      .pix_rst_n       (pix_reset_n),
      .cfg_req         (cfg_req[copy]),
      .cfg_write       (cfg_write[copy]),
      .cfg_addr        (cfg_addr[copy]),
      .cfg_wdata       (cfg_wdata[copy]),
      .cfg_done        (cfg_done[copy]),
      .cfg_done_accept (cfg_done_accept[copy]),
      .cfg_rdata       (cfg_rdata[copy]),
      .cfg_status      (cfg_status[copy]),
      .pix_in_valid    (pix_in_valid),
      .ready           (ready_copy[copy][8]),
      .cfg_abort       (cfg_abort[copy])
    );
  end

  config_regs u_grade (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .scan_en          (SCAN_EN),
    .cfg_req          (cfg_req[0]),
    .cfg_write        (cfg_write[0]),
    .cfg_addr         (cfg_addr[0]),
    .cfg_wdata        (cfg_wdata[0]),
    .cfg_done         (cfg_done[0]),
    .cfg_done_accept  (cfg_done_accept[0]),
    .cfg_rdata        (cfg_rdata[0]),
    .cfg_status       (cfg_status[0]),
    .cfg_abort        (cfg_abort[0]),
    .hold             (hold[0]),
    .access_pending   (access_pending[0]),
    .accept           (stage_valid[0][0]),
    .stages_empty     (stages_empty[0]),
    .out_count        (out_count),
    .table_due        (table_due[0]),
    .table_write      (table_write[0]),
    .table_bank       (table_bank[0]),
    .table_word       (table_word[0]),
    .table_wdata      (table_wdata[0]),
    .table_capture    (table_capture[0]),
    .table_read_words (table_read_words),
    .breakpoints_c    (breakpoints_c[0]),
    .breakpoints_m    (breakpoints_m[0]),
    .breakpoints_y    (breakpoints_y[0]),
    .breakpoints_k    (breakpoints_k[0]),
    .reciprocals_c    (reciprocals_c[0]),
    .reciprocals_m    (reciprocals_m[0]),
    .reciprocals_y    (reciprocals_y[0]),
    .reciprocals_k    (reciprocals_k[0]),
    .nodes_c          (nodes_c[0]),
    .nodes_m          (nodes_m[0]),
    .nodes_y          (nodes_y[0]),
    .nodes_k          (nodes_k[0]),
    .limit            (limit[0]),
    .protect          (protect[0])
  );

  config_regs_mutant u_mutant (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .scan_en          (SCAN_EN),
    .cfg_req          (cfg_req[1]),
    .cfg_write        (cfg_write[1]),
    .cfg_addr         (cfg_addr[1]),
    .cfg_wdata        (cfg_wdata[1]),
    .cfg_done         (cfg_done[1]),
    .cfg_done_accept  (cfg_done_accept[1]),
    .cfg_rdata        (cfg_rdata[1]),
    .cfg_status       (cfg_status[1]),
    .cfg_abort        (cfg_abort[1]),
    .hold             (hold[1]),
    .access_pending   (access_pending[1]),
    .accept           (stage_valid[1][0]),
    .stages_empty     (stages_empty[1]),
    .out_count        (out_count),
    .table_due        (table_due[1]),
    .table_write      (table_write[1]),
    .table_bank       (table_bank[1]),
    .table_word       (table_word[1]),
    .table_wdata      (table_wdata[1]),
    .table_capture    (table_capture[1]),
    .table_read_words (table_read_words),
    .breakpoints_c    (breakpoints_c[1]),
    .breakpoints_m    (breakpoints_m[1]),
    .breakpoints_y    (breakpoints_y[1]),
    .breakpoints_k    (breakpoints_k[1]),
    .reciprocals_c    (reciprocals_c[1]),
    .reciprocals_m    (reciprocals_m[1]),
    .reciprocals_y    (reciprocals_y[1]),
    .reciprocals_k    (reciprocals_k[1]),
    .nodes_c          (nodes_c[1]),
    .nodes_m          (nodes_m[1]),
    .nodes_y          (nodes_y[1]),
    .nodes_k          (nodes_k[1]),
    .limit            (limit[1]),
    .protect          (protect[1])
  );

  // Common start
  // Both resets are asserted and both clocks are low in the first step, so every clock
  // gate's latch is open. The registers that no reset clears power up alike in both copies.
  logic first;

  initial_step u_initial_step (
    .first (first)
  );

  always_comb begin
    if (first) begin
      assume (!pix_reset_n && !hresetn && !pix_clk && !hclk);
      assume (g_copy[0].u_pixel_input.pixel == g_copy[1].u_pixel_input.pixel);
      assume (g_copy[0].u_cfg_cdc.write_data_q == g_copy[1].u_cfg_cdc.write_data_q);
      assume (g_copy[0].u_cfg_cdc.read_data_q == g_copy[1].u_cfg_cdc.read_data_q);
    end
  end

  // Signals that leave the path
  always_comb begin
    assert (pix_in_ready[0] == pix_in_ready[1]);
    assert (stage_valid[0] == stage_valid[1]);
    assert (pixel[0] == pixel[1]);
    assert (ready_copy[0] == ready_copy[1]);
    assert ({link_up[0], can_start[0], done[0], fail[0]} == {link_up[1], can_start[1], done[1], fail[1]});
    assert (read_data[0] == read_data[1]);
    assert ({table_due[0], table_write[0], table_bank[0], table_word[0], table_capture[0]} ==
            {table_due[1], table_write[1], table_bank[1], table_word[1], table_capture[1]});
    assert (table_wdata[0] == table_wdata[1]);
    assert ({breakpoints_c[0], breakpoints_m[0], breakpoints_y[0], breakpoints_k[0]} ==
            {breakpoints_c[1], breakpoints_m[1], breakpoints_y[1], breakpoints_k[1]});
    assert ({reciprocals_c[0], reciprocals_m[0], reciprocals_y[0], reciprocals_k[0]} ==
            {reciprocals_c[1], reciprocals_m[1], reciprocals_y[1], reciprocals_k[1]});
    assert ({nodes_c[0], nodes_m[0], nodes_y[0], nodes_k[0], limit[0], protect[0]} ==
            {nodes_c[1], nodes_m[1], nodes_y[1], nodes_k[1], limit[1], protect[1]});
  end

endmodule
