// a ray's next segment is set up only after the previous one is written back to memory,
// and a segment stays on one lane from its first sample to its write-back
module ray_ownership_probe (
  input logic         clk,
  input logic         core_reset_n,
  input logic         memory_write_enable,
  input logic [8:0]   memory_write_address,
  input logic [1:0]   writeback_valid,
  input logic [1:0]   writeback_ready,
  input logic [15:0]  writeback_ray,
  input logic         setup_drop,
  input logic [7:0]   setup_drop_ray,
  input logic         setup_valid,
  input logic         setup_ready,
  input logic [7:0]   setup_ray,
  input logic [1:0]   issue_valid,
  input logic [15:0]  issue_ray,
  input logic [1:0]   issue_first,
  input logic         setup_active,
  input logic         setup_finished,
  input logic [255:0] open_rays,
  input logic [255:0] served_rays,
  input logic [255:0] in_flight
);

  int           setup_cycle [256];
  int           ray_lane [256];
  bit           writeback_waiting [256];
  int           cycle = 0;
  int           setups = 0;
  int           errors = 0;
  int           own_waits = 0;
  int           crossing_waits = 0;
  int           group_start [4] = '{55, 112, 192, 231};
  bit           crossing_seen = 1'b0;
  bit           groups_seen = 1'b0;
  logic [255:0] waiting;
  logic [255:0] groups_waited = '0;

  function automatic void clear();
    for (int ray = 0; ray < 256; ray++) begin
      setup_cycle[ray] = -1;
      ray_lane[ray] = -1;
      writeback_waiting[ray] = 1'b0;
    end
  endfunction

  function automatic void report(string message);
    errors++;
    $error("probe: cycle %0d: %s", cycle, message);
  endfunction

  initial
    clear();

  always @(posedge clk) begin
    int ray;
    cycle++;
    if (!core_reset_n)
      clear();
    else begin
      // write-back reaches memory at the write of the ray's low word
      if (memory_write_enable && memory_write_address[0]) begin
        ray = int'(memory_write_address[8:1]);
        if (writeback_waiting[ray]) begin
          writeback_waiting[ray] = 1'b0;
          setup_cycle[ray] = -1;
        end
      end

      for (int lane = 0; lane < 2; lane++)
        if (writeback_valid[lane] && writeback_ready[lane]) begin
          ray = int'(writeback_ray[8*lane +: 8]);
          if (ray_lane[ray] != lane)
            report($sformatf("lane %0d writes back ray %0d, which lane %0d holds", lane, ray, ray_lane[ray]));
          ray_lane[ray] = -1;
          writeback_waiting[ray] = 1'b1;
        end

      if (setup_drop)
        setup_cycle[int'(setup_drop_ray)] = -1;
      if (setup_valid && setup_ready) begin
        ray = int'(setup_ray);
        setups++;
        if (setup_cycle[ray] >= 0)
          report($sformatf("ray %0d set up again before the write-back of its segment set up at cycle %0d",
                           ray, setup_cycle[ray]));
        setup_cycle[ray] = cycle;
      end

      for (int lane = 0; lane < 2; lane++) begin
        if (!issue_valid[lane])
          continue;
        ray = int'(issue_ray[8*lane +: 8]);
        if (issue_first[lane]) begin
          if (ray_lane[ray] >= 0)
            report($sformatf("ray %0d starts a segment on lane %0d while lane %0d holds one", ray, lane, ray_lane[ray]));
          if (setup_cycle[ray] < 0)
            report($sformatf("ray %0d starts a segment on lane %0d without a set-up", ray, lane));
          ray_lane[ray] = lane;
        end else if (ray_lane[ray] != lane)
          report($sformatf("sample of ray %0d on lane %0d outside a segment of that lane", ray, lane));
      end

      // open rays that set-up passes over only because their own segment is in flight
      if (setup_active && !setup_finished) begin
        waiting = open_rays & ~served_rays & in_flight;
        if (waiting != '0)
          own_waits++;
        if (weser_vr_tb.case_name == "crossing") begin
          crossing_seen = 1'b1;
          if (waiting[12])
            crossing_waits++;
        end
        if (weser_vr_tb.case_name == "crossing_groups") begin
          groups_seen = 1'b1;
          groups_waited |= waiting;
        end
      end
    end
  end

  // the crossing case must reach the hazard it was made for
  final begin
    $display("probe: %0d set-ups, %0d cycles in which set-up waited for a ray's own write-back, %0d of them for ray 12 of crossing",
             setups, own_waits, crossing_waits);
    if (crossing_seen && crossing_waits == 0)
      $error("probe: set-up never waited for ray 12 of crossing while its own segment was in flight");

    // the five upper rays of each group in crossing_groups, in flight when the third brick is taken
    if (groups_seen) begin
      int missed;
      missed = 0;
      foreach (group_start[tile])
        for (int ray = group_start[tile] + 3; ray < group_start[tile] + 8; ray++)
          if (!groups_waited[ray]) begin
            missed++;
            $error("probe: set-up never waited for ray %0d of crossing_groups while its own segment was in flight", ray);
          end
      $display("probe: set-up waited for %0d of the 20 crossing rays of crossing_groups", 20 - missed);
    end
  end

endmodule

// the clk domain performs only requests that the interface issued, each once
module request_probe (
  input logic       clk,
  input logic       axil_clk,
  input logic       core_reset_n,
  input logic       axil_reset_n,
  input logic       issue,
  input logic       perform,
  input logic       request_write,
  input logic [5:0] request_address
);

  int issued = 0;
  int performed = 0;

  // The hand-off sees axil_rst_n through its own synchronizer, so a held request can
  // still be issued at the edges after axil_rst_n is asserted, and the clk domain then
  // performs it once. Only rst_n clears the count.
  always @(posedge axil_clk)
    if (core_reset_n && issue)
      issued++;

  always @(posedge clk) begin
    if (!core_reset_n)
      issued = 0;
    if (core_reset_n && perform) begin
      if (issued == 0)
        $error("probe: the clk domain performs a %s of word %0d that was never issued",
               request_write ? "write" : "read", request_address);
      else begin
        issued--;
        performed++;
      end
    end
  end

  final
    $display("probe: %0d requests performed in the clk domain", performed);

endmodule

// PERF_SAMPLES counts the issued samples and PERF_CYCLES the cycles from the first issue
// after a clear to the latest, both inclusive
module performance_probe (
  input logic        clk,
  input logic        core_reset_n,
  input logic [1:0]  issue_valid,
  input logic        perf_clear,
  input logic [31:0] perf_samples,
  input logic [31:0] perf_cycles,
  input logic        tile_start
);

  longint cycle = 0;
  longint samples = 0;
  longint first_issue = -1;
  longint last_issue = -1;
  longint tile_change = -1;
  int     tile_changes = 0;
  longint shortest_gap = -1;
  int     mismatches = 0;

  always @(posedge clk) begin
    longint expected_cycles;
    int count;
    cycle++;
    count = int'(issue_valid[0]) + int'(issue_valid[1]);
    if (!core_reset_n) begin
      samples = 0;
      first_issue = -1;
      last_issue = -1;
      tile_change = -1;
    end else begin
      expected_cycles = first_issue < 0 ? 0 : last_issue - first_issue + 1;
      if ((perf_samples !== 32'(samples) || perf_cycles !== 32'(expected_cycles)) && mismatches < 10) begin
        mismatches++;
        $error("probe: PERF_SAMPLES %0d and PERF_CYCLES %0d, but %0d samples were issued over %0d cycles",
               perf_samples, perf_cycles, samples, expected_cycles);
      end

      // cycles without an issue between a tile's last issue and the next tile's first
      if (tile_start)
        tile_change = last_issue;
      if (count > 0 && tile_change >= 0) begin
        tile_changes++;
        if (shortest_gap < 0 || cycle - tile_change - 1 < shortest_gap)
          shortest_gap = cycle - tile_change - 1;
        tile_change = -1;
      end

      if (perf_clear) begin
        samples = 0;
        first_issue = -1;
        last_issue = -1;
      end else if (count > 0) begin
        samples += count;
        if (first_issue < 0)
          first_issue = cycle;
      end
      if (count > 0)
        last_issue = cycle;
    end
  end

  final
    $display("probe: %0d tile changes, at least %0d cycles without an issue at each", tile_changes, shortest_gap);

endmodule

// revision B0 takes each lane's opacity carry-in from bit 7 of its own product, in the
// run +test=b0_rounding; every other run checks the A0 carry-in of 0
module carry_probe (
  input logic       clk,
  input logic       core_reset_n,
  input logic [1:0] valid,
  input logic [1:0] carry,
  input logic [1:0] product_bit
);

  string test = "";
  bit    b0 = 1'b0;
  int    checks = 0;
  int    ones = 0;
  int    mismatches = 0;

  initial begin
    void'($value$plusargs("test=%s", test));
    b0 = test == "b0_rounding";
  end

  always @(b0, sample_path[0].sampler.product[7])
    if (b0)
      force sample_path[0].carry_in = sample_path[0].sampler.product[7];

  always @(b0, sample_path[1].sampler.product[7])
    if (b0)
      force sample_path[1].carry_in = sample_path[1].sampler.product[7];

  always @(posedge clk)
    if (core_reset_n)
      for (int lane = 0; lane < 2; lane++)
        if (valid[lane]) begin
          checks++;
          if (carry[lane])
            ones++;
          if (carry[lane] !== (b0 ? product_bit[lane] : 1'b0) && mismatches < 10) begin
            mismatches++;
            $error("probe: lane %0d opacity carry-in %b with product bit 7 %b in %s", lane, carry[lane],
                   product_bit[lane], b0 ? "B0" : "A0");
          end
        end

  final begin
    $display("probe: %0d samples in %s, %0d with a carry-in of 1", checks, b0 ? "B0" : "A0", ones);
    if (b0 && ones == 0)
      $error("probe: the B0 run never drove a carry-in of 1");
  end

endmodule

bind weser_vr ray_ownership_probe ownership_probe (
  .clk(clk),
  .core_reset_n(core_reset_n),
  .memory_write_enable(memory_write_enable[0]),
  .memory_write_address(memory_write_address[0]),
  .writeback_valid(writeback_valid),
  .writeback_ready(writeback_ready),
  .writeback_ray(writeback_ray),
  .setup_drop(setup_drop),
  .setup_drop_ray(setup_drop_ray),
  .setup_valid(setup_valid),
  .setup_ready(setup_ready),
  .setup_ray(setup_ray),
  .issue_valid(issue_valid),
  .issue_ray(issue_ray),
  .issue_first(issue_first),
  .setup_active(stepper.setup_active),
  .setup_finished(stepper.setup_finished),
  .open_rays(stepper.open_rays),
  .served_rays(stepper.served_rays),
  .in_flight(ray_states.in_flight)
);

bind weser_vr request_probe hand_off_probe (
  .clk(clk),
  .axil_clk(axil_clk),
  .core_reset_n(core_reset_n),
  .axil_reset_n(axil_reset_n),
  .issue(axil.issue),
  .perform(registers.perform),
  .request_write(request_write),
  .request_address(request_address)
);

bind weser_vr performance_probe counter_probe (
  .clk(clk),
  .core_reset_n(core_reset_n),
  .issue_valid(issue_valid),
  .perf_clear(registers.perf_clear),
  .perf_samples(registers.perf_samples),
  .perf_cycles(registers.perf_cycles),
  .tile_start(tile_start)
);

bind weser_vr carry_probe rounding_probe (
  .clk(clk),
  .core_reset_n(core_reset_n),
  .valid({sample_path[1].sampler.valid[8], sample_path[0].sampler.valid[8]}),
  .carry({sample_path[1].carry_in, sample_path[0].carry_in}),
  .product_bit({sample_path[1].sampler.product[7], sample_path[0].sampler.product[7]})
);
