module weser_vr_tb;

  localparam int BEAT_LIMIT = 16384;
  localparam int PIXEL_LIMIT = 4096;
  localparam int WRITE_LIMIT = 256;
  localparam int TILE_PIXELS = 256;
  localparam int BRICK_BEATS = 512;
  localparam int ERROR_LIMIT = 25;
  localparam int QUIET_LIMIT = 20000;

  // a domain leaves reset at the second clock edge after its reset pin rises, and
  // s_axis_voxel_tready rises at the next clk edge
  localparam int RELEASE_EDGES = 2;

  // the AXI-Lite readies fall at the third axil_clk edge after rst_n falls, and rise at
  // the third after the clk domain's release or the fifth after axil_rst_n rises
  localparam int READY_EDGES = 3;
  localparam int AXIL_READY_EDGES = 5;

  localparam logic [7:0] CAPABILITY = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] INT_ENABLE = 8'h08;
  localparam logic [7:0] PERF_CLEAR = 8'h0C;
  localparam logic [7:0] PERF_SAMPLES = 8'h10;
  localparam logic [7:0] PERF_CYCLES = 8'h14;
  localparam logic [7:0] ORIGIN_X = 8'h20;
  localparam logic [7:0] ORIGIN_Y = 8'h24;
  localparam logic [7:0] RAY_LENGTH = 8'h60;
  localparam logic [7:0] OPACITY_RAMP = 8'h64;
  localparam logic [7:0] DEPTH_DECAY = 8'h6C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int PENDING = 0;
  localparam int DONE = 1;
  localparam int DROPPED = 2;

  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_EXACT = 1;
  localparam int EXPECT_EITHER = 2;
  localparam int EXPECT_CAPABILITY = 3;
  localparam int EXPECT_STATUS = 4;

  localparam int KIND_UNMAPPED = 0;
  localparam int KIND_PARAMETER = 1;
  localparam int KIND_CAPABILITY = 2;
  localparam int KIND_STATUS = 3;
  localparam int KIND_INT_ENABLE = 4;
  localparam int KIND_PERF_CLEAR = 5;
  localparam int KIND_PERF = 6;

  localparam int RANDOM_VOXEL = 0;
  localparam int RANDOM_PIXEL = 1;
  localparam int RANDOM_AXIL = 2;
  localparam int RANDOM_TEST = 3;

  // revision B0: pixels in its rounding, and STATUS bit 4 (brick_wait)
`ifdef REVISION_B0
  localparam bit B0 = 1'b1;
`else
  localparam bit B0 = 1'b0;
`endif
  localparam string PIXEL_FILE = B0 ? "pixels_b0.hex" : "pixels.hex";
  localparam int WAIT_EITHER = 2;

  // ports
  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axil_rst_n = 1'b1;
  logic [63:0] s_axis_voxel_tdata = '0;
  logic [15:0] s_axis_voxel_tuser = '0;
  logic        s_axis_voxel_tlast = 1'b0;
  logic        s_axis_voxel_tvalid = 1'b0;
  logic        s_axis_voxel_tready;
  logic [63:0] m_axis_pixel_tdata;
  logic        m_axis_pixel_tlast;
  logic        m_axis_pixel_tvalid;
  logic        m_axis_pixel_tready = 1'b0;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        irq;
  logic [7:0]  scan_out;

  weser_vr dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_axis_voxel_tdata(s_axis_voxel_tdata),
    .s_axis_voxel_tuser(s_axis_voxel_tuser),
    .s_axis_voxel_tlast(s_axis_voxel_tlast),
    .s_axis_voxel_tvalid(s_axis_voxel_tvalid),
    .s_axis_voxel_tready(s_axis_voxel_tready),
    .m_axis_pixel_tdata(m_axis_pixel_tdata),
    .m_axis_pixel_tlast(m_axis_pixel_tlast),
    .m_axis_pixel_tvalid(m_axis_pixel_tvalid),
    .m_axis_pixel_tready(m_axis_pixel_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // run settings
  real         period_ns = 12.5;
  string       test_name = "workload";
  int unsigned seed = 1;
  int unsigned random_state [4];
  int          cycle = 0;
  int          cycle_limit = 150000;
  int          error_count = 0;
  int          protocol_errors = 0;
  int          quiet_cycles = 0;
  int          stream_quiet_cycles = 0;
  bit          finished = 1'b0;

  // case data
  string       case_name = "";
  logic [83:0] voxel_words [BEAT_LIMIT];
  logic [63:0] pixel_words [PIXEL_LIMIT];
  logic [55:0] write_words [WRITE_LIMIT];
  logic [31:0] meta_words [4];
  int          beat_total = 0;
  int          pixel_total = 0;
  int          write_total = 0;
  int          tile_total = 0;
  int          tile_first_beat [256];
  int          tile_end_beat [256];
  bit          case_abort = 1'b0;
  bit          case_running = 1'b0;

  // voxel source
  int          voxel_next = 0;
  int          voxel_limit = 0;
  int          voxel_gap_percent = 0;
  int          voxel_bad_tlast_beat = -1;
  int          voxel_hold_beat = -1;
  int          voxel_accept_cycle = -1;
  bit          voxel_repeat = 1'b0;
  int          voxel_first_accept_cycle = -1;

  // pixel sink
  bit          pixel_armed = 1'b0;
  int          pixel_received = 0;
  int          pixel_expected = 0;
  int          pixel_ready_percent = 100;
  bit          pixel_hold = 1'b0;
  int          pixel_hold_at = -1;
  int          pixel_hold_next = -1;
  int          pixel_release_cycle = -1;
  int          pixel_last_cycle = -1;
  int          pixel_mismatches = 0;
  int          pixels_checked = 0;

  // reset control, cycles of the negedge at which a pin changes
  int          core_assert_at = -1;
  int          core_release_at = -1;
  int          axil_assert_at = -1;
  int          axil_release_at = -1;
  int          core_edges = 0;
  int          axil_edges = 0;
  bit          core_in_reset = 1'b1;
  bit          axil_in_reset = 1'b1;
  bit          powered = 1'b0;
  bit          started = 1'b0;
  int          axil_parity = 1;

  // AXI-Lite readies: the coming axil_clk edge is the nth since rst_n fell, since the
  // clk domain's release, or since axil_rst_n rose
  int          fall_edges = 1000;
  int          reopen_edges = 0;
  int          axil_open_edges = 0;
  bit          readies_closed = 1'b1;
  bit          core_window = 1'b0;
  realtime     axil_rise_time = 0.0;

  // snapshot in the last quarter of every clk cycle
  bit          snapshot_valid = 1'b0;
  logic        snap_rst_n, snap_axil_rst_n, snap_axil_edge;
  logic        snap_voxel_valid, snap_voxel_ready, snap_voxel_last;
  logic        snap_pixel_valid, snap_pixel_ready, snap_pixel_last;
  logic [63:0] snap_pixel_data;
  logic        snap_awvalid, snap_awready, snap_wvalid, snap_wready;
  logic        snap_bvalid, snap_bready, snap_arvalid, snap_arready, snap_rvalid, snap_rready;
  logic [1:0]  snap_bresp, snap_rresp;
  logic [31:0] snap_rdata;
  logic        snap_irq;
  logic        last_rst_n = 1'b0;
  logic        stalled_pixel_valid = 1'b0;
  logic [64:0] stalled_pixel = '0;
  logic        stalled_b = 1'b0;
  logic [1:0]  stalled_bresp = '0;
  logic        stalled_r = 1'b0;
  logic [33:0] stalled_rdata = '0;

  // axi-lite master
  typedef struct packed {
    logic [15:0] id;
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [2:0]  address_delay;
    logic [2:0]  data_delay;
    logic        slverr_allowed;
    logic        slverr_required;
    logic        accepted_after_reset;
    logic [2:0]  expectation;
    logic [31:0] expected;
    logic [31:0] alternative;
    logic [31:0] writes_seen;
  } request_t;

  request_t    write_pending [$];
  request_t    read_pending [$];
  request_t    write_outstanding [$];
  request_t    read_outstanding [$];
  request_t    write_current;
  request_t    read_current;
  request_t    scheduled_request;
  bit          scheduled_armed = 1'b0;
  int          scheduled_cycle = -1;
  bit          write_active = 1'b0;
  bit          read_active = 1'b0;
  bit          address_done = 1'b0;
  bit          data_done = 1'b0;
  int          address_wait = 0;
  int          data_wait = 0;
  int          axil_first_accept_cycle = -1;
  int          next_id = 1;
  int          result_state [65536];
  logic [1:0]  result_response [65536];
  logic [31:0] result_data [65536];
  int          accept_cycle [65536];
  int          response_ready_percent = 100;
  bit          skew_enabled = 1'b0;
  bit          background_reads = 1'b0;
  bit          background_writes = 1'b0;
  bit          hold_bready = 1'b0;
  bit          hold_rready = 1'b0;
  int          axil_transfers = 0;

  // register model, by word address
  logic [31:0] model_value [64];
  logic [31:0] model_other [64];
  bit          model_ambiguous [64];
  int          model_writes [64];
  int          lanes_seen = 0;

  // status and interrupt model
  int          tile_done_model = 0;
  int          stream_error_model = 0;
  int          clear_windows = 0;
  bit          set_in_window = 1'b0;
  int          enable_writes = 0;
  int          status_event_cycle = 0;
  int          irq_settle = 0;
  int          irq_checks = 0;

  // expected pixels, pixels_b0.hex for revision B0 rounding
  string       pixel_file = PIXEL_FILE;

  // brick_wait model of B0: 0, 1 or WAIT_EITHER once a tile of two bricks or more may have
  // set it; the directed test brick_wait checks the bit itself
  int          brick_wait_model = 0;
  bit          brick_wait_directed = 1'b0;
  bit          case_waits = 1'b0;
  int          wait_possible_cycle = -1000;

  // requests answered OKAY since the last reset of either domain, modulo 2, which is
  // the level of the request toggle between the two domains
  bit          request_parity = 1'b0;

  // workload: counters read at the first beat of every brick
  bit          perf_snapshots = 1'b0;
  int          brick_accept_cycle [64];
  int          perf_samples_id [64];
  int          perf_cycles_id [64];

  // random numbers
  function automatic int unsigned draw(int stream);
    int unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic void seed_streams(int unsigned value);
    random_state[RANDOM_VOXEL] = value * 32'h9E37_79B9 + 32'h1234_5678;
    random_state[RANDOM_PIXEL] = value * 32'h85EB_CA6B + 32'h2345_6789;
    random_state[RANDOM_AXIL] = value * 32'hC2B2_AE35 + 32'h3456_789A;
    random_state[RANDOM_TEST] = value * 32'h27D4_EB2F + 32'h4567_89AB;
    for (int stream = 0; stream < 4; stream++)
      if (random_state[stream] == 0)
        random_state[stream] = 32'h1;
  endfunction

  function automatic bit chance(int stream, int percent);
    return int'(draw(stream) % 100) < percent;
  endfunction

  function automatic int between(int stream, int low, int high);
    return low + int'(draw(stream) % unsigned'(high - low + 1));
  endfunction

  // reporting
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("summary: test %s, %0d cycles, %0d pixels checked, %0d mismatched, %0d register transfers, %0d irq checks, %0d protocol errors, %0d errors",
             test_name, cycle, pixels_checked, pixel_mismatches, axil_transfers, irq_checks, protocol_errors, error_count);
    if (error_count == 0 && protocol_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void fail(string message);
    error_count++;
    $display("error: cycle %0d: %s", cycle, message);
  endfunction

  function automatic void protocol_error(string message);
    protocol_errors++;
    $display("error: cycle %0d: protocol: %s", cycle, message);
  endfunction

  // the caller stops here, so nothing is printed after the verdict
  task automatic fatal(string message);
    fail(message);
    finish_run();
    forever
      @(posedge clk);
  endtask

  // register map
  function automatic int kind_of(logic [7:0] address);
    case (address & 8'hFC)
      8'h00: return KIND_CAPABILITY;
      8'h04: return KIND_STATUS;
      8'h08: return KIND_INT_ENABLE;
      8'h0C: return KIND_PERF_CLEAR;
      8'h10, 8'h14: return KIND_PERF;
      8'h20, 8'h24, 8'h28, 8'h30, 8'h34, 8'h38, 8'h40, 8'h44, 8'h48,
      8'h50, 8'h54, 8'h58, 8'h60, 8'h64, 8'h68, 8'h6C: return KIND_PARAMETER;
      default: return KIND_UNMAPPED;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(logic [7:0] address);
    case (address & 8'hFC)
      8'h08: return 32'h0000_0006;
      8'h20, 8'h24, 8'h28: return 32'h000F_FFFF;
      8'h30, 8'h34, 8'h38, 8'h40, 8'h44, 8'h48, 8'h50, 8'h54, 8'h58, 8'h64: return 32'h0000_FFFF;
      8'h60: return 32'h0000_07FF;
      8'h68: return 32'h0000_01FF;
      8'h6C: return 32'h0000_00FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [7:0] address);
    case (address & 8'hFC)
      8'h30, 8'h44, 8'h58, 8'h68: return 32'h100;
      default: return 32'h0;
    endcase
  endfunction

  function automatic string register_name(logic [7:0] address);
    case (address & 8'hFC)
      8'h00: return "CAPABILITY";
      8'h04: return "STATUS";
      8'h08: return "INT_ENABLE";
      8'h0C: return "PERF_CLEAR";
      8'h10: return "PERF_SAMPLES";
      8'h14: return "PERF_CYCLES";
      8'h20: return "ORIGIN_X";
      8'h24: return "ORIGIN_Y";
      8'h28: return "ORIGIN_Z";
      8'h30: return "PIXEL_U_X";
      8'h34: return "PIXEL_U_Y";
      8'h38: return "PIXEL_U_Z";
      8'h40: return "PIXEL_V_X";
      8'h44: return "PIXEL_V_Y";
      8'h48: return "PIXEL_V_Z";
      8'h50: return "STEP_X";
      8'h54: return "STEP_Y";
      8'h58: return "STEP_Z";
      8'h60: return "RAY_LENGTH";
      8'h64: return "OPACITY_RAMP";
      8'h68: return "OPACITY_THRESHOLD";
      8'h6C: return "DEPTH_DECAY";
      default: return $sformatf("unmapped 0x%02x", address);
    endcase
  endfunction

  function automatic bit modelled(logic [7:0] address);
    return kind_of(address) == KIND_PARAMETER || kind_of(address) == KIND_INT_ENABLE;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe, logic [7:0] address);
    logic [31:0] bytes;
    bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return ((old_value & ~bytes) | (data & bytes)) & field_mask(address);
  endfunction

  function automatic void reset_model();
    for (int index = 0; index < 64; index++) begin
      model_value[index] = reset_value(8'(index * 4));
      model_other[index] = model_value[index];
      model_ambiguous[index] = 1'b0;
      model_writes[index]++;
    end
    tile_done_model = 0;
    stream_error_model = 0;
    clear_windows = 0;
    enable_writes = 0;
    irq_settle = 0;
    status_event_cycle = cycle;
    brick_wait_model = brick_wait_directed ? WAIT_EITHER : 0;
  endfunction

  // case files
  task automatic open_or_fail(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fatal($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  task automatic load_case(string name);
    string folder;
    int tiles;
    logic [15:0] header;
    folder = {"tests/cases/", name, "/"};
    if (voxel_next != voxel_limit || s_axis_voxel_tvalid)
      fatal($sformatf("case %s loaded while beats of %s are still on offer", name, case_name));
    foreach (meta_words[i])
      meta_words[i] = '1;
    for (int i = 0; i < BEAT_LIMIT; i++)
      voxel_words[i] = '1;
    for (int i = 0; i < PIXEL_LIMIT; i++)
      pixel_words[i] = '1;
    for (int i = 0; i < WRITE_LIMIT; i++)
      write_words[i] = '1;
    open_or_fail({folder, "meta.hex"});
    open_or_fail({folder, "voxels.hex"});
    open_or_fail({folder, pixel_file});
    open_or_fail({folder, "writes.hex"});
    $readmemh({folder, "meta.hex"}, meta_words);
    $readmemh({folder, "voxels.hex"}, voxel_words);
    $readmemh({folder, pixel_file}, pixel_words);
    $readmemh({folder, "writes.hex"}, write_words);
    beat_total = int'(meta_words[0]);
    pixel_total = int'(meta_words[1]);
    write_total = int'(meta_words[2]);
    tile_total = int'(meta_words[3]);
    if (beat_total <= 0 || beat_total > BEAT_LIMIT || beat_total % BRICK_BEATS != 0
        || pixel_total <= 0 || pixel_total > PIXEL_LIMIT || pixel_total != TILE_PIXELS * tile_total
        || write_total < 0 || write_total > WRITE_LIMIT)
      fatal($sformatf("case %s: bad meta.hex (%0d beats, %0d pixels, %0d writes, %0d tiles)",
                      name, beat_total, pixel_total, write_total, tile_total));
    if (&voxel_words[beat_total - 1] || &pixel_words[pixel_total - 1]
        || (write_total > 0 && &write_words[write_total - 1]))
      fatal($sformatf("case %s: a data file is shorter than meta.hex says", name));
    tiles = 0;
    case_waits = 1'b0;
    for (int brick = 0; brick < beat_total / BRICK_BEATS; brick++) begin
      header = voxel_words[brick * BRICK_BEATS][79:64];
      if (header[12] && tiles < 256)
        tile_first_beat[tiles] = brick * BRICK_BEATS;
      if (header[13]) begin
        if (tiles < 256)
          tile_end_beat[tiles] = (brick + 1) * BRICK_BEATS;
        if (!header[12])
          case_waits = 1'b1;
        tiles++;
      end
    end
    if (tiles != tile_total)
      fatal($sformatf("case %s: %0d tiles in the brick headers, %0d in meta.hex", name, tiles, tile_total));
    case_name = name;
    voxel_next = 0;
    voxel_limit = 0;
    $display("case %s: %0d beats, %0d tiles, %0d pixels, %0d writes, expected pixels from %s", name, beat_total,
             tile_total, pixel_total, write_total, pixel_file);
  endtask

  // pixel check
  function automatic void check_pixel(int index, logic [63:0] got, logic got_last);
    logic [63:0] expected;
    logic expected_last;
    string fields;
    expected = pixel_words[index];
    expected_last = (index % TILE_PIXELS) == TILE_PIXELS - 1;
    pixels_checked++;
    if (got === expected && got_last === expected_last)
      return;
    pixel_mismatches++;
    fields = "";
    if (got[7:0] !== expected[7:0])
      fields = {fields, $sformatf(" maximum %0d/%0d", expected[7:0], got[7:0])};
    if (got[15:8] !== expected[15:8])
      fields = {fields, $sformatf(" minimum %0d/%0d", expected[15:8], got[15:8])};
    if (got[23:16] !== expected[23:16])
      fields = {fields, $sformatf(" average %0d/%0d", expected[23:16], got[23:16])};
    if (got[31:24] !== expected[31:24])
      fields = {fields, $sformatf(" composite %0d/%0d", expected[31:24], got[31:24])};
    if (got[41:32] !== expected[41:32])
      fields = {fields, $sformatf(" maximum_depth %0d/%0d", expected[41:32], got[41:32])};
    if (got[51:42] !== expected[51:42])
      fields = {fields, $sformatf(" minimum_depth %0d/%0d", expected[51:42], got[51:42])};
    if (got[60:52] !== expected[60:52])
      fields = {fields, $sformatf(" opacity %0d/%0d", expected[60:52], got[60:52])};
    if (got[61] !== expected[61])
      fields = {fields, $sformatf(" terminated %0d/%0d", expected[61], got[61])};
    if (got[62] !== expected[62])
      fields = {fields, $sformatf(" hit %0d/%0d", expected[62], got[62])};
    if (got[63] !== expected[63])
      fields = {fields, $sformatf(" bit63 %0d/%0d", expected[63], got[63])};
    if (got_last !== expected_last)
      fields = {fields, $sformatf(" tlast %0d/%0d", expected_last, got_last)};
    fail($sformatf("case %s pixel %0d (tile %0d ray %0d): expected %016x got %016x, expected/got:%s",
                   case_name, index, index / TILE_PIXELS, index % TILE_PIXELS, expected, got, fields));
  endfunction

  // status model events
  function automatic void status_event();
    status_event_cycle = cycle;
    irq_settle = 0;
    if (clear_windows > 0)
      set_in_window = 1'b1;
  endfunction

  function automatic void resolve_status(logic [31:0] value);
    tile_done_model = value[1];
    stream_error_model = value[2];
  endfunction

  // axi-lite requests
  function automatic int queue_request(bit write, logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    request_t request;
    int id;
    id = next_id;
    next_id = next_id == 65535 ? 1 : next_id + 1;
    request = '0;
    request.id = 16'(id);
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    if (skew_enabled) begin
      request.address_delay = 3'(between(RANDOM_AXIL, 0, 2));
      request.data_delay = 3'(between(RANDOM_AXIL, 0, 2));
    end
    result_state[id] = PENDING;
    result_response[id] = 2'bxx;
    result_data[id] = 'x;
    accept_cycle[id] = -1;
    if (write)
      write_pending.push_back(request);
    else
      read_pending.push_back(request);
    return id;
  endfunction

  function automatic int queue_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    return queue_request(1'b1, address, data, strobe);
  endfunction

  // a write whose address (late_address) or data is offered delay axil_clk cycles after the other half
  function automatic int queue_split_write(logic [7:0] address, logic [31:0] data, bit late_address, int delay);
    request_t request;
    int id;
    id = queue_write(address, data);
    request = write_pending.pop_back();
    if (late_address)
      request.address_delay = 3'(delay);
    else
      request.data_delay = 3'(delay);
    write_pending.push_back(request);
    return id;
  endfunction

  function automatic int queue_read(logic [7:0] address);
    return queue_request(1'b0, address, 32'h0, 4'h0);
  endfunction

  task automatic wait_request(int id);
    while (result_state[id] == PENDING)
      @(posedge clk);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int id;
    id = queue_write(address, data, strobe);
    wait_request(id);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    int id;
    id = queue_read(address);
    wait_request(id);
    data = result_data[id];
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  function automatic void accept_write(ref request_t request);
    int index;
    index = request.address[7:2];
    accept_cycle[request.id] = cycle;
    if (axil_first_accept_cycle < 0)
      axil_first_accept_cycle = cycle;
    axil_transfers++;
    request.accepted_after_reset = 1'b1;
    if (readies_closed)
      protocol_error($sformatf("write to %s accepted while the readies must be low", register_name(request.address)));
    if (core_window) begin
      request.slverr_allowed = 1'b1;
      request.slverr_required = 1'b1;
    end
    if (modelled(request.address)) begin
      request.alternative = model_value[index];
      model_value[index] = merge(model_value[index], request.data, request.strobe, request.address);
      model_other[index] = merge(model_other[index], request.data, request.strobe, request.address);
      if ((field_mask(request.address) & ~merge(32'h0, 32'hFFFF_FFFF, request.strobe, request.address)) == 0)
        model_ambiguous[index] = 1'b0;
      model_writes[index]++;
      if (kind_of(request.address) == KIND_INT_ENABLE) begin
        enable_writes++;
        irq_settle = 0;
      end
    end
    if (kind_of(request.address) == KIND_STATUS && request.strobe[0] && request.data[2:1] != 0) begin
      clear_windows++;
      set_in_window = 1'b0;
      status_event_cycle = cycle;
      irq_settle = 0;
    end
  endfunction

  function automatic void complete_write(logic [1:0] response);
    request_t request;
    int index;
    if (write_outstanding.size() == 0) begin
      protocol_error("write response with no write outstanding");
      return;
    end
    request = write_outstanding.pop_front();
    index = request.address[7:2];
    axil_transfers++;
    result_state[request.id] = DONE;
    result_response[request.id] = response;
    if (response == OKAY)
      request_parity = !request_parity;
    if (request.slverr_required && response != SLVERR)
      fail($sformatf("write to %s held or accepted under rst_n: response %b, expected SLVERR",
                     register_name(request.address), response));
    if (response == SLVERR && request.slverr_allowed) begin
      if (request.accepted_after_reset && modelled(request.address))
        model_value[index] = request.alternative;
    end else if (response != OKAY)
      fail($sformatf("write to %s: response %b, expected OKAY", register_name(request.address), response));
    if (kind_of(request.address) == KIND_INT_ENABLE) begin
      enable_writes--;
      irq_settle = 0;
    end
    if (B0 && kind_of(request.address) == KIND_STATUS && request.strobe[0] && request.data[4] && response == OKAY
        && !brick_wait_directed)
      brick_wait_model = wait_possible_cycle < accept_cycle[request.id] ? 0 : WAIT_EITHER;
    if (kind_of(request.address) == KIND_STATUS && request.strobe[0] && request.data[2:1] != 0) begin
      clear_windows--;
      status_event_cycle = cycle;
      irq_settle = 0;
      if (response == OKAY) begin
        if (set_in_window) begin
          if (request.data[1])
            tile_done_model = 2;
          if (request.data[2])
            stream_error_model = 2;
        end else begin
          if (request.data[1] && tile_done_model != 2)
            tile_done_model = 0;
          if (request.data[2] && stream_error_model != 2)
            stream_error_model = 0;
        end
      end
    end
  endfunction

  function automatic void accept_read(ref request_t request);
    int index;
    index = request.address[7:2];
    accept_cycle[request.id] = cycle;
    if (axil_first_accept_cycle < 0)
      axil_first_accept_cycle = cycle;
    axil_transfers++;
    request.accepted_after_reset = 1'b1;
    if (readies_closed)
      protocol_error($sformatf("read of %s accepted while the readies must be low", register_name(request.address)));
    if (core_window) begin
      request.slverr_allowed = 1'b1;
      request.slverr_required = 1'b1;
    end
    request.writes_seen = model_writes[index];
    case (kind_of(request.address))
      KIND_PARAMETER, KIND_INT_ENABLE: begin
        // A write enters the model when its second half is accepted, and axil_step takes it
        // ahead of a read accepted at the same edge, so a read accepted earlier sees the old value.
        request.expected = model_value[index];
        request.alternative = model_other[index];
        request.expectation = model_ambiguous[index] ? 3'(EXPECT_EITHER) : 3'(EXPECT_EXACT);
      end
      KIND_UNMAPPED, KIND_PERF_CLEAR: begin
        request.expected = 32'h0;
        request.expectation = 3'(EXPECT_EXACT);
      end
      KIND_CAPABILITY: request.expectation = 3'(EXPECT_CAPABILITY);
      KIND_STATUS: begin
        request.expectation = 3'(EXPECT_STATUS);
        request.expected = 32'(brick_wait_model);
      end
      default: request.expectation = 3'(EXPECT_NONE);
    endcase
  endfunction

  function automatic void complete_read(logic [1:0] response, logic [31:0] data);
    request_t request;
    int index;
    string name;
    if (read_outstanding.size() == 0) begin
      protocol_error("read response with no read outstanding");
      return;
    end
    request = read_outstanding.pop_front();
    index = request.address[7:2];
    name = register_name(request.address);
    axil_transfers++;
    result_state[request.id] = DONE;
    result_response[request.id] = response;
    result_data[request.id] = data;
    if (response == OKAY)
      request_parity = !request_parity;
    if (request.slverr_required && response != SLVERR) begin
      fail($sformatf("read of %s held or accepted under rst_n: response %b data %08x, expected SLVERR with data 0",
                     name, response, data));
      return;
    end
    if (response == SLVERR && request.slverr_allowed) begin
      if (data !== 32'h0)
        fail($sformatf("read of %s: SLVERR with data %08x, expected 0", name, data));
      return;
    end
    if (response != OKAY) begin
      fail($sformatf("read of %s: response %b, expected OKAY", name, response));
      return;
    end
    case (int'(request.expectation))
      EXPECT_EXACT:
        if (data !== request.expected)
          fail($sformatf("read of %s: expected %08x got %08x", name, request.expected, data));
      EXPECT_EITHER:
        if (data !== request.expected && data !== request.alternative)
          fail($sformatf("read of %s after a dropped write: expected %08x or %08x got %08x",
                         name, request.alternative, request.expected, data));
        else if (model_writes[index] == request.writes_seen) begin
          model_value[index] = data;
          model_other[index] = data;
          model_ambiguous[index] = 1'b0;
        end
      EXPECT_CAPABILITY: begin
        if (data[31:4] != 0 || data[3:0] < 1 || data[3:0] > 2)
          fail($sformatf("read of CAPABILITY: %08x, expected 1 or 2 lanes and zeros above", data));
        else if (lanes_seen == 0)
          lanes_seen = int'(data[3:0]);
        else if (lanes_seen != int'(data[3:0]))
          fail($sformatf("read of CAPABILITY: %0d lanes, earlier %0d", data[3:0], lanes_seen));
      end
      EXPECT_STATUS: begin
        if (!B0 && (data & ~32'h7) != 0)
          fail($sformatf("read of STATUS: %08x, only bits 2 to 0 may be set (bit 4 reads 0)", data));
        if (B0 && (data & ~32'h17) != 0)
          fail($sformatf("read of STATUS: %08x, only bits 4 and 2 to 0 may be set", data));
        if (B0 && request.expected != WAIT_EITHER && data[4] != request.expected[0])
          fail($sformatf("read of STATUS: %08x, brick_wait expected %0d", data, request.expected[0]));
        if (status_event_cycle < accept_cycle[request.id] - 8 && clear_windows == 0)
          resolve_status(data);
      end
      default: ;
    endcase
  endfunction

  function automatic void drop_requests();
    request_t request;
    int index;
    if (write_active)
      result_state[write_current.id] = DROPPED;
    if (read_active)
      result_state[read_current.id] = DROPPED;
    while (write_outstanding.size() > 0) begin
      request = write_outstanding.pop_front();
      result_state[request.id] = DROPPED;
      index = request.address[7:2];
      if (modelled(request.address)) begin
        model_other[index] = request.alternative;
        model_ambiguous[index] = model_value[index] != model_other[index];
        if (kind_of(request.address) == KIND_INT_ENABLE)
          enable_writes--;
      end
      if (B0 && kind_of(request.address) == KIND_STATUS && request.strobe[0] && request.data[4] && brick_wait_model == 1)
        brick_wait_model = WAIT_EITHER;
      if (kind_of(request.address) == KIND_STATUS && request.strobe[0] && request.data[2:1] != 0) begin
        clear_windows--;
        if (request.data[1])
          tile_done_model = 2;
        if (request.data[2])
          stream_error_model = 2;
      end
    end
    while (read_outstanding.size() > 0) begin
      request = read_outstanding.pop_front();
      result_state[request.id] = DROPPED;
    end
    while (write_pending.size() > 0) begin
      request = write_pending.pop_front();
      result_state[request.id] = DROPPED;
    end
    while (read_pending.size() > 0) begin
      request = read_pending.pop_front();
      result_state[request.id] = DROPPED;
    end
    write_active = 1'b0;
    read_active = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    irq_settle = 0;
  endfunction

  // an rst_n makes every accepted request that has no response yet eligible for SLVERR.
  // One that the clk domain cannot have performed before the assertion must get SLVERR:
  // it waits behind a response not yet taken, it was accepted at the last axil_clk edge,
  // so it has not been issued, or it is a write with only one half accepted.
  function automatic void core_reset_requests();
    for (int i = 0; i < write_outstanding.size(); i++) begin
      write_outstanding[i].slverr_allowed = 1'b1;
      write_outstanding[i].accepted_after_reset = 1'b0;
      if ((i > 0 && snap_bvalid) || accept_cycle[write_outstanding[i].id] >= cycle - 1)
        write_outstanding[i].slverr_required = 1'b1;
    end
    for (int i = 0; i < read_outstanding.size(); i++) begin
      read_outstanding[i].slverr_allowed = 1'b1;
      if ((i > 0 && snap_rvalid) || accept_cycle[read_outstanding[i].id] >= cycle - 1)
        read_outstanding[i].slverr_required = 1'b1;
    end
    if (write_active && (address_done || data_done)) begin
      write_current.slverr_allowed = 1'b1;
      write_current.slverr_required = 1'b1;
    end
  endfunction

  function automatic void background_request();
    logic [7:0] address;
    int pick;
    if (write_pending.size() != 0 || read_pending.size() != 0 || write_active || read_active
        || write_outstanding.size() != 0 || read_outstanding.size() != 0)
      return;
    if (background_reads && chance(RANDOM_AXIL, 25)) begin
      address = 8'(between(RANDOM_AXIL, 0, 63) * 4);
      void'(queue_read(address));
    end else if (background_writes && chance(RANDOM_AXIL, 10)) begin
      pick = between(RANDOM_AXIL, 0, 5);
      case (pick)
        0: address = 8'(between(RANDOM_AXIL, 28, 63) * 4);
        1: address = 8'(between(RANDOM_AXIL, 8, 27) * 4);
        2: address = INT_ENABLE;
        3: address = STATUS;
        4: address = CAPABILITY;
        default: address = PERF_SAMPLES;
      endcase
      if (kind_of(address) == KIND_PARAMETER) begin
        if (!model_ambiguous[address[7:2]])
          void'(queue_write(address, model_value[address[7:2]]));
      end else if (address == INT_ENABLE)
        void'(queue_write(address, 32'(between(RANDOM_AXIL, 0, 7))));
      else if (address == STATUS)
        void'(queue_write(address, 32'(between(RANDOM_AXIL, 0, 7))));
      else if (kind_of(address) != KIND_PERF_CLEAR)
        void'(queue_write(address, draw(RANDOM_AXIL)));
    end
  endfunction

  // axi-lite master, once per axil_clk cycle just after its rising edge
  function automatic void axil_step();
    if (snap_awvalid && snap_awready)
      address_done = 1'b1;
    if (snap_wvalid && snap_wready)
      data_done = 1'b1;
    if ((snap_awvalid && snap_awready) || (snap_wvalid && snap_wready) || (snap_arvalid && snap_arready)
        || (snap_bvalid && snap_bready) || (snap_rvalid && snap_rready))
      quiet_cycles = 0;
    if (write_active && address_done && data_done) begin
      accept_write(write_current);
      write_outstanding.push_back(write_current);
      write_active = 1'b0;
    end
    if (snap_arvalid && snap_arready && read_active) begin
      accept_read(read_current);
      read_outstanding.push_back(read_current);
      read_active = 1'b0;
    end
    if (snap_bvalid && snap_bready)
      complete_write(snap_bresp);
    if (snap_rvalid && snap_rready)
      complete_read(snap_rresp, snap_rdata);

    if (!snap_axil_rst_n) begin
      drop_requests();
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      return;
    end

    if (scheduled_armed && cycle >= scheduled_cycle) begin
      scheduled_armed = 1'b0;
      if (scheduled_request.write)
        write_pending.push_front(scheduled_request);
      else
        read_pending.push_front(scheduled_request);
    end
    background_request();

    if (!write_active && write_pending.size() > 0) begin
      write_current = write_pending.pop_front();
      write_active = 1'b1;
      address_done = 1'b0;
      data_done = 1'b0;
      address_wait = int'(write_current.address_delay);
      data_wait = int'(write_current.data_delay);
    end
    if (!read_active && read_pending.size() > 0) begin
      read_current = read_pending.pop_front();
      read_active = 1'b1;
    end

    s_axil_awvalid = write_active && !address_done && address_wait == 0;
    s_axil_wvalid = write_active && !data_done && data_wait == 0;
    if (address_wait > 0)
      address_wait--;
    if (data_wait > 0)
      data_wait--;
    s_axil_awaddr = s_axil_awvalid ? write_current.address : 8'(draw(RANDOM_AXIL));
    s_axil_wdata = s_axil_wvalid ? write_current.data : draw(RANDOM_AXIL);
    s_axil_wstrb = s_axil_wvalid ? write_current.strobe : 4'(draw(RANDOM_AXIL));
    s_axil_arvalid = read_active;
    s_axil_araddr = read_active ? read_current.address : 8'(draw(RANDOM_AXIL));
    s_axil_bready = chance(RANDOM_AXIL, response_ready_percent) && !hold_bready;
    s_axil_rready = chance(RANDOM_AXIL, response_ready_percent) && !hold_rready;
  endfunction

  // voxel source
  function automatic void voxel_step();
    logic [83:0] word;
    logic expected_last;
    if (snap_voxel_valid && snap_voxel_ready) begin
      quiet_cycles = 0;
      stream_quiet_cycles = 0;
      if (core_in_reset)
        protocol_error("voxel beat accepted while the clk domain is in reset");
      if (voxel_first_accept_cycle < 0)
        voxel_first_accept_cycle = cycle;
      voxel_accept_cycle = cycle;
      expected_last = (voxel_next % BRICK_BEATS) == BRICK_BEATS - 1;
      if (snap_voxel_last != expected_last) begin
        stream_error_model = 1;
        status_event();
      end
      if (voxel_next % BRICK_BEATS == 0 && voxel_next / BRICK_BEATS < 64) begin
        brick_accept_cycle[voxel_next / BRICK_BEATS] = cycle;
        if (perf_snapshots) begin
          perf_samples_id[voxel_next / BRICK_BEATS] = queue_read(PERF_SAMPLES);
          perf_cycles_id[voxel_next / BRICK_BEATS] = queue_read(PERF_CYCLES);
        end
      end
      voxel_next++;
      s_axis_voxel_tvalid = 1'b0;
    end
    // a beat on offer may only be withdrawn while the clk domain is in reset
    if (s_axis_voxel_tvalid && !snap_rst_n && voxel_next >= voxel_limit)
      s_axis_voxel_tvalid = 1'b0;
    if (!s_axis_voxel_tvalid && voxel_next < voxel_limit && voxel_next != voxel_hold_beat
        && !chance(RANDOM_VOXEL, voxel_gap_percent))
      s_axis_voxel_tvalid = 1'b1;
    if (s_axis_voxel_tvalid) begin
      word = voxel_words[voxel_repeat ? voxel_next % beat_total : voxel_next % BEAT_LIMIT];
      s_axis_voxel_tdata = word[63:0];
      s_axis_voxel_tuser = word[79:64];
      s_axis_voxel_tlast = word[80] ^ (voxel_next == voxel_bad_tlast_beat);
    end else begin
      s_axis_voxel_tdata = {draw(RANDOM_VOXEL), draw(RANDOM_VOXEL)};
      s_axis_voxel_tuser = 16'(draw(RANDOM_VOXEL));
      s_axis_voxel_tlast = draw(RANDOM_VOXEL) % 2 == 1;
    end
  endfunction

  // pixel sink
  function automatic void pixel_step();
    if (snap_pixel_valid && snap_pixel_ready) begin
      quiet_cycles = 0;
      stream_quiet_cycles = 0;
      if (core_in_reset)
        protocol_error("pixel moved while the clk domain is in reset");
      if (!pixel_armed || pixel_received >= pixel_expected)
        fail($sformatf("unexpected pixel %016x (tlast %0d) after %0d pixels of case %s",
                       snap_pixel_data, snap_pixel_last, pixel_received, case_name));
      else
        check_pixel(pixel_received % pixel_total, snap_pixel_data, snap_pixel_last);
      pixel_received++;
      pixel_last_cycle = cycle;
      if (pixel_received % TILE_PIXELS == 0) begin
        tile_done_model = 1;
        status_event();
      end
    end
    if (pixel_release_cycle >= 0 && cycle >= pixel_release_cycle) begin
      pixel_hold_at = pixel_hold_next;
      pixel_release_cycle = -1;
    end
    m_axis_pixel_tready = !pixel_hold && pixel_hold_at != pixel_received && chance(RANDOM_PIXEL, pixel_ready_percent);
  endfunction

  // reset pins
  function automatic void reset_step();
    if (cycle == core_assert_at || cycle == axil_assert_at)
      powered = 1'b1;
    if (cycle == core_assert_at)
      rst_n = 1'b0;
    if (cycle == axil_assert_at)
      axil_rst_n = 1'b0;
    if (cycle == core_release_at)
      rst_n = 1'b1;
    if (cycle == axil_release_at)
      axil_rst_n = 1'b1;
  endfunction

  // monitors at the snapshot
  function automatic string ready_edge();
    if (!snap_axil_rst_n)
      return "while axil_rst_n is asserted";
    if (axil_open_edges <= AXIL_READY_EDGES)
      return $sformatf("at axil_clk edge %0d after axil_rst_n rose", axil_open_edges);
    if (reopen_edges > 0)
      return $sformatf("at axil_clk edge %0d after the clk domain's release", reopen_edges);
    return $sformatf("at axil_clk edge %0d after rst_n fell", fall_edges);
  endfunction

  // AXI-Lite readies at the coming axil_clk edge: low from the fourth edge after rst_n
  // falls to the third after the clk domain's release, and while axil_rst_n is asserted
  // and up to the fifth edge after it rises. At the edges just before they fall and at
  // the first at which they are high again, a channel that holds no request must show
  // its ready high.
  function automatic void check_readies();
    bit was_closed, due, write_held, address_held, data_held, read_held;
    was_closed = readies_closed;
    fall_edges = fall_edges < 1000 ? fall_edges + 1 : fall_edges;
    if (!snap_rst_n || core_edges < RELEASE_EDGES)
      reopen_edges = 0;
    else if (reopen_edges < 1000)
      reopen_edges++;
    if (!snap_axil_rst_n)
      axil_open_edges = 0;
    else if (axil_open_edges < 1000)
      axil_open_edges++;
    readies_closed = (fall_edges > READY_EDGES && reopen_edges <= READY_EDGES) || axil_open_edges <= AXIL_READY_EDGES;
    if (reopen_edges > READY_EDGES)
      core_window = 1'b0;

    if (readies_closed && (snap_awready || snap_wready || snap_arready))
      protocol_error($sformatf("AXI-Lite ready high %s (awready %0d wready %0d arready %0d)",
                               ready_edge(), snap_awready, snap_wready, snap_arready));

    due = !readies_closed && (was_closed || fall_edges <= READY_EDGES);
    write_held = write_outstanding.size() > int'(snap_bvalid);
    address_held = write_held || (write_active && address_done && !data_done);
    data_held = write_held || (write_active && data_done && !address_done);
    read_held = read_outstanding.size() > int'(snap_rvalid);
    if (due && ((!address_held && !snap_awready) || (!data_held && !snap_wready) || (!read_held && !snap_arready)))
      protocol_error($sformatf("AXI-Lite ready low %s on a channel that holds no request (awready %0d wready %0d arready %0d)",
                               ready_edge(), snap_awready, snap_wready, snap_arready));
  endfunction

  function automatic void monitor();
    bit axil_blocked;
    bit expected_irq;
    logic [1:0] enabled;

    core_in_reset = !snap_rst_n || core_edges < RELEASE_EDGES;
    if (snap_axil_edge)
      axil_in_reset = !snap_axil_rst_n || axil_edges < RELEASE_EDGES;
    axil_blocked = core_in_reset || axil_in_reset;

    if (last_rst_n && !snap_rst_n) begin
      fall_edges = 0;
      core_window = 1'b1;
      reset_model();
      core_reset_requests();
      pixel_armed = 1'b0;
      case_abort = 1'b1;
    end
    if (!snap_rst_n) begin
      tile_done_model = 0;
      stream_error_model = 0;
      irq_settle = 0;
    end
    if (!snap_rst_n || !snap_axil_rst_n)
      request_parity = 1'b0;
    last_rst_n = snap_rst_n;

    if (core_in_reset && snap_voxel_ready)
      protocol_error("s_axis_voxel_tready high while the clk domain is in reset");
    if (core_in_reset && snap_pixel_valid)
      protocol_error("m_axis_pixel_tvalid high while the clk domain is in reset");
    if (snap_axil_edge)
      check_readies();
    if (snap_axil_edge && !snap_axil_rst_n && (snap_bvalid || snap_rvalid))
      protocol_error("AXI-Lite response valid while axil_rst_n is asserted");

    if (started && !core_in_reset && !axil_in_reset) begin
      if ($isunknown({snap_voxel_ready, snap_pixel_valid, snap_awready, snap_wready, snap_arready,
                      snap_bvalid, snap_rvalid, snap_irq}))
        protocol_error("unknown value on a control output");
      if (snap_pixel_valid && $isunknown({snap_pixel_last, snap_pixel_data}))
        protocol_error("unknown pixel data with tvalid high");
      if ((snap_bvalid && $isunknown(snap_bresp)) || (snap_rvalid && $isunknown({snap_rresp, snap_rdata})))
        protocol_error("unknown AXI-Lite response with valid high");
    end

    // pixel stream holds a stalled beat
    if (stalled_pixel_valid && !core_in_reset && snap_rst_n) begin
      if (!snap_pixel_valid)
        protocol_error("m_axis_pixel_tvalid fell before its beat moved");
      else if ({snap_pixel_last, snap_pixel_data} !== stalled_pixel)
        protocol_error($sformatf("pixel changed while stalled: %017x then %017x", stalled_pixel, {snap_pixel_last, snap_pixel_data}));
    end
    stalled_pixel_valid = snap_pixel_valid && !snap_pixel_ready;
    stalled_pixel = {snap_pixel_last, snap_pixel_data};

    if (snap_axil_edge) begin
      if (stalled_b && snap_axil_rst_n) begin
        if (!snap_bvalid)
          protocol_error("s_axil_bvalid fell before the response moved");
        else if (snap_bresp !== stalled_bresp)
          protocol_error("s_axil_bresp changed while stalled");
      end
      if (stalled_r && snap_axil_rst_n) begin
        if (!snap_rvalid)
          protocol_error("s_axil_rvalid fell before the response moved");
        else if ({snap_rresp, snap_rdata} !== stalled_rdata)
          protocol_error("s_axil_rdata or rresp changed while stalled");
      end
      stalled_b = snap_bvalid && !snap_bready;
      stalled_bresp = snap_bresp;
      stalled_r = snap_rvalid && !snap_rready;
      stalled_rdata = {snap_rresp, snap_rdata};
      if (snap_bvalid && write_outstanding.size() == 0 && snap_axil_rst_n)
        protocol_error("s_axil_bvalid with no write outstanding");
      if (snap_rvalid && read_outstanding.size() == 0 && snap_axil_rst_n)
        protocol_error("s_axil_rvalid with no read outstanding");
    end

    // irq follows STATUS & INT_ENABLE
    if (axil_blocked)
      irq_settle = 0;
    else if (irq_settle < 1000)
      irq_settle++;
    if (snap_axil_edge && started && !axil_blocked && irq_settle >= 8 && enable_writes == 0 && clear_windows == 0
        && !model_ambiguous[INT_ENABLE >> 2]) begin
      enabled = model_value[INT_ENABLE >> 2][2:1];
      if ((enabled[0] == 0 || tile_done_model != 2) && (enabled[1] == 0 || stream_error_model != 2)) begin
        expected_irq = (enabled[0] && tile_done_model == 1) || (enabled[1] && stream_error_model == 1);
        irq_checks++;
        if (snap_irq !== expected_irq)
          fail($sformatf("irq %0d, expected %0d (tile_done %0d, stream_error %0d, INT_ENABLE %08x)",
                         snap_irq, expected_irq, tile_done_model, stream_error_model, model_value[INT_ENABLE >> 2]));
      end
    end

    if (B0 && case_running && case_waits && !core_in_reset) begin
      wait_possible_cycle = cycle;
      if (brick_wait_model == 0 && !brick_wait_directed)
        brick_wait_model = WAIT_EITHER;
    end

    if (!started && !core_in_reset && !axil_in_reset)
      started = 1'b1;
  endfunction

  // clocks: axil_clk rises with every other rising edge of clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // readies change only at axil_clk rising edges while axil_rst_n is high. A gate-level
  // run puts cell delays between the edge and the change, so a change up to half a clk
  // period after the edge counts as at the edge. Every pin that the bench drives changes
  // half a period after a clk edge, so a ready that follows one of them is caught.
  always @(posedge axil_clk)
    axil_rise_time = $realtime;

  always @(s_axil_awready or s_axil_wready or s_axil_arready)
    if (powered && axil_rst_n === 1'b1 && $realtime - axil_rise_time >= period_ns / 2.0)
      protocol_error($sformatf("AXI-Lite ready changed %.3f ns after an axil_clk edge (awready %0d wready %0d arready %0d)",
                               $realtime - axil_rise_time, s_axil_awready, s_axil_wready, s_axil_arready));

  // bench cycle: act on the rising edge that has passed, drive, then sample before the next one
  always begin
    @(negedge clk);
    cycle++;
    if (axil_clk)
      axil_parity = cycle % 2;
    if (snapshot_valid) begin
      if (snap_rst_n)
        core_edges = core_edges < 1000 ? core_edges + 1 : core_edges;
      else
        core_edges = 0;
      if (snap_axil_edge)
        axil_edges = !snap_axil_rst_n ? 0 : axil_edges < 1000 ? axil_edges + 1 : axil_edges;
    end
    reset_step();
    if (snapshot_valid && powered) begin
      voxel_step();
      pixel_step();
      if (snap_axil_edge)
        axil_step();
    end
    quiet_cycles++;
    stream_quiet_cycles = case_running ? stream_quiet_cycles + 1 : 0;
    if (quiet_cycles > QUIET_LIMIT)
      fatal($sformatf("no transfer on any port for %0d cycles", QUIET_LIMIT));
    if (stream_quiet_cycles > QUIET_LIMIT)
      fatal($sformatf("case %s: no voxel beat or pixel moved for %0d cycles (%0d beats accepted, %0d pixels received)",
                      case_name, QUIET_LIMIT, voxel_next, pixel_received));
    if (cycle > cycle_limit)
      fatal($sformatf("cycle limit %0d reached", cycle_limit));

    #(period_ns / 4.0);
    snap_rst_n = rst_n;
    snap_axil_rst_n = axil_rst_n;
    snap_axil_edge = !axil_clk;
    snap_voxel_valid = s_axis_voxel_tvalid;
    snap_voxel_ready = s_axis_voxel_tready;
    snap_voxel_last = s_axis_voxel_tlast;
    snap_pixel_valid = m_axis_pixel_tvalid;
    snap_pixel_ready = m_axis_pixel_tready;
    snap_pixel_last = m_axis_pixel_tlast;
    snap_pixel_data = m_axis_pixel_tdata;
    snap_awvalid = s_axil_awvalid;
    snap_awready = s_axil_awready;
    snap_wvalid = s_axil_wvalid;
    snap_wready = s_axil_wready;
    snap_bvalid = s_axil_bvalid;
    snap_bready = s_axil_bready;
    snap_bresp = s_axil_bresp;
    snap_arvalid = s_axil_arvalid;
    snap_arready = s_axil_arready;
    snap_rvalid = s_axil_rvalid;
    snap_rready = s_axil_rready;
    snap_rresp = s_axil_rresp;
    snap_rdata = s_axil_rdata;
    snap_irq = irq;
    snapshot_valid = 1'b1;
    if (powered)
      monitor();
    if (error_count >= ERROR_LIMIT)
      fatal("too many errors");
  end

  // case runner
  task automatic wait_pixels(int count);
    while (pixel_received < count && !case_abort)
      @(posedge clk);
  endtask

  task automatic wait_beats(int count);
    while (voxel_next < count && !case_abort)
      @(posedge clk);
  endtask

  task automatic wait_idle_master();
    while (write_pending.size() != 0 || read_pending.size() != 0 || write_active || read_active
           || write_outstanding.size() != 0 || read_outstanding.size() != 0 || scheduled_armed)
      @(posedge clk);
  endtask

  // writes are repeated when an axil_rst_n drops them
  task automatic perform_writes(int tile, int when);
    int ids [$];
    int retry [$];
    logic [55:0] word;
    for (int i = 0; i < write_total; i++) begin
      word = write_words[i];
      if (int'(word[55:48]) == tile && int'(word[47:40]) == when)
        retry.push_back(i);
    end
    while (retry.size() > 0 && !case_abort) begin
      ids.delete();
      foreach (retry[i]) begin
        word = write_words[retry[i]];
        ids.push_back(queue_write(word[39:32], word[31:0]));
      end
      foreach (ids[i])
        wait_request(ids[i]);
      for (int i = retry.size() - 1; i >= 0; i--)
        if (result_state[ids[i]] != DROPPED)
          retry.delete(i);
    end
  endtask

  task automatic restore_parameters();
    int ids [$];
    for (logic [7:0] address = 8'h20; address < 8'h70; address += 4)
      if (kind_of(address) == KIND_PARAMETER)
        ids.push_back(queue_write(address, reset_value(address)));
    foreach (ids[i])
      wait_request(ids[i]);
  endtask

  function automatic int when1_beat(int tile);
    // wait for the third brick where there is one: its buffer frees only after the tile's
    // first brick was taken, so the write cannot reach the tile in progress
    if (tile_end_beat[tile] - tile_first_beat[tile] >= 3 * BRICK_BEATS)
      return tile_first_beat[tile] + 2 * BRICK_BEATS + 1;
    return tile_first_beat[tile] + BRICK_BEATS + 1;
  endfunction

  function automatic bit has_writes(int tile, int when);
    for (int i = 0; i < write_total; i++)
      if (int'(write_words[i][55:48]) == tile && int'(write_words[i][47:40]) == when)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic arm_pixels();
    pixel_received = 0;
    pixel_expected = pixel_total;
    pixel_armed = 1'b1;
  endtask

  // resumed: the case is loaded and beat 0 has been on offer since a reset
  task automatic run_case(string name, bit resumed = 1'b0, bit clear_counters = 1'b0, int when1_delay = 0);
    int start;
    if (!resumed) begin
      load_case(name);
      restore_parameters();
    end
    case_abort = 1'b0;
    arm_pixels();
    case_running = 1'b1;
    start = cycle;
    for (int tile = 0; tile < tile_total && !case_abort; tile++) begin
      if (tile > 0)
        wait_pixels(TILE_PIXELS * (tile - 1) + 1);
      perform_writes(tile, 0);
      if (tile == 0 && clear_counters)
        write_register(PERF_CLEAR, 32'h1);
      if (tile == 0)
        voxel_first_accept_cycle = -1;
      if (!case_abort)
        voxel_limit = tile_end_beat[tile];
      if (has_writes(tile, 1)) begin
        wait_beats(when1_beat(tile));
        wait_cycles(when1_delay);
        perform_writes(tile, 1);
      end
    end
    wait_pixels(pixel_total);
    case_running = 1'b0;
    if (!case_abort)
      $display("case %s: %0d pixels in %0d cycles", name, pixel_received, cycle - start);
  endtask

  // reset helpers: pins change at the negedge of the given cycle
  task automatic pulse_reset(bit core, bit axil, int assert_cycle, int length);
    if (core) begin
      core_assert_at = assert_cycle;
      core_release_at = assert_cycle + length;
    end
    if (axil) begin
      axil_assert_at = assert_cycle;
      axil_release_at = assert_cycle + length;
    end
    while (cycle < assert_cycle + length)
      @(posedge clk);
  endtask

  function automatic int next_axil_cycle(int earliest);
    return earliest % 2 == axil_parity ? earliest : earliest + 1;
  endfunction

  // cycle of the axil_clk edge that accepts a request offered through a reset whose pins
  // rise at the negedge of cycle release_cycle: the edge after the readies rise
  function automatic int reopen_cycle(bit core, bit axil, int release_cycle);
    int core_cycle, axil_cycle;
    core_cycle = next_axil_cycle(release_cycle + RELEASE_EDGES + 1) + 2 * READY_EDGES;
    axil_cycle = next_axil_cycle(release_cycle + 1) + 2 * AXIL_READY_EDGES;
    if (core && axil)
      return core_cycle > axil_cycle ? core_cycle : axil_cycle;
    return core ? core_cycle : axil_cycle;
  endfunction

  function automatic request_t make_request(bit write, logic [7:0] address, logic [31:0] data);
    request_t request;
    int id;
    id = next_id;
    next_id = next_id == 65535 ? 1 : next_id + 1;
    request = '0;
    request.id = 16'(id);
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = 4'hF;
    result_state[id] = PENDING;
    accept_cycle[id] = -1;
    return request;
  endfunction

  task automatic schedule_request(request_t request, int at);
    scheduled_request = request;
    scheduled_cycle = at;
    scheduled_armed = 1'b1;
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: %s reads %08x, expected %08x", what, register_name(address), data, expected));
  endtask

  task automatic wait_irq_settled();
    wait_cycles(12);
  endtask

  task automatic expect_irq(bit expected, string what);
    wait_irq_settled();
    if (snap_irq !== expected)
      fail($sformatf("%s: irq %0d, expected %0d", what, snap_irq, expected));
  endtask

  // workload: throughput and power activity
  // PERF_SAMPLES and then PERF_CYCLES are read as the first beat of each brick is accepted.
  // From brick 3 on that beat waits for the buffer of the brick two ahead of it, so the reads
  // fall at one phase of the brick period, and the window between two of them holds whole
  // periods, each with its own fill. The counters over the case also count brick 1, whose fill
  // precedes the first issue, and read high.
  task automatic test_workload();
    logic [31:0] capability, samples, cycles;
    real rate, counter_rate;
    int expected_samples, bricks, first, last;
    longint window_samples, window_cycles;
    read_register(CAPABILITY, capability);
    perf_snapshots = 1'b1;
    run_case("workload", 1'b0, 1'b1);
    perf_snapshots = 1'b0;
    wait_idle_master();
    read_register(PERF_SAMPLES, samples);
    read_register(PERF_CYCLES, cycles);

    // an axis-aligned unit step gives every ray 15 samples in each brick
    bricks = beat_total / BRICK_BEATS;
    expected_samples = bricks * TILE_PIXELS * 15;
    if (samples != expected_samples)
      fail($sformatf("PERF_SAMPLES %0d, expected %0d", samples, expected_samples));
    if (cycles == 0)
      fatal("PERF_CYCLES reads 0 after the workload");
    counter_rate = real'(samples) / real'(cycles);

    // window from the first beat of brick 4, when the phase has settled, to that of the last
    if (bricks < 7)
      fatal($sformatf("the workload has %0d bricks, the window needs 7", bricks));
    first = 3;
    last = bricks - 1;
    for (int brick = first; brick <= last; brick++)
      if (result_state[perf_samples_id[brick]] != DONE || result_state[perf_cycles_id[brick]] != DONE
          || result_response[perf_samples_id[brick]] != OKAY || result_response[perf_cycles_id[brick]] != OKAY)
        fatal($sformatf("counter reads at the first beat of brick %0d not answered OKAY", brick + 1));
    window_samples = longint'(result_data[perf_samples_id[last]]) - longint'(result_data[perf_samples_id[first]]);
    window_cycles = longint'(result_data[perf_cycles_id[last]]) - longint'(result_data[perf_cycles_id[first]]);
    if (window_samples <= 0 || window_cycles <= 0)
      fatal($sformatf("counters from brick %0d to brick %0d: %0d samples in %0d cycles", first + 1, last + 1,
                      window_samples, window_cycles));
    rate = real'(window_samples) / real'(window_cycles);

    $display("FIGURE lanes %0d", capability[3:0]);
    $display("FIGURE samples_per_cycle %.4f", rate);
    $display("FIGURE cycles %0d", pixel_last_cycle - voxel_first_accept_cycle);
    // the rendering window for power, from the first voxel beat to the last pixel
    $display("FIGURE render_start_ns %.1f", (real'(voxel_first_accept_cycle) - 0.5) * period_ns);
    $display("FIGURE render_end_ns %.1f", (real'(pixel_last_cycle) - 0.5) * period_ns);
    $display("workload: %0d samples in %0d cycles from the first beat of brick %0d to that of brick %0d",
             window_samples, window_cycles, first + 1, last + 1);
    for (int brick = first; brick < last; brick++)
      $display("workload: brick period %0d to %0d, %0d samples in %0d cycles, first beats %0d cycles apart", brick + 1,
               brick + 2, result_data[perf_samples_id[brick + 1]] - result_data[perf_samples_id[brick]],
               result_data[perf_cycles_id[brick + 1]] - result_data[perf_cycles_id[brick]],
               brick_accept_cycle[brick + 1] - brick_accept_cycle[brick]);
    $display("workload: counters %0d samples in %0d cycles (%.4f a cycle), %0d cycles from the first beat to the last pixel",
             samples, cycles, counter_rate, pixel_last_cycle - voxel_first_accept_cycle);
    if (rate < 0.7 * real'(capability[3:0]) + 0.3)
      fail($sformatf("throughput %.4f samples per cycle is below %.2f for %0d lanes",
                     rate, 0.7 * real'(capability[3:0]) + 0.3, capability[3:0]));
  endtask

  // streams with gaps and back-pressure
  task automatic test_stream();
    voxel_gap_percent = between(RANDOM_TEST, 10, 60);
    pixel_ready_percent = between(RANDOM_TEST, 20, 80);
    response_ready_percent = between(RANDOM_TEST, 30, 90);
    skew_enabled = 1'b1;
    background_reads = 1'b1;
    $display("stream: voxel gaps %0d%%, pixel ready %0d%%, response ready %0d%%",
             voxel_gap_percent, pixel_ready_percent, response_ready_percent);
    if (seed % 2 == 0) begin
      run_case("oblique", 1'b0, 1'b0, between(RANDOM_TEST, 0, 300));
      run_case("random");
    end else begin
      run_case("random");
      run_case("oblique", 1'b0, 1'b0, between(RANDOM_TEST, 0, 300));
    end
  endtask

  // termination, rays that end early or miss the last brick, rays crossing into the next
  // brick with both lanes busy, opacities that B0 rounding would carry to 256, and
  // terminations at thresholds below 192
  task automatic test_terminate();
    run_case("terminate");
    run_case("crossing");
    run_case("crossing_groups");
    run_case("late_rays");
    run_case("early_exit");
    run_case("rounding");
    run_case("low_threshold");
    pixel_ready_percent = 40;
    voxel_gap_percent = 20;
    run_case("early_exit");
    pixel_ready_percent = 70;
    voxel_gap_percent = 5;
    run_case("late_rays");
  endtask

  // tile change with the pixel stream held off, and a write during a tile
  task automatic wait_case_running();
    while (!case_running)
      @(posedge clk);
  endtask

  task automatic hold_pixels_at(int index, int length);
    wait_case_running();
    while (pixel_received < index && !case_abort)
      @(posedge clk);
    pixel_hold = 1'b1;
    $display("pixel stream held off at pixel %0d for %0d cycles", pixel_received, length);
    wait_cycles(length);
    pixel_hold = 1'b0;
  endtask

  task automatic test_tiles();
    fork
      run_case("tiles");
      begin
        hold_pixels_at(128, 3000);
        hold_pixels_at(TILE_PIXELS + 250, 3000);
      end
    join
    run_case("oblique");
    run_view_change();
  endtask

  // registers
  task automatic check_every_register(string what);
    int ids [$];
    for (int index = 0; index < 64; index++)
      if (index != STATUS >> 2 && index != PERF_SAMPLES >> 2 && index != PERF_CYCLES >> 2)
        ids.push_back(queue_read(8'(index * 4)));
    foreach (ids[i])
      wait_request(ids[i]);
  endtask

  task automatic expect_status(logic [31:0] expected, string what, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    if (B0)
      mask &= ~32'h10;
    read_register(STATUS, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS reads %08x, expected %08x (mask %08x)", what, data, expected, mask));
    resolve_status(data);
  endtask

  task automatic wait_not_busy(string what);
    logic [31:0] data;
    int start;
    start = cycle;
    do begin
      read_register(STATUS, data);
    end while (data[0] && cycle - start < 3000);
    if (data[0])
      fail($sformatf("%s: STATUS.busy still set after %0d cycles", what, cycle - start));
  endtask

  task automatic run_short_tile(int bad_tlast = -1);
    voxel_bad_tlast_beat = bad_tlast;
    run_case("short");
    voxel_bad_tlast_beat = -1;
  endtask

  // one tile of short repeated: its last pixel is held, then released at an offset
  // from a write-one-to-clear of STATUS.tile_done, or from a read of STATUS
  task automatic clear_against_set(int tile, bit clear, int offset, output int relative, output bit result);
    request_t request;
    logic [31:0] data;
    int at, hold_index;
    hold_index = (tile + 1) * TILE_PIXELS - 1;
    pixel_hold_next = hold_index + TILE_PIXELS;
    voxel_limit = (tile + 2) * BRICK_BEATS;
    pixel_expected = (tile + 2) * TILE_PIXELS;
    while (!(pixel_received == hold_index && snap_pixel_valid))
      @(posedge clk);
    write_register(STATUS, 32'h2);
    expect_status(32'h0, "before the last pixel of a tile", 32'h6);
    at = next_axil_cycle(cycle + 12);
    request = make_request(clear, STATUS, clear ? 32'h2 : 32'h0);
    schedule_request(request, at);
    pixel_release_cycle = at + offset;
    wait_request(int'(request.id));
    while (pixel_received <= hold_index)
      @(posedge clk);
    wait_cycles(12);
    relative = pixel_last_cycle - accept_cycle[request.id];
    read_register(STATUS, data);
    resolve_status(data);
    result = clear ? data[1] : result_data[request.id][1];
    if (!clear && !data[1])
      fail("STATUS.tile_done not set after the last pixel of a tile");
    expect_irq(data[1], "tile_done with INT_ENABLE 2");
    write_register(STATUS, 32'h2);
    expect_irq(1'b0, "after clearing tile_done");
  endtask

  task automatic test_clear_against_set(int low, int high);
    int relative_clear [int];
    int relative_read [int];
    bit result_clear [int];
    bit result_read [int];
    int relative, tile;
    bit result;
    int clear_edge, read_edge;
    string line;

    load_case("short");
    restore_parameters();
    perform_writes(0, 0);
    write_register(INT_ENABLE, 32'h2);
    arm_pixels();
    voxel_repeat = 1'b1;
    pixel_hold_at = TILE_PIXELS - 1;
    tile = 0;
    for (int offset = low; offset <= high; offset++) begin
      clear_against_set(tile, 1'b1, offset, relative, result);
      relative_clear[offset] = relative;
      result_clear[offset] = result;
      tile++;
      clear_against_set(tile, 1'b0, offset, relative, result);
      relative_read[offset] = relative;
      result_read[offset] = result;
      tile++;
    end
    pixel_hold_at = -1;
    pixel_hold_next = -1;
    wait_pixels(pixel_expected);
    voxel_repeat = 1'b0;
    write_register(STATUS, 32'h2);
    write_register(INT_ENABLE, 32'h0);

    // a read performed in the cycle in which a clear would be performed sees the bit
    // that the clear meets, so the two sweeps change outcome at the same offset
    clear_edge = 1000;
    read_edge = 1000;
    line = "";
    for (int offset = low; offset <= high; offset++) begin
      line = {line, $sformatf(" %0d:%0d/%0d:%0d", relative_clear[offset], result_clear[offset],
                              relative_read[offset], result_read[offset])};
      if (result_clear[offset] && clear_edge == 1000)
        clear_edge = relative_clear[offset];
      if (!result_read[offset] && read_edge == 1000)
        read_edge = relative_read[offset];
      if (clear_edge != 1000 && !result_clear[offset])
        fail($sformatf("tile_done set %0d cycles after a clear was accepted was lost", relative_clear[offset]));
      if (read_edge != 1000 && result_read[offset])
        fail($sformatf("a STATUS read accepted %0d cycles before the set returned tile_done 1 after an earlier offset returned 0",
                       -relative_read[offset]));
    end
    $display("tile_done set against clear and read (pixel cycle minus acceptance cycle: tile_done after the clear / after the read):%s", line);
    if (clear_edge == 1000 || read_edge == 1000)
      fail("the sweep did not reach both outcomes of the clear and of the read");
    else if (clear_edge != read_edge)
      fail($sformatf("sets from %0d cycles after the acceptance of a clear survive it, but a read sees a set only up to %0d cycles: a set in the cycle of the clear was lost, or the clear was applied twice",
                     clear_edge, read_edge - 1));
    else
      $display("tile_done: sets from %0d cycles after the acceptance of a clear survive it", clear_edge);
  endtask

  // a read against a write whose halves are accepted apart or behind an untaken response
  function automatic void check_read_order(string what, int read_id, int write_id, int order, logic [31:0] expected);
    int gap;
    gap = accept_cycle[read_id] - accept_cycle[write_id];
    $display("%s: read accepted at cycle %0d, write at %0d, read data %08x", what, accept_cycle[read_id],
             accept_cycle[write_id], result_data[read_id]);
    if (result_state[read_id] != DONE || result_state[write_id] != DONE)
      fail($sformatf("%s: read state %0d, write state %0d", what, result_state[read_id], result_state[write_id]));
    else if (order < 0 ? gap >= 0 : order > 0 ? gap <= 0 : gap != 0)
      fail($sformatf("%s: read accepted at cycle %0d and write at %0d, so the case was not reached", what,
                     accept_cycle[read_id], accept_cycle[write_id]));
    else if (result_data[read_id] !== expected)
      fail($sformatf("%s: ORIGIN_Y reads %08x, expected %08x", what, result_data[read_id], expected));
  endfunction

  task automatic wait_first_half(int id, bit late_address);
    int limit;
    limit = cycle + 40;
    while (!(write_active && write_current.id == 16'(id) && (late_address ? data_done : address_done)) && cycle < limit)
      @(posedge clk);
  endtask

  task automatic wait_accepted(int id);
    int limit;
    limit = cycle + 200;
    while (accept_cycle[id] < 0 && cycle < limit)
      @(posedge clk);
  endtask

  task automatic wait_write_response();
    int limit;
    limit = cycle + 200;
    while (!snap_bvalid && cycle < limit)
      @(posedge clk);
  endtask

  task automatic test_read_order();
    logic [31:0] old_value, new_value;
    int first_id, write_id, read_id;
    string what;

    // one half held back 7 axil_clk cycles and a read accepted in between, which goes first
    for (int late_address = 0; late_address < 2; late_address++) begin
      what = late_address ? "read before a write's late address" : "read before a write's late data";
      old_value = merge(32'h0, draw(RANDOM_TEST), 4'hF, ORIGIN_Y);
      new_value = merge(32'h0, ~old_value, 4'hF, ORIGIN_Y);
      wait_idle_master();
      write_register(ORIGIN_Y, old_value);
      write_id = queue_split_write(ORIGIN_Y, new_value, late_address[0], 7);
      wait_first_half(write_id, late_address[0]);
      read_id = queue_read(ORIGIN_Y);
      wait_request(write_id);
      wait_request(read_id);
      check_read_order(what, read_id, write_id, -1, old_value);
      expect_read(ORIGIN_Y, new_value, what);
    end

    // A write offered with a read while an earlier write still holds the write channels.
    // The read is accepted first and sees the earlier write only.
    what = "read offered with a write behind an earlier one";
    old_value = merge(32'h0, draw(RANDOM_TEST), 4'hF, ORIGIN_Y);
    new_value = merge(32'h0, ~old_value, 4'hF, ORIGIN_Y);
    wait_idle_master();
    first_id = queue_write(ORIGIN_Y, old_value);
    wait_accepted(first_id);
    write_id = queue_write(ORIGIN_Y, new_value);
    read_id = queue_read(ORIGIN_Y);
    wait_request(write_id);
    wait_request(read_id);
    check_read_order(what, read_id, write_id, -1, old_value);
    expect_read(ORIGIN_Y, new_value, what);

    // With bready low after a first write, a second write waits behind the response and a
    // read follows it. The read goes after a whole write and before one whose data are late.
    for (int late_data = 0; late_data < 2; late_data++) begin
      what = late_data ? "read before a late half, behind an untaken write response"
                       : "read after a whole write, behind an untaken write response";
      old_value = merge(32'h0, draw(RANDOM_TEST), 4'hF, ORIGIN_Y);
      new_value = merge(32'h0, ~old_value, 4'hF, ORIGIN_Y);
      wait_idle_master();
      hold_bready = 1'b1;
      first_id = queue_write(ORIGIN_Y, old_value);
      wait_write_response();
      if (late_data) begin
        write_id = queue_split_write(ORIGIN_Y, new_value, 1'b0, 7);
        wait_first_half(write_id, 1'b0);
        read_id = queue_read(ORIGIN_Y);
        wait_accepted(write_id);
      end else begin
        write_id = queue_write(ORIGIN_Y, new_value);
        wait_accepted(write_id);
        read_id = queue_read(ORIGIN_Y);
        wait_accepted(read_id);
      end
      wait_cycles(8);
      hold_bready = 1'b0;
      wait_request(first_id);
      wait_request(write_id);
      wait_request(read_id);
      check_read_order(what, read_id, write_id, late_data ? -1 : 1, late_data ? old_value : new_value);
      expect_read(ORIGIN_Y, new_value, what);
    end
  endtask

  task automatic test_registers();
    logic [31:0] data, previous, value;
    logic [7:0] address;
    int id, write_id;

    // reset values, readable while ray-state memory initialises
    check_every_register("after reset");
    read_register(STATUS, data);
    if ((data & ~32'h1) != 0)
      fail($sformatf("STATUS %08x right after reset, only busy may be set", data));
    expect_read(PERF_SAMPLES, 32'h0, "after reset");
    expect_read(PERF_CYCLES, 32'h0, "after reset");
    wait_not_busy("after reset");
    expect_status(32'h0, "after ray-state initialisation");

    // write and read back every address
    for (int index = 0; index < 64; index++) begin
      address = 8'(index * 4);
      value = draw(RANDOM_TEST);
      write_register(address, value);
      if (kind_of(address) != KIND_STATUS && kind_of(address) != KIND_PERF)
        read_register(address, data);
      write_register(address, ~value);
    end
    check_every_register("after writing every address");
    expect_read(PERF_SAMPLES, 32'h0, "after writes to read-only registers");
    expect_read(PERF_CYCLES, 32'h0, "after writes to read-only registers");
    write_register(INT_ENABLE, 32'h0);
    expect_status(32'h0, "after writing every address");

    // byte strobes, each read presented with its write
    for (int index = 2; index < 28; index++) begin
      address = 8'(index * 4);
      if (!modelled(address))
        continue;
      for (int pattern = 0; pattern < 16; pattern++) begin
        void'(queue_write(address, draw(RANDOM_TEST), 4'(pattern)));
        void'(queue_read(address));
        wait_idle_master();
      end
    end

    // unmapped writes leave every mapped register alone
    for (int index = 28; index < 64; index++)
      void'(queue_write(8'(index * 4), 32'hFFFF_FFFF));
    wait_idle_master();
    check_every_register("after unmapped writes");

    // a write and a read presented in the same cycle: the write is performed first
    for (int round = 0; round < 12; round++) begin
      value = draw(RANDOM_TEST);
      case (round % 4)
        0: address = ORIGIN_Y;
        1: address = INT_ENABLE;
        2: address = RAY_LENGTH;
        default: address = 8'(8'h20 + 4 * between(RANDOM_TEST, 0, 19));
      endcase
      wait_idle_master();
      write_id = queue_write(address, value);
      id = queue_read(address);
      wait_request(id);
      if (accept_cycle[write_id] != accept_cycle[id])
        fail($sformatf("write and read of %s in the same cycle: accepted at cycles %0d and %0d",
                       register_name(address), accept_cycle[write_id], accept_cycle[id]));
      if (modelled(address) && result_data[id] !== merge(32'h0, value, 4'hF, address))
        fail($sformatf("write and read of %s in the same cycle: read %08x, expected the written %08x",
                       register_name(address), result_data[id], merge(32'h0, value, 4'hF, address)));
    end
    wait_idle_master();

    test_read_order();

    // back-to-back writes and reads, each performed once and in order
    for (int round = 0; round < 8; round++) begin
      void'(queue_write(DEPTH_DECAY, draw(RANDOM_TEST)));
      void'(queue_write(OPACITY_RAMP, draw(RANDOM_TEST)));
    end
    wait_idle_master();
    for (int round = 0; round < 8; round++)
      void'(queue_write(ORIGIN_Y, draw(RANDOM_TEST)));
    for (int round = 0; round < 8; round++)
      void'(queue_read(ORIGIN_Y));
    wait_idle_master();
    for (int round = 0; round < 8; round++) begin
      write_register(DEPTH_DECAY, draw(RANDOM_TEST));
      void'(queue_read(DEPTH_DECAY));
    end
    wait_idle_master();
    write_register(INT_ENABLE, 32'h0);

    // performance counters
    run_short_tile();
    read_register(PERF_SAMPLES, data);
    read_register(PERF_CYCLES, value);
    if (data == 0 || value == 0 || data > 2 * value)
      fail($sformatf("after a tile, PERF_SAMPLES %0d and PERF_CYCLES %0d", data, value));
    previous = data;
    write_register(PERF_CLEAR, 32'h1, 4'hE);
    expect_read(PERF_SAMPLES, previous, "PERF_CLEAR without byte 0");
    write_register(PERF_CLEAR, 32'hFFFF_FFFE);
    expect_read(PERF_SAMPLES, previous, "PERF_CLEAR with bit 0 clear");
    write_register(PERF_SAMPLES, 32'h0);
    expect_read(PERF_SAMPLES, previous, "write to PERF_SAMPLES");
    write_register(PERF_CLEAR, 32'h1);
    expect_read(PERF_SAMPLES, 32'h0, "PERF_CLEAR");
    expect_read(PERF_CYCLES, 32'h0, "PERF_CLEAR");
    expect_read(PERF_CLEAR, 32'h0, "PERF_CLEAR");

    // tile_done, its clear and irq
    expect_status(32'h2, "after a tile");
    expect_irq(1'b0, "tile_done with INT_ENABLE 0");
    write_register(INT_ENABLE, 32'h2);
    expect_irq(1'b1, "tile_done with INT_ENABLE 2");
    write_register(INT_ENABLE, 32'h4);
    expect_irq(1'b0, "tile_done with INT_ENABLE 4");
    write_register(INT_ENABLE, 32'h6);
    expect_irq(1'b1, "tile_done with INT_ENABLE 6");
    write_register(STATUS, 32'h2, 4'hE);
    expect_status(32'h2, "clear without byte 0");
    write_register(STATUS, 32'h4);
    expect_status(32'h2, "clear of stream_error");
    write_register(STATUS, 32'hFFFF_FFF9);
    expect_status(32'h2, "write of ones outside tile_done");
    write_register(STATUS, 32'h2);
    expect_status(32'h0, "clear of tile_done");
    expect_irq(1'b0, "after the clear");

    // stream_error from a misplaced tlast, and from a missing one
    run_short_tile(100);
    expect_status(32'h6, "tlast on beat 100");
    expect_irq(1'b1, "stream_error and tile_done");
    write_register(STATUS, 32'h2);
    expect_status(32'h4, "after clearing tile_done");
    expect_irq(1'b1, "stream_error alone");
    write_register(INT_ENABLE, 32'h2);
    expect_irq(1'b0, "stream_error not enabled");
    write_register(STATUS, 32'h4);
    expect_status(32'h0, "after clearing stream_error");
    run_short_tile(BRICK_BEATS - 1);
    expect_status(32'h6, "no tlast on beat 511");
    write_register(STATUS, 32'h6);
    expect_status(32'h0, "after clearing both");

    // the set wins over a clear in the same cycle
    test_clear_against_set(-2, 6);

    // rst_n clears status and interrupt enable, and irq falls
    write_register(INT_ENABLE, 32'h6);
    run_short_tile();
    expect_irq(1'b1, "before rst_n");
    pulse_reset(1'b1, 1'b0, cycle + 2, 8);
    expect_irq(1'b0, "after rst_n");
    expect_read(INT_ENABLE, 32'h0, "after rst_n");
    wait_not_busy("after rst_n");
    expect_status(32'h0, "after rst_n");
    check_every_register("after rst_n");

    // the reset of one domain with the request toggle at 1
    test_domain_resets();
  endtask

  // resets
  // rst_n, axil_rst_n or both for 8 clk cycles, their minimum, released just after
  // an axil_clk edge, with a voxel beat and an AXI-Lite request on offer through the release
  task automatic reset_in_traffic(bit core, bit axil, string what);
    int release_cycle, assert_cycle, expected_voxel, expected_axil;
    request_t request;
    $display("%s in traffic at cycle %0d (case %s, %0d beats accepted, %0d pixels received)",
             what, cycle, case_name, voxel_next, pixel_received);
    background_reads = 1'b0;
    assert_cycle = next_axil_cycle(cycle + 2);
    release_cycle = assert_cycle + 8;
    if (core) begin
      core_assert_at = assert_cycle;
      core_release_at = release_cycle;
    end
    if (axil) begin
      axil_assert_at = assert_cycle;
      axil_release_at = release_cycle;
    end
    while (cycle < assert_cycle)
      @(posedge clk);
    axil_first_accept_cycle = -1;
    if (core) begin
      // the case is lost: short follows, its first beat on offer through the release
      voxel_limit = voxel_next;
      while (s_axis_voxel_tvalid)
        @(posedge clk);
      load_case("short");
      voxel_first_accept_cycle = -1;
      voxel_limit = 1;
    end
    request = make_request(1'b0, core ? RAY_LENGTH : ORIGIN_Y, 32'h0);
    schedule_request(request, next_axil_cycle(release_cycle - 3));
    while (cycle < release_cycle + 12)
      @(posedge clk);
    wait_request(int'(request.id));
    expected_voxel = release_cycle + RELEASE_EDGES + 2;
    expected_axil = reopen_cycle(core, axil, release_cycle);
    if (core && voxel_first_accept_cycle != expected_voxel)
      fail($sformatf("%s: first voxel beat after the release accepted at cycle %0d, expected %0d (rst_n rose at the negedge of cycle %0d)",
                     what, voxel_first_accept_cycle, expected_voxel, release_cycle));
    if (axil_first_accept_cycle != expected_axil)
      fail($sformatf("%s: first AXI-Lite request after the release accepted at cycle %0d, expected %0d (reset rose at the negedge of cycle %0d)",
                     what, axil_first_accept_cycle, expected_axil, release_cycle));
    if (result_state[request.id] != DONE || result_response[request.id] != OKAY)
      fail($sformatf("%s: AXI-Lite read after the release: state %0d response %b", what,
                     result_state[request.id], result_response[request.id]));
  endtask

  task automatic resume_short();
    run_case("short", 1'b1);
  endtask

  task automatic wait_traffic(int tile);
    // beats of a tile on offer while pixels of the previous one leave
    wait_case_running();
    while (!case_abort && !(pixel_received > (tile - 1) * TILE_PIXELS + 16 && voxel_next > tile_first_beat[tile] + 16
                            && voxel_next < voxel_limit))
      @(posedge clk);
    wait_cycles(between(RANDOM_TEST, 0, 40));
  endtask

  // a register access with rst_n, axil_rst_n or both asserted at a given offset from
  // its presentation; returns 1 for an OKAY to a request accepted before rst_n
  task automatic reset_at_offset(int kind, bit write, int offset, output int outcome);
    request_t request;
    logic [31:0] value, data;
    int present, id, assert_cycle, accepted, edge_after, reopen;
    string what;
    value = draw(RANDOM_TEST) & 32'hFFFFF;
    wait_idle_master();
    present = next_axil_cycle(cycle + 8);
    assert_cycle = present + offset;
    reopen = reopen_cycle(kind != 1, kind != 0, assert_cycle + 8);
    request = make_request(write, ORIGIN_Y, value);
    id = int'(request.id);
    schedule_request(request, present);
    pulse_reset(kind != 1, kind != 0, assert_cycle, 8);
    while (result_state[id] == PENDING && cycle < assert_cycle + 60)
      @(posedge clk);
    accepted = accept_cycle[id];
    edge_after = accepted > assert_cycle ? (accepted - next_axil_cycle(assert_cycle + 1)) / 2 + 1 : 0;
    what = $sformatf("%s at offset %0d of a %s", kind == 0 ? "rst_n" : kind == 1 ? "axil_rst_n" : "both resets",
                     offset, write ? "write" : "read");
    outcome = -1;
    if (result_state[id] == PENDING)
      fail($sformatf("%s: request still pending", what));
    else if (edge_after > READY_EDGES || (edge_after > 0 && kind != 0)) begin
      // offered through the reset: accepted at the edge after the readies rise, and performed
      if (accepted != reopen)
        fail($sformatf("%s: request accepted at cycle %0d, expected %0d (reset asserted at the negedge of cycle %0d)",
                       what, accepted, reopen, assert_cycle));
      if (result_state[id] != DONE || result_response[id] != OKAY)
        fail($sformatf("%s: request accepted after the release: state %0d response %b, expected OKAY", what,
                       result_state[id], result_response[id]));
    end else if (kind == 0) begin
      if (result_state[id] != DONE)
        fail($sformatf("%s: the request was dropped", what));
      else if (edge_after > 0 && result_response[id] != SLVERR)
        fail($sformatf("%s: request accepted at axil_clk edge %0d after rst_n fell got %b, expected SLVERR",
                       what, edge_after, result_response[id]));
      else if (accepted >= assert_cycle - 1 && result_response[id] != SLVERR)
        fail($sformatf("%s: request accepted at the last axil_clk edge before rst_n got %b, expected SLVERR",
                       what, result_response[id]));
      if (edge_after == 0)
        outcome = result_response[id] == OKAY;
    end
    wait_cycles(4);
    read_register(ORIGIN_Y, data);
    read_register(ORIGIN_Y, data);
    $display("%s: accepted at %0d, %s %b, ORIGIN_Y %05x", what, accepted < 0 ? -1 : accepted - present,
             result_state[id] == DONE ? "response" : "dropped", result_response[id], data);
  endtask

  // A first request whose OKAY response the master does not take, and a second one behind
  // it on the same channel, accepted 8 clk edges before rst_n alone is asserted
  // (fall_edge 0), or at axil_clk edge fall_edge after it falls. The response is taken 40
  // cycles after the release. The second request is answered SLVERR with read data 0, and
  // a write of it is not performed. A read goes to CAPABILITY, which never reads 0.
  task automatic held_behind_response(bit write, int fall_edge);
    request_t request;
    int first_id, second_id, present, fall, limit;
    string what;
    what = fall_edge == 0 ? $sformatf("%s held behind an untaken response through rst_n", write ? "write" : "read")
                          : $sformatf("%s accepted at axil_clk edge %0d after rst_n fell, behind an untaken response",
                                      write ? "write" : "read", fall_edge);
    wait_idle_master();
    if (!write)
      write_register(ORIGIN_X, 32'h11111);
    wait_cycles(4);

    // first request, its response left waiting
    hold_bready = write;
    hold_rready = !write;
    first_id = write ? queue_write(ORIGIN_X, 32'h11111) : queue_read(ORIGIN_X);
    limit = cycle + 200;
    while (!(write ? snap_bvalid : snap_rvalid) && cycle < limit)
      @(posedge clk);
    if (result_state[first_id] != PENDING || accept_cycle[first_id] < 0 || !(write ? snap_bvalid : snap_rvalid)) begin
      fail($sformatf("%s: no response to the first request", what));
      hold_bready = 1'b0;
      hold_rready = 1'b0;
      return;
    end

    // second request
    present = next_axil_cycle(cycle + 8);
    request = make_request(write, write ? ORIGIN_X : CAPABILITY, 32'h22222);
    second_id = int'(request.id);
    schedule_request(request, present);
    if (fall_edge == 0) begin
      while (accept_cycle[second_id] < 0 && cycle < present + 20)
        @(posedge clk);
      fall = accept_cycle[second_id] + 8;
    end else
      fall = present + 3 - 2 * fall_edge;
    core_assert_at = fall;
    core_release_at = fall + 8;
    while (cycle < core_release_at + 40)
      @(posedge clk);
    hold_bready = 1'b0;
    hold_rready = 1'b0;
    limit = cycle + 200;
    while ((result_state[first_id] == PENDING || result_state[second_id] == PENDING) && cycle < limit)
      @(posedge clk);

    if (accept_cycle[second_id] != present + 2)
      fail($sformatf("%s: second request accepted at cycle %0d, expected %0d (rst_n fell at the negedge of cycle %0d)",
                     what, accept_cycle[second_id], present + 2, fall));
    if (result_state[first_id] != DONE || result_response[first_id] != OKAY)
      fail($sformatf("%s: first request, answered before rst_n: state %0d response %b, expected OKAY",
                     what, result_state[first_id], result_response[first_id]));
    else if (!write && result_data[first_id] !== 32'h11111)
      fail($sformatf("%s: first read of ORIGIN_X returned %08x, expected 00011111", what, result_data[first_id]));
    if (result_state[second_id] != DONE || result_response[second_id] != SLVERR)
      fail($sformatf("%s: second request: state %0d response %b, expected SLVERR",
                     what, result_state[second_id], result_response[second_id]));
    else if (!write && result_data[second_id] !== 32'h0)
      fail($sformatf("%s: second read answered SLVERR with data %08x, expected 0", what, result_data[second_id]));
    wait_cycles(8);
    expect_read(ORIGIN_X, 32'h0, what);
    $display("%s: accepted at cycle %0d, rst_n from cycle %0d to %0d, responses %b then %b",
             what, accept_cycle[second_id], fall, fall + 8, result_response[first_id], result_response[second_id]);
  endtask

  // a write whose address is accepted before rst_n alone and whose data is offered while
  // the readies are low: the data are accepted after the release, and the write is answered
  // SLVERR and not performed
  task automatic split_write_across_reset();
    request_t request;
    int id, fall, limit;
    wait_idle_master();
    wait_cycles(4);
    request = make_request(1'b1, ORIGIN_X, 32'h33333);
    request.data_delay = 3'd7;
    id = int'(request.id);
    schedule_request(request, next_axil_cycle(cycle + 4));
    limit = cycle + 100;
    while (!(write_active && write_current.id == request.id && address_done) && cycle < limit)
      @(posedge clk);
    if (!address_done || data_done) begin
      fail("write split across rst_n: the address was not accepted on its own");
      return;
    end
    fall = cycle + 2;
    core_assert_at = fall;
    core_release_at = fall + 8;
    wait_request(id);
    if (accept_cycle[id] != reopen_cycle(1'b1, 1'b0, fall + 8))
      fail($sformatf("write split across rst_n: data accepted at cycle %0d, expected %0d (rst_n from cycle %0d to %0d)",
                     accept_cycle[id], reopen_cycle(1'b1, 1'b0, fall + 8), fall, fall + 8));
    if (result_state[id] != DONE || result_response[id] != SLVERR)
      fail($sformatf("write split across rst_n: state %0d response %b, expected SLVERR", result_state[id],
                     result_response[id]));
    wait_cycles(8);
    expect_read(ORIGIN_X, 32'h0, "write split across rst_n");
    $display("write split across rst_n: data accepted at cycle %0d, rst_n from cycle %0d to %0d, response %b",
             accept_cycle[id], fall, fall + 8, result_response[id]);
  endtask

  task automatic test_resets();
    int outcome, okay_offset;
    run_case("short");
    check_every_register("after power-up");

    // a second request behind an untaken response, accepted before or as rst_n falls
    for (int write = 1; write >= 0; write--)
      for (int fall_edge = 0; fall_edge <= READY_EDGES; fall_edge++)
        held_behind_response(write[0], fall_edge);
    split_write_across_reset();
    wait_not_busy("after the held requests");

    // rst_n alone with both streams moving
    background_reads = 1'b1;
    fork
      run_case("tiles");
      begin
        wait_traffic(1);
        reset_in_traffic(1'b1, 1'b0, "rst_n");
      end
    join
    resume_short();

    // axil_rst_n alone: rendering goes on
    background_reads = 1'b1;
    fork
      run_case("tiles");
      begin
        wait_traffic(1);
        reset_in_traffic(1'b0, 1'b1, "axil_rst_n");
        background_reads = 1'b1;
      end
    join
    background_reads = 1'b0;
    wait_idle_master();
    expect_status(32'h2, "after tiles rendered through an axil_rst_n");

    // both together
    background_reads = 1'b1;
    fork
      run_case("tiles");
      begin
        wait_traffic(2);
        reset_in_traffic(1'b1, 1'b1, "both resets");
      end
    join
    resume_short();

    // each reset in each cycle of a register transfer
    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        okay_offset = 1000;
        for (int offset = -5; offset <= 12; offset++) begin
          reset_at_offset(kind, write[0], offset, outcome);
          if (outcome == 1 && okay_offset == 1000)
            okay_offset = offset;
          if (outcome == 0 && okay_offset != 1000)
            fail($sformatf("rst_n at offset %0d gave SLVERR after OKAY at offset %0d", offset, okay_offset));
        end
      end
      run_case("short");
    end
  endtask

  // revision B0 rounding: the carry-in force is in tb/weser_vr_probes.sv, so this test runs
  // only with the probes and is not one of the sign-off runs
  task automatic test_b0_rounding();
    pixel_file = "pixels_b0.hex";
    run_case("rounding");
    run_case("terminate");
    pixel_file = PIXEL_FILE;
  endtask

  // revision B0, STATUS.brick_wait
  task automatic expect_brick_wait(bit expected, string what);
    logic [31:0] data;
    read_register(STATUS, data);
    if (data[4] !== expected)
      fail($sformatf("%s: STATUS reads %08x, brick_wait expected %0d", what, data, expected));
  endtask

  // the stream stops before the second brick of the case's first tile of two bricks or more,
  // and goes on once brick_wait reads 1. It reads 0 until the lanes have rendered the first brick.
  task automatic hold_second_brick(string what);
    logic [31:0] data;
    int start, reads;
    wait_case_running();
    voxel_hold_beat = -1;
    for (int tile = tile_total - 1; tile >= 0; tile--)
      if (tile_end_beat[tile] - tile_first_beat[tile] > BRICK_BEATS)
        voxel_hold_beat = tile_first_beat[tile] + BRICK_BEATS;
    if (voxel_hold_beat < 0)
      fatal($sformatf("case %s has no tile of two bricks", case_name));
    while (voxel_next < voxel_hold_beat && !case_abort)
      @(posedge clk);
    start = cycle;
    reads = 0;
    do begin
      read_register(STATUS, data);
      if (reads == 0 && data[4])
        fail($sformatf("%s: brick_wait set before the tile's first brick was taken", what));
      reads++;
    end while (!data[4] && !case_abort && cycle - start < 20000);
    if (!data[4])
      fail($sformatf("%s: brick_wait still 0 %0d cycles after the last beat of the first brick", what, cycle - start));
    $display("%s: brick_wait set after %0d cycles, %0d reads of STATUS", what, cycle - start, reads);
  endtask

  task automatic release_held_beat();
    voxel_hold_beat = -1;
  endtask

  // One tile of crossing whose second brick ends late. The first beat is offered at a cycle of
  // chosen parity, and the last beat of the second brick late cycles after the first beat is
  // accepted, or once brick_wait reads 1 (REQUEST_POLL). A read of STATUS (REQUEST_READ), or a
  // clear of brick_wait and then a read (REQUEST_CLEAR), is presented offset cycles after that
  // last beat. Gives brick_wait as read, and the acceptance of the request less that of the beat,
  // or for REQUEST_POLL the lateness of the beat.
  localparam int REQUEST_NONE = 0;
  localparam int REQUEST_POLL = 1;
  localparam int REQUEST_READ = 2;
  localparam int REQUEST_CLEAR = 3;

  task automatic late_beat_trial(int late, int kind, int offset, output int relative, output bit result);
    request_t request;
    logic [31:0] data;
    int first, last_beat, beat_cycle;
    bit requested;
    last_beat = 2 * BRICK_BEATS - 1;
    requested = kind == REQUEST_READ || kind == REQUEST_CLEAR;
    relative = 0;
    result = 1'b0;
    fork
      run_case("crossing");
      begin
        wait_case_running();
        voxel_hold_beat = 0;
        while (voxel_limit == 0)
          @(posedge clk);
        wait_cycles(4);
        if ((cycle + 1 + late + offset) % 2 != axil_parity)
          @(posedge clk);
        voxel_hold_beat = last_beat;
        while (voxel_next == 0)
          @(posedge clk);
        first = voxel_accept_cycle;
        if (requested) begin
          request = make_request(kind == REQUEST_CLEAR, STATUS, kind == REQUEST_CLEAR ? 32'h10 : 32'h0);
          schedule_request(request, first + late + offset);
        end
        if (kind == REQUEST_POLL) begin
          while (voxel_next < last_beat)
            @(posedge clk);
          do
            read_register(STATUS, data);
          while (!data[4] && cycle < first + 20000);
        end else begin
          while (cycle < first + late - 1)
            @(posedge clk);
        end
        release_held_beat();
        while (voxel_next <= last_beat)
          @(posedge clk);
        beat_cycle = voxel_accept_cycle;
        if (kind == REQUEST_POLL)
          relative = beat_cycle - first;
        if (requested) begin
          wait_request(int'(request.id));
          relative = accept_cycle[request.id] - beat_cycle;
          if (kind == REQUEST_CLEAR)
            read_register(STATUS, data);
          else
            data = result_data[request.id];
          result = data[4];
        end
      end
    join
    read_register(STATUS, data);
    if (!requested)
      result = data[4];
    write_register(STATUS, 32'h10);
  endtask

  // A set and a clear of brick_wait in the same cycle. The shortest lateness that sets the bit
  // gives a wait of one cycle, and a read sees the bit from some offset on. A clear at the offset
  // before meets the set in its own cycle and must leave the bit at 1, and one at that offset
  // must clear it.
  task automatic set_against_clear();
    int low, high, middle, late, relative;
    int relative_before, relative_at;
    bit result, result_before, result_at;

    // shortest lateness that sets the bit, below the one that polling found
    late_beat_trial(0, REQUEST_POLL, 0, high, result);
    if (!result)
      fatal("set against clear: brick_wait never set with the last beat of the second brick held");
    low = high;
    do begin
      low -= 16;
      late_beat_trial(low, REQUEST_NONE, 0, relative, result);
    end while (result && low > BRICK_BEATS);
    if (result)
      fatal("set against clear: brick_wait set however early the last beat of the second brick came");
    while (high - low > 1) begin
      middle = (low + high) / 2;
      late_beat_trial(middle, REQUEST_NONE, 0, relative, result);
      if (result)
        high = middle;
      else
        low = middle;
    end
    late = high;

    // first offset at which a read sees the bit
    low = -16;
    high = 16;
    late_beat_trial(late, REQUEST_READ, low, relative, result);
    if (result)
      fatal($sformatf("set against clear: a read %0d cycles after the last beat saw brick_wait", relative));
    late_beat_trial(late, REQUEST_READ, high, relative, result);
    if (!result)
      fatal($sformatf("set against clear: a read %0d cycles after the last beat did not see brick_wait", relative));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      late_beat_trial(late, REQUEST_READ, middle, relative, result);
      if (result)
        high = middle;
      else
        low = middle;
    end

    late_beat_trial(late, REQUEST_CLEAR, high - 1, relative_before, result_before);
    late_beat_trial(late, REQUEST_CLEAR, high, relative_at, result_at);
    $display("brick_wait: one-cycle wait with the last beat released %0d cycles after the first; a clear accepted %0d cycles after that beat leaves %0d, one accepted %0d cycles after it leaves %0d",
             late, relative_before, result_before, relative_at, result_at);
    if (!result_before)
      fail($sformatf("brick_wait set in the cycle of a clear was lost (clear accepted %0d cycles after the last beat)",
                     relative_before));
    if (result_at)
      fail($sformatf("brick_wait not cleared by a clear after the wait (accepted %0d cycles after the last beat)",
                     relative_at));
  endtask

  task automatic test_brick_wait();
    if (!B0)
      fatal("test brick_wait needs revision B0");
    brick_wait_directed = 1'b1;
    brick_wait_model = WAIT_EITHER;
    expect_brick_wait(1'b0, "after reset");

    // a stream without pauses keeps every next brick ahead of the lanes
    run_case("workload");
    expect_brick_wait(1'b0, "after seven bricks streamed without a pause");

    // the second brick starts late
    fork
      run_case("terminate");
      begin
        hold_second_brick("terminate");
        release_held_beat();
      end
    join
    expect_brick_wait(1'b1, "after the tile with a late brick");
    expect_status(32'h2, "after the tile with a late brick");

    // write-one-to-clear
    write_register(STATUS, 32'h10, 4'hE);
    expect_brick_wait(1'b1, "clear without byte 0");
    write_register(STATUS, 32'hFFFF_FFEF);
    expect_status(32'h0, "ones written outside brick_wait");
    expect_brick_wait(1'b1, "ones written outside brick_wait");
    write_register(STATUS, 32'h10);
    expect_brick_wait(1'b0, "clear of brick_wait");

    // a set and a clear in the same cycle
    set_against_clear();

    // axil_rst_n alone keeps it, and a clear leaves tile_done
    fork
      run_case("crossing");
      begin
        hold_second_brick("crossing before axil_rst_n");
        reset_in_traffic(1'b0, 1'b1, "axil_rst_n while the lanes wait");
        expect_brick_wait(1'b1, "after axil_rst_n alone");
        release_held_beat();
      end
    join
    expect_status(32'h2, "after the tile through axil_rst_n");
    write_register(STATUS, 32'h10);
    expect_status(32'h2, "clear of brick_wait with tile_done set");
    expect_brick_wait(1'b0, "clear of brick_wait with tile_done set");

    // rst_n alone and both resets while the lanes wait
    for (int both = 0; both < 2; both++) begin
      fork
        run_case("crossing");
        begin
          hold_second_brick(both ? "crossing before both resets" : "crossing before rst_n");
          reset_in_traffic(1'b1, both[0], both ? "both resets while the lanes wait" : "rst_n while the lanes wait");
          release_held_beat();
        end
      join
      expect_brick_wait(1'b0, both ? "after both resets" : "after rst_n alone");
      resume_short();
      expect_brick_wait(1'b0, "after a tile of one brick");
    end
  endtask

  // tile 1's view and ramp, written with when 1 once its first brick is loaded and answered
  // before tile 0's last brick frees its buffer. The third beat of tile 1's second brick
  // waits for that buffer, because the skid buffer holds two.
  task automatic run_view_change();
    int loaded, held_beat;
    load_case("view_change");
    restore_parameters();
    if (tile_total != 2 || tile_end_beat[0] != tile_first_beat[1] || tile_end_beat[1] - tile_first_beat[1] < 2 * BRICK_BEATS
        || has_writes(1, 0) || has_writes(1, 1))
      fatal("case view_change: two tiles back to back, the second of two bricks, every write in tile 0");
    perform_writes(0, 0);
    case_abort = 1'b0;
    arm_pixels();
    case_running = 1'b1;
    voxel_limit = beat_total;
    held_beat = tile_first_beat[1] + BRICK_BEATS + 2;
    wait_beats(tile_first_beat[1] + BRICK_BEATS);
    wait_cycles(8);
    loaded = cycle;
    perform_writes(0, 1);
    $display("view_change: tile 1's first brick loaded at cycle %0d, its writes answered at cycle %0d, %0d pixels out",
             loaded, cycle, pixel_received);
    if (voxel_next > held_beat || pixel_received != 0)
      fail($sformatf("view_change: writes answered after tile 0's last brick was released (%0d beats, %0d pixels)",
                     voxel_next, pixel_received));
    wait_pixels(pixel_total);
    case_running = 1'b0;
  endtask

  // a write that leaves the request toggle at 1, where the reset of either domain puts it to 0,
  // or at 0 when inverted
  task automatic leave_toggle_at_one(logic [7:0] address, logic [31:0] value, bit inverted = 1'b0);
    logic [31:0] data;
    wait_idle_master();
    wait_cycles(4);
    if (request_parity ^ inverted)
      read_register(CAPABILITY, data);
    write_register(address, value);
    wait_cycles(4);
  endtask

  task automatic test_domain_resets();
    logic [31:0] value;
    int id;
    value = 32'hA5A5A;

    // rst_n alone after a write: the held write is not performed again. The toggle's level
    // is known only from the responses, which a faulty design can put out of step, so the
    // write is made at the other level first and then at 1.
    for (int level = 0; level < 2; level++) begin
      leave_toggle_at_one(ORIGIN_Y, value, level == 0);
      pulse_reset(1'b1, 1'b0, cycle + 2, 8);
      wait_cycles(16);
      expect_read(ORIGIN_Y, reset_value(ORIGIN_Y), "written before an rst_n alone");
      wait_not_busy("after rst_n");
    end

    // rst_n after the toggle returns to 0 and before the clk edge that would perform the write
    leave_toggle_at_one(ORIGIN_Y, reset_value(ORIGIN_Y));
    id = queue_write(ORIGIN_Y, value);
    while (accept_cycle[id] < 0 && result_state[id] == PENDING)
      @(posedge clk);
    if (accept_cycle[id] < 0)
      fatal("domain resets: the write was not accepted");
    core_assert_at = accept_cycle[id] + 2;
    core_release_at = accept_cycle[id] + 10;
    while (result_state[id] == PENDING && cycle < core_release_at + 100)
      @(posedge clk);
    if (result_state[id] != DONE)
      fail("write abandoned by rst_n got no response");
    else if (result_response[id] != SLVERR)
      fail($sformatf("write abandoned by rst_n got %b, expected SLVERR", result_response[id]));
    $display("domain resets: write accepted at cycle %0d, rst_n from cycle %0d, response %b", accept_cycle[id],
             accept_cycle[id] + 2, result_response[id]);
    wait_cycles(16);
    expect_read(ORIGIN_Y, reset_value(ORIGIN_Y), "write abandoned by rst_n");
    wait_not_busy("after rst_n");

    // axil_rst_n alone: nothing is performed, and the next requests are answered in step
    leave_toggle_at_one(ORIGIN_Y, value);
    pulse_reset(1'b0, 1'b1, cycle + 2, 8);
    wait_cycles(40);
    expect_read(ORIGIN_Y, value, "after an axil_rst_n alone");
    write_register(ORIGIN_Y, ~value & 32'hF_FFFF);
    expect_read(ORIGIN_Y, ~value & 32'hF_FFFF, "written after an axil_rst_n alone");
    expect_read(CAPABILITY, 32'(lanes_seen), "after an axil_rst_n alone");
    run_case("short");

    // rst_n while the skid buffer holds two beats that neither brick buffer can take
    fork
      run_case("workload");
      begin
        wait_case_running();
        wait_beats(2 * BRICK_BEATS + 2);
        wait_cycles(20);
        reset_in_traffic(1'b1, 1'b0, "rst_n with the voxel stream stalled");
      end
    join
    resume_short();
  endtask

  // random mix
  task automatic test_mix();
    string names [6];
    string name;
    int rounds, threshold;
    names = '{"short", "terminate", "late_rays", "tiles", "random", "short"};
    rounds = between(RANDOM_TEST, 2, 3);
    skew_enabled = chance(RANDOM_TEST, 50);
    background_reads = 1'b1;
    background_writes = 1'b1;
    write_register(INT_ENABLE, 32'(between(RANDOM_TEST, 0, 3) * 2));
    for (int round = 0; round < rounds; round++) begin
      name = names[between(RANDOM_TEST, 0, 5)];
      voxel_gap_percent = chance(RANDOM_TEST, 50) ? 0 : between(RANDOM_TEST, 5, 50);
      pixel_ready_percent = chance(RANDOM_TEST, 50) ? 100 : between(RANDOM_TEST, 30, 95);
      response_ready_percent = between(RANDOM_TEST, 40, 100);
      $display("mix round %0d: %s, voxel gaps %0d%%, pixel ready %0d%%, response ready %0d%%", round, name,
               voxel_gap_percent, pixel_ready_percent, response_ready_percent);
      case (between(RANDOM_TEST, 0, 5))
        0: begin
          threshold = between(RANDOM_TEST, 1, 200);
          fork
            run_case(name);
            begin
              wait_case_running();
              while (pixel_received < threshold && !case_abort)
                @(posedge clk);
              if (chance(RANDOM_TEST, 30))
                reset_in_traffic(1'b1, 1'b1, "both resets");
              else
                reset_in_traffic(1'b1, 1'b0, "rst_n");
            end
          join
          background_reads = 1'b1;
          resume_short();
        end
        1: begin
          threshold = between(RANDOM_TEST, 10, 500);
          fork
            run_case(name);
            begin
              wait_case_running();
              while (voxel_next < threshold)
                @(posedge clk);
              reset_in_traffic(1'b0, 1'b1, "axil_rst_n");
              background_reads = 1'b1;
            end
          join
        end
        2: begin
          fork
            run_case(name);
            hold_pixels_at(between(RANDOM_TEST, 0, 255), between(RANDOM_TEST, 100, 2000));
          join
        end
        default: run_case(name);
      endcase
    end
  endtask

  // the work of the runs with seeds seed to seed + seeds - 1, one after the other
  task automatic test_mix_seeds();
    int seeds;
    seeds = 1;
    void'($value$plusargs("seeds=%d", seeds));
    for (int offset = 0; offset < seeds; offset++) begin
      if (offset > 0) begin
        wait_idle_master();
        wait_cycles(20);
        if (pixel_armed && pixel_received != pixel_expected)
          fail($sformatf("case %s: %0d pixels received, %0d expected", case_name, pixel_received, pixel_expected));
        seed_streams(seed + offset);
      end
      $display("mix: seed %0d", seed + offset);
      test_mix();
    end
  endtask

  // sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_streams(seed);
    for (int i = 0; i < 65536; i++)
      result_state[i] = DONE;
    reset_model();
    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);

    // both resets at their minimum lengths, twice: the first from time 0 clears whatever
    // state the simulation started in, and the second, once the synchronizers are high,
    // reaches registers that only see the synchronized reset fall as an edge
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    while (cycle < 8)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    core_assert_at = 14;
    axil_assert_at = 14;
    core_release_at = 22;
    axil_release_at = 22;
    while (!started)
      @(posedge clk);

    case (test_name)
      "workload": begin
        cycle_limit = 40000;
        test_workload();
      end
      "stream": test_stream();
      "terminate": test_terminate();
      "tiles": test_tiles();
      "registers": test_registers();
      "resets": test_resets();
      "mix": test_mix_seeds();
      "b0_rounding": test_b0_rounding();
      "brick_wait": test_brick_wait();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    wait_idle_master();
    wait_cycles(20);
    if (pixel_armed && pixel_received != pixel_expected)
      fail($sformatf("case %s: %0d pixels received, %0d expected", case_name, pixel_received, pixel_expected));
    finish_run();
  end

  // watchdog on simulated time, in case the bench cycle itself stops
  initial begin
    #(1.0e7);
    $display("error: watchdog after 10 ms of simulated time");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
