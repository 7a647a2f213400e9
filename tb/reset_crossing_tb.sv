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
  localparam logic [7:0] OPACITY_THRESHOLD = 8'h68;
  localparam logic [7:0] DEPTH_DECAY = 8'h6c;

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
  logic        held_address_flag;
  logic        held_data_flag;
  logic [5:0]  held_write_address;
  logic        cleared_address_flag;
  logic        cleared_data_flag;
  logic [5:0]  cleared_write_address;
  bit          address_flag_skewed;
  bit          data_flag_skewed;
  bit          write_address_skewed;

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
  realtime     axil_fall_time;
  string       skewed;
  bit          threshold_okay;
  logic [31:0] threshold_value;
  bit          decay_okay;
  logic [31:0] decay_value;

  // requests around a rst_n fall within a setup time of an axil_clk edge
  localparam int FALL_OFFSETS = 12;
  localparam logic [31:0] PIXEL_U_X_VALUE = 32'h0000_1234;

  int          axil_edge = 0;
  realtime     axil_edge_time = 0.0;
  bit          watching = 1'b0;
  bit          streaming = 1'b0;
  bit          fallen = 1'b0;
  bit          risen = 1'b0;
  int          fall_edge;
  int          close_edge;
  int          rise_edge;
  string       run_name;
  int          fall_errors;

  int          write_addresses_taken;
  int          write_data_taken;
  int          reads_taken;
  int          write_edges[$];
  logic [31:0] write_values[$];
  int          read_edges[$];
  int          writes_answered;
  int          reads_answered;
  int          writes_performed_before;
  int          reads_performed_before;
  int          writes_performed_after;
  int          reads_performed_after;
  logic [31:0] origin_expected;

  int          case_writes;
  int          case_reads;
  int          okay_responses;
  int          error_responses;
  bit [3:0]    write_cover;
  bit [3:0]    read_cover;

  logic [31:0] held_acknowledge;
  bit          writer_done;
  bit          reader_done;

  always @(posedge axil_clk) begin
    axil_edge++;
    axil_edge_time = $realtime;
    if (watching) watch_edge();
  end

  always @(posedge clk)
    if (watching && rst_n === 1'b1 && dut.registers.perform === 1'b1) begin
      if (!fallen && dut.registers.request_write) writes_performed_before++;
      if (!fallen && !dut.registers.request_write) reads_performed_before++;
      if (fallen && dut.registers.request_write) writes_performed_after++;
      if (fallen && !dut.registers.request_write) reads_performed_after++;
    end

  // every handshake output changes at an axil_clk edge
  always @(s_axil_awready or s_axil_wready or s_axil_arready or s_axil_bvalid or s_axil_bresp
           or s_axil_rvalid or s_axil_rresp or s_axil_rdata)
    if (watching && axil_rst_n === 1'b1 && $realtime != axil_edge_time)
      run_error($sformatf("a handshake output changed %.3f ns after an axil_clk edge (awready %b wready %b arready %b bvalid %b rvalid %b)",
                          $realtime - axil_edge_time, s_axil_awready, s_axil_wready, s_axil_arready,
                          s_axil_bvalid, s_axil_rvalid));

  function automatic void run_error(input string message);
    fall_errors++;
    if (fall_errors <= 10) $display("error: %s: %s", run_name, message);
  endfunction

  function automatic string edge_name(input int edge_number);
    if (edge_number >= fall_edge) return $sformatf("edge %0d after the fall", edge_number - fall_edge + 1);
    return $sformatf("edge %0d before the fall", fall_edge - edge_number);
  endfunction

  // A response given before the fall, or to a request taken after the
  // release, is OKAY. After the fall only a request that the clk domain
  // performed before it may still be OKAY.
  function automatic void check_response(input bit write, input int index, input logic [1:0] response,
                                         input logic [31:0] data);
    int taken;
    bit performed;
    bit okay_allowed;
    bit error_allowed;
    logic [31:0] value;
    string kind;

    taken = write ? write_edges[index] : read_edges[index];
    performed = index < (write ? writes_performed_before : reads_performed_before);
    value = write ? 32'h0 : PIXEL_U_X_VALUE;
    if (risen && taken >= rise_edge) begin
      okay_allowed = 1'b1;
      error_allowed = 1'b0;
      value = write ? 32'h0 : 32'h0000_0100;
    end else if (axil_edge - 1 < fall_edge) begin
      okay_allowed = 1'b1;
      error_allowed = 1'b0;
    end else begin
      okay_allowed = performed;
      error_allowed = 1'b1;
    end

    kind = write ? "write" : "read";
    if (response == OKAY) okay_responses++;
    else error_responses++;
    if (response == OKAY && !(okay_allowed && (write || data === value)))
      run_error($sformatf("%s %0d taken at %s, %sperformed before the fall, answered at %s with OKAY and 0x%08h",
                          kind, index, edge_name(taken), performed ? "" : "not ", edge_name(axil_edge - 1), data));
    if (response != OKAY && !(error_allowed && (write || data === 32'h0)))
      run_error($sformatf("%s %0d taken at %s, %sperformed before the fall, answered at %s with response %b and 0x%08h",
                          kind, index, edge_name(taken), performed ? "" : "not ", edge_name(axil_edge - 1),
                          response, data));
  endfunction

  // Sampled at an axil_clk edge, the ports hold what the edge before left.
  // A channel's ready is high exactly when it holds no request, and every
  // ready is low from the closing edge until rst_n rises.
  function automatic void watch_edge();
    bit address_free;
    bit data_free;
    bit read_free;
    bit closed;
    int writes;
    int relative;

    address_free = write_addresses_taken == writes_answered + int'(s_axil_bvalid);
    data_free = write_data_taken == writes_answered + int'(s_axil_bvalid);
    read_free = reads_taken == reads_answered + int'(s_axil_rvalid);
    closed = fallen && !risen && axil_edge - 1 >= close_edge;
    if (closed && (s_axil_awready || s_axil_wready || s_axil_arready))
      run_error($sformatf("ready high as set at %s, all should be low from edge %0d (awready %b wready %b arready %b)",
                          edge_name(axil_edge - 1), close_edge - fall_edge + 1,
                          s_axil_awready, s_axil_wready, s_axil_arready));
    else if (!risen && !closed
             && (s_axil_awready !== address_free || s_axil_wready !== data_free || s_axil_arready !== read_free))
      run_error($sformatf("readies set at %s are awready %b wready %b arready %b, expected %b %b %b",
                          edge_name(axil_edge - 1), s_axil_awready, s_axil_wready, s_axil_arready,
                          address_free, data_free, read_free));

    // acceptances
    relative = axil_edge - fall_edge;
    if (s_axil_awvalid && s_axil_awready) write_addresses_taken++;
    if (s_axil_wvalid && s_axil_wready) begin
      write_data_taken++;
      write_values.push_back(s_axil_wdata);
    end
    writes = write_addresses_taken < write_data_taken ? write_addresses_taken : write_data_taken;
    while (write_edges.size() < writes) begin
      write_edges.push_back(axil_edge);
      if (relative >= 0 && relative < 4) write_cover[relative] = 1'b1;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      reads_taken++;
      read_edges.push_back(axil_edge);
      if (relative >= 0 && relative < 4) read_cover[relative] = 1'b1;
    end

    // responses, in order on each channel
    if (s_axil_bvalid && s_axil_bready) begin
      if (writes_answered >= write_edges.size()) run_error($sformatf("B response at %s with no write held", edge_name(axil_edge - 1)));
      else check_response(1'b1, writes_answered, s_axil_bresp, 32'h0);
      writes_answered++;
    end
    if (s_axil_rvalid && s_axil_rready) begin
      if (reads_answered >= read_edges.size()) run_error($sformatf("R response at %s with no read held", edge_name(axil_edge - 1)));
      else check_response(1'b0, reads_answered, s_axil_rresp, s_axil_rdata);
      reads_answered++;
    end
  endfunction

  // back-to-back requests while streaming; one that is presented stays so until taken
  task stream_writes(input logic [31:0] first_value);
    bit address_done;
    bit data_done;

    s_axil_awaddr = ORIGIN_X;
    s_axil_wdata = first_value;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (s_axil_awvalid || s_axil_wvalid) begin
      @(posedge axil_clk);
      if (s_axil_awvalid && s_axil_awready) address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready) data_done = 1'b1;
      #1;
      if (address_done && data_done && streaming) begin
        s_axil_wdata = s_axil_wdata + 1;
        address_done = 1'b0;
        data_done = 1'b0;
      end
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
    end
    writer_done = 1'b1;
  endtask

  task stream_reads;
    s_axil_araddr = PIXEL_U_X;
    s_axil_arvalid = 1'b1;
    while (s_axil_arvalid) begin
      @(posedge axil_clk);
      if (s_axil_arready) begin
        #1 s_axil_arvalid = streaming;
      end
    end
    reader_done = 1'b1;
  endtask

  // One run: the stream starts, rst_n falls LEAD before the edge offset + 1
  // edges later, and the first synchronizer stage misses the fall at that
  // edge (core_reset_n held past it) or catches it.
  task fall_run(input bit missed, input int offset, input int run);
    realtime fall_time;
    int      wait_edges;
    int      taken_after;

    run_name = $sformatf("%s, offset %0d", missed ? "missed" : "caught", offset);
    write_okay_checked(PIXEL_U_X, PIXEL_U_X_VALUE);

    write_addresses_taken = 0;
    write_data_taken = 0;
    reads_taken = 0;
    write_edges.delete();
    write_values.delete();
    read_edges.delete();
    writes_answered = 0;
    reads_answered = 0;
    writes_performed_before = 0;
    reads_performed_before = 0;
    writes_performed_after = 0;
    reads_performed_after = 0;
    fallen = 1'b0;
    risen = 1'b0;

    @(posedge axil_clk);
    #1;
    fall_edge = axil_edge + offset + 1;
    close_edge = fall_edge + (missed ? 3 : 2);
    rise_edge = fall_edge + 6;
    watching = 1'b1;
    streaming = 1'b1;
    writer_done = 1'b0;
    reader_done = 1'b0;
    fork
      stream_writes(32'h000a_0000 + (run << 8));
      stream_reads();
    join_none

    // fall
    // acknowledge_toggle and acknowledge_data reach axil_interface 0.2 ns
    // after rst_n. The clk domain's reset reaches the first stage 0.3 ns
    // after it when the stage misses the fall, and at once when it catches it.
    #((offset + 1) * AXIL_PERIOD - LEAD - 1);
    fall_time = $realtime;
    held_toggle = dut.axil.acknowledge_toggle;
    held_acknowledge = dut.axil.acknowledge_data;
    held_core = `CORE_RESET_CROSSING;
    force dut.axil.acknowledge_toggle = held_toggle;
    force dut.axil.acknowledge_data = held_acknowledge;
    if (missed) force `CORE_RESET_CROSSING = held_core;
    rst_n = 1'b0;
    fallen = 1'b1;
    #0.2;
    release dut.axil.acknowledge_toggle;
    release dut.axil.acknowledge_data;
    #0.1;
    if (missed) release `CORE_RESET_CROSSING;

    repeat (close_edge - fall_edge + 1) @(posedge axil_clk);
    streaming = 1'b0;

    // release, held requests taken after it
    #(fall_time + 6 * AXIL_PERIOD - $realtime);
    rst_n = 1'b1;
    risen = 1'b1;
    wait (writer_done && reader_done);
    for (wait_edges = 0; wait_edges < 40 && (writes_answered < write_edges.size() || reads_answered < read_edges.size());
         wait_edges++)
      @(posedge axil_clk);
    repeat (4) @(posedge axil_clk);
    #1;
    watching = 1'b0;

    if (write_addresses_taken != write_data_taken || writes_answered != write_edges.size())
      run_error($sformatf("%0d write addresses and %0d write data taken, %0d B responses",
                          write_addresses_taken, write_data_taken, writes_answered));
    if (reads_answered != read_edges.size())
      run_error($sformatf("%0d reads taken, %0d R responses", read_edges.size(), reads_answered));

    // after the release only requests taken then are performed
    origin_expected = 32'h0;
    taken_after = 0;
    foreach (write_edges[index]) if (write_edges[index] >= rise_edge) taken_after++;
    if (writes_performed_after != taken_after)
      run_error($sformatf("%0d writes performed after the release, %0d taken after it",
                          writes_performed_after, taken_after));
    if (taken_after > 0)
      origin_expected = write_values[write_values.size() - 1] & 32'h000f_ffff;
    taken_after = 0;
    foreach (read_edges[index]) if (read_edges[index] >= rise_edge) taken_after++;
    if (reads_performed_after != taken_after)
      run_error($sformatf("%0d reads performed after the release, %0d taken after it",
                          reads_performed_after, taken_after));

    read_register(ORIGIN_X);
    wait_responses(0, read_okay + read_errors + 1);
    if (read_data !== origin_expected)
      run_error($sformatf("ORIGIN_X reads 0x%08h after the release, expected 0x%08h", read_data, origin_expected));

    case_writes += write_edges.size();
    case_reads += read_edges.size();
  endtask

  function automatic string edge_list(input bit [3:0] edges);
    string text;
    text = "";
    for (int index = 0; index < 4; index++)
      if (edges[index]) text = {text, $sformatf(" %0d", index + 1)};
    if (text == "") return "none";
    return text.substr(1, text.len() - 1);
  endfunction

  task fall_case(input bit missed);
    string expected;
    bit [3:0] needed;

    fall_errors = 0;
    case_writes = 0;
    case_reads = 0;
    okay_responses = 0;
    error_responses = 0;
    write_cover = '0;
    read_cover = '0;
    for (int offset = 0; offset < FALL_OFFSETS; offset++) fall_run(missed, offset, offset + (missed ? 0 : FALL_OFFSETS));

    // the sweep must take a write and a read at every edge up to the closing one
    needed = missed ? 4'b1111 : 4'b0111;
    if ((write_cover & needed) != needed || (read_cover & needed) != needed) begin
      $display("setup: writes taken at edges %s and reads at %s after the fall", edge_list(write_cover),
               edge_list(read_cover));
      setup_errors++;
    end
    expected = $sformatf("readies low from edge %0d, one response a request, SLVERR with 0 unless performed before the fall",
                         missed ? 4 : 3);
    $sformat(seen, "%0d runs, %0d writes and %0d reads (writes taken at edges %s and reads at %s after the fall), %0d OKAY and %0d SLVERR, %0d error(s)",
             FALL_OFFSETS, case_writes, case_reads, edge_list(write_cover), edge_list(read_cover),
             okay_responses, error_responses, fall_errors);
    report(missed ? "rst_n fall missed at the first edge" : "rst_n fall caught at the first edge",
           fall_errors == 0, expected, seen);
  endtask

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

    // write issued at the edge that follows an axil_rst_n assertion
    // The clears of the held write flags and of write_address[5:1] reach the
    // issue and select terms 0.3 ns late, the clear of write_address[0] at once.
    // Only the variables that the reset changes are forced. A released variable
    // keeps its forced value, so each is set back to its cleared value.
    phase = "issue setup";
    write_okay_checked(DEPTH_DECAY, 32'h0000_0011);
    read_okay_checked(DEPTH_DECAY, 32'h0000_0011);
    read_okay_checked(OPACITY_THRESHOLD, 32'h0000_0100);

    phase = "issue under axil_rst_n";
    write_register(DEPTH_DECAY, 32'h0000_005a);
    if (address_taken != data_taken) begin
      $display("setup: write address and data were taken at %0t and %0t", address_taken, data_taken);
      setup_errors++;
    end
    #(address_taken + AXIL_PERIOD - LEAD - $realtime);
    held_address_flag = dut.axil.write_address_held;
    held_data_flag = dut.axil.write_data_held;
    held_write_address = dut.axil.write_address;
    if (held_address_flag !== 1'b1 || held_data_flag !== 1'b1 || held_write_address !== DEPTH_DECAY[7:2]) begin
      $display("setup: write held as address flag %b, data flag %b, address 0x%02h before the assertion",
               held_address_flag, held_data_flag, held_write_address);
      setup_errors++;
    end
    axil_fall_time = $realtime;
    axil_rst_n = 1'b0;
    #0.001;
    cleared_address_flag = dut.axil.write_address_held;
    cleared_data_flag = dut.axil.write_data_held;
    cleared_write_address = dut.axil.write_address;
    address_flag_skewed = cleared_address_flag !== held_address_flag;
    data_flag_skewed = cleared_data_flag !== held_data_flag;
    write_address_skewed = cleared_write_address !== held_write_address;
    skewed = "";
    if (address_flag_skewed) begin
      force dut.axil.write_address_held = held_address_flag;
      skewed = {skewed, ", write_address_held"};
    end
    if (data_flag_skewed) begin
      force dut.axil.write_data_held = held_data_flag;
      skewed = {skewed, ", write_data_held"};
    end
    if (write_address_skewed) begin
      held_write_address = {held_write_address[5:1], cleared_write_address[0]};
      force dut.axil.write_address = held_write_address;
      skewed = {skewed, ", write_address[5:1]"};
    end
    #(axil_fall_time + 0.3 - $realtime);
    if (address_flag_skewed) begin
      release dut.axil.write_address_held;
      dut.axil.write_address_held = cleared_address_flag;
    end
    if (data_flag_skewed) begin
      release dut.axil.write_data_held;
      dut.axil.write_data_held = cleared_data_flag;
    end
    if (write_address_skewed) begin
      release dut.axil.write_address;
      dut.axil.write_address = cleared_write_address;
    end
    #(axil_fall_time + 4 * AXIL_PERIOD - $realtime);
    axil_rst_n = 1'b1;
    wait_readies();

    okay_before = read_okay;
    read_register(OPACITY_THRESHOLD);
    wait_responses(0, read_okay + read_errors + 1);
    threshold_okay = read_okay == okay_before + 1;
    threshold_value = read_data;
    okay_before = read_okay;
    read_register(DEPTH_DECAY);
    wait_responses(0, read_okay + read_errors + 1);
    decay_okay = read_okay == okay_before + 1;
    decay_value = read_data;
    if (skewed == "") skewed = "no net skewed";
    else skewed = {"skewed ", skewed.substr(2, skewed.len() - 1)};
    $sformat(seen, "OPACITY_THRESHOLD 0x%08h (%s), DEPTH_DECAY 0x%08h (%s), %s",
             threshold_value, response_name(threshold_okay), decay_value, response_name(decay_okay), skewed);
    report("issue under axil_rst_n",
           threshold_okay && threshold_value === 32'h0000_0100
             && decay_okay && (decay_value === 32'h0000_0011 || decay_value === 32'h0000_005a),
           "OPACITY_THRESHOLD reads 0x00000100 and DEPTH_DECAY 0x00000011 or 0x0000005a, both OKAY", seen);

    // a rst_n fall within a setup time of an axil_clk edge
    phase = "fall missed";
    wait_readies();
    fall_case(1'b1);
    phase = "fall caught";
    fall_case(1'b0);

    if (failures == 0) $display("RESET CROSSING PASS: 6 cases");
    else $display("RESET CROSSING FAIL: %0d of 6 cases", failures);
    $finish;
  end

endmodule
