module register_file #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [5:0]  request_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] request_data,
  input  logic [3:0]  request_strobe,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        core_active,
  output logic        acknowledge_toggle,
  output logic [31:0] acknowledge_data,
  output logic        interrupt,
  input  logic        tile_start,
  input  logic        tile_done,
  input  logic        stream_error,
  input  logic        busy,
  input  logic [1:0]  issue_count,
  output logic [19:0] origin_x,
  output logic [19:0] origin_y,
  output logic [19:0] origin_z,
  output logic [15:0] pixel_u_x,
  output logic [15:0] pixel_u_y,
  output logic [15:0] pixel_u_z,
  output logic [15:0] pixel_v_x,
  output logic [15:0] pixel_v_y,
  output logic [15:0] pixel_v_z,
  output logic [15:0] step_x,
  output logic [15:0] step_y,
  output logic [15:0] step_z,
  output logic [10:0] ray_length,
  output logic [7:0]  opacity_low,
  output logic [7:0]  opacity_slope,
  output logic [8:0]  opacity_threshold,
  output logic [7:0]  depth_decay
);

  localparam logic [5:0] CAPABILITY = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] INT_ENABLE = 6'h02;
  localparam logic [5:0] PERF_CLEAR = 6'h03;
  localparam logic [5:0] PERF_SAMPLES = 6'h04;
  localparam logic [5:0] PERF_CYCLES = 6'h05;

  localparam logic [3:0] LANE_COUNT = 4'(LANES);

  // parameter registers in address order, ORIGIN_X at index 0
  localparam int PARAMETERS = 16;
  localparam int RAY_LENGTH_INDEX = 12;

  localparam logic [PARAMETERS*6-1:0] PARAMETER_ADDRESS = {
    6'h1b, 6'h1a, 6'h19, 6'h18,
    6'h16, 6'h15, 6'h14,
    6'h12, 6'h11, 6'h10,
    6'h0e, 6'h0d, 6'h0c,
    6'h0a, 6'h09, 6'h08
  };

  localparam logic [PARAMETERS*32-1:0] PARAMETER_MASK = {
    32'h0000_00ff, 32'h0000_01ff, 32'h0000_ffff, 32'h0000_07ff,
    32'h0000_ffff, 32'h0000_ffff, 32'h0000_ffff,
    32'h0000_ffff, 32'h0000_ffff, 32'h0000_ffff,
    32'h0000_ffff, 32'h0000_ffff, 32'h0000_ffff,
    32'h000f_ffff, 32'h000f_ffff, 32'h000f_ffff
  };

  localparam logic [PARAMETERS*32-1:0] PARAMETER_RESET = {
    32'h0000_0000, 32'h0000_0100, 32'h0000_0000, 32'h0000_0000,
    32'h0000_0100, 32'h0000_0000, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0100, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0100,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000
  };

  logic        resetting;
  logic        shadow_enable;
  logic        perform;
  logic        perform_write;
  logic        perform_read;
  logic [31:0] read_value;

  wire [PARAMETERS-1:0][31:0] working;
  wire [PARAMETERS-1:0][31:0] shadow;

  logic        status_tile_done;
  logic        status_stream_error;
  logic        status_tile_done_next;
  logic        status_stream_error_next;
  logic [2:1]  interrupt_enable;
  logic [2:1]  interrupt_enable_next;
  logic        interrupt_enable_write;
  logic        status_clear;

  logic        perf_clear;
  logic        perf_started;
  logic [31:0] perf_samples;
  logic [31:0] perf_cycles;
  logic [31:0] perf_elapsed;

  // request hand-off
  // A toggle that differs from the acknowledged one is a new request.
  // core_active is the AXI-Lite side's view of this domain's reset, taken
  // through its synchronizer: while it is low the toggle is only copied, so
  // its return to 0 in a reset is not taken for a request.
  // The axil_clk domain reads the acknowledge registers and the interrupt,
  // so rst_n does not clear them and they change only at clk edges. In reset
  // the toggle follows the request toggle, which is then 0, and the
  // interrupt follows the cleared status. A read performed at the edge
  // where rst_n is asserted can load some cleared bits, and axil_interface
  // answers that read SLVERR.
  assign perform = core_active & (request_toggle ^ acknowledge_toggle);
  assign perform_write = perform & request_write;
  assign perform_read = perform & ~request_write;

  always_ff @(posedge clk) begin
    acknowledge_toggle <= request_toggle;
    if (perform_read) begin
      acknowledge_data <= read_value;
    end
  end

  // working and shadow parameters
  // the gates are held open in reset, so that the registers behind them load
  // their reset values even in a simulation that starts every flop at 0
  assign resetting = ~rst_n;
  assign shadow_enable = tile_start | resetting;

  for (genvar index = 0; index < PARAMETERS; index++) begin : parameter_register

    logic        selected;
    logic        shadow_clock;
    logic [31:0] shadow_next;
    logic [31:0] shadow_value;

    assign selected = perform_write & (request_address == PARAMETER_ADDRESS[6*index +: 6]);

    for (genvar lane = 0; lane < 4; lane++) begin : byte_lane
      if (PARAMETER_MASK[32*index+8*lane +: 8] != 8'h00) begin : used
        logic       write_clock;
        logic [7:0] value;

        clock_gate write_gate (
          .clk(clk),
          .enable((selected & request_strobe[lane]) | resetting),
          .test_enable(scan_en),
          .gated_clk(write_clock)
        );

        always_ff @(posedge write_clock or negedge rst_n) begin
          if (!rst_n) begin
            value <= PARAMETER_RESET[32*index+8*lane +: 8];
          end else begin
            value <= request_data[8*lane +: 8] & PARAMETER_MASK[32*index+8*lane +: 8];
          end
        end

        assign working[index][8*lane +: 8] = value;
      end else begin : unused
        assign working[index][8*lane +: 8] = 8'h00;
      end
    end

    // RAY_LENGTH of 0 stands for 1024, and so does anything above
    if (index == RAY_LENGTH_INDEX) begin : length_limit
      assign shadow_next = (working[index][10:0] == 11'd0 || working[index][10]) ? 32'd1024 : working[index];
    end else begin : copy
      assign shadow_next = working[index];
    end

    clock_gate shadow_gate (
      .clk(clk),
      .enable(shadow_enable),
      .test_enable(scan_en),
      .gated_clk(shadow_clock)
    );

    always_ff @(posedge shadow_clock or negedge rst_n) begin
      if (!rst_n) begin
        shadow_value <= (index == RAY_LENGTH_INDEX) ? 32'd1024 : PARAMETER_RESET[32*index +: 32];
      end else begin
        shadow_value <= shadow_next;
      end
    end

    assign shadow[index] = shadow_value;

  end

  assign origin_x = shadow[0][19:0];
  assign origin_y = shadow[1][19:0];
  assign origin_z = shadow[2][19:0];
  assign pixel_u_x = shadow[3][15:0];
  assign pixel_u_y = shadow[4][15:0];
  assign pixel_u_z = shadow[5][15:0];
  assign pixel_v_x = shadow[6][15:0];
  assign pixel_v_y = shadow[7][15:0];
  assign pixel_v_z = shadow[8][15:0];
  assign step_x = shadow[9][15:0];
  assign step_y = shadow[10][15:0];
  assign step_z = shadow[11][15:0];
  assign ray_length = shadow[12][10:0];
  assign opacity_low = shadow[13][7:0];
  assign opacity_slope = shadow[13][15:8];
  assign opacity_threshold = shadow[14][8:0];
  assign depth_decay = shadow[15][7:0];

  // status and interrupt
  // a hardware set wins over a write-one-to-clear in the same cycle
  assign status_clear = perform_write & (request_address == STATUS) & request_strobe[0];
  assign status_tile_done_next = tile_done | (status_tile_done & ~(status_clear & request_data[1]));
  assign status_stream_error_next = stream_error | (status_stream_error & ~(status_clear & request_data[2]));

  assign interrupt_enable_write = perform_write & (request_address == INT_ENABLE) & request_strobe[0];
  assign interrupt_enable_next = interrupt_enable_write ? request_data[2:1] : interrupt_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_tile_done <= 1'b0;
      status_stream_error <= 1'b0;
      interrupt_enable <= 2'b00;
    end else begin
      status_tile_done <= status_tile_done_next;
      status_stream_error <= status_stream_error_next;
      interrupt_enable <= interrupt_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    interrupt <= |({status_stream_error_next, status_tile_done_next} & interrupt_enable_next);
  end

  // performance counters
  assign perf_clear = perform_write & (request_address == PERF_CLEAR) & request_strobe[0] & request_data[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_started <= 1'b0;
      perf_samples <= 32'd0;
      perf_cycles <= 32'd0;
      perf_elapsed <= 32'd0;
    end else if (perf_clear) begin
      perf_started <= 1'b0;
      perf_samples <= 32'd0;
      perf_cycles <= 32'd0;
      perf_elapsed <= 32'd0;
    end else begin
      perf_samples <= perf_samples + 32'(issue_count);
      if (issue_count != 2'd0) begin
        perf_started <= 1'b1;
        perf_cycles <= perf_elapsed + 32'd1;
      end
      if (perf_started || issue_count != 2'd0) begin
        perf_elapsed <= perf_elapsed + 32'd1;
      end
    end
  end

  // register read
  always_comb begin
    read_value = 32'h0000_0000;
    case (request_address)
      CAPABILITY: read_value = {28'd0, LANE_COUNT};
      STATUS: read_value = {29'd0, status_stream_error, status_tile_done, busy};
      INT_ENABLE: read_value = {29'd0, interrupt_enable, 1'b0};
      PERF_SAMPLES: read_value = perf_samples;
      PERF_CYCLES: read_value = perf_cycles;
      default: read_value = 32'h0000_0000;
    endcase
    for (int index = 0; index < PARAMETERS; index++) begin
      if (request_address == PARAMETER_ADDRESS[6*index +: 6]) begin
        read_value = working[index];
      end
    end
  end

endmodule
