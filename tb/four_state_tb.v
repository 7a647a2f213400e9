`timescale 1ns/1ps
module four_state_tb;
  reg clk = 1'b0;
  reg axil_clk = 1'b0;
  reg rst_n = 1'b0;
  reg axil_rst_n = 1'b0;
  integer cycle;
  integer unknown = 0;

  wire s_axis_voxel_tready;
  wire [63:0] m_axis_pixel_tdata;
  wire m_axis_pixel_tlast;
  wire m_axis_pixel_tvalid;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire irq;
  wire [7:0] scan_out;

  always #6.25 clk = ~clk;
  always @(posedge clk) axil_clk <= ~axil_clk;

  weser_vr dut (
    .clk(clk), .rst_n(rst_n), .axil_clk(axil_clk), .axil_rst_n(axil_rst_n),
    .s_axis_voxel_tdata(64'd0), .s_axis_voxel_tuser(16'd0), .s_axis_voxel_tlast(1'b0),
    .s_axis_voxel_tvalid(1'b0), .s_axis_voxel_tready(s_axis_voxel_tready),
    .m_axis_pixel_tdata(m_axis_pixel_tdata), .m_axis_pixel_tlast(m_axis_pixel_tlast),
    .m_axis_pixel_tvalid(m_axis_pixel_tvalid), .m_axis_pixel_tready(1'b1),
    .s_axil_awaddr(8'd0), .s_axil_awvalid(1'b0), .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0), .s_axil_wstrb(4'd0), .s_axil_wvalid(1'b0), .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp), .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(1'b1),
    .s_axil_araddr(8'd0), .s_axil_arvalid(1'b0), .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp), .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1), .irq(irq),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out));

  // control outputs, checked every cycle once both resets have been released
  wire [14:0] control = {s_axis_voxel_tready, m_axis_pixel_tlast, m_axis_pixel_tvalid,
                         s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid,
                         s_axil_arready, s_axil_rresp, s_axil_rvalid, irq, scan_out[0], scan_out[7]};

  initial begin
    for (cycle = 0; cycle < 10; cycle = cycle + 1)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    for (cycle = 0; cycle < 8; cycle = cycle + 1)
      @(posedge clk);
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk);
      if (^control === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 10)
          $display("unknown control output at cycle %0d: %b", cycle, control);
      end
    end
    if (unknown == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end
endmodule
