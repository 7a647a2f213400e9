module voxel_bank (
  input  logic       clk,
  input  logic       fill_write,
  input  logic [9:0] fill_address,
  input  logic [7:0] fill_data,
  input  logic       read0_enable,
  input  logic [9:0] read0_address,
  output logic [7:0] read0_data,
  input  logic       read1_enable,
  input  logic [9:0] read1_address,
  output logic [7:0] read1_data
);

  logic       port0_select_n;
  logic       port0_write_n;
  logic [9:0] port0_address;
  logic       port1_select_n;

  // port 0: the fill wins over a lane B read
  assign port0_select_n = ~(fill_write | read0_enable);
  assign port0_write_n = ~fill_write;
  assign port0_address = fill_write ? fill_address : read0_address;

  assign port1_select_n = ~read1_enable;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (port0_select_n),
    .web0   (port0_write_n),
    .wmask0 (1'b1),
    .addr0  (port0_address),
    .din0   (fill_data),
    .dout0  (read0_data),
    .clk1   (clk),
    .csb1   (port1_select_n),
    .addr1  (read1_address),
    .dout1  (read1_data)
  );

endmodule
