module ray_state
  import weser_vr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   setup_valid,
  input  logic [7:0]             setup_ray,
  output logic                   setup_ready,
  output logic                   setup_state_valid,
  output ray_state_t             setup_state,
  input  logic                   setup_drop,
  input  logic [7:0]             setup_drop_ray,
  output logic [255:0]           ray_busy,
  input  logic                   tile_last_issued,
  input  logic [LANES-1:0]       writeback_valid,
  input  logic [LANES-1:0][7:0]  writeback_ray,
  input  ray_state_t [LANES-1:0] writeback_state,
  output logic [LANES-1:0]       writeback_ready,
  output logic                   pixel_valid,
  output ray_state_t             pixel_state,
  input  logic                   pixel_ready,
  output logic                   drain_busy,
  output logic [1:0]             memory_write_enable,
  output logic [1:0][8:0]        memory_write_address,
  output logic [1:0][31:0]       memory_write_data,
  output logic [1:0]             memory_read_enable,
  output logic [1:0][8:0]        memory_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][31:0]       memory_read_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic [255:0] in_flight;
  logic [255:0] pending;

  logic       drain_active;
  logic       drain_initial;
  logic       drain_request;
  logic [8:0] drain_read_next;
  logic [8:0] drain_write_next;
  logic [8:0] drain_sent;
  logic [1:0] drain_reads;
  logic       drain_start;
  logic       drain_data_valid;
  logic       pixel_pop;
  logic       spare_valid;
  ray_state_t spare_state;

  assign ray_busy = in_flight | pending;
  assign drain_busy = drain_active | drain_request;
  assign drain_start = !drain_active && drain_request && in_flight == '0;
  assign pixel_pop = pixel_valid & pixel_ready;

  // reads on port 1, set-up ahead of the drain
  logic       read_enable;
  logic [8:0] read_address;
  logic       read_second;
  logic       read_drain;
  logic [7:0] read_ray;
  logic       start_setup;
  logic       start_drain;
  logic [2:0] drain_room;

  assign setup_ready = !read_second;
  assign start_setup = setup_valid && !read_second;
  assign drain_room = 3'(drain_reads) + 3'(pixel_valid) + 3'(spare_valid) - 3'(pixel_pop);
  assign start_drain = !read_second && !setup_valid && drain_active && !drain_initial
                       && !drain_read_next[8] && drain_room < 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= 9'd0;
      read_second <= 1'b0;
      read_drain <= 1'b0;
      read_ray <= 8'd0;
    end else if (start_setup || start_drain) begin
      read_enable <= 1'b1;
      read_address <= {start_setup ? setup_ray : drain_read_next[7:0], 1'b0};
      read_second <= 1'b1;
      read_drain <= start_drain;
      read_ray <= start_setup ? setup_ray : drain_read_next[7:0];
    end else if (read_second) begin
      read_address <= {read_ray, 1'b1};
      read_second <= 1'b0;
    end else begin
      read_enable <= 1'b0;
    end
  end

  assign memory_read_enable = {2{read_enable}};
  assign memory_read_address = {2{read_address}};

  // read data, one word a cycle
  logic        sample_valid;
  logic        sample_second;
  logic        sample_drain;
  logic        capture_first;
  logic [57:0] read_capture;
  logic [57:0] first_hold;
  ray_state_t  read_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_second <= 1'b0;
      sample_drain <= 1'b0;
      capture_first <= 1'b0;
      setup_state_valid <= 1'b0;
      drain_data_valid <= 1'b0;
    end else begin
      sample_valid <= read_enable;
      sample_second <= read_address[0];
      sample_drain <= read_drain;
      capture_first <= sample_valid & ~sample_second;
      setup_state_valid <= sample_valid & sample_second & ~sample_drain;
      drain_data_valid <= sample_valid & sample_second & sample_drain;
    end
  end

  // dout is valid only around the rising edge, so it goes straight into a register
  always_ff @(posedge clk) begin
    read_capture <= {memory_read_data[1][28:0], memory_read_data[0][28:0]};
    if (capture_first) begin
      first_hold <= read_capture;
    end
  end

  // bits [28:0] of each macro are the only ones ever written
  assign read_state = {read_capture[44:29], first_hold[57:29], read_capture[27:0], first_hold[28:0]};
  assign setup_state = read_state;

  // writes on port 0, write-backs ahead of the drain and lane A ahead of lane B
  logic        write_enable;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic        write_second;
  logic        write_drain;
  logic [7:0]  write_ray;
  logic [63:0] write_hold;
  logic        writeback_take;
  ray_state_t  writeback_taken;
  logic [7:0]  writeback_taken_ray;
  logic        drain_write;
  ray_state_t  write_state;
  logic [63:0] write_first;
  logic [63:0] write_last;

  always_comb begin
    writeback_ready = '0;
    writeback_take = 1'b0;
    writeback_taken = writeback_state[0];
    writeback_taken_ray = writeback_ray[0];
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (writeback_valid[lane] && !write_second) begin
        writeback_ready = '0;
        writeback_ready[lane] = 1'b1;
        writeback_take = 1'b1;
        writeback_taken = writeback_state[lane];
        writeback_taken_ray = writeback_ray[lane];
      end
    end
  end

  // word 0 and word 1, macro 1 in the upper half
  assign write_state = writeback_take ? writeback_taken : RAY_STATE_INITIAL;
  assign write_first = {3'd0, write_state.count, write_state.sum,
                        3'd0, write_state.maximum, write_state.opacity, write_state.terminated,
                        write_state.k_next};
  assign write_last = {16'd0, write_state.color,
                       4'd0, write_state.minimum, write_state.minimum_depth, write_state.maximum_depth};

  assign drain_write = !write_second && !writeback_take && drain_active && !drain_write_next[8]
                       && (drain_initial || drain_write_next < drain_sent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= 9'd0;
      write_data <= 64'd0;
      write_second <= 1'b0;
      write_drain <= 1'b0;
      write_ray <= 8'd0;
      write_hold <= 64'd0;
    end else if (write_second) begin
      write_address <= {write_ray, 1'b1};
      write_data <= write_hold;
      write_second <= 1'b0;
    end else if (writeback_take) begin
      write_enable <= 1'b1;
      write_address <= {writeback_taken_ray, 1'b0};
      write_data <= write_first;
      write_hold <= write_last;
      write_second <= 1'b1;
      write_drain <= 1'b0;
      write_ray <= writeback_taken_ray;
    end else if (drain_write) begin
      write_enable <= 1'b1;
      write_address <= {drain_write_next[7:0], 1'b0};
      write_data <= write_first;
      write_hold <= write_last;
      write_second <= 1'b1;
      write_drain <= 1'b1;
      write_ray <= drain_write_next[7:0];
    end else begin
      write_enable <= 1'b0;
    end
  end

  assign memory_write_enable = {2{write_enable}};
  assign memory_write_address = {2{write_address}};
  assign memory_write_data = write_data;

  // scoreboard and pixel-pending bits
  // a mark clears as word 1 is handed to the macro, so a read started after it sees both words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      pending <= '1;
    end else begin
      for (int ray = 0; ray < 256; ray++) begin
        if (start_setup && setup_ray == 8'(ray)) begin
          in_flight[ray] <= 1'b1;
        end else if ((setup_drop && setup_drop_ray == 8'(ray))
                     || (write_second && !write_drain && write_ray == 8'(ray))) begin
          in_flight[ray] <= 1'b0;
        end

        // pending is raised at the end of the tile, ahead of the drain, so that no ray of
        // the next tile is set up between the last write-back and the start of the drain
        if (tile_last_issued) begin
          pending[ray] <= 1'b1;
        end else if (write_second && write_drain && write_ray == 8'(ray)) begin
          pending[ray] <= 1'b0;
        end
      end
    end
  end

  // initialisation after reset, and the drain after each tile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b1;
      drain_initial <= 1'b1;
      drain_request <= 1'b0;
      drain_read_next <= 9'd0;
      drain_write_next <= 9'd0;
      drain_sent <= 9'd0;
      drain_reads <= 2'd0;
    end else begin
      if (tile_last_issued) begin
        drain_request <= 1'b1;
      end else if (drain_start) begin
        drain_request <= 1'b0;
      end

      if (drain_start) begin
        drain_active <= 1'b1;
        drain_initial <= 1'b0;
        drain_read_next <= 9'd0;
        drain_write_next <= 9'd0;
        drain_sent <= 9'd0;
      end else begin
        if (start_drain) begin
          drain_read_next <= drain_read_next + 9'd1;
        end
        if (drain_write) begin
          drain_write_next <= drain_write_next + 9'd1;
        end
        if (pixel_pop) begin
          drain_sent <= drain_sent + 9'd1;
        end
        if (write_second && write_drain && write_ray == 8'd255) begin
          drain_active <= 1'b0;
          drain_initial <= 1'b0;
        end
      end

      drain_reads <= drain_reads + 2'(start_drain) - 2'(drain_data_valid);
    end
  end

  // pixel output, head and one spare entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (pixel_pop && spare_valid) begin
        spare_valid <= drain_data_valid;
      end else if (!pixel_valid || pixel_pop) begin
        pixel_valid <= drain_data_valid;
      end else if (drain_data_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_pop && spare_valid) begin
      pixel_state <= spare_state;
      if (drain_data_valid) begin
        spare_state <= read_state;
      end
    end else if (!pixel_valid || pixel_pop) begin
      if (drain_data_valid) begin
        pixel_state <= read_state;
      end
    end else if (drain_data_valid) begin
      spare_state <= read_state;
    end
  end

endmodule
