// Behavioural SRAM models for the four-state simulation in Icarus, which
// cannot elaborate the kit's models (they read the array before declaring it).
// Read data follow the falling edge and are unknown from the rising edge on,
// as in the kit's models.
module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input clk0, input csb0, input web0, input [0:0] wmask0, input [9:0] addr0, input [7:0] din0,
  output reg [7:0] dout0,
  input clk1, input csb1, input [9:0] addr1, output reg [7:0] dout1);
  reg [7:0] mem [0:1023];
  reg csb0_q, web0_q, csb1_q;
  reg [9:0] addr0_q, addr1_q;
  reg [7:0] din0_q;
  always @(posedge clk0) begin
    csb0_q <= csb0; web0_q <= web0; addr0_q <= addr0; din0_q <= din0;
    dout0 <= 8'bx;
  end
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) mem[addr0_q] <= din0_q;
    if (!csb0_q && web0_q) dout0 <= mem[addr0_q];
  end
  always @(posedge clk1) begin
    csb1_q <= csb1; addr1_q <= addr1;
    dout1 <= 8'bx;
  end
  always @(negedge clk1)
    if (!csb1_q) dout1 <= mem[addr1_q];
endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input clk0, input csb0, input web0, input [3:0] wmask0, input [8:0] addr0, input [31:0] din0,
  output reg [31:0] dout0,
  input clk1, input csb1, input [8:0] addr1, output reg [31:0] dout1);
  reg [31:0] mem [0:511];
  reg csb0_q, web0_q, csb1_q;
  reg [8:0] addr0_q, addr1_q;
  reg [31:0] din0_q;
  always @(posedge clk0) begin
    csb0_q <= csb0; web0_q <= web0; addr0_q <= addr0; din0_q <= din0;
    dout0 <= 32'bx;
  end
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) mem[addr0_q] <= din0_q;
    if (!csb0_q && web0_q) dout0 <= mem[addr0_q];
  end
  always @(posedge clk1) begin
    csb1_q <= csb1; addr1_q <= addr1;
    dout1 <= 32'bx;
  end
  always @(negedge clk1)
    if (!csb1_q) dout1 <= mem[addr1_q];
endmodule
