// Synchronizer with a wire delay on its input, and the transport delay it uses
`timescale 1ns/1ps

module wire_delay #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  input  real              delay_ns,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] delayed = '0;
  realtime due[$];
  logic [WIDTH-1:0] value[$];
  event changed;

  // Every change is queued with its own arrival time, so no edge is swallowed,
  // however short the pulse against the delay.
  always @(d) begin
    if (delay_ns != 0.0) begin
      due.push_back($realtime + delay_ns);
      value.push_back(d);
      -> changed;
    end
  end

  initial begin
    forever begin
      if (due.size() == 0) begin
        @(changed);
      end
      #(due[0] - $realtime);
      delayed = value.pop_front();
      void'(due.pop_front());
    end
  end

  assign q = (delay_ns == 0.0) ? d : delayed;

endmodule

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  real delay_ns = 0.0;
  real requested_ns = -1.0;
  string path;
  string name;
  logic [WIDTH-1:0] arrived;

  // Delay by instance name
  // The delay is rounded to an even number of picoseconds. The testbench puts every clock
  // edge of one domain on odd or even picoseconds, so a delayed edge never meets a clock
  // edge exactly, where the order of the two would be up to the simulator.
  initial begin
    path = $sformatf("%m");
    name = path;
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == ".") begin
        name = path.substr(i + 1, path.len() - 1);
        break;
      end
    end
    case (name)
      "u_request_sync": void'($value$plusargs("request_ns=%f", requested_ns));
      "u_acknowledge_sync": void'($value$plusargs("acknowledge_ns=%f", requested_ns));
      "u_fabric_up_sync": void'($value$plusargs("fabric_up_ns=%f", requested_ns));
      "u_pixel_up_sync": void'($value$plusargs("pixel_up_ns=%f", requested_ns));
      default: $fatal(1, "no wire delay known for synchronizer %s", path);
    endcase
    if (requested_ns < 0.0) begin
      $fatal(1, "no delay given for synchronizer %s", path);
    end
    delay_ns = 2.0 * $floor(requested_ns * 500.0 + 0.5) / 1000.0;
    $display("wire delay %s %0.3f ns", name, delay_ns);
  end

  wire_delay #(.WIDTH(WIDTH)) u_wire (
    .d        (d),
    .delay_ns (delay_ns),
    .q        (arrived)
  );

  sync_2ff_core #(.WIDTH(WIDTH)) u_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (arrived),
    .q     (q)
  );

endmodule
