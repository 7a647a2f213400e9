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
  /* verilator lint_off UNUSEDSIGNAL */
  input  ray_state_t      segment_state,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // ray state without k_next, which the lane rebuilds from the depth
  typedef struct packed {
    logic [10:0] count;
    logic [17:0] sum;
    logic [7:0]  minimum;
    logic [9:0]  minimum_depth;
    logic [9:0]  maximum_depth;
    logic [7:0]  maximum;
    logic [8:0]  opacity;
    logic        terminated;
  } accumulator_t;

  typedef struct packed {
    logic [15:0]  color;
    accumulator_t accumulator;
  } lane_state_t;

  typedef struct packed {
    logic [7:0] ray;
    ray_state_t state;
  } writeback_entry_t;

  typedef struct packed {
    logic [7:0] ray;
    logic [9:0] depth;
    logic       first;
    logic       last;
  } sample_tag_t;

  // pipeline registers, indexed by the cycle that loads them
  logic [8:5]        valid;
  sample_tag_t [8:5] tag;
  logic [3:0][7:0]   edge_value;
  logic [15:0]       fraction_yz;
  logic [11:0]       decay;
  logic [1:0][7:0]   face_value;
  logic [7:0]        fraction_z;
  logic [7:6][7:0]   depth_weight;
  logic [8:7][7:0]   value;
  logic [7:0]        alpha;
  logic [7:0]        intensity;

  // cycle 5: lerps in x, depth product
  logic [3:0][7:0] x_result;
  logic [17:0]     decay_product;

  for (genvar pair = 0; pair < 4; pair++) begin : g_x
    lerp u_lerp (
      .low      (corner_value[2 * pair]),
      .high     (corner_value[2 * pair + 1]),
      .fraction (corner_fraction[7:0]),
      .result   (x_result[pair])
    );
  end

  assign decay_product = corner_depth * depth_decay;

  // cycle 6: lerps in y, depth weight
  logic [1:0][7:0] y_result;
  logic [7:0]      weight;

  for (genvar face = 0; face < 2; face++) begin : g_y
    lerp u_lerp (
      .low      (edge_value[2 * face]),
      .high     (edge_value[2 * face + 1]),
      .fraction (fraction_yz[7:0]),
      .result   (y_result[face])
    );
  end

  assign weight = (decay > 12'd255) ? 8'd0 : ~decay[7:0];

  // cycle 7: lerp in z
  logic [7:0] z_result;

  lerp u_lerp_z (
    .low      (face_value[0]),
    .high     (face_value[1]),
    .fraction (fraction_z),
    .result   (z_result)
  );

  // cycle 8: alpha and weighted intensity
  logic [7:0]  excess;
  logic [15:0] ramp;
  logic [7:0]  alpha_next;
  logic [7:0]  inverse;
  logic [15:0] shade;

  assign excess = (value[7] > opacity_low) ? value[7] - opacity_low : 8'd0;
  assign ramp = excess * opacity_slope;
  assign alpha_next = (ramp > 16'hfff) ? 8'd255 : ramp[11:4];
  assign inverse = ~value[7];
  assign shade = inverse * depth_weight[7];

  // cycle 9: opacity recurrence and accumulators
  lane_state_t  incoming [4];
  lane_state_t  head;
  accumulator_t accumulator;
  accumulator_t current;
  accumulator_t updated;
  logic         load_start;
  logic         counted;
  logic [7:0]   increment;
  logic [8:0]   opacity_plain;
  logic [8:0]   opacity_rounded;
  logic [8:0]   opacity_updated;
  logic         terminated_updated;
  logic         reached_plain;
  logic         reached_rounded;
  logic [9:0]   margin;
  logic [9:0]   margin_less_one;

  // only bits 15:8 are read, and revision B0 wires bit 7 to the carry-in in metal
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]  product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign head = incoming[0];
  assign current = load_start ? head.accumulator : accumulator;
  assign counted = valid[8] & ~current.terminated;

  opacity_product u_product (
    .opacity (current.opacity),
    .alpha   (alpha),
    .product (product)
  );

  assign increment = product[15:8];

  // Update and termination compare for both carry values, selected by the
  // carry and the sample's count at the end, so that B0's late p[7] passes
  // two gates. The rounded sum is one adder with its carry-in in the low
  // bit, because a three-operand sum maps to a ripple chain. The compare is
  // taken against threshold - A - c, formed beside the product.
  assign opacity_plain = current.opacity + {1'b0, increment};
  assign opacity_rounded = 9'(({current.opacity, 1'b1} + {1'b0, increment, 1'b1}) >> 1);
  assign margin = {1'b0, opacity_threshold} - {1'b0, current.opacity};
  assign margin_less_one = margin - 10'd1;
  assign reached_plain = margin[9] | ({2'b00, increment} >= margin);
  assign reached_rounded = margin_less_one[9] | ({2'b00, increment} >= margin_less_one);

  carry_select u_carry (
    .carry    (carry_in),
    .counted  (counted),
    .plain    ({reached_plain, opacity_plain}),
    .rounded  ({reached_rounded, opacity_rounded}),
    .held     ({current.terminated, current.opacity}),
    .selected ({terminated_updated, opacity_updated})
  );

  always_comb begin
    updated = current;
    updated.opacity = opacity_updated;
    updated.terminated = terminated_updated;
    if (counted) begin
      if (value[8] > current.maximum) begin
        updated.maximum = value[8];
        updated.maximum_depth = tag[8].depth;
      end
      if (value[8] < current.minimum) begin
        updated.minimum = value[8];
        updated.minimum_depth = tag[8].depth;
      end
      updated.sum = current.sum + {10'd0, value[8]};
      updated.count = current.count + 11'd1;
    end
  end

  // cycle 10: colour
  logic        final_push;
  logic [7:0]  final_ray;
  logic [10:0] final_k_next;
  logic [7:0]  color_weight;
  logic [7:0]  color_intensity;
  logic [15:0] color;
  logic [15:0] color_step;
  logic [15:0] color_next;

  assign terminate_ray = final_ray;
  assign color_step = color_weight * color_intensity;
  assign color_next = color + color_step;

  // pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      final_push <= 1'b0;
      terminate_valid <= 1'b0;
      load_start <= 1'b0;
    end else begin
      valid[5] <= corner_valid;
      valid[6] <= valid[5];
      valid[7] <= valid[6];
      valid[8] <= valid[7];
      // a register of its own, so the select of the opacity loop starts at a flop
      load_start <= valid[7] & tag[7].first;
      final_push <= valid[8] & tag[8].last;
      terminate_valid <= counted & terminated_updated;
    end
  end

  // pipeline data
  always_ff @(posedge clk) begin
    tag[5] <= '{ray: corner_ray, depth: corner_depth, first: corner_first, last: corner_last};
    tag[6] <= tag[5];
    tag[7] <= tag[6];
    tag[8] <= tag[7];

    edge_value <= x_result;
    fraction_yz <= corner_fraction[23:8];
    decay <= 12'(decay_product >> 6);

    face_value <= y_result;
    fraction_z <= fraction_yz[15:8];
    depth_weight[6] <= weight;

    value[7] <= z_result;
    depth_weight[7] <= depth_weight[6];

    value[8] <= value[7];
    alpha <= alpha_next;
    intensity <= 8'(shade >> 8);

    // a sample after the termination adds nothing to the colour
    color_weight <= counted ? increment : 8'd0;
    color_intensity <= intensity;
    final_ray <= tag[8].ray;
    final_k_next <= {1'b0, tag[8].depth} + 11'd1;
  end

  // running state of the ray on the lane
  always_ff @(posedge clk) begin
    if (valid[8]) begin
      accumulator <= updated;
    end

    // the last colour step of a segment reaches the write-back queue through color_next
    if (load_start) begin
      color <= head.color;
    end else begin
      color <= color_next;
    end
  end

  // incoming-state queue, head in slot 0
  lane_state_t start_entry;
  logic [2:0]  incoming_count;
  logic [3:0]  incoming_write;

  assign start_entry = '{
    color: segment_state.color,
    accumulator: '{
      count: segment_state.count,
      sum: segment_state.sum,
      minimum: segment_state.minimum,
      minimum_depth: segment_state.minimum_depth,
      maximum_depth: segment_state.maximum_depth,
      maximum: segment_state.maximum,
      opacity: segment_state.opacity,
      terminated: segment_state.terminated
    }
  };

  for (genvar slot = 0; slot < 4; slot++) begin : g_incoming_write
    assign incoming_write[slot] = segment_push && incoming_count == 3'(slot) + 3'(load_start);
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      for (int slot = 0; slot < 3; slot++) begin
        incoming[slot] <= incoming[slot + 1];
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (incoming_write[slot]) begin
        incoming[slot] <= start_entry;
      end
    end
  end

  // write-back queue, head in slot 0
  writeback_entry_t outgoing [4];
  writeback_entry_t final_entry;
  logic [2:0]       outgoing_count;
  logic [3:0]       outgoing_write;
  logic             writeback_pop;

  assign final_entry = '{
    ray: final_ray,
    state: '{
      color: color_next,
      count: accumulator.count,
      sum: accumulator.sum,
      minimum: accumulator.minimum,
      minimum_depth: accumulator.minimum_depth,
      maximum_depth: accumulator.maximum_depth,
      maximum: accumulator.maximum,
      opacity: accumulator.opacity,
      terminated: accumulator.terminated,
      k_next: final_k_next
    }
  };

  assign writeback_pop = writeback_valid & writeback_ready;

  for (genvar slot = 0; slot < 4; slot++) begin : g_outgoing_write
    assign outgoing_write[slot] = final_push && outgoing_count == 3'(slot) + 3'(writeback_pop);
  end

  always_ff @(posedge clk) begin
    if (writeback_pop) begin
      for (int slot = 0; slot < 3; slot++) begin
        outgoing[slot] <= outgoing[slot + 1];
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (outgoing_write[slot]) begin
        outgoing[slot] <= final_entry;
      end
    end
  end

  assign writeback_valid = outgoing_count != 3'd0;
  assign writeback_ray = outgoing[0].ray;
  assign writeback_state = outgoing[0].state;

  // queue fill and segment credit
  logic [2:0] segments;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      incoming_count <= 3'd0;
      outgoing_count <= 3'd0;
      segments <= 3'd0;
    end else begin
      incoming_count <= incoming_count + 3'(segment_push) - 3'(load_start);
      outgoing_count <= outgoing_count + 3'(final_push) - 3'(writeback_pop);
      segments <= segments + 3'(segment_push) - 3'(writeback_pop);
    end
  end

  assign segment_credit = segments < 3'd4;

  // a lane B segment can pause for a fill with nothing in flight, so open segments count as busy
  assign busy = corner_valid | (|valid) | final_push | (segments != 3'd0);

  // latency and queue checks
  /* verilator lint_off SYNCASYNCNET */
  corner_to_accumulator: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(corner_valid, 5) |-> $past(valid[8])
      && $past(tag[8].ray) == $past(corner_ray, 5)
      && $past(tag[8].depth) == $past(corner_depth, 5)
      && accumulator.count == $past(current.count) + 11'($past(counted))
  );

  corner_to_writeback: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(corner_valid && corner_last, 5) |-> final_push
      && final_ray == $past(corner_ray, 5)
      && final_k_next == 11'($past(corner_depth, 5)) + 11'd1
  );

  terminated_holds: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(valid[8] && !load_start && accumulator.terminated) |-> $stable(accumulator)
  );

  start_available: assert property (
    @(posedge clk) disable iff (!rst_n)
    load_start |-> incoming_count != 3'd0
  );

  push_with_credit: assert property (
    @(posedge clk) disable iff (!rst_n)
    segment_push |-> segment_credit || writeback_pop
  );

  outgoing_room: assert property (
    @(posedge clk) disable iff (!rst_n)
    final_push |-> outgoing_count != 3'd4 || writeback_pop
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
