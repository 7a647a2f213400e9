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

  typedef struct packed {
    logic [7:0]  ray;
    logic [9:0]  depth;
    logic        first;
    logic        last;
    logic [23:0] fraction;
    logic [2:0]  parity;
  } sample_tag_t;

  sample_tag_t            issue_tag;
  sample_tag_t [3:1]      tag;
  logic [3:2]             valid;
  logic [7:0][9:0]        bank_address;
  logic [7:0][7:0]        capture;

  // sample tag, with the base parity that steers the crossbar
  assign issue_tag = '{
    ray: issue_ray,
    depth: issue_depth,
    first: issue_first,
    last: issue_last,
    fraction: {issue_position.fz, issue_position.fy, issue_position.fx},
    parity: {issue_position.z0[0], issue_position.y0[0], issue_position.x0[0]}
  };

  // bank addresses
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam logic [2:0] BANK = 3'(bank);

    logic [2:0] cell_x;
    logic [2:0] cell_y;
    logic [2:0] cell_z;

    // an odd base steps to the next cell in the banks of even coordinate
    assign cell_x = issue_position.x0[3:1] + {2'b00, issue_position.x0[0] & ~BANK[0]};
    assign cell_y = issue_position.y0[3:1] + {2'b00, issue_position.y0[0] & ~BANK[1]};
    assign cell_z = issue_position.z0[3:1] + {2'b00, issue_position.z0[0] & ~BANK[2]};

    assign bank_address[bank] = {issue_buffer, cell_z, cell_y, cell_x};
  end

  // valid chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      valid <= '0;
      corner_valid <= 1'b0;
    end else begin
      read_enable <= issue_valid;
      valid[2] <= read_enable;
      valid[3] <= valid[2];
      corner_valid <= valid[3];
    end
  end

  // cycle 1: addresses, cycle 3: read capture, cycle 4: crossbar
  always_ff @(posedge clk) begin
    read_address <= bank_address;
    tag[1] <= issue_tag;
    tag[2] <= tag[1];
    tag[3] <= tag[2];

    // the macro output goes unknown 1 ns after this edge, so nothing may sit in front
    capture <= read_data;

    corner_ray <= tag[3].ray;
    corner_depth <= tag[3].depth;
    corner_first <= tag[3].first;
    corner_last <= tag[3].last;
    corner_fraction <= tag[3].fraction;
    for (int corner = 0; corner < 8; corner++) begin
      corner_value[corner] <= capture[3'(corner) ^ tag[3].parity];
    end
  end

  // fixed read latency
  /* verilator lint_off SYNCASYNCNET */
  issue_to_corner: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(issue_valid, 4) |-> corner_valid
      && corner_ray == $past(issue_ray, 4)
      && corner_depth == $past(issue_depth, 4)
      && corner_first == $past(issue_first, 4)
      && corner_last == $past(issue_last, 4)
  );

  corner_from_issue: assert property (
    @(posedge clk) disable iff (!rst_n)
    corner_valid |-> $past(issue_valid, 4)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
