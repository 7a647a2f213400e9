`timescale 1ns/1ps

// Icarus cannot parse the sample lanes (named assignment patterns and
// concurrent assertions). They take no part in the AXI-Lite hand-off, so idle
// stand-ins are placed in their stead.
module bank_reader
  import weser_vr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             issue_valid,
  input  logic [7:0]       issue_ray,
  input  logic [9:0]       issue_depth,
  input  logic             issue_buffer,
  input  logic             issue_first,
  input  logic             issue_last,
  input  sample_position_t issue_position,
  output logic             read_enable,
  output logic [7:0][9:0]  read_address,
  input  logic [7:0][7:0]  read_data,
  output logic             corner_valid,
  output logic [7:0]       corner_ray,
  output logic [9:0]       corner_depth,
  output logic             corner_first,
  output logic             corner_last,
  output logic [23:0]      corner_fraction,
  output logic [7:0][7:0]  corner_value
);

  assign read_enable = 1'b0;
  assign read_address = '0;
  assign corner_valid = 1'b0;
  assign corner_ray = 8'd0;
  assign corner_depth = 10'd0;
  assign corner_first = 1'b0;
  assign corner_last = 1'b0;
  assign corner_fraction = 24'd0;
  assign corner_value = '0;

endmodule

module sample_lane
  import weser_vr_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            corner_valid,
  input  logic [7:0]      corner_ray,
  input  logic [9:0]      corner_depth,
  input  logic            corner_first,
  input  logic            corner_last,
  input  logic [23:0]     corner_fraction,
  input  logic [7:0][7:0] corner_value,
  input  logic            segment_push,
  input  ray_state_t      segment_state,
  output logic            segment_credit,
  input  logic [7:0]      opacity_low,
  input  logic [7:0]      opacity_slope,
  input  logic [8:0]      opacity_threshold,
  input  logic [7:0]      depth_decay,
  input  logic            carry_in,
  output logic            terminate_valid,
  output logic [7:0]      terminate_ray,
  output logic            writeback_valid,
  output logic [7:0]      writeback_ray,
  output ray_state_t      writeback_state,
  input  logic            writeback_ready,
  output logic            busy
);

  assign segment_credit = 1'b0;
  assign terminate_valid = 1'b0;
  assign terminate_ray = 8'd0;
  assign writeback_valid = 1'b0;
  assign writeback_ray = 8'd0;
  assign writeback_state = '0;
  assign busy = 1'b0;

endmodule

module reset_crossing_tb;

  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] INT_ENABLE = 8'h08;
  localparam logic [7:0] ORIGIN_X = 8'h20;
  localparam logic [7:0] PIXEL_U_X = 8'h30;

  localparam logic [1:0] OKAY = 2'b00;

  localparam realtime CLK_PERIOD = 12.5;
  localparam realtime AXIL_PERIOD = 25.0;
  localparam realtime LEAD = 0.1;
  localparam realtime TIME_LIMIT = 100000.0;

  // the nets that carry one domain's reset into the other
  // In the mended hand-off rst_n crosses on core_reset_n into the axil_clk
  // synchronizer, and core_active stands where axil_active stood.
`ifdef AXIL_ACTIVE
  `define CORE_RESET_CROSSING dut.axil.core_active
  `define AXIL_RESET_CROSSING dut.registers.axil_active
`else
  `define CORE_RESET_CROSSING dut.axil.core_reset_n
  `define AXIL_RESET_CROSSING dut.registers.core_active
`endif

  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;

  logic [63:0] s_axis_voxel_tdata = 64'd0;
  logic [15:0] s_axis_voxel_tuser = 16'd0;
  logic        s_axis_voxel_tlast = 1'b0;
  logic        s_axis_voxel_tvalid = 1'b0;
  logic        s_axis_voxel_tready;
  logic [63:0] m_axis_pixel_tdata;
  logic        m_axis_pixel_tlast;
  logic        m_axis_pixel_tvalid;
  logic        m_axis_pixel_tready = 1'b1;

  logic [7:0]  s_axil_awaddr = 8'd0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = 32'd0;
  logic [3:0]  s_axil_wstrb = 4'h0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [7:0]  s_axil_araddr = 8'd0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic        irq;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  weser_vr dut (.*);

  // clocks, rising edges aligned
  always #(CLK_PERIOD / 2) clk = ~clk;
  always @(posedge clk) axil_clk = ~axil_clk;

  // responses as they move
  int          write_okay = 0;
  int          write_errors = 0;
  int          read_okay = 0;
  int          read_errors = 0;
  logic [31:0] read_data;
  realtime     read_registered;

  always @(posedge axil_clk) begin
    if (s_axil_bvalid && s_axil_bready) begin
      if (s_axil_bresp == OKAY) write_okay++;
      else write_errors++;
    end
    if (s_axil_rvalid && s_axil_rready) begin
      if (s_axil_rresp == OKAY) read_okay++;
      else read_errors++;
      read_data = s_axil_rdata;
    end
  end

  always @(posedge s_axil_rvalid) read_registered = $realtime;

  // watchdog
  string phase = "reset";

  initial begin
    #(TIME_LIMIT);
    $display("RESET CROSSING FAIL: time-out in %s", phase);
    $finish;
  end

  // AXI-Lite requests, inputs driven 1 ns after an edge
  realtime address_taken;
  realtime data_taken;

  task write_register(input logic [7:0] address, input logic [31:0] data);
    @(posedge axil_clk);
    #1;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    fork
      begin
        @(posedge axil_clk);
        while (!s_axil_awready) @(posedge axil_clk);
        address_taken = $realtime;
        #1 s_axil_awvalid = 1'b0;
      end
      begin
        @(posedge axil_clk);
        while (!s_axil_wready) @(posedge axil_clk);
        data_taken = $realtime;
        #1 s_axil_wvalid = 1'b0;
      end
    join
  endtask

  task read_register(input logic [7:0] address);
    @(posedge axil_clk);
    #1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    @(posedge axil_clk);
    while (!s_axil_arready) @(posedge axil_clk);
    address_taken = $realtime;
    #1 s_axil_arvalid = 1'b0;
  endtask

  task wait_responses(input int writes, input int reads);
    while (write_okay + write_errors < writes || read_okay + read_errors < reads) @(posedge axil_clk);
  endtask

  task wait_readies;
    while (!(s_axil_awready && s_axil_wready && s_axil_arready)) @(posedge axil_clk);
    repeat (2) @(posedge axil_clk);
  endtask

  // setup steps count as failures of their case
  int setup_errors = 0;

  task write_okay_checked(input logic [7:0] address, input logic [31:0] data);
    int okay;
    okay = write_okay;
    write_register(address, data);
    wait_responses(write_okay + write_errors + 1, 0);
    if (write_okay != okay + 1) begin
      $display("setup: write of 0x%08h to 0x%02h was not answered OKAY", data, address);
      setup_errors++;
    end
  endtask

  task read_okay_checked(input logic [7:0] address, input logic [31:0] expected);
    int okay;
    okay = read_okay;
    read_register(address);
    wait_responses(0, read_okay + read_errors + 1);
    if (read_okay != okay + 1 || read_data !== expected) begin
      $display("setup: read of 0x%02h gave 0x%08h, expected OKAY with 0x%08h", address, read_data, expected);
      setup_errors++;
    end
  endtask

  // a brick of 512 beats on the voxel stream, tlast on the given beat
  task send_brick(input int last_beat);
    @(posedge clk);
    #1;
    for (int beat = 0; beat < 512; beat++) begin
      s_axis_voxel_tdata = {8{beat[7:0]}};
      s_axis_voxel_tuser = 16'h3000;
      s_axis_voxel_tlast = (beat == last_beat);
      s_axis_voxel_tvalid = 1'b1;
      @(posedge clk);
      while (!s_axis_voxel_tready) @(posedge clk);
      #1;
    end
    s_axis_voxel_tvalid = 1'b0;
    s_axis_voxel_tlast = 1'b0;
  endtask

  // held values of the skewed nets
  logic        held_issue;
  logic        held_toggle;
  logic        held_core;
  logic        held_axil;
  logic        held_write;
  logic [5:0]  held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;

  int failures = 0;

  function string response_name(input bit okay);
    if (okay) return "OKAY";
    return "SLVERR";
  endfunction

  task report(input string name, input bit passed, input string expected, input string seen);
    if (setup_errors != 0) begin
      passed = 1'b0;
      seen = {seen, ", after a setup error"};
    end
    if (passed) begin
      $display("pass  %s: expected %s; seen %s", name, expected, seen);
    end else begin
      $display("FAIL  %s: expected %s; seen %s", name, expected, seen);
      failures++;
    end
    setup_errors = 0;
  endtask

  int          writes_before;
  int          okay_before;
  int          errors_before;
  int          reads_before;
  realtime     latency;
  logic [31:0] status_value;
  logic        irq_after;
  string       seen;

  initial begin
    // Each reset is asserted LEAD before a clock edge. A force holds a net at
    // its value from then until its skew has passed. Icarus joins a port to
    // the net outside it, so the force holds the whole net.

    #(4 * AXIL_PERIOD);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    phase = "release";
    wait_readies();

    // write met by rst_n before its issue
    // the issue term sees the reset 0.3 ns after the abandon term
    phase = "write under rst_n";
    writes_before = write_okay + write_errors;
    okay_before = write_okay;
    errors_before = write_errors;
    write_register(ORIGIN_X, 32'h0001_2345);
    if (address_taken != data_taken) begin
      $display("setup: write address and data were taken at %0t and %0t", address_taken, data_taken);
      setup_errors++;
    end
    #(address_taken + AXIL_PERIOD - LEAD - $realtime);
    held_issue = dut.axil.issue;
    force dut.axil.issue = held_issue;
    rst_n = 1'b0;
    #0.3;
    release dut.axil.issue;
    #(8 * CLK_PERIOD - 0.3);
    rst_n = 1'b1;
    wait_readies();
    repeat (8) @(posedge axil_clk);
    $sformat(seen, "%0d B response(s), %0d OKAY and %0d SLVERR", write_okay + write_errors - writes_before,
             write_okay - okay_before, write_errors - errors_before);
    report("write under rst_n", write_okay == okay_before && write_errors == errors_before + 1,
           "one B response, SLVERR", seen);

    // read whose response rst_n meets
    // acknowledge_data clears at once, acknowledge_toggle and the clk domain's
    // reset reach axil_interface 0.3 ns later
    phase = "read latency";
    read_register(PIXEL_U_X);
    wait_responses(0, read_okay + read_errors + 1);
    latency = read_registered - address_taken;
    if (read_data !== 32'h0000_0100) begin
      $display("setup: first read of PIXEL_U_X gave 0x%08h", read_data);
      setup_errors++;
    end
    repeat (2) @(posedge axil_clk);

    phase = "read under rst_n";
    reads_before = read_okay + read_errors;
    okay_before = read_okay;
    read_register(PIXEL_U_X);
    #(address_taken + latency - LEAD - $realtime);
    held_toggle = dut.axil.acknowledge_toggle;
    held_core = `CORE_RESET_CROSSING;
    force dut.axil.acknowledge_toggle = held_toggle;
    force `CORE_RESET_CROSSING = held_core;
    rst_n = 1'b0;
    #0.3;
    release dut.axil.acknowledge_toggle;
    release `CORE_RESET_CROSSING;
    #(8 * CLK_PERIOD - 0.3);
    rst_n = 1'b1;
    wait_readies();
    repeat (8) @(posedge axil_clk);
    $sformat(seen, "%0d R response(s), the last %s with 0x%08h", read_okay + read_errors - reads_before,
             response_name(read_okay != okay_before), read_data);
    report("read under rst_n",
           read_okay + read_errors == reads_before + 1
             && (read_okay == okay_before + 1 ? read_data === 32'h0000_0100 : read_data === 32'h0000_0000),
           "one R response, OKAY with 0x00000100 or SLVERR with 0", seen);

    // stream_error beside a resting request toggle under axil_rst_n
    // the request fields reach register_file 0.2 ns and axil_active, or in
    // its place core_active, 0.3 ns after the toggle
    phase = "status setup";
    write_okay_checked(INT_ENABLE, 32'h0000_0004);
    read_okay_checked(INT_ENABLE, 32'h0000_0004);
    write_okay_checked(STATUS, 32'h0000_0004);
    if (dut.request_toggle !== 1'b1 || dut.acknowledge_toggle !== 1'b1) begin
      $display("setup: request toggle %b, acknowledge toggle %b, both should rest at 1",
               dut.request_toggle, dut.acknowledge_toggle);
      setup_errors++;
    end

    phase = "misplaced tlast";
    send_brick(255);
    while (irq !== 1'b1) @(posedge axil_clk);

    // the final beat without tlast sets the bit again a few cycles after the
    // brick, and a hardware set would hide a clear under the reset
    repeat (8) @(posedge axil_clk);

    phase = "status under axil_rst_n";
    @(posedge axil_clk);
    #(CLK_PERIOD - LEAD);
    held_write = dut.registers.request_write;
    held_address = dut.registers.request_address;
    held_data = dut.registers.request_data;
    held_strobe = dut.registers.request_strobe;
    held_axil = `AXIL_RESET_CROSSING;
    force dut.registers.request_write = held_write;
    force dut.registers.request_address = held_address;
    force dut.registers.request_data = held_data;
    force dut.registers.request_strobe = held_strobe;
    force `AXIL_RESET_CROSSING = held_axil;
    axil_rst_n = 1'b0;
    #0.2;
    release dut.registers.request_write;
    release dut.registers.request_address;
    release dut.registers.request_data;
    release dut.registers.request_strobe;
    #0.1;
    release `AXIL_RESET_CROSSING;
    #(4 * AXIL_PERIOD - 0.3);
    axil_rst_n = 1'b1;
    wait_readies();
    irq_after = irq;
    okay_before = read_okay;
    read_register(STATUS);
    wait_responses(0, read_okay + read_errors + 1);
    status_value = read_data;
    $sformat(seen, "STATUS 0x%08h (%s), stream_error %b, irq %b",
             status_value, response_name(read_okay == okay_before + 1),
             dut.registers.status_stream_error, irq_after);
    report("status under axil_rst_n",
           read_okay == okay_before + 1 && status_value[2] === 1'b1 && irq_after === 1'b1,
           "STATUS bit 2 reads 1 and irq high", seen);

    if (failures == 0) $display("RESET CROSSING PASS: 3 cases");
    else $display("RESET CROSSING FAIL: %0d of 3 cases", failures);
    $finish;
  end

endmodule
