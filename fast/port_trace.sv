// Output port trace of colorsep, bound into the design under test
`timescale 1ns/1ps

module port_trace (
  input logic        pix_clk,
  input logic        hclk,
  input logic        pix_in_ready,
  input logic        pix_out_valid,
  input logic [63:0] pix_out_data,
  input logic [31:0] ahb_hrdata,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input logic [8:0]  scan_out
);

  int file = 0;
  string path;

  initial begin
    if ($value$plusargs("port_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $fatal(1, "cannot open port trace %s", path);
      end
    end
  end

  // One line an edge
  // The values are those before the edge, as a register outside the block would take them.
  task automatic write_line(string clock);
    if (file != 0) begin
      $fdisplay(file, "%s %0.3f %b %b %h %h %b %b %h", clock, $realtime, pix_in_ready,
                pix_out_valid, pix_out_data, ahb_hrdata, ahb_hreadyout, ahb_hresp, scan_out);
    end
  endtask

  always @(posedge pix_clk) begin
    write_line("pix_clk");
  end

  always @(posedge hclk) begin
    write_line("hclk");
  end

  final begin
    if (file != 0) begin
      $fclose(file);
    end
  end

endmodule

bind colorsep port_trace u_port_trace (.*);
