diff -ru a/rtl/ray_stepper.sv b/rtl/ray_stepper.sv
--- a/rtl/ray_stepper.sv
+++ b/rtl/ray_stepper.sv
@@ -47,7 +47,8 @@
   input  logic [LANES-1:0][7:0]        terminate_ray,
   input  logic                         lanes_busy,
   output logic [1:0]                   issue_count,
-  output logic                         busy
+  output logic                         busy,
+  output logic                         brick_wait
 );
 
   // set-ups in flight plus queued segments
@@ -723,4 +724,7 @@
 
   assign busy = tile_active || held != 2'b00 || slot_busy != '0 || cur_valid != '0;
 
+  // every brick taken so far is released and the tile's next one is not yet complete
+  assign brick_wait = tile_active && held == 2'b00;
+
 endmodule
diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -19,6 +19,7 @@
   input  logic        tile_done,
   input  logic        stream_error,
   input  logic        busy,
+  input  logic        brick_wait,
   input  logic [1:0]  issue_count,
   output logic [19:0] origin_x,
   output logic [19:0] origin_y,
@@ -88,8 +89,10 @@
 
   logic        status_tile_done;
   logic        status_stream_error;
+  logic        status_brick_wait;
   logic        status_tile_done_next;
   logic        status_stream_error_next;
+  logic        status_brick_wait_next;
   logic [2:1]  interrupt_enable;
   logic [2:1]  interrupt_enable_next;
   logic        interrupt_enable_write;
@@ -211,6 +214,7 @@
   assign status_clear = perform_write & (request_address == STATUS) & request_strobe[0];
   assign status_tile_done_next = tile_done | (status_tile_done & ~(status_clear & request_data[1]));
   assign status_stream_error_next = stream_error | (status_stream_error & ~(status_clear & request_data[2]));
+  assign status_brick_wait_next = brick_wait | (status_brick_wait & ~(status_clear & request_data[4]));
 
   assign interrupt_enable_write = perform_write & (request_address == INT_ENABLE) & request_strobe[0];
   assign interrupt_enable_next = interrupt_enable_write ? request_data[2:1] : interrupt_enable;
@@ -219,10 +223,12 @@
     if (!rst_n) begin
       status_tile_done <= 1'b0;
       status_stream_error <= 1'b0;
+      status_brick_wait <= 1'b0;
       interrupt_enable <= 2'b00;
     end else begin
       status_tile_done <= status_tile_done_next;
       status_stream_error <= status_stream_error_next;
+      status_brick_wait <= status_brick_wait_next;
       interrupt_enable <= interrupt_enable_next;
     end
   end
@@ -262,7 +268,7 @@
     read_value = 32'h0000_0000;
     case (request_address)
       CAPABILITY: read_value = {28'd0, LANE_COUNT};
-      STATUS: read_value = {29'd0, status_stream_error, status_tile_done, busy};
+      STATUS: read_value = {27'd0, status_brick_wait, 1'b0, status_stream_error, status_tile_done, busy};
       INT_ENABLE: read_value = {29'd0, interrupt_enable, 1'b0};
       PERF_SAMPLES: read_value = perf_samples;
       PERF_CYCLES: read_value = perf_cycles;
diff -ru a/rtl/sample_lane.sv b/rtl/sample_lane.sv
--- a/rtl/sample_lane.sv
+++ b/rtl/sample_lane.sv
@@ -19,7 +19,6 @@
   input  logic [7:0]      opacity_slope,
   input  logic [8:0]      opacity_threshold,
   input  logic [7:0]      depth_decay,
-  input  logic            carry_in,
   output logic            terminate_valid,
   output logic [7:0]      terminate_ray,
   output logic            writeback_valid,
@@ -142,10 +141,11 @@
   logic [9:0]   margin;
   logic [9:0]   margin_less_one;
 
-  // only bits 15:8 are read, and revision B0 wires bit 7 to the carry-in in metal
+  // bits 15:8 give the increment, and bit 7 rounds the opacity update alone
   /* verilator lint_off UNUSEDSIGNAL */
   logic [16:0]  product;
   /* verilator lint_on UNUSEDSIGNAL */
+  logic         carry_in;
 
   assign head = incoming[0];
   assign current = load_start ? head.accumulator : accumulator;
@@ -158,6 +158,7 @@
   );
 
   assign increment = product[15:8];
+  assign carry_in = product[7];
 
   // Update and termination compare for both carry values, selected by the
   // carry and the sample's count at the end, so that B0's late p[7] passes
diff -ru a/rtl/weser_vr.sv b/rtl/weser_vr.sv
--- a/rtl/weser_vr.sv
+++ b/rtl/weser_vr.sv
@@ -81,6 +81,7 @@
   logic        tile_done;
   logic        stream_error;
   logic        status_busy;
+  logic        brick_wait;
   logic [1:0]  issue_count;
   logic        loader_busy;
   logic        stepper_busy;
@@ -220,6 +221,7 @@
     .tile_done(tile_done),
     .stream_error(stream_error),
     .busy(status_busy),
+    .brick_wait(brick_wait),
     .issue_count(issue_count),
     .origin_x(origin_x),
     .origin_y(origin_y),
@@ -307,13 +309,13 @@
     .terminate_ray(terminate_ray),
     .lanes_busy(lanes_busy),
     .issue_count(issue_count),
-    .busy(stepper_busy)
+    .busy(stepper_busy),
+    .brick_wait(brick_wait)
   );
 
   // sample lanes, lane A (index 0) on bank port 1 and lane B on port 0
   for (genvar lane = 0; lane < LANES; lane++) begin : sample_path
 
-    logic            carry_in;
     logic            corner_valid;
     logic [7:0]      corner_ray;
     logic [9:0]      corner_depth;
@@ -322,10 +324,12 @@
     logic [23:0]     corner_fraction;
     logic [7:0][7:0] corner_value;
 
-    // revision B0 rewires this cell to the product bit below the cut
+    // the cell stays in place without a load, since B0 takes the carry-in from product bit 7
+    /* verilator lint_off PINCONNECTEMPTY */
     tie_low carry_tie (
-      .low(carry_in)
+      .low()
     );
+    /* verilator lint_on PINCONNECTEMPTY */
 
     bank_reader reader (
       .clk(clk),
@@ -366,7 +370,6 @@
       .opacity_slope(opacity_slope),
       .opacity_threshold(opacity_threshold),
       .depth_decay(depth_decay),
-      .carry_in(carry_in),
       .terminate_valid(terminate_valid[lane]),
       .terminate_ray(terminate_ray[lane]),
       .writeback_valid(writeback_valid[lane]),
