module pixel_output
  import weser_vr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pixel_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ray_state_t  pixel_state,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        pixel_ready,
  output logic [63:0] m_axis_pixel_tdata,
  output logic        m_axis_pixel_tlast,
  output logic        m_axis_pixel_tvalid,
  input  logic        m_axis_pixel_tready,
  output logic        tile_done,
  output logic        busy
);

  localparam int STAGES = 8;

  typedef struct packed {
    logic        last;
    logic        terminated;
    logic [8:0]  opacity;
    logic [9:0]  minimum_depth;
    logic [9:0]  maximum_depth;
    logic [7:0]  composite;
    logic [7:0]  minimum;
    logic [7:0]  maximum;
    logic [10:0] count;
    logic [17:0] remainder;
    logic [7:0]  quotient;
  } division_t;

  logic [7:0]              pixel_index;
  logic                    pixel_accept;
  division_t               entry;
  division_t [STAGES-1:0]  stage;
  logic [STAGES-1:0]       stage_valid;
  logic [STAGES-1:0]       stage_advance;
  division_t [STAGES-1:0]  stage_result;
  logic [STAGES-1:0]       stage_input_valid;
  division_t [STAGES-1:0]  stage_input;

  /* verilator lint_off UNUSEDSIGNAL */
  division_t               final_stage;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]              average;
  logic                    hit;
  logic [64:0]             result;
  logic                    result_ready;

  // ray order within the tile
  assign pixel_ready = stage_advance[0];
  assign pixel_accept = pixel_valid & pixel_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_index <= 8'd0;
    end else if (pixel_accept) begin
      pixel_index <= pixel_index + 8'd1;
    end
  end

  assign entry.last = &pixel_index;
  assign entry.terminated = pixel_state.terminated;
  assign entry.opacity = pixel_state.opacity;
  assign entry.minimum_depth = pixel_state.minimum_depth;
  assign entry.maximum_depth = pixel_state.maximum_depth;
  assign entry.composite = pixel_state.color[15:8];
  assign entry.minimum = pixel_state.minimum;
  assign entry.maximum = pixel_state.maximum;
  assign entry.count = pixel_state.count;
  assign entry.remainder = pixel_state.sum;
  assign entry.quotient = 8'd0;

  // restoring divider, quotient bit 7 - s in stage s
  // a stage loads whenever it is empty or its content moves on, so bubbles
  // close up while the stream is held off
  assign stage_advance[STAGES-1] = ~stage_valid[STAGES-1] | result_ready;

  for (genvar s = 0; s < STAGES; s++) begin : divider

    localparam int SHIFT = STAGES - 1 - s;

    logic [18:0] divisor;
    logic [18:0] difference;
    logic        quotient_bit;

    if (s == 0) begin : first
      assign stage_input_valid[s] = pixel_valid;
      assign stage_input[s] = entry;
    end else begin : later
      assign stage_input_valid[s] = stage_valid[s-1];
      assign stage_input[s] = stage[s-1];
      assign stage_advance[s-1] = ~stage_valid[s-1] | stage_advance[s];
    end

    assign divisor = {8'd0, stage_input[s].count} << SHIFT;
    assign difference = {1'b0, stage_input[s].remainder} - divisor;
    assign quotient_bit = ~difference[18];

    assign stage_result[s].last = stage_input[s].last;
    assign stage_result[s].terminated = stage_input[s].terminated;
    assign stage_result[s].opacity = stage_input[s].opacity;
    assign stage_result[s].minimum_depth = stage_input[s].minimum_depth;
    assign stage_result[s].maximum_depth = stage_input[s].maximum_depth;
    assign stage_result[s].composite = stage_input[s].composite;
    assign stage_result[s].minimum = stage_input[s].minimum;
    assign stage_result[s].maximum = stage_input[s].maximum;
    assign stage_result[s].count = stage_input[s].count;
    assign stage_result[s].remainder = quotient_bit ? difference[17:0] : stage_input[s].remainder;
    assign stage_result[s].quotient = {stage_input[s].quotient[6:0], quotient_bit};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
      end else if (stage_advance[s]) begin
        stage_valid[s] <= stage_input_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      if (stage_advance[s] && stage_input_valid[s]) begin
        stage[s] <= stage_result[s];
      end
    end

  end

  // pixel packing
  assign final_stage = stage[STAGES-1];
  assign hit = final_stage.count != 11'd0;
  assign average = hit ? final_stage.quotient : 8'd0;

  assign result = {
    final_stage.last,
    1'b0,
    hit,
    final_stage.terminated,
    final_stage.opacity,
    final_stage.minimum_depth,
    final_stage.maximum_depth,
    final_stage.composite,
    average,
    final_stage.minimum,
    final_stage.maximum
  };

  skid_buffer #(
    .WIDTH(65)
  ) stream_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(result),
    .in_valid(stage_valid[STAGES-1]),
    .in_ready(result_ready),
    .out_data({m_axis_pixel_tlast, m_axis_pixel_tdata}),
    .out_valid(m_axis_pixel_tvalid),
    .out_ready(m_axis_pixel_tready)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_done <= 1'b0;
      busy <= 1'b0;
    end else begin
      tile_done <= m_axis_pixel_tvalid & m_axis_pixel_tready & m_axis_pixel_tlast;
      busy <= pixel_accept | (|stage_valid) | m_axis_pixel_tvalid;
    end
  end

endmodule
