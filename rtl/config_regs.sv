// Configuration registers and the pixel-side end of every bus access.
// A register read is answered in the cycle in which it arrives. A write or a table read
// raises access_pending, which takes pix_in_ready low from the next cycle, and waits for
// an empty pipeline before it is made, so each pixel sees only the configuration that
// held when it was accepted. Table accesses go through port 0 of the addressed bank.
module config_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cfg_req,
  input  logic              cfg_write,
  input  logic [14:2]       cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_done,
  output logic [31:0]       cfg_rdata,
  input  logic              cfg_abort,
  output logic              hold,
  output logic              access_pending,
  input  logic              pipe_empty,
  input  logic [3:0]        out_count,
  output logic              table_issue,
  output logic              table_write,
  output logic [2:0]        table_bank,
  output logic [8:0]        table_word,
  output logic [31:0]       table_wdata,
  output logic              table_capture,
  input  logic [8*32-1:0]   table_read_words,
  output logic [8*6-1:0]    breakpoints_c,
  output logic [8*6-1:0]    breakpoints_m,
  output logic [8*6-1:0]    breakpoints_y,
  output logic [8*9-1:0]    breakpoints_k,
  output logic [16*5-1:0]   reciprocals_c,
  output logic [16*5-1:0]   reciprocals_m,
  output logic [16*5-1:0]   reciprocals_y,
  output logic [16*8-1:0]   reciprocals_k,
  output logic [3:0]        nodes_c,
  output logic [3:0]        nodes_m,
  output logic [3:0]        nodes_y,
  output logic [3:0]        nodes_k,
  output logic [10:0]       limit
);

  // Word offsets in the register window
  localparam logic [11:0] OFFSET_CTRL = 12'h000;
  localparam logic [11:0] OFFSET_STATUS = 12'h001;
  localparam logic [11:0] OFFSET_LIMIT = 12'h002;
  localparam logic [11:0] OFFSET_NODES = 12'h003;

  // Breakpoint words C0 C1 M0 M1 Y0 Y1 K0 K1 K2, with the bytes that hold a breakpoint.
  // Byte 0 of each axis's first word is bp[0], which is always 0.
  localparam int BREAKPOINT_WORDS = 9;
  localparam logic [11:0] BREAKPOINT_OFFSET [BREAKPOINT_WORDS] = '{
    12'h008, 12'h009, 12'h00C, 12'h00D, 12'h010, 12'h011, 12'h014, 12'h015, 12'h016
  };
  localparam logic [3:0] BREAKPOINT_BYTES [BREAKPOINT_WORDS] = '{
    4'b1110, 4'b0011, 4'b1110, 4'b0011, 4'b1110, 4'b0011, 4'b1110, 4'b1111, 4'b0001
  };

  // Reciprocals C[0..4] M[0..4] Y[0..4] K[0..7]
  localparam int RECIPROCAL_WORDS = 23;

  function automatic logic [11:0] reciprocal_offset(input int index);
    if (index < 5) begin
      return 12'h040 + 12'(index);
    end else if (index < 10) begin
      return 12'h050 + 12'(index - 5);
    end else if (index < 15) begin
      return 12'h060 + 12'(index - 10);
    end
    return 12'h070 + 12'(index - 15);
  endfunction

  function automatic logic [3:0] clamp_nodes(input logic [3:0] value, input logic [3:0] maximum);
    if (value < 4'd2) begin
      return 4'd2;
    end else if (value > maximum) begin
      return maximum;
    end
    return value;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    TABLE_1,
    TABLE_2,
    TABLE_3
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        register_space;
  logic [11:0] offset;
  logic        stalled;
  logic        waiting;
  logic        go;
  logic        register_write;
  logic [31:0] register_data;
  logic [31:0] table_data;

  logic [31:0] breakpoint_word [BREAKPOINT_WORDS];
  logic [15:0] reciprocal [RECIPROCAL_WORDS];
  logic [15:0] nodes;

  assign register_space = cfg_addr[14];
  assign offset = cfg_addr[13:2];

  // Access sequence
  assign stalled = cfg_write | ~register_space;
  assign waiting = (state == WAIT) | ((state == IDLE) & cfg_req & stalled);
  assign go = waiting & pipe_empty & ~cfg_abort;
  assign register_write = go & cfg_write & register_space;

  assign table_issue = go & ~register_space;
  assign table_write = cfg_write;
  assign table_bank = cfg_addr[13:11];
  assign table_word = cfg_addr[10:2];
  assign table_wdata = cfg_wdata;
  assign table_capture = state == TABLE_2;

  always_comb begin
    state_next = state;
    if (cfg_abort) begin
      state_next = IDLE;
    end else begin
      case (state)
        IDLE, WAIT: begin
          if (table_issue) begin
            state_next = TABLE_1;
          end else if (waiting & ~go) begin
            state_next = WAIT;
          end else begin
            state_next = IDLE;
          end
        end
        TABLE_1: state_next = cfg_write ? IDLE : TABLE_2;
        TABLE_2: state_next = TABLE_3;
        default: state_next = IDLE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign access_pending = waiting | (state != IDLE);

  // A table write is reported one cycle after issue, once the SRAM has sampled it, so a
  // reset that stops the write also stops the acknowledge.
  always_comb begin
    cfg_done = 1'b0;
    if (!cfg_abort) begin
      case (state)
        IDLE: cfg_done = cfg_req & (~stalled | register_write);
        WAIT: cfg_done = register_write;
        TABLE_1: cfg_done = cfg_write;
        TABLE_3: cfg_done = 1'b1;
        default: cfg_done = 1'b0;
      endcase
    end
  end

  assign table_data = table_read_words[32*table_bank +: 32];
  assign cfg_rdata = (state == TABLE_3) ? table_data : register_data;

  // Register clock gates also open in reset
  // A reset that is low from the start of a two-state simulation gives the asynchronous
  // clear no edge, and the gated clock edges in reset then clear the registers all the same.
  logic in_reset;

  assign in_reset = ~rst_n;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b1;
    end else if (register_write && offset == OFFSET_CTRL) begin
      hold <= cfg_wdata[0];
    end
  end

  // Limit and node counts
  logic clk_limit;
  logic clk_nodes;

  clock_gate u_gate_limit (
    .clk         (clk),
    .enable      (in_reset | (register_write && offset == OFFSET_LIMIT)),
    .test_enable (scan_en),
    .gated_clk   (clk_limit)
  );

  always_ff @(posedge clk_limit or negedge rst_n) begin
    if (!rst_n) begin
      limit <= 11'h7FF;
    end else begin
      limit <= cfg_wdata[10:0];
    end
  end

  clock_gate u_gate_nodes (
    .clk         (clk),
    .enable      (in_reset | (register_write && offset == OFFSET_NODES)),
    .test_enable (scan_en),
    .gated_clk   (clk_nodes)
  );

  always_ff @(posedge clk_nodes or negedge rst_n) begin
    if (!rst_n) begin
      nodes <= 16'h2222;
    end else begin
      nodes[3:0] <= clamp_nodes(cfg_wdata[3:0], 4'd6);
      nodes[7:4] <= clamp_nodes(cfg_wdata[7:4], 4'd6);
      nodes[11:8] <= clamp_nodes(cfg_wdata[11:8], 4'd6);
      nodes[15:12] <= clamp_nodes(cfg_wdata[15:12], 4'd9);
    end
  end

  assign nodes_c = nodes[3:0];
  assign nodes_m = nodes[7:4];
  assign nodes_y = nodes[11:8];
  assign nodes_k = nodes[15:12];

  // Breakpoints
  for (genvar w = 0; w < BREAKPOINT_WORDS; w++) begin : g_breakpoint
    logic clk_word;

    clock_gate u_gate_word (
      .clk         (clk),
      .enable      (in_reset | (register_write && offset == BREAKPOINT_OFFSET[w])),
      .test_enable (scan_en),
      .gated_clk   (clk_word)
    );

    for (genvar j = 0; j < 4; j++) begin : g_byte
      if (BREAKPOINT_BYTES[w][j]) begin : g_stored
        logic [7:0] value;

        always_ff @(posedge clk_word or negedge rst_n) begin
          if (!rst_n) begin
            value <= '0;
          end else begin
            value <= cfg_wdata[8*j +: 8];
          end
        end

        assign breakpoint_word[w][8*j +: 8] = value;
      end else begin : g_zero
        assign breakpoint_word[w][8*j +: 8] = '0;
      end
    end
  end

  assign breakpoints_c = {breakpoint_word[1][15:0], breakpoint_word[0]};
  assign breakpoints_m = {breakpoint_word[3][15:0], breakpoint_word[2]};
  assign breakpoints_y = {breakpoint_word[5][15:0], breakpoint_word[4]};
  assign breakpoints_k = {breakpoint_word[8][7:0], breakpoint_word[7], breakpoint_word[6]};

  // Reciprocals
  for (genvar r = 0; r < RECIPROCAL_WORDS; r++) begin : g_reciprocal
    logic clk_word;

    clock_gate u_gate_word (
      .clk         (clk),
      .enable      (in_reset | (register_write && offset == reciprocal_offset(r))),
      .test_enable (scan_en),
      .gated_clk   (clk_word)
    );

    logic [15:0] value;

    always_ff @(posedge clk_word or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= cfg_wdata[15:0];
      end
    end

    assign reciprocal[r] = value;
  end

  for (genvar i = 0; i < 5; i++) begin : g_reciprocal_cmy
    assign reciprocals_c[16*i +: 16] = reciprocal[i];
    assign reciprocals_m[16*i +: 16] = reciprocal[5 + i];
    assign reciprocals_y[16*i +: 16] = reciprocal[10 + i];
  end

  for (genvar i = 0; i < 8; i++) begin : g_reciprocal_k
    assign reciprocals_k[16*i +: 16] = reciprocal[15 + i];
  end

  // Register read
  always_comb begin
    register_data = '0;
    if (offset == OFFSET_CTRL) begin
      register_data = {31'd0, hold};
    end
    if (offset == OFFSET_STATUS) begin
      register_data = {20'd0, out_count, 7'd0, pipe_empty};
    end
    if (offset == OFFSET_LIMIT) begin
      register_data = {21'd0, limit};
    end
    if (offset == OFFSET_NODES) begin
      register_data = {16'd0, nodes};
    end
    for (int w = 0; w < BREAKPOINT_WORDS; w++) begin
      if (offset == BREAKPOINT_OFFSET[w]) begin
        register_data = breakpoint_word[w];
      end
    end
    for (int r = 0; r < RECIPROCAL_WORDS; r++) begin
      if (offset == reciprocal_offset(r)) begin
        register_data = {16'd0, reciprocal[r]};
      end
    end
  end

endmodule
