// Color separation engine: CMYK pixels in, eight limited ink channels out.
// Each pixel is located in a nonuniform 4D grid, the 16 vertex weights are formed,
// the cell's nodes are read from eight SRAM banks and summed two inks a cycle, and
// the ink total is limited before the result enters the output buffer. Tables and
// registers are loaded over AHB-Lite on hclk through a request and acknowledge crossing.
module colorsep #(
  parameter int INKS_PER_CYCLE = 2
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        pix_in_valid,
  input  logic [31:0] pix_in_data,
  output logic        pix_in_ready,
  output logic        pix_out_valid,
  output logic [63:0] pix_out_data,
  input  logic        pix_out_ready,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [14:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // Burst type and protection are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]  scan_out
);

  // Resets
  logic pix_reset_n;
  logic fabric_reset_n;

  reset_sync u_pix_reset_sync (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (pix_reset_n)
  );

  // hresetn is released synchronously to hclk, so the bus side takes it directly.
  assign fabric_reset_n = hresetn | scan_mode;

  // Stream control
  logic [19:0] stage_valid;
  logic [31:0] pixel;
  logic        pipe_empty;
  logic        hold;
  logic        access_pending;
  logic [3:0]  out_count;

  pixel_input u_pixel_input (
    .clk            (pix_clk),
    .rst_n          (pix_reset_n),
    .pix_in_valid   (pix_in_valid),
    .pix_in_data    (pix_in_data),
    .pix_in_ready   (pix_in_ready),
    .hold           (hold),
    .access_pending (access_pending),
    .out_count      (out_count),
    .scan_en        (scan_en),
    .stage_valid    (stage_valid),
    .pixel          (pixel),
    .pipe_empty     (pipe_empty)
  );

  // Bus and crossing
  logic        start;
  logic        write;
  logic [14:2] address;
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
  logic [31:0] cfg_rdata;
  logic        cfg_abort;

  ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (fabric_reset_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .start         (start),
    .write         (write),
    .address       (address),
    .link_up       (link_up),
    .can_start     (can_start),
    .done          (done),
    .fail          (fail),
    .read_data     (read_data)
  );

  cfg_cdc u_cfg_cdc (
    .hclk       (hclk),
    .hresetn    (fabric_reset_n),
    .start      (start),
    .write      (write),
    .address    (address),
    .write_data (ahb_hwdata),
    .link_up    (link_up),
    .can_start  (can_start),
    .done       (done),
    .fail       (fail),
    .read_data  (read_data),
    .pix_clk    (pix_clk),
    .pix_rst_n  (pix_reset_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_done   (cfg_done),
    .cfg_rdata  (cfg_rdata),
    .cfg_abort  (cfg_abort)
  );

  // Configuration
  logic               table_issue;
  logic               table_write;
  logic [2:0]         table_bank;
  logic [8:0]         table_word;
  logic [31:0]        table_wdata;
  logic               table_capture;
  logic [8*32-1:0]    table_read_words;
  logic [8*6-1:0]     breakpoints_c;
  logic [8*6-1:0]     breakpoints_m;
  logic [8*6-1:0]     breakpoints_y;
  logic [8*9-1:0]     breakpoints_k;
  logic [16*5-1:0]    reciprocals_c;
  logic [16*5-1:0]    reciprocals_m;
  logic [16*5-1:0]    reciprocals_y;
  logic [16*8-1:0]    reciprocals_k;
  logic [3:0]         nodes_c;
  logic [3:0]         nodes_m;
  logic [3:0]         nodes_y;
  logic [3:0]         nodes_k;
  logic [10:0]        limit;

  config_regs u_config_regs (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .scan_en          (scan_en),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done),
    .cfg_rdata        (cfg_rdata),
    .cfg_abort        (cfg_abort),
    .hold             (hold),
    .access_pending   (access_pending),
    .pipe_empty       (pipe_empty),
    .out_count        (out_count),
    .table_issue      (table_issue),
    .table_write      (table_write),
    .table_bank       (table_bank),
    .table_word       (table_word),
    .table_wdata      (table_wdata),
    .table_capture    (table_capture),
    .table_read_words (table_read_words),
    .breakpoints_c    (breakpoints_c),
    .breakpoints_m    (breakpoints_m),
    .breakpoints_y    (breakpoints_y),
    .breakpoints_k    (breakpoints_k),
    .reciprocals_c    (reciprocals_c),
    .reciprocals_m    (reciprocals_m),
    .reciprocals_y    (reciprocals_y),
    .reciprocals_k    (reciprocals_k),
    .nodes_c          (nodes_c),
    .nodes_m          (nodes_m),
    .nodes_y          (nodes_y),
    .nodes_k          (nodes_k),
    .limit            (limit)
  );

  // Axis locators
  logic [3:0] interval_c;
  logic [3:0] interval_m;
  logic [3:0] interval_y;
  logic [3:0] interval_k;
  logic [7:0] fraction_c;
  logic [7:0] fraction_m;
  logic [7:0] fraction_y;
  logic [7:0] fraction_k;

  axis_locator #(.NODES_MAX(6)) u_locate_c (
    .clk         (pix_clk),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .x           (pixel[7:0]),
    .breakpoints (breakpoints_c),
    .reciprocals (reciprocals_c),
    .nodes       (nodes_c),
    .interval    (interval_c),
    .fraction    (fraction_c)
  );

  axis_locator #(.NODES_MAX(6)) u_locate_m (
    .clk         (pix_clk),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .x           (pixel[15:8]),
    .breakpoints (breakpoints_m),
    .reciprocals (reciprocals_m),
    .nodes       (nodes_m),
    .interval    (interval_m),
    .fraction    (fraction_m)
  );

  axis_locator #(.NODES_MAX(6)) u_locate_y (
    .clk         (pix_clk),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .x           (pixel[23:16]),
    .breakpoints (breakpoints_y),
    .reciprocals (reciprocals_y),
    .nodes       (nodes_y),
    .interval    (interval_y),
    .fraction    (fraction_y)
  );

  axis_locator #(.NODES_MAX(9)) u_locate_k (
    .clk         (pix_clk),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .x           (pixel[31:24]),
    .breakpoints (breakpoints_k),
    .reciprocals (reciprocals_k),
    .nodes       (nodes_k),
    .interval    (interval_k),
    .fraction    (fraction_k)
  );

  // Vertex weights
  logic [16*16-1:0] weights;

  weight_gen u_weight_gen (
    .clk         (pix_clk),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .fraction_c  (fraction_c),
    .fraction_m  (fraction_m),
    .fraction_y  (fraction_y),
    .fraction_k  (fraction_k),
    .weights     (weights)
  );

  // Table banks
  logic [8*9-1:0] addr0;
  logic [8*9-1:0] addr1;
  logic           addr_load;
  logic [7:0]     read0_n;
  logic [7:0]     read1_n;
  logic [7:0]     write0_n;
  logic [8*32-1:0] bank_pairs;

  bank_addr_gen u_bank_addr_gen (
    .clk         (pix_clk),
    .rst_n       (pix_reset_n),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .interval_c  (interval_c),
    .interval_m  (interval_m),
    .interval_y  (interval_y),
    .interval_k  (interval_k),
    .table_issue (table_issue),
    .table_write (table_write),
    .table_bank  (table_bank),
    .table_word  (table_word),
    .addr0       (addr0),
    .addr1       (addr1),
    .addr_load   (addr_load),
    .read0_n     (read0_n),
    .read1_n     (read1_n),
    .write0_n    (write0_n)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    table_bank #(.BANK(b)) u_bank (
      .clk           (pix_clk),
      .rst_n         (pix_reset_n),
      .scan_en       (scan_en),
      .stage_valid   (stage_valid),
      .addr0         (addr0[9*b +: 9]),
      .addr1         (addr1[9*b +: 9]),
      .addr_load     (addr_load),
      .read0_n       (read0_n[b]),
      .read1_n       (read1_n[b]),
      .write0_n      (write0_n[b]),
      .wdata         (table_wdata),
      .table_capture (table_capture),
      .pair_data     (bank_pairs[32*b +: 32]),
      .read_word     (table_read_words[32*b +: 32])
    );
  end

  // Crossbar and accumulate tree
  logic [16*2*8-1:0]            vertex_nodes;
  logic [INKS_PER_CYCLE*8-1:0]  ink_pair;

  vertex_xbar u_vertex_xbar (
    .clk          (pix_clk),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid),
    .bank_pairs   (bank_pairs),
    .parity       ({interval_c[0], interval_m[0], interval_y[0]}),
    .vertex_nodes (vertex_nodes)
  );

  accum_tree #(.INKS_PER_CYCLE(INKS_PER_CYCLE)) u_accum_tree (
    .clk          (pix_clk),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid),
    .weights      (weights),
    .vertex_nodes (vertex_nodes),
    .ink_pair     (ink_pair)
  );

  // Ink limiter and output buffer
  logic [63:0] result;
  logic        result_valid;

  ink_limiter u_ink_limiter (
    .clk          (pix_clk),
    .rst_n        (pix_reset_n),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid),
    .ink_pair     (ink_pair),
    .limit        (limit),
    .result       (result),
    .result_valid (result_valid)
  );

  pixel_output u_pixel_output (
    .clk           (pix_clk),
    .rst_n         (pix_reset_n),
    .scan_en       (scan_en),
    .result        (result),
    .result_valid  (result_valid),
    .pix_out_valid (pix_out_valid),
    .pix_out_data  (pix_out_data),
    .pix_out_ready (pix_out_ready),
    .out_count     (out_count)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
