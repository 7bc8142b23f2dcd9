module sram_512x32 (
  input  logic        clk,

  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [3:0]  port0_mask,
  input  logic [8:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,

  input  logic        port1_enable,
  input  logic [8:0]  port1_address,
  output logic [31:0] port1_read_data
);

  // read data is valid from 3 ns after the falling edge until just after the next rising edge,
  // so each read_data bit must go straight into a register clocked by clk
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~port0_enable),
    .web0   (~port0_write),
    .wmask0 (port0_mask),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (port0_read_data),
    .clk1   (clk),
    .csb1   (~port1_enable),
    .addr1  (port1_address),
    .dout1  (port1_read_data)
  );

endmodule
