// Carries one bus access at a time from hclk into pix_clk and its answer back, with a
// four-phase request and acknowledge that both return to zero before the next access.
// The fabric side holds the address, write flag and write data while request is high,
// and the pixel side holds the read data while acknowledge is high. Each domain's reset
// state reaches the other through a synchronizer and clears that side's handshake
// synchronously. The cleared value of every handshake flop is its idle value, so a flop
// cleared by its own reset can end a phase but never start or answer an access.
module cfg_cdc (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        start,
  input  logic        write,
  input  logic [14:2] address,
  input  logic [31:0] write_data,
  output logic        link_up,
  output logic        can_start,
  output logic        done,
  output logic        fail,
  output logic [31:0] read_data,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [14:2] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [31:0] cfg_rdata,
  output logic        cfg_abort
);

  logic        fabric_up;
  logic        request;
  logic        returning;
  logic        acknowledge_sync;
  logic        pixel_up_sync;
  logic [31:0] write_data_q;

  logic        busy;
  logic        acknowledge;
  logic        answer;
  logic        request_sync;
  logic        fabric_up_sync;
  logic        pixel_up;
  logic        linked;
  logic [31:0] read_data_q;

  // Fabric side

  // Fabric reset state for the pixel side
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_up <= 1'b0;
    end else begin
      fabric_up <= 1'b1;
    end
  end

  sync_2ff #(.WIDTH(1)) u_pixel_up_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (pixel_up),
    .q     (pixel_up_sync)
  );

  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign link_up = pixel_up_sync;

  // Request and acknowledge are flops of their own, because each feeds a synchronizer.
  // A new request starts only from the registered idle state. When a pixel reset clears
  // acknowledge, its synchronizer can show that one cycle before pixel_up_sync falls,
  // and the return cycle keeps a request from starting in that cycle.
  assign can_start = ~request & ~returning & pixel_up_sync;
  assign done = request & acknowledge_sync;
  assign fail = request & ~acknowledge_sync & ~pixel_up_sync;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
      returning <= 1'b0;
    end else begin
      if (start & can_start) begin
        request <= 1'b1;
      end else if (done | fail) begin
        request <= 1'b0;
      end

      if (done | fail) begin
        returning <= 1'b1;
      end else if (!acknowledge_sync) begin
        returning <= 1'b0;
      end
    end
  end

  // Write data held for the pixel side
  // The held address, write flag and data have no reset, so a fabric reset cannot
  // move them under an access that the pixel side is still making.
  always_ff @(posedge hclk) begin
    if (start & can_start & write) begin
      write_data_q <= write_data;
    end
  end

  assign read_data = read_data_q;

  // Request and acknowledge agree once the request has been low for six cycles.
  // With each crossing path at its bound of one pixel period, the fall of the acknowledge can
  // reach the slave five pixel periods (58.8 ns) after the request falls, 1.2 ns before the
  // third edge, which may then miss it. The two flops take it at the fourth and fifth edges.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge hclk) disable iff (!hresetn)
    (!request && $past(!request) && $past(!request, 2) && $past(!request, 3) && $past(!request, 4)
     && $past(!request, 5)) |-> !acknowledge_sync);
  // verilator lint_on SYNCASYNCNET

  // Pixel side

  sync_2ff #(.WIDTH(1)) u_fabric_up_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (fabric_up),
    .q     (fabric_up_sync)
  );

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The synchronized fabric state is low while the pixel domain is in reset or has
  // not yet seen the fabric reset end, which is what the fabric side must wait for.
  assign pixel_up = fabric_up_sync;
  assign linked = request_sync & fabric_up_sync;

  assign cfg_req = ~busy & ~acknowledge & linked;
  assign cfg_abort = busy & ~linked;
  assign answer = (cfg_req | (busy & linked)) & cfg_done;
  assign cfg_write = write;
  assign cfg_addr = address;
  assign cfg_wdata = write_data_q;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (cfg_req & ~cfg_done) begin
        busy <= 1'b1;
      end else if (cfg_abort | cfg_done) begin
        busy <= 1'b0;
      end

      if (answer) begin
        acknowledge <= 1'b1;
      end else if (!linked) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Read data held for the fabric side
  always_ff @(posedge pix_clk) begin
    if (answer) begin
      read_data_q <= cfg_rdata;
    end
  end

endmodule
