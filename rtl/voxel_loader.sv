module voxel_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_axis_voxel_tdata,
  input  logic [15:0] s_axis_voxel_tuser,
  input  logic        s_axis_voxel_tlast,
  input  logic        s_axis_voxel_tvalid,
  output logic        s_axis_voxel_tready,
  input  logic [1:0]  buffer_release,
  output logic        fill_claim,
  output logic        fill_write,
  output logic [9:0]  fill_address,
  output logic [63:0] fill_data,
  output logic [1:0]  brick_ready,
  output logic [15:0] brick_header0,
  output logic [15:0] brick_header1,
  output logic        stream_error,
  output logic        busy
);

  logic [63:0] beat_data;
  logic [15:0] beat_user;
  logic        beat_last_flag;
  logic        beat_valid;
  logic        beat_ready;
  logic        beat_accept;

  logic [8:0]  beat_count;
  logic        beat_final;
  logic        fill_buffer;

  logic [63:0] claim_data;
  logic [9:0]  claim_address;
  logic        claim_final;

  logic        delay_valid;
  logic [63:0] delay_data;
  logic [9:0]  delay_address;
  logic        delay_final;

  logic        fill_final;

  // stream input
  skid_buffer #(
    .WIDTH(81)
  ) stream_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .in_data({s_axis_voxel_tlast, s_axis_voxel_tuser, s_axis_voxel_tdata}),
    .in_valid(s_axis_voxel_tvalid),
    .in_ready(s_axis_voxel_tready),
    .out_data({beat_last_flag, beat_user, beat_data}),
    .out_valid(beat_valid),
    .out_ready(beat_ready)
  );

  // beat count and buffer choice
  assign beat_ready = ~brick_ready[fill_buffer];
  assign beat_accept = beat_valid & beat_ready;
  assign beat_final = &beat_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 9'd0;
      fill_buffer <= 1'b0;
    end else if (beat_accept) begin
      beat_count <= beat_count + 9'd1;
      if (beat_final) begin
        fill_buffer <= ~fill_buffer;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      brick_header0 <= 16'h0000;
      brick_header1 <= 16'h0000;
    end else if (beat_accept && beat_count == 9'd0) begin
      if (fill_buffer) begin
        brick_header1 <= beat_user;
      end else begin
        brick_header0 <= beat_user;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_error <= 1'b0;
    end else begin
      stream_error <= beat_accept & (beat_last_flag ^ beat_final);
    end
  end

  // claim and delay stages
  // fill_claim leads the fill write registers by two edges, so that the stepper
  // can keep a lane B read address off port 0 in the cycle of the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_claim <= 1'b0;
      delay_valid <= 1'b0;
    end else begin
      fill_claim <= beat_accept;
      delay_valid <= fill_claim;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept) begin
      claim_data <= beat_data;
      claim_address <= {fill_buffer, beat_count};
      claim_final <= beat_final;
    end
    if (fill_claim) begin
      delay_data <= claim_data;
      delay_address <= claim_address;
      delay_final <= claim_final;
    end
  end

  // fill write registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_write <= 1'b0;
      fill_final <= 1'b0;
    end else begin
      fill_write <= delay_valid;
      fill_final <= delay_valid & delay_final;
    end
  end

  always_ff @(posedge clk) begin
    if (delay_valid) begin
      fill_address <= delay_address;
      fill_data <= delay_data;
    end
  end

  // buffer states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      brick_ready <= 2'b00;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (buffer_release[buffer]) begin
          brick_ready[buffer] <= 1'b0;
        end else if (fill_final && fill_address[9] == buffer[0]) begin
          brick_ready[buffer] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (|brick_ready) | (beat_count != 9'd0) | beat_valid | fill_claim | delay_valid | fill_write;
    end
  end

endmodule
