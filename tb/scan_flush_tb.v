`timescale 1ns/1ps
module scan_flush_tb;
  reg clock = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  integer length [0:7];
  integer longest;
  integer value;
  reg [8*16-1:0] key;
  integer chain;
  integer cycle;
  integer errors = 0;
  reg [3:0] pattern = 4'b1100;

  // shift mode: one 20 MHz tester clock on both clock ports
  always #25 clock = ~clock;

  weser_vr dut (
    .clk(clock), .rst_n(1'b1), .axil_clk(clock), .axil_rst_n(1'b1),
    .s_axis_voxel_tdata(64'd0), .s_axis_voxel_tuser(16'd0), .s_axis_voxel_tlast(1'b0),
    .s_axis_voxel_tvalid(1'b0), .s_axis_voxel_tready(),
    .m_axis_pixel_tdata(), .m_axis_pixel_tlast(), .m_axis_pixel_tvalid(), .m_axis_pixel_tready(1'b0),
    .s_axil_awaddr(8'd0), .s_axil_awvalid(1'b0), .s_axil_awready(),
    .s_axil_wdata(32'd0), .s_axil_wstrb(4'd0), .s_axil_wvalid(1'b0), .s_axil_wready(),
    .s_axil_bresp(), .s_axil_bvalid(), .s_axil_bready(1'b0),
    .s_axil_araddr(8'd0), .s_axil_arvalid(1'b0), .s_axil_arready(),
    .s_axil_rdata(), .s_axil_rresp(), .s_axil_rvalid(), .s_axil_rready(1'b0), .irq(),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  // chain i of length L shows the bit shifted in L cycles earlier
  initial begin
    longest = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      $sformat(key, "length%0d=%%d", chain);
      if (!$value$plusargs(key, value)) begin
        $display("SCAN FLUSH FAIL: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end
    for (cycle = 0; cycle < 2 * longest + 8; cycle = cycle + 1) begin
      @(negedge clock);
      for (chain = 0; chain < 8; chain = chain + 1)
        if (cycle >= length[chain] && scan_out[chain] !== pattern[(cycle - length[chain]) % 4]) begin
          errors = errors + 1;
          if (errors < 10)
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     pattern[(cycle - length[chain]) % 4]);
        end
      scan_in = {8{pattern[cycle % 4]}};
    end
    if (errors == 0)
      $display("SCAN FLUSH PASS: 8 chains, longest %0d", longest);
    else
      $display("SCAN FLUSH FAIL: %0d mismatches", errors);
    $finish;
  end
endmodule
