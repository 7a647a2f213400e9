package weser_vr_pkg;

  // ray state as stored in ray-state memory, k_next in the low bits
  typedef struct packed {
    logic [15:0] color;
    logic [10:0] count;
    logic [17:0] sum;
    logic [7:0]  minimum;
    logic [9:0]  minimum_depth;
    logic [9:0]  maximum_depth;
    logic [7:0]  maximum;
    logic [8:0]  opacity;
    logic        terminated;
    logic [10:0] k_next;
  } ray_state_t;

  // fields in declaration order: color, count, sum, minimum, minimum_depth,
  // maximum_depth, maximum, opacity, terminated, k_next
  localparam ray_state_t RAY_STATE_INITIAL = {16'd0, 11'd0, 18'd0, 8'd255, 10'd0, 10'd0, 8'd0, 9'd0, 1'b0, 11'd0};

  // local position {z0, y0, x0, fz, fy, fx}
  typedef struct packed {
    logic [3:0] z0;
    logic [3:0] y0;
    logic [3:0] x0;
    logic [7:0] fz;
    logic [7:0] fy;
    logic [7:0] fx;
  } sample_position_t;

endpackage
