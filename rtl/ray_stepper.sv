module ray_stepper
  import weser_vr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [1:0]                   brick_ready,
  input  logic [15:0]                  brick_header0,
  input  logic [15:0]                  brick_header1,
  output logic [1:0]                   buffer_release,
  input  logic                         fill_claim,
  input  logic [19:0]                  origin_x,
  input  logic [19:0]                  origin_y,
  input  logic [19:0]                  origin_z,
  input  logic [15:0]                  pixel_u_x,
  input  logic [15:0]                  pixel_u_y,
  input  logic [15:0]                  pixel_u_z,
  input  logic [15:0]                  pixel_v_x,
  input  logic [15:0]                  pixel_v_y,
  input  logic [15:0]                  pixel_v_z,
  input  logic [15:0]                  step_x,
  input  logic [15:0]                  step_y,
  input  logic [15:0]                  step_z,
  input  logic [10:0]                  ray_length,
  output logic                         tile_start,
  output logic                         setup_valid,
  output logic [7:0]                   setup_ray,
  input  logic                         setup_ready,
  input  logic                         setup_state_valid,
  input  ray_state_t                   setup_state,
  output logic                         setup_drop,
  output logic [7:0]                   setup_drop_ray,
  input  logic [255:0]                 ray_busy,
  output logic                         tile_last_issued,
  output logic [LANES-1:0]             issue_valid,
  output logic [LANES-1:0][7:0]        issue_ray,
  output logic [LANES-1:0][9:0]        issue_depth,
  output logic [LANES-1:0]             issue_buffer,
  output logic [LANES-1:0]             issue_first,
  output logic [LANES-1:0]             issue_last,
  output sample_position_t [LANES-1:0] issue_position,
  output logic [LANES-1:0]             segment_push,
  output ray_state_t [LANES-1:0]       segment_state,
  input  logic [LANES-1:0]             segment_credit,
  input  logic [LANES-1:0]             terminate_valid,
  input  logic [LANES-1:0][7:0]        terminate_ray,
  input  logic                         lanes_busy,
  output logic [1:0]                   issue_count,
  output logic                         busy
);

  // set-ups in flight plus queued segments
  localparam int SLOTS = 4;

  // a tile starts only once the last sample issued has reached the lanes
  localparam logic [3:0] TILE_QUIET = 4'd8;

  typedef logic [2:0][19:0] position_t;

  // 0 <= L < 15.0, from the integer part
  function automatic logic axis_inside(input logic [11:0] whole);
    return !whole[11] && whole[10:0] < 11'd15;
  endfunction

  function automatic logic brick_inside(input position_t position);
    return axis_inside(position[0][19:8]) && axis_inside(position[1][19:8])
           && axis_inside(position[2][19:8]);
  endfunction

  // carry-save adder, {carry, sum}
  function automatic logic [39:0] compress(input logic [19:0] a, input logic [19:0] b,
                                           input logic [19:0] c);
    logic [18:0] carry;
    carry = (a[18:0] & b[18:0]) | (a[18:0] & c[18:0]) | (b[18:0] & c[18:0]);
    return {carry, 1'b0, a ^ b ^ c};
  endfunction

  // shadow parameters by axis
  logic [2:0][19:0] origin;
  logic [2:0][15:0] pixel_u;
  logic [2:0][15:0] pixel_v;
  logic [2:0][15:0] step;

  assign origin = {origin_z, origin_y, origin_x};
  assign pixel_u = {pixel_u_z, pixel_u_y, pixel_u_x};
  assign pixel_v = {pixel_v_z, pixel_v_y, pixel_v_x};
  assign step = {step_z, step_y, step_x};

  position_t pixel_u_wide;
  position_t pixel_v_wide;
  position_t step_wide;

  for (genvar axis = 0; axis < 3; axis++) begin : g_wide
    assign pixel_u_wide[axis] = {{4{pixel_u[axis][15]}}, pixel_u[axis]};
    assign pixel_v_wide[axis] = {{4{pixel_v[axis][15]}}, pixel_v[axis]};
    assign step_wide[axis] = {{4{step[axis][15]}}, step[axis]};
  end

  // position one or two steps on, the last sample check works a step ahead of issue
  function automatic position_t step_position(input position_t position, input position_t delta,
                                              input logic double);
    position_t moved;
    for (int axis = 0; axis < 3; axis++) begin
      moved[axis] = position[axis] + (double ? delta[axis] << 1 : delta[axis]);
    end
    return moved;
  endfunction

  logic [1:0][15:0] header;
  position_t [1:0]  brick_base;

  assign header = {brick_header1, brick_header0};

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_base
    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      assign brick_base[buffer][axis] = {4'd0, header[buffer][4*axis +: 4] * 8'd15, 8'd0};
    end
  end

  logic [1:0]       held;
  logic [1:0]       setup_done;
  logic [1:0]       stale;
  logic             take_buffer;
  logic             setup_active;
  logic             setup_buffer;
  logic             tile_active;
  logic [3:0]       quiet_cycles;
  logic [1:0][1:0]  buffer_quiet;
  logic [1:0][2:0]  outstanding;

  logic [255:0]     open_rays;
  logic [255:0]     served_rays;
  logic [255:0]     open_clear;

  logic [SLOTS-1:0]             slot_busy;
  logic [SLOTS-1:0][7:0]        slot_ray;
  logic [SLOTS-1:0]             slot_buffer;
  ray_state_t [SLOTS-1:0]       slot_state;
  position_t [SLOTS-1:0]        slot_position;
  logic [SLOTS-1:0]             slot_exit;
  logic [1:0]                   setup_slot;

  logic [SLOTS-1:0][1:0] request_slot;
  logic [SLOTS-1:0][7:0] request_ray;
  logic [SLOTS-1:0]      request_buffer;
  logic [2:0]            request_count;

  logic [SLOTS-1:0][1:0] queue_slot;
  logic [1:0]            queue_head;
  logic [2:0]            queue_count;

  logic [LANES-1:0]           cur_valid;
  logic [LANES-1:0]           cur_first;
  logic [LANES-1:0]           cur_stop;
  logic [LANES-1:0]           cur_exit;
  logic [LANES-1:0]           cur_buffer;
  logic [LANES-1:0][7:0]      cur_ray;
  logic [LANES-1:0][10:0]     cur_k;
  position_t [LANES-1:0]      cur_position;

  logic [LANES-1:0]           issue_now;
  logic [LANES-1:0]           sample_last;
  logic [LANES-1:0]           length_end;
  logic [LANES-1:0]           segment_end;
  logic [LANES-1:0]           take;
  logic [LANES-1:0][1:0]      take_slot;
  position_t [LANES-1:0]      next_position;

  logic       select;
  logic       accept;
  logic       push;
  logic       drop;
  logic [2:0] take_count;

  logic        first_valid, second_valid, final_valid;
  logic [1:0]  first_slot, second_slot, final_slot;
  logic [7:0]  first_ray, second_ray, final_ray;
  logic        first_buffer, second_buffer, final_buffer;
  logic        first_closed, second_closed, final_closed;
  logic [4:0]  first_k_high;
  position_t   setup_position;

  // tile and brick sequencing
  logic       next_ready;
  logic       next_first;
  logic       tile_idle;
  logic       setup_finished;
  logic       take_brick;
  logic       tile_begin;
  logic [1:0] release_now;

  assign next_ready = brick_ready[take_buffer] & ~stale[take_buffer] & ~held[take_buffer];
  assign next_first = take_buffer ? brick_header1[12] : brick_header0[12];
  assign tile_idle = (held == 2'b00) && (slot_busy == '0) && (cur_valid == '0) && !lanes_busy
                     && quiet_cycles == TILE_QUIET;
  assign setup_finished = setup_active && !setup_valid && (open_rays & ~served_rays) == '0;
  assign take_brick = next_ready && (!setup_active || setup_finished) && (!next_first || tile_idle);
  assign tile_begin = take_brick & next_first;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_release
    assign release_now[buffer] = held[buffer] && setup_done[buffer] && outstanding[buffer] == 3'd0
                                 && buffer_quiet[buffer] == 2'd3;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 2'b00;
      setup_done <= 2'b00;
      stale <= 2'b00;
      take_buffer <= 1'b0;
      setup_active <= 1'b0;
      setup_buffer <= 1'b0;
      tile_active <= 1'b0;
      tile_start <= 1'b0;
      buffer_release <= 2'b00;
      tile_last_issued <= 1'b0;
    end else begin
      tile_start <= tile_begin;
      buffer_release <= release_now;
      tile_last_issued <= |(release_now & {header[1][13], header[0][13]});

      if (setup_finished) begin
        setup_done[setup_buffer] <= 1'b1;
        setup_active <= 1'b0;
      end

      if (take_brick) begin
        held[take_buffer] <= 1'b1;
        setup_done[take_buffer] <= 1'b0;
        setup_active <= 1'b1;
        setup_buffer <= take_buffer;
        take_buffer <= ~take_buffer;
      end

      // brick_ready follows a release one cycle late
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (release_now[buffer]) begin
          held[buffer] <= 1'b0;
          setup_done[buffer] <= 1'b0;
          stale[buffer] <= 1'b1;
        end else if (!brick_ready[buffer]) begin
          stale[buffer] <= 1'b0;
        end
      end

      if (tile_begin) begin
        tile_active <= 1'b1;
      end else if (|(release_now & {header[1][13], header[0][13]})) begin
        tile_active <= 1'b0;
      end
    end
  end

  // segments and issues per buffer
  logic [1:0]      buffer_issued;
  logic [1:0][2:0] outstanding_next;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      buffer_issued[buffer] = 1'b0;
      outstanding_next[buffer] = outstanding[buffer];
      if (select && setup_buffer == buffer[0]) begin
        outstanding_next[buffer] = outstanding_next[buffer] + 3'd1;
      end
      if (drop && final_buffer == buffer[0]) begin
        outstanding_next[buffer] = outstanding_next[buffer] - 3'd1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (issue_now[lane] && cur_buffer[lane] == buffer[0]) begin
          buffer_issued[buffer] = 1'b1;
        end
        if (segment_end[lane] && cur_buffer[lane] == buffer[0]) begin
          outstanding_next[buffer] = outstanding_next[buffer] - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_cycles <= TILE_QUIET;
      buffer_quiet <= {2'd3, 2'd3};
      outstanding <= '0;
    end else begin
      if (issue_now != '0) begin
        quiet_cycles <= 4'd0;
      end else if (quiet_cycles != TILE_QUIET) begin
        quiet_cycles <= quiet_cycles + 4'd1;
      end

      outstanding <= outstanding_next;
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (buffer_issued[buffer]) begin
          buffer_quiet[buffer] <= 2'd0;
        end else if (buffer_quiet[buffer] != 2'd3) begin
          buffer_quiet[buffer] <= buffer_quiet[buffer] + 2'd1;
        end
      end
    end
  end

  // ray search, lowest open ray not yet served for this brick
  logic [255:0]        candidates;
  logic [510:0]        node_found;
  logic [510:0][7:0]   node_ray;
  logic                found;
  logic [7:0]          found_ray;
  logic                slot_free;
  logic [1:0]          free_slot;

  assign candidates = open_rays & ~served_rays & ~ray_busy;

  // binary tree over the 256 rays, leaves at 255 to 510
  always_comb begin
    for (int leaf = 0; leaf < 256; leaf++) begin
      node_found[255 + leaf] = candidates[leaf];
      node_ray[255 + leaf] = 8'(leaf);
    end
    for (int node = 254; node >= 0; node--) begin
      node_found[node] = node_found[2 * node + 1] | node_found[2 * node + 2];
      node_ray[node] = node_found[2 * node + 1] ? node_ray[2 * node + 1] : node_ray[2 * node + 2];
    end
  end

  assign found = node_found[0];
  assign found_ray = node_ray[0];

  always_comb begin
    slot_free = 1'b0;
    free_slot = 2'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_busy[slot]) begin
        slot_free = 1'b1;
        free_slot = 2'(slot);
      end
    end
  end

  assign select = setup_active && found && slot_free && !setup_valid;
  assign accept = setup_valid & setup_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_valid <= 1'b0;
      setup_ray <= 8'd0;
      setup_slot <= 2'd0;
    end else if (select) begin
      setup_valid <= 1'b1;
      setup_ray <= found_ray;
      setup_slot <= free_slot;
    end else if (accept) begin
      setup_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_rays <= '0;
      served_rays <= '0;
    end else begin
      for (int ray = 0; ray < 256; ray++) begin
        if (tile_begin) begin
          open_rays[ray] <= 1'b1;
        end else if (open_clear[ray]) begin
          open_rays[ray] <= 1'b0;
        end
        if (take_brick) begin
          served_rays[ray] <= 1'b0;
        end else if (select && found_ray == 8'(ray)) begin
          served_rays[ray] <= 1'b1;
        end
      end
    end
  end

  // requests awaiting their state, oldest first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_count <= 3'd0;
      request_slot <= '0;
      request_ray <= '0;
      request_buffer <= '0;
    end else begin
      if (setup_state_valid) begin
        for (int entry = 0; entry < SLOTS - 1; entry++) begin
          request_slot[entry] <= request_slot[entry + 1];
          request_ray[entry] <= request_ray[entry + 1];
          request_buffer[entry] <= request_buffer[entry + 1];
        end
      end
      if (accept) begin
        request_slot[2'(request_count - 3'(setup_state_valid))] <= setup_slot;
        request_ray[2'(request_count - 3'(setup_state_valid))] <= setup_ray;
        request_buffer[2'(request_count - 3'(setup_state_valid))] <= setup_buffer;
      end
      request_count <= request_count + 3'(accept) - 3'(setup_state_valid);
    end
  end

  position_t request_base;

  assign request_base = request_buffer[0] ? brick_base[1] : brick_base[0];

  // segment set-up: L = O - 15*B + px*U + py*V + k_next*D, in two passes through one
  // multiply stage and one add stage per axis. The first pass takes px*U and the low six
  // bits of k_next, the second py*V and the high five bits. Responses are at least two
  // cycles apart, because requests are, so the passes of two rays never meet. The
  // multiply stage ends in carry-save form, so each stage has one carry chain at most.
  logic [3:0] pixel_count;
  logic [5:0] depth_count;
  position_t  first_start;
  position_t  product_sum;
  position_t  product_carry;

  assign pixel_count = first_valid ? first_ray[7:4] : request_ray[0][3:0];
  assign depth_count = first_valid ? {1'b0, first_k_high} : setup_state.k_next[5:0];

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [19:0]       pixel_step;
      logic [19:0]       depth_step;
      logic [9:0][19:0]  rows;
      logic [7:0][39:0]  tree;

      pixel_step = first_valid ? pixel_v_wide[axis] : pixel_u_wide[axis];
      depth_step = first_valid ? step_wide[axis] << 6 : step_wide[axis];

      // partial products
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        rows[bit_index] = pixel_count[bit_index] ? pixel_step << bit_index : 20'd0;
      end
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        rows[4 + bit_index] = depth_count[bit_index] ? depth_step << bit_index : 20'd0;
      end

      // ten rows to two
      tree[0] = compress(rows[0], rows[1], rows[2]);
      tree[1] = compress(rows[3], rows[4], rows[5]);
      tree[2] = compress(rows[6], rows[7], rows[8]);
      tree[3] = compress(tree[0][19:0], tree[0][39:20], tree[1][19:0]);
      tree[4] = compress(tree[1][39:20], tree[2][19:0], tree[2][39:20]);
      tree[5] = compress(tree[3][19:0], tree[3][39:20], tree[4][19:0]);
      tree[6] = compress(tree[5][19:0], tree[5][39:20], tree[4][39:20]);
      tree[7] = compress(tree[6][19:0], tree[6][39:20], rows[9]);

      product_sum[axis] <= tree[7][19:0];
      product_carry[axis] <= tree[7][39:20];
    end
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [39:0] total;
      total = compress(second_valid ? setup_position[axis] : first_start[axis],
                       product_sum[axis], product_carry[axis]);
      setup_position[axis] <= total[19:0] + total[39:20];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      final_valid <= 1'b0;
    end else begin
      first_valid <= setup_state_valid;
      second_valid <= first_valid;
      final_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_state_valid) begin
      first_slot <= request_slot[0];
      first_ray <= request_ray[0];
      first_buffer <= request_buffer[0];
      first_k_high <= setup_state.k_next[10:6];
      first_closed <= setup_state.terminated || setup_state.k_next >= ray_length;
      for (int axis = 0; axis < 3; axis++) begin
        first_start[axis] <= origin[axis] - request_base[axis];
      end
    end
    if (first_valid) begin
      second_slot <= first_slot;
      second_ray <= first_ray;
      second_buffer <= first_buffer;
      second_closed <= first_closed;
    end
    if (second_valid) begin
      final_slot <= second_slot;
      final_ray <= second_ray;
      final_buffer <= second_buffer;
      final_closed <= second_closed;
    end
  end

  // queue the segment, or give the ray back
  assign push = final_valid && !final_closed && brick_inside(setup_position);
  assign drop = final_valid && !push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_drop <= 1'b0;
      setup_drop_ray <= 8'd0;
    end else begin
      setup_drop <= drop;
      if (drop) begin
        setup_drop_ray <= final_ray;
      end
    end
  end

  // slots hold a ray from selection until a lane takes it or it is dropped
  logic [SLOTS-1:0] slot_release;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_release[slot] = drop && final_slot == 2'(slot);
      for (int lane = 0; lane < LANES; lane++) begin
        if (take[lane] && take_slot[lane] == 2'(slot)) begin
          slot_release[slot] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (select && free_slot == 2'(slot)) begin
          slot_busy[slot] <= 1'b1;
        end else if (slot_release[slot]) begin
          slot_busy[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      slot_ray[free_slot] <= found_ray;
      slot_buffer[free_slot] <= setup_buffer;
    end
    if (setup_state_valid) begin
      slot_state[request_slot[0]] <= setup_state;
    end
    if (push) begin
      slot_position[final_slot] <= setup_position;
      slot_exit[final_slot] <= !brick_inside(step_position(setup_position, step_wide, 1'b0));
    end
  end

  // segment queue
  always_comb begin
    logic [2:0] remaining;
    logic [1:0] offset;
    remaining = queue_count;
    offset = 2'd0;
    take_count = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic lane_free;
      lane_free = !cur_valid[lane] || segment_end[lane];
      // segment_credit shows a push only from the cycle after it, so a lane never takes
      // two segments in successive cycles
      take[lane] = lane_free && segment_credit[lane] && !segment_push[lane] && remaining != 3'd0;
      take_slot[lane] = queue_slot[queue_head + offset];
      if (take[lane]) begin
        remaining = remaining - 3'd1;
        offset = offset + 2'd1;
        take_count = take_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_count <= 3'd0;
      queue_slot <= '0;
    end else begin
      if (push) begin
        queue_slot[queue_head + queue_count[1:0]] <= final_slot;
      end
      queue_head <= queue_head + take_count[1:0];
      queue_count <= queue_count + 3'(push) - take_count;
    end
  end

  // sample issue, one sample a cycle on each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic terminate_hit;

      // lane B holds its sample while the loader claims port 0
      issue_now[lane] = cur_valid[lane] && !(lane == 1 && fill_claim);
      next_position[lane] = step_position(cur_position[lane], step_wide, 1'b0);
      length_end[lane] = cur_k[lane] + 11'd1 == ray_length;
      terminate_hit = terminate_valid[lane] && terminate_ray[lane] == cur_ray[lane];
      sample_last[lane] = cur_exit[lane] || length_end[lane] || cur_stop[lane]
                          || terminate_hit;
      segment_end[lane] = issue_now[lane] && sample_last[lane];
    end
  end

  // open bits, one clear a lane with the termination first. A ray whose RAY_LENGTH end
  // meets a termination report on its lane stays open, and set-up drops it as closed at
  // the next brick.
  logic [LANES-1:0]      clear_valid;
  logic [LANES-1:0][7:0] clear_ray;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      clear_valid[lane] = terminate_valid[lane] || (issue_now[lane] && length_end[lane]);
      clear_ray[lane] = terminate_valid[lane] ? terminate_ray[lane] : cur_ray[lane];
    end
    for (int ray = 0; ray < 256; ray++) begin
      open_clear[ray] = drop && final_closed && final_ray == 8'(ray);
      for (int lane = 0; lane < LANES; lane++) begin
        if (clear_valid[lane] && clear_ray[lane] == 8'(ray)) begin
          open_clear[ray] = 1'b1;
        end
      end
    end
  end

  sample_position_t [LANES-1:0] cur_sample;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sample
    assign cur_sample[lane] = {cur_position[lane][2][11:8], cur_position[lane][1][11:8],
                               cur_position[lane][0][11:8], cur_position[lane][2][7:0],
                               cur_position[lane][1][7:0], cur_position[lane][0][7:0]};
  end

  logic [1:0] issued_samples;

  always_comb begin
    issued_samples = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      issued_samples = issued_samples + 2'(issue_now[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= '0;
      cur_first <= '0;
      cur_stop <= '0;
      cur_exit <= '0;
      cur_buffer <= '0;
      cur_ray <= '0;
      cur_k <= '0;
      cur_position <= '0;
      issue_valid <= '0;
      issue_ray <= '0;
      issue_depth <= '0;
      issue_buffer <= '0;
      issue_first <= '0;
      issue_last <= '0;
      issue_position <= '0;
      segment_push <= '0;
      issue_count <= 2'd0;
    end else begin
      issue_count <= issued_samples;
      for (int lane = 0; lane < LANES; lane++) begin
        issue_valid[lane] <= issue_now[lane];
        issue_ray[lane] <= cur_ray[lane];
        issue_depth[lane] <= 10'(cur_k[lane]);
        issue_buffer[lane] <= cur_buffer[lane];
        issue_first[lane] <= issue_now[lane] & cur_first[lane];
        issue_last[lane] <= segment_end[lane];
        issue_position[lane] <= cur_sample[lane];
        if (issue_now[lane]) begin
          cur_position[lane] <= next_position[lane];
          cur_exit[lane] <= !brick_inside(step_position(cur_position[lane], step_wide, 1'b1));
          cur_k[lane] <= cur_k[lane] + 11'd1;
          cur_first[lane] <= 1'b0;
          if (sample_last[lane]) begin
            cur_valid[lane] <= 1'b0;
          end
        end else if (terminate_valid[lane] && terminate_ray[lane] == cur_ray[lane]) begin
          cur_stop[lane] <= 1'b1;
        end

        segment_push[lane] <= take[lane];
        if (take[lane]) begin
          cur_valid[lane] <= 1'b1;
          cur_first[lane] <= 1'b1;
          cur_stop[lane] <= 1'b0;
          cur_ray[lane] <= slot_ray[take_slot[lane]];
          cur_buffer[lane] <= slot_buffer[take_slot[lane]];
          cur_k[lane] <= slot_state[take_slot[lane]].k_next;
          cur_position[lane] <= slot_position[take_slot[lane]];
          cur_exit[lane] <= slot_exit[take_slot[lane]];
        end
      end
    end
  end

  // a slot freed by a take gets new state only when its next set-up read returns, long
  // after the lane has taken segment_state, so the state is read from the slot
  logic [LANES-1:0][1:0] pushed_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushed_slot <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (take[lane]) begin
          pushed_slot[lane] <= take_slot[lane];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      segment_state[lane] = slot_state[pushed_slot[lane]];
    end
  end

  assign busy = tile_active || held != 2'b00 || slot_busy != '0 || cur_valid != '0;

endmodule
