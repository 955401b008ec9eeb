// AHB-Lite slave on hclk for the table and register window.
// Each word transfer is held with wait states while the crossing carries it into the
// pixel domain, one transfer at a time. Other sizes, unaligned addresses and every
// transfer that arrives while the link to the pixel domain is down get the two-cycle
// ERROR response and have no effect.
module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [14:0] ahb_haddr,
  // Bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        start,
  output logic        write,
  output logic [14:2] address,
  input  logic        link_up,
  input  logic        can_start,
  input  logic        done,
  input  logic        fail,
  input  logic [31:0] read_data
);

  logic transfer;
  logic legal;
  logic accepted;
  logic pending;
  logic error_start;
  logic hreadyout_q;
  logic hresp_q;
  logic [31:0] hrdata_q;

  // Address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign legal = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
  assign accepted = transfer & legal & link_up;

  // The address and write flag are held for the pixel side and have no reset.
  always_ff @(posedge hclk) begin
    if (accepted) begin
      address <= ahb_haddr[14:2];
      write <= ahb_hwrite;
    end
  end

  // Data phase
  // The crossing raises done or fail only for the request that start began.
  assign start = pending & can_start;
  assign error_start = (transfer & ~accepted) | (pending & ~link_up) | fail;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      pending <= 1'b0;
    end else if (accepted) begin
      pending <= 1'b1;
    end else if (start | ~link_up) begin
      pending <= 1'b0;
    end
  end

  // Response
  // An ERROR is one cycle with hreadyout low and then one with it high, hresp high in both.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else if (error_start) begin
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b1;
    end else if (accepted) begin
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b0;
    end else if (done) begin
      hreadyout_q <= 1'b1;
    end else if (hresp_q & ~hreadyout_q) begin
      hreadyout_q <= 1'b1;
    end else if (hreadyout_q) begin
      hresp_q <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata_q <= '0;
    end else if (done & ~write) begin
      hrdata_q <= read_data;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

endmodule
