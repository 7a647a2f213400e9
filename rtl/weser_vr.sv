module weser_vr
  import weser_vr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic [63:0] s_axis_voxel_tdata,
  input  logic [15:0] s_axis_voxel_tuser,
  input  logic        s_axis_voxel_tlast,
  input  logic        s_axis_voxel_tvalid,
  output logic        s_axis_voxel_tready,
  output logic [63:0] m_axis_pixel_tdata,
  output logic        m_axis_pixel_tlast,
  output logic        m_axis_pixel_tvalid,
  input  logic        m_axis_pixel_tready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // resets
  logic core_reset_n;
  logic axil_reset_n;

  // register access
  logic        request_toggle;
  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        acknowledge_toggle;
  logic [31:0] acknowledge_data;
  logic        core_active;
  logic        interrupt;

  // shadow parameters
  logic [19:0] origin_x;
  logic [19:0] origin_y;
  logic [19:0] origin_z;
  logic [15:0] pixel_u_x;
  logic [15:0] pixel_u_y;
  logic [15:0] pixel_u_z;
  logic [15:0] pixel_v_x;
  logic [15:0] pixel_v_y;
  logic [15:0] pixel_v_z;
  logic [15:0] step_x;
  logic [15:0] step_y;
  logic [15:0] step_z;
  logic [10:0] ray_length;
  logic [7:0]  opacity_low;
  logic [7:0]  opacity_slope;
  logic [8:0]  opacity_threshold;
  logic [7:0]  depth_decay;

  // status
  logic        tile_start;
  logic        tile_done;
  logic        stream_error;
  logic        status_busy;
  logic [1:0]  issue_count;
  logic        loader_busy;
  logic        stepper_busy;
  logic        drain_busy;
  logic        pixel_busy;
  logic        lanes_busy;

  // loader
  logic [1:0]  buffer_release;
  logic        fill_claim;
  logic        fill_write;
  logic [9:0]  fill_address;
  logic [63:0] fill_data;
  logic [1:0]  brick_ready;
  logic [15:0] brick_header0;
  logic [15:0] brick_header1;

  // set-up and ray state
  logic        setup_valid;
  logic [7:0]  setup_ray;
  logic        setup_ready;
  logic        setup_state_valid;
  ray_state_t  setup_state;
  logic        setup_drop;
  logic [7:0]  setup_drop_ray;
  logic [255:0] ray_busy;
  logic        tile_last_issued;

  // pixels
  logic        pixel_valid;
  ray_state_t  pixel_state;
  logic        pixel_ready;

  // lanes
  logic [LANES-1:0]             issue_valid;
  logic [LANES-1:0][7:0]        issue_ray;
  logic [LANES-1:0][9:0]        issue_depth;
  logic [LANES-1:0]             issue_buffer;
  logic [LANES-1:0]             issue_first;
  logic [LANES-1:0]             issue_last;
  sample_position_t [LANES-1:0] issue_position;
  logic [LANES-1:0]             segment_push;
  ray_state_t [LANES-1:0]       segment_state;
  logic [LANES-1:0]             segment_credit;
  logic [LANES-1:0]             terminate_valid;
  logic [LANES-1:0][7:0]        terminate_ray;
  logic [LANES-1:0]             writeback_valid;
  logic [LANES-1:0][7:0]        writeback_ray;
  ray_state_t [LANES-1:0]       writeback_state;
  logic [LANES-1:0]             writeback_ready;
  logic [LANES-1:0]             lane_busy;
  logic [LANES-1:0]             lane_read_enable;
  logic [LANES-1:0][7:0][9:0]   lane_read_address;
  logic [LANES-1:0][7:0][7:0]   lane_read_data;

  // voxel bank ports
  logic             bank_read0_enable;
  logic [7:0][9:0]  bank_read0_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][7:0]  bank_read0_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0][7:0]  bank_read1_data;

  // ray-state memory ports
  logic [1:0]       memory_write_enable;
  logic [1:0][8:0]  memory_write_address;
  logic [1:0][31:0] memory_write_data;
  logic [1:0]       memory_read_enable;
  logic [1:0][8:0]  memory_read_address;
  logic [1:0][31:0] memory_read_data;

  reset_synchronizer core_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .scan_mode(scan_mode),
    .reset_n_out(core_reset_n)
  );

  reset_synchronizer axil_reset (
    .clk(axil_clk),
    .reset_n_in(axil_rst_n),
    .scan_mode(scan_mode),
    .reset_n_out(axil_reset_n)
  );

  axil_interface axil (
    .axil_clk(axil_clk),
    .axil_rst_n(axil_reset_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .core_active(core_active),
    .acknowledge_toggle(acknowledge_toggle),
    .acknowledge_data(acknowledge_data),
    .core_reset_n(core_reset_n),
    .interrupt(interrupt)
  );

  assign status_busy = loader_busy | stepper_busy | drain_busy | pixel_busy;

  register_file #(
    .LANES(LANES)
  ) registers (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .core_active(core_active),
    .acknowledge_toggle(acknowledge_toggle),
    .acknowledge_data(acknowledge_data),
    .interrupt(interrupt),
    .tile_start(tile_start),
    .tile_done(tile_done),
    .stream_error(stream_error),
    .busy(status_busy),
    .issue_count(issue_count),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .origin_z(origin_z),
    .pixel_u_x(pixel_u_x),
    .pixel_u_y(pixel_u_y),
    .pixel_u_z(pixel_u_z),
    .pixel_v_x(pixel_v_x),
    .pixel_v_y(pixel_v_y),
    .pixel_v_z(pixel_v_z),
    .step_x(step_x),
    .step_y(step_y),
    .step_z(step_z),
    .ray_length(ray_length),
    .opacity_low(opacity_low),
    .opacity_slope(opacity_slope),
    .opacity_threshold(opacity_threshold),
    .depth_decay(depth_decay)
  );

  voxel_loader loader (
    .clk(clk),
    .rst_n(core_reset_n),
    .s_axis_voxel_tdata(s_axis_voxel_tdata),
    .s_axis_voxel_tuser(s_axis_voxel_tuser),
    .s_axis_voxel_tlast(s_axis_voxel_tlast),
    .s_axis_voxel_tvalid(s_axis_voxel_tvalid),
    .s_axis_voxel_tready(s_axis_voxel_tready),
    .buffer_release(buffer_release),
    .fill_claim(fill_claim),
    .fill_write(fill_write),
    .fill_address(fill_address),
    .fill_data(fill_data),
    .brick_ready(brick_ready),
    .brick_header0(brick_header0),
    .brick_header1(brick_header1),
    .stream_error(stream_error),
    .busy(loader_busy)
  );

  ray_stepper #(
    .LANES(LANES)
  ) stepper (
    .clk(clk),
    .rst_n(core_reset_n),
    .brick_ready(brick_ready),
    .brick_header0(brick_header0),
    .brick_header1(brick_header1),
    .buffer_release(buffer_release),
    .fill_claim(fill_claim),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .origin_z(origin_z),
    .pixel_u_x(pixel_u_x),
    .pixel_u_y(pixel_u_y),
    .pixel_u_z(pixel_u_z),
    .pixel_v_x(pixel_v_x),
    .pixel_v_y(pixel_v_y),
    .pixel_v_z(pixel_v_z),
    .step_x(step_x),
    .step_y(step_y),
    .step_z(step_z),
    .ray_length(ray_length),
    .tile_start(tile_start),
    .setup_valid(setup_valid),
    .setup_ray(setup_ray),
    .setup_ready(setup_ready),
    .setup_state_valid(setup_state_valid),
    .setup_state(setup_state),
    .setup_drop(setup_drop),
    .setup_drop_ray(setup_drop_ray),
    .ray_busy(ray_busy),
    .tile_last_issued(tile_last_issued),
    .issue_valid(issue_valid),
    .issue_ray(issue_ray),
    .issue_depth(issue_depth),
    .issue_buffer(issue_buffer),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_position(issue_position),
    .segment_push(segment_push),
    .segment_state(segment_state),
    .segment_credit(segment_credit),
    .terminate_valid(terminate_valid),
    .terminate_ray(terminate_ray),
    .lanes_busy(lanes_busy),
    .issue_count(issue_count),
    .busy(stepper_busy)
  );

  // sample lanes, lane A (index 0) on bank port 1 and lane B on port 0
  for (genvar lane = 0; lane < LANES; lane++) begin : sample_path

    logic            carry_in;
    logic            corner_valid;
    logic [7:0]      corner_ray;
    logic [9:0]      corner_depth;
    logic            corner_first;
    logic            corner_last;
    logic [23:0]     corner_fraction;
    logic [7:0][7:0] corner_value;

    // revision B0 rewires this cell to the product bit below the cut
    tie_low carry_tie (
      .low(carry_in)
    );

    bank_reader reader (
      .clk(clk),
      .rst_n(core_reset_n),
      .issue_valid(issue_valid[lane]),
      .issue_ray(issue_ray[lane]),
      .issue_depth(issue_depth[lane]),
      .issue_buffer(issue_buffer[lane]),
      .issue_first(issue_first[lane]),
      .issue_last(issue_last[lane]),
      .issue_position(issue_position[lane]),
      .read_enable(lane_read_enable[lane]),
      .read_address(lane_read_address[lane]),
      .read_data(lane_read_data[lane]),
      .corner_valid(corner_valid),
      .corner_ray(corner_ray),
      .corner_depth(corner_depth),
      .corner_first(corner_first),
      .corner_last(corner_last),
      .corner_fraction(corner_fraction),
      .corner_value(corner_value)
    );

    sample_lane sampler (
      .clk(clk),
      .rst_n(core_reset_n),
      .corner_valid(corner_valid),
      .corner_ray(corner_ray),
      .corner_depth(corner_depth),
      .corner_first(corner_first),
      .corner_last(corner_last),
      .corner_fraction(corner_fraction),
      .corner_value(corner_value),
      .segment_push(segment_push[lane]),
      .segment_state(segment_state[lane]),
      .segment_credit(segment_credit[lane]),
      .opacity_low(opacity_low),
      .opacity_slope(opacity_slope),
      .opacity_threshold(opacity_threshold),
      .depth_decay(depth_decay),
      .carry_in(carry_in),
      .terminate_valid(terminate_valid[lane]),
      .terminate_ray(terminate_ray[lane]),
      .writeback_valid(writeback_valid[lane]),
      .writeback_ray(writeback_ray[lane]),
      .writeback_state(writeback_state[lane]),
      .writeback_ready(writeback_ready[lane]),
      .busy(lane_busy[lane])
    );

  end

  assign lanes_busy = |lane_busy;

  assign lane_read_data[0] = bank_read1_data;

  if (LANES > 1) begin : lane_b_port
    assign lane_read_data[1] = bank_read0_data;
    assign bank_read0_enable = lane_read_enable[1];
    assign bank_read0_address = lane_read_address[1];
  end else begin : fill_only_port
    assign bank_read0_enable = 1'b0;
    assign bank_read0_address = '0;
  end

  // voxel banks, byte i of a beat to bank i
  for (genvar index = 0; index < 8; index++) begin : bank

    voxel_bank memory (
      .clk(clk),
      .fill_write(fill_write),
      .fill_address(fill_address),
      .fill_data(fill_data[8*index +: 8]),
      .read0_enable(bank_read0_enable),
      .read0_address(bank_read0_address[index]),
      .read0_data(bank_read0_data[index]),
      .read1_enable(lane_read_enable[0]),
      .read1_address(lane_read_address[0][index]),
      .read1_data(bank_read1_data[index])
    );

  end

  ray_state #(
    .LANES(LANES)
  ) ray_states (
    .clk(clk),
    .rst_n(core_reset_n),
    .setup_valid(setup_valid),
    .setup_ray(setup_ray),
    .setup_ready(setup_ready),
    .setup_state_valid(setup_state_valid),
    .setup_state(setup_state),
    .setup_drop(setup_drop),
    .setup_drop_ray(setup_drop_ray),
    .ray_busy(ray_busy),
    .tile_last_issued(tile_last_issued),
    .writeback_valid(writeback_valid),
    .writeback_ray(writeback_ray),
    .writeback_state(writeback_state),
    .writeback_ready(writeback_ready),
    .pixel_valid(pixel_valid),
    .pixel_state(pixel_state),
    .pixel_ready(pixel_ready),
    .drain_busy(drain_busy),
    .memory_write_enable(memory_write_enable),
    .memory_write_address(memory_write_address),
    .memory_write_data(memory_write_data),
    .memory_read_enable(memory_read_enable),
    .memory_read_address(memory_read_address),
    .memory_read_data(memory_read_data)
  );

  // ray-state macros, the low 64 bits of a ray in macro 0
  for (genvar index = 0; index < 2; index++) begin : ray_memory

    ray_state_memory memory (
      .clk(clk),
      .write_enable(memory_write_enable[index]),
      .write_address(memory_write_address[index]),
      .write_data(memory_write_data[index]),
      .read_enable(memory_read_enable[index]),
      .read_address(memory_read_address[index]),
      .read_data(memory_read_data[index])
    );

  end

  pixel_output pixels (
    .clk(clk),
    .rst_n(core_reset_n),
    .pixel_valid(pixel_valid),
    .pixel_state(pixel_state),
    .pixel_ready(pixel_ready),
    .m_axis_pixel_tdata(m_axis_pixel_tdata),
    .m_axis_pixel_tlast(m_axis_pixel_tlast),
    .m_axis_pixel_tvalid(m_axis_pixel_tvalid),
    .m_axis_pixel_tready(m_axis_pixel_tready),
    .tile_done(tile_done),
    .busy(pixel_busy)
  );

  // scan chains are stitched at insertion
  assign scan_out = 8'h00;

endmodule
