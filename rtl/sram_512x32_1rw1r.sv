// 512x32 SRAM with one read-write and one read port
module sram_512x32_1rw1r (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0_n,
  input  logic [8:0]  addr0_n,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1_n,
  output logic [31:0] dout1
);

  logic [8:0] addr0;
  logic [8:0] addr1;
  logic [3:0] wmask0;

  // Pin drivers
  // The macro allows 40 ps of slew on its address and mask pins, which only a
  // strong inverter at the pin meets, so the inputs arrive inverted.
  sky130_fd_sc_hd__inv_16 u_addr0_drv_0 (
    .A (addr0_n[0]),
    .Y (addr0[0])
  );

  sky130_fd_sc_hd__inv_16 u_addr0_drv_1 (
    .A (addr0_n[1]),
    .Y (addr0[1])
  );

  sky130_fd_sc_hd__inv_16 u_addr0_drv_2 (
    .A (addr0_n[2]),
    .Y (addr0[2])
  );

  sky130_fd_sc_hd__inv_16 u_addr0_drv_3 (
    .A (addr0_n[3]),
    .Y (addr0[3])
  );

  sky130_fd_sc_hd__inv_16 u_addr0_drv_4 (
    .A (addr0_n[4]),
    .Y (addr0[4])
  );

  sky130_fd_sc_hd__inv_16 u_addr0_drv_5 (
    .A (addr0_n[5]),
    .Y (addr0[5])
  );

  sky130_fd_sc_hd__inv_16 u_addr0_drv_6 (
    .A (addr0_n[6]),
    .Y (addr0[6])
  );

  sky130_fd_sc_hd__inv_16 u_addr0_drv_7 (
    .A (addr0_n[7]),
    .Y (addr0[7])
  );

  sky130_fd_sc_hd__inv_16 u_addr0_drv_8 (
    .A (addr0_n[8]),
    .Y (addr0[8])
  );

  sky130_fd_sc_hd__inv_16 u_addr1_drv_0 (
    .A (addr1_n[0]),
    .Y (addr1[0])
  );

  sky130_fd_sc_hd__inv_16 u_addr1_drv_1 (
    .A (addr1_n[1]),
    .Y (addr1[1])
  );

  sky130_fd_sc_hd__inv_16 u_addr1_drv_2 (
    .A (addr1_n[2]),
    .Y (addr1[2])
  );

  sky130_fd_sc_hd__inv_16 u_addr1_drv_3 (
    .A (addr1_n[3]),
    .Y (addr1[3])
  );

  sky130_fd_sc_hd__inv_16 u_addr1_drv_4 (
    .A (addr1_n[4]),
    .Y (addr1[4])
  );

  sky130_fd_sc_hd__inv_16 u_addr1_drv_5 (
    .A (addr1_n[5]),
    .Y (addr1[5])
  );

  sky130_fd_sc_hd__inv_16 u_addr1_drv_6 (
    .A (addr1_n[6]),
    .Y (addr1[6])
  );

  sky130_fd_sc_hd__inv_16 u_addr1_drv_7 (
    .A (addr1_n[7]),
    .Y (addr1[7])
  );

  sky130_fd_sc_hd__inv_16 u_addr1_drv_8 (
    .A (addr1_n[8]),
    .Y (addr1[8])
  );

  sky130_fd_sc_hd__inv_16 u_wmask0_drv_0 (
    .A (wmask0_n[0]),
    .Y (wmask0[0])
  );

  sky130_fd_sc_hd__inv_16 u_wmask0_drv_1 (
    .A (wmask0_n[1]),
    .Y (wmask0[1])
  );

  sky130_fd_sc_hd__inv_16 u_wmask0_drv_2 (
    .A (wmask0_n[2]),
    .Y (wmask0[2])
  );

  sky130_fd_sc_hd__inv_16 u_wmask0_drv_3 (
    .A (wmask0_n[3]),
    .Y (wmask0[3])
  );
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
