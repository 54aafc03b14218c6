// ---------------------------------------------------------------
// rsmp_tb.sv                   Self-checking testbench of rsmp_top
// ---------------------------------------------------------------

module rsmp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------

  localparam int SWATH_MAX = 8192;
  localparam int COEF_MAX = 40960;
  localparam int EXPECT_MAX = 131072;
  localparam int BAND_MAX = 16;

  localparam int GROUPS = 30;
  localparam int BEATS_PER_COLUMN = 16;
  localparam int WORDS_PER_COLUMN = 8;
  localparam int WINDOW = 32;
  localparam int COLUMN_COUNT = 16384;
  localparam int DISTANCE_BEFORE_FIRST = 512;

  localparam logic [6:0] STATION = 7'h10;
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_STATUS = 8'h01;
  localparam logic [7:0] A_COMMIT = 8'h02;
  localparam logic [7:0] A_OFFSET = 8'h10;
  localparam logic [7:0] A_CLAMP = 8'h20;
  localparam logic [7:0] A_BAND = 8'h24;
  localparam logic [15:0] ID_VALUE = 16'h5253;

  // The core reset reaches the port registers at the fourth clk edge
  // (two synchronizer stages, the unit's reset register, then the port
  // register), the ring reset at the third ring_clk edge.
  localparam int CORE_ASSERT_LAG = 4;
  localparam int CORE_RELEASE_HOLD = 3;
  localparam int RING_ASSERT_LAG = 3;
  localparam int RING_RELEASE_HOLD = 2;
  localparam int RING_RESET_CYCLES = 8;
  localparam int READY_RISE_BOUND = 16;

  // Issue to beat takes at most 13 cycles. The last coefficient word
  // takes at most 10 more to reach the issue register: pin register, skid
  // buffer, buffer write, half complete, two reads of the single-port
  // buffer for the first segment, read register, warp load, first step
  // and issue register.
  localparam int FIRST_BEAT_BOUND = 23;

  // Groups that can sit between the beat count at the port and the
  // oldest group still before its bank read.
  localparam int LEAD_GROUPS = 48;

  // At 20 ns the minimum core reset of 80 ns lasts four cycles, fewer
  // than the gather pipeline holds, so each partition must clear its own
  // groups. Any group left behind reaches the port well within 32 cycles.
  // At 80 ns it is sampled at a single clk edge, so every valid register
  // of the pipeline must clear in that one cycle.
  localparam real SLOW_PERIOD_NS = 20.0;
  localparam real SINGLE_EDGE_PERIOD_NS = 80.0;
  localparam int DRAIN_CYCLES = 32;

  // A band's output stall in the last_column case, and the rate that the
  // band_rate cases must reach (Gpixel/s per ink, from the first beat to
  // the last).
  localparam int BAND_STALL_BEATS = 60;
  localparam int BAND_STALL_CYCLES = 1500;
  localparam int RATE_LEAD_COLUMNS = 24;
  localparam real RATE_FLOOR = 3.6;

  localparam int WATCHDOG_CYCLES = 40000;
  localparam int MIRROR_NS = 3000;

  typedef enum int {EDGE_RUN, EDGE_UNSURE, EDGE_RESET} edge_class_t;

  // ---------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  wire [15:0] ring_out_data;
  wire ring_out_frame;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic swath_valid = 1'b0;
  wire swath_ready;
  logic [255:0] swath_data = '0;
  logic swath_last = 1'b0;
  logic coef_valid = 1'b0;
  wire coef_ready;
  logic [63:0] coef_data = '0;
  logic coef_last = 1'b0;
  wire half_valid;
  logic half_ready = 1'b0;
  wire [159:0] half_data;
  wire half_first;
  wire half_last;

  rsmp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .swath_valid(swath_valid),
    .swath_ready(swath_ready),
    .swath_data(swath_data),
    .swath_last(swath_last),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_data(coef_data),
    .coef_last(coef_last),
    .half_valid(half_valid),
    .half_ready(half_ready),
    .half_data(half_data),
    .half_first(half_first),
    .half_last(half_last)
  );

  // ---------------------------------------------------------------
  // Run control and reporting
  // ---------------------------------------------------------------

  string test_name = "workload";
  string case_root = "tests/cases";
  real period_ns = 0.943;
  int seed = 1;
  int clk_low_ps = 472;
  int clk_high_ps = 471;
  int ring_phase_ps = 2137;
  longint max_cycles = 400000;
  int core_reset_cycles = 85;

  int errors = 0;
  int checks = 0;
  int mismatch_prints = 0;
  longint cycle = 0;
  longint last_progress = 0;

  bit finished = 1'b0;

  function automatic void finish_bench();
    if (finished)
      return;
`ifdef RSMP_ISSUE_PROBE
    issue_probe_report();
`endif
    finished = 1'b1;
    $display("summary: %0d checks passed, %0d errors in %0d cycles", checks, errors, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void note(string msg);
    if (!finished)
      $display("%s", msg);
  endfunction

  function automatic void fail(string msg);
    if (finished)
      return;
    errors++;
    $display("ERROR [cycle %0d] %s", cycle, msg);
    if (errors >= 30)
      finish_bench();
  endfunction

  function automatic void fatal(string msg);
    fail(msg);
    finish_bench();
  endfunction

  function automatic void pass(string msg);
    if (finished)
      return;
    checks++;
    $display("ok    %s", msg);
  endfunction

  // xorshift generators, one for the stream ticks and one for the host
  logic [31:0] rng_stream = 32'h2545F491;
  logic [31:0] rng_host = 32'h9E3779B9;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] s;
    s = state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  function automatic int stream_rand(int low, int high);
    rng_stream = xorshift(rng_stream);
    return low + int'(rng_stream % (high - low + 1));
  endfunction

  function automatic int host_rand(int low, int high);
    rng_host = xorshift(rng_host);
    return low + int'(rng_host % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------

  logic [259:0] swath_mem [SWATH_MAX];
  logic [67:0] coef_mem [COEF_MAX];
  logic [163:0] expect_mem [EXPECT_MAX];
  logic [31:0] counts_mem [6];
  logic [15:0] setup_mem [BAND_MAX * 8];
  logic [31:0] bands_mem [BAND_MAX * 3];
  logic [15:0] status_mem [5];

  string loaded_case = "";
  int n_swath = 0;
  int n_coef = 0;
  int n_expect = 0;
  int n_bands = 0;
  bit swath_generated = 1'b0;
  int band_swath0 [BAND_MAX];
  int band_coef0 [BAND_MAX];
  int band_beat0 [BAND_MAX];

  function automatic int swath_end_of(int band);
    return (band + 1 < n_bands) ? band_swath0[band + 1] : n_swath;
  endfunction

  function automatic int coef_end_of(int band);
    return (band + 1 < n_bands) ? band_coef0[band + 1] : n_coef;
  endfunction

  function automatic int beat_end_of(int band);
    return (band + 1 < n_bands) ? band_beat0[band + 1] : n_expect;
  endfunction

  function automatic int band_of_beat(int index);
    for (int b = n_bands - 1; b > 0; b--)
      if (index >= band_beat0[b])
        return b;
    return 0;
  endfunction

  // Source bytes of the generated swath, as the reference model makes them
  function automatic logic [7:0] source_byte(int ink, int column, int row);
    logic [31:0] mixed;
    mixed = (32'(ink) << 12) | (32'(column & 31) << 7) | 32'(row);
    mixed = mixed * 32'h9E3779B1;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h85EBCA77;
    mixed = mixed ^ (mixed >> 13);
    return 8'(mixed + 32'(157 * (column >> 5)));
  endfunction

  function automatic logic [256:0] swath_beat(int index);
    logic [256:0] beat;
    int column;
    int word;
    if (!swath_generated)
      return swath_mem[index][256:0];
    column = index / BEATS_PER_COLUMN;
    word = index % BEATS_PER_COLUMN;
    for (int ink = 0; ink < 4; ink++)
      for (int j = 0; j < 8; j++)
        beat[64 * ink + 8 * j +: 8] = source_byte(ink, column, 8 * word + j);
    beat[256] = 1'b0;
    for (int b = 0; b < n_bands; b++)
      if (index == swath_end_of(b) - 1)
        beat[256] = 1'b1;
    return beat;
  endfunction

  function automatic logic [15:0] setup_value(int band, int register);
    return setup_mem[band * 8 + register];
  endfunction

  function automatic bit setup_differs(int band);
    for (int i = 0; i < 8; i++)
      if (setup_value(band, i) != setup_value(band - 1, i))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit setup_is_zero(int band);
    for (int i = 0; i < 8; i++)
      if (saturate(i, setup_value(band, i)) != 16'h0000)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string dir;
    dir = {case_root, "/", name, "/"};
    for (int i = 0; i < 5; i++)
      status_mem[i] = '1;
    for (int i = 0; i < 6; i++)
      counts_mem[i] = '1;
    $readmemh({dir, "counts.hex"}, counts_mem);
    if (counts_mem[5] === '1 || counts_mem[5] > 1)
      fatal($sformatf("case %s: %scounts.hex is missing or short", name, dir));
    n_swath = int'(counts_mem[0]);
    n_coef = int'(counts_mem[1]);
    n_expect = int'(counts_mem[2]);
    n_bands = int'(counts_mem[3]);
    swath_generated = counts_mem[5][0];
    if ((n_swath > SWATH_MAX && !swath_generated) || n_coef > COEF_MAX || n_expect > EXPECT_MAX || n_bands > BAND_MAX || n_bands < 1)
      fatal($sformatf("case %s: sizes %0d/%0d/%0d/%0d exceed the bench arrays", name, n_swath, n_coef, n_expect, n_bands));
    if (int'(counts_mem[4]) != 8 * n_bands)
      fatal($sformatf("case %s: %0d setup lines for %0d bands", name, counts_mem[4], n_bands));
    if (n_swath % BEATS_PER_COLUMN != 0 || n_coef % WORDS_PER_COLUMN != 0 || n_expect != GROUPS * (n_coef / WORDS_PER_COLUMN))
      fatal($sformatf("case %s: counts %0d/%0d/%0d are not whole columns", name, n_swath, n_coef, n_expect));
    for (int i = 0; i < BAND_MAX * 3; i++)
      bands_mem[i] = '1;
    if (!swath_generated)
      $readmemh({dir, "swath.hex"}, swath_mem, 0, n_swath - 1);
    $readmemh({dir, "coef.hex"}, coef_mem, 0, n_coef - 1);
    $readmemh({dir, "expect.hex"}, expect_mem, 0, n_expect - 1);
    $readmemh({dir, "setup.hex"}, setup_mem, 0, 8 * n_bands - 1);
    $readmemh({dir, "bands.hex"}, bands_mem, 0, 3 * n_bands - 1);
    $readmemh({dir, "status.hex"}, status_mem);
    if (status_mem[4] === '1 || bands_mem[3 * n_bands - 1] === '1)
      fatal($sformatf("case %s: status.hex or bands.hex is missing or short", name));
    for (int b = 0; b < n_bands; b++) begin
      band_swath0[b] = int'(bands_mem[3 * b]);
      band_coef0[b] = int'(bands_mem[3 * b + 1]);
      band_beat0[b] = int'(bands_mem[3 * b + 2]);
    end
    loaded_case = name;
    note($sformatf("case %s: %0d source columns, %0d output columns, %0d beats, %0d bands",
             name, n_swath / BEATS_PER_COLUMN, n_coef / WORDS_PER_COLUMN, n_expect, n_bands));
    if (swath_generated)
      note($sformatf("case %s: swath made from the source byte rule", name));
  endtask

  // ---------------------------------------------------------------
  // Clock-domain state shared by the ticks and the host
  // ---------------------------------------------------------------

  // core reset
  bit core_rst_req = 1'b0;
  bit core_level = 1'b0;
  int core_low_run = 0;
  int core_high_run = 0;
  int core_last_low = 1000;
  edge_class_t core_edge = EDGE_UNSURE;
  longint core_release_cycle = -1;

  // swath stream
  int sw_next = 0;
  int sw_limit = 0;
  int sw_cached = -1;
  logic [256:0] sw_beat = '0;
  int sw_gap = 0;
  int sw_gap_mode = 0;
  int sw_stall = 0;
  bit sw_hold = 1'b0;
  longint sw_first_cycle = -1;

  // coefficient stream
  int cf_next = 0;
  int cf_limit = 0;
  int cf_gap = 0;
  int cf_gap_mode = 0;
  int cf_stall = 0;
  bit cf_hold = 1'b0;
  longint cf_first_cycle = -1;
  longint band_coef_done [BAND_MAX];

  // halftone stream
  int half_mode = 0;
  bit half_force_low = 1'b0;
  int half_stall = 0;
  bit hold_armed = 1'b0;
  logic [161:0] hold_beat = '0;
  bit exp_check = 1'b0;
  int exp_next = 0;
  int exp_end = 0;
  int beat_mismatches = 0;
  int flag_mismatches = 0;
  int edge_beats = 0;
  int edge_mismatches = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  longint prev_beat_cycle = -1;
  longint band_first_cycle [BAND_MAX];
  longint band_last_cycle [BAND_MAX];
  bit latency_armed [BAND_MAX];
  bit gapless [BAND_MAX];
  bit gap_reported [BAND_MAX];
  int latency_armed_bands = 0;
  int latency_checked = 0;
  int worst_latency = 0;
  int hold_checks = 0;
  int lead_checks = 0;
  bit stale_watch = 1'b0;
  int stale_beats = 0;

  function automatic void clear_band_state();
    for (int b = 0; b < BAND_MAX; b++) begin
      band_coef_done[b] = -1;
      band_first_cycle[b] = -1;
      band_last_cycle[b] = -1;
      latency_armed[b] = 1'b0;
      gapless[b] = 1'b0;
      gap_reported[b] = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------
  // Core clock tick (negative edge: drive inputs, sample outputs)
  // ---------------------------------------------------------------

  always @(negedge clk) clk_tick();

  function automatic void clk_tick();
    edge_class_t seen;
    cycle++;
    seen = core_edge;
    check_core_quiet(seen);
    apply_core_reset();
    tick_swath();
    tick_coef();
    tick_half(seen);
    if (cycle - last_progress > WATCHDOG_CYCLES)
      fatal($sformatf("watchdog: no transfer on any port for %0d cycles (test %s, case %s, beat %0d of %0d)",
                      WATCHDOG_CYCLES, test_name, loaded_case, exp_next, exp_end));
    if (cycle > max_cycles)
      fatal($sformatf("watchdog: run exceeds %0d cycles", max_cycles));
  endfunction

  function automatic void check_core_quiet(edge_class_t seen);
    if (seen != EDGE_RESET)
      return;
    if (swath_ready)
      fail("core reset: swath_ready is 1 while the core is in reset");
    if (coef_ready)
      fail("core reset: coef_ready is 1 while the core is in reset");
    if (half_valid)
      fail("core reset: half_valid is 1 while the core is in reset");
  endfunction

  function automatic void apply_core_reset();
    rst_n = core_rst_req;
    if (!core_rst_req) begin
      core_low_run = core_level ? 1 : core_low_run + 1;
      core_high_run = 0;
      core_edge = (core_low_run < CORE_ASSERT_LAG) ? EDGE_UNSURE : EDGE_RESET;
    end else begin
      if (!core_level) begin
        core_last_low = core_low_run;
        core_high_run = 0;
        core_release_cycle = cycle;
      end
      core_high_run++;
      if (core_high_run > CORE_RELEASE_HOLD)
        core_edge = EDGE_RUN;
      else
        core_edge = (core_last_low >= CORE_ASSERT_LAG) ? EDGE_RESET : EDGE_UNSURE;
    end
    core_level = core_rst_req;
  endfunction

  function automatic int pick_gap(int mode);
    int r;
    if (mode == 0)
      return 0;
    r = stream_rand(0, 999);
    if (mode == 1) begin
      if (r < 10)
        return stream_rand(20, 150);
      if (r < 300)
        return stream_rand(1, 4);
      return 0;
    end
    if (r < 20)
      return stream_rand(100, 300);
    return stream_rand(0, 6);
  endfunction

  function automatic logic [255:0] junk256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = xorshift(rng_stream + i);
    rng_stream = xorshift(rng_stream);
    return value;
  endfunction

  function automatic void tick_swath();
    if (!sw_hold) begin
      if (sw_gap > 0)
        sw_gap--;
      else if (sw_next < sw_limit)
        sw_hold = 1'b1;
    end
    if (sw_hold) begin
      if (sw_cached != sw_next || !swath_generated) begin
        sw_beat = swath_beat(sw_next);
        sw_cached = sw_next;
      end
      swath_valid = 1'b1;
      swath_data = sw_beat[255:0];
      swath_last = sw_beat[256];
    end else begin
      swath_valid = 1'b0;
      swath_data = junk256();
      swath_last = rng_stream[3];
    end
    if (sw_hold && swath_ready) begin
      window_lead_check(sw_next);
      if (sw_first_cycle < 0)
        sw_first_cycle = cycle;
      sw_hold = 1'b0;
      sw_next++;
      sw_stall = 0;
      last_progress = cycle;
      sw_gap = pick_gap(sw_gap_mode);
    end else if (sw_hold) begin
      sw_stall++;
    end
  endfunction

  function automatic void tick_coef();
    if (!cf_hold) begin
      if (cf_gap > 0)
        cf_gap--;
      else if (cf_next < cf_limit)
        cf_hold = 1'b1;
    end
    if (cf_hold) begin
      coef_valid = 1'b1;
      coef_data = coef_mem[cf_next][63:0];
      coef_last = coef_mem[cf_next][64];
    end else begin
      coef_valid = 1'b0;
      coef_data = {xorshift(rng_stream + 7), xorshift(rng_stream + 11)};
      coef_last = rng_stream[5];
    end
    if (cf_hold && coef_ready) begin
      if (cf_first_cycle < 0)
        cf_first_cycle = cycle;
      for (int b = 0; b < n_bands; b++)
        if (cf_next == coef_end_of(b) - 1)
          band_coef_done[b] = cycle;
      cf_hold = 1'b0;
      cf_next++;
      cf_stall = 0;
      last_progress = cycle;
      cf_gap = pick_gap(cf_gap_mode);
    end else if (cf_hold) begin
      cf_stall++;
    end
  endfunction

  function automatic bit pick_ready();
    int r;
    if (half_force_low)
      return 1'b0;
    if (half_mode == 0)
      return 1'b1;
    if (half_stall > 0) begin
      half_stall--;
      return 1'b0;
    end
    r = stream_rand(0, 999);
    if (half_mode == 2 && r < 8) begin
      half_stall = stream_rand(10, 300) - 1;
      return 1'b0;
    end
    if (r < 200) begin
      half_stall = stream_rand(1, 4) - 1;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void tick_half(edge_class_t seen);
    logic [161:0] now;
    bit ready;
    now = {half_last, half_first, half_data};

    // held beat (DR-3)
    if (hold_armed && seen == EDGE_RUN) begin
      hold_checks++;
      if (!half_valid)
        fail($sformatf("halftone: half_valid fell while beat %0d was stalled", exp_next));
      else if (now != hold_beat)
        fail($sformatf("halftone: beat %0d changed while half_ready was 0", exp_next));
    end

    if (stale_watch && half_valid)
      stale_beats++;

    ready = pick_ready();
    half_ready = ready;
`ifdef RSMP_ISSUE_PROBE
    issue_probe_tick(seen, ready);
`endif
    hold_armed = half_valid && !ready && core_edge == EDGE_RUN && seen == EDGE_RUN;
    hold_beat = now;
    if (half_valid && ready)
      consume_beat(now);
  endfunction

  function automatic void report_mismatch(int index, logic [161:0] got, logic [161:0] want);
    int band;
    int column;
    int group;
    band = band_of_beat(index);
    column = index / GROUPS;
    group = index % GROUPS;
    note($sformatf("ERROR [cycle %0d] beat %0d of case %s (band %0d, output column %0d, rows %0d to %0d) differs from the model:",
             cycle, index, loaded_case, band, column, 4 * group, 4 * group + 3));
    for (int ink = 0; ink < 4; ink++)
      for (int p = 0; p < 4; p++)
        if (got[40 * ink + 10 * p +: 10] != want[40 * ink + 10 * p +: 10])
          note($sformatf("        ink %0d pixel %0d: got %0d, model %0d", ink, p,
                   got[40 * ink + 10 * p +: 10], want[40 * ink + 10 * p +: 10]));
    if (got[161:160] != want[161:160])
      note($sformatf("        half_last/half_first: got %b, model %b", got[161:160], want[161:160]));
  endfunction

  function automatic void consume_beat(logic [161:0] beat);
    logic [161:0] want;
    int band;
    bit first;
    bit last;
    last_progress = cycle;
    if (!exp_check)
      return;
    if (exp_next >= exp_end) begin
      fail($sformatf("halftone: extra beat after the %0d beats of case %s", exp_end, loaded_case));
      return;
    end
    want = expect_mem[exp_next][161:0];
    if (exp_next % GROUPS == 0 || exp_next % GROUPS == GROUPS - 1) begin
      edge_beats++;
      if (beat != want)
        edge_mismatches++;
    end
    if (beat != want) begin
      beat_mismatches++;
      if (mismatch_prints < 6) begin
        mismatch_prints++;
        report_mismatch(exp_next, beat, want);
      end
      if (beat_mismatches == 1)
        errors++;
    end

    // flags from the band layout, independent of the file
    band = band_of_beat(exp_next);
    first = ((exp_next - band_beat0[band]) % GROUPS) == 0;
    last = exp_next == beat_end_of(band) - 1;
    if (last)
      band_last_cycle[band] = cycle;
    if (beat[160] != first || beat[161] != last) begin
      flag_mismatches++;
      if (flag_mismatches <= 3)
        fail($sformatf("halftone: beat %0d (band %0d) has half_first %b half_last %b, layout gives %b %b",
                       exp_next, band, beat[160], beat[161], first, last));
    end

    // timing
    if (exp_next == 0)
      first_beat_cycle = cycle;
    last_beat_cycle = cycle;
    if (exp_next == band_beat0[band]) begin
      band_first_cycle[band] = cycle;
      if (latency_armed[band] && band_coef_done[band] >= 0) begin
        int latency;
        latency = int'(cycle - band_coef_done[band]);
        latency_checked++;
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency > FIRST_BEAT_BOUND)
          fail($sformatf("latency: band %0d first beat %0d cycles after its last coefficient word, bound %0d",
                         band, latency, FIRST_BEAT_BOUND));
      end else if (latency_armed[band]) begin
        latency_checked++;
      end
    end else if (gapless[band] && cycle != prev_beat_cycle + 1 && !gap_reported[band]) begin
      gap_reported[band] = 1'b1;
      fail($sformatf("latency: band %0d beat %0d (output column %0d, group %0d) came %0d cycles after the previous one, %s",
                     band, exp_next, exp_next / GROUPS, exp_next % GROUPS, cycle - prev_beat_cycle,
                     "with half_ready held 1 and all inputs present"));
    end
    prev_beat_cycle = cycle;
    exp_next++;
  endfunction

  // The ingest may take column c only while c - 32 is below LOW (4.2),
  // LOW = max(F, min(X0 - 6, L)) once the band's last column L is known.
  // The bound used here is LOW for the output column LEAD_GROUPS groups
  // past the beat count, which no group still before its bank read can
  // be older than. Beats 0 and 1 of a column may sit in the skid buffer.
  function automatic void window_lead_check(int beat);
    int column;
    int index;
    int out_column;
    int band;
    int first_column;
    int last_column;
    int x0;
    int distance;
    int low;
    if (!exp_check || (beat % BEATS_PER_COLUMN) != 2)
      return;
    column = beat / BEATS_PER_COLUMN;
    index = exp_next + LEAD_GROUPS;
    if (index >= exp_end)
      return;
    out_column = index / GROUPS;
    if (cf_next < (out_column + 1) * WORDS_PER_COLUMN)
      return;
    band = band_of_beat(index);
    first_column = band_swath0[band] / BEATS_PER_COLUMN;
    last_column = swath_end_of(band) / BEATS_PER_COLUMN - 1;
    x0 = int'(coef_mem[out_column * WORDS_PER_COLUMN][19:6]);

    // X0 is a 14-bit count, so it is read as a distance from F, which
    // keeps the bound right in a band that crosses the wrap
    distance = (x0 - first_column) & (COLUMN_COUNT - 1);
    if (distance >= COLUMN_COUNT - DISTANCE_BEFORE_FIRST)
      distance -= COLUMN_COUNT;
    x0 = first_column + distance;
    low = (x0 - 6 < last_column) ? x0 - 6 : last_column;
    if (low < first_column)
      low = first_column;
    lead_checks++;
    if (column >= low + WINDOW)
      fail($sformatf("ingest: column %0d taken while output column %0d (X0 %0d, band start %0d) allows columns below %0d",
                     column, out_column, x0, first_column, low + WINDOW));
  endfunction

`ifdef RSMP_ISSUE_PROBE
  // ---------------------------------------------------------------
  // Issue-to-beat latency (DR-6)
  // ---------------------------------------------------------------

  // The issue register is read inside dut, which the sign-off bench rules
  // forbid and a flat netlist does not have. Only the RTL build of
  // tests/latency_check_fails.sh defines RSMP_ISSUE_PROBE.
  localparam int ISSUE_TO_BEAT_PLANNED = 12;
  localparam int ISSUE_TO_BEAT_LIMIT = 13;

  typedef struct {
    longint cycle;
    longint stalls;
    bit     eligible;
  } issued_group_t;

  wire probe_issue = dut.u_issue.issue_valid_q;

  issued_group_t issued_groups [$];
  longint probe_stalls = 0;
  bit probe_backlog = 1'b0;
  bit probe_reported = 1'b0;
  int probe_checked = 0;
  int probe_skipped = 0;
  int probe_unmatched = 0;
  int probe_failures = 0;
  int probe_worst = 0;

  // Sampled with the halftone port. A group counts only if no reset was
  // asserted at its issue and no beat was held from the last empty
  // pipeline up to its own beat, so that no backlog can delay it.
  function automatic void issue_probe_tick(edge_class_t seen, bit ready);
    issued_group_t group;
    int latency;
    if (seen != EDGE_RUN || core_edge != EDGE_RUN) begin
      issued_groups.delete();
      probe_backlog = 1'b0;
      return;
    end

    if (probe_issue) begin
      group.cycle = cycle;
      group.stalls = probe_stalls;
      group.eligible = !probe_backlog && ring_rst_n && ring_edge == EDGE_RUN;
      issued_groups.push_back(group);
    end

    if (half_valid && !ready) begin
      probe_stalls++;
      probe_backlog = 1'b1;
    end

    if (half_valid && ready) begin
      if (issued_groups.size() == 0) begin
        probe_unmatched++;
        if (probe_unmatched == 1)
          fail("latency: a beat left the halftone port with no group issued for it");
        return;
      end
      group = issued_groups.pop_front();
      latency = int'(cycle - group.cycle);
      if (!group.eligible || group.stalls != probe_stalls) begin
        probe_skipped++;
      end else begin
        probe_checked++;
        if (latency > probe_worst)
          probe_worst = latency;
        if (latency != ISSUE_TO_BEAT_PLANNED) begin
          probe_failures++;
          if (probe_failures <= 3)
            fail($sformatf("latency: issue to beat %0d cycles for the group issued in cycle %0d, %s %0d, limit %0d",
                           latency, group.cycle, "the specification's cycle table gives", ISSUE_TO_BEAT_PLANNED,
                           ISSUE_TO_BEAT_LIMIT));
        end
      end
      if (issued_groups.size() == 0)
        probe_backlog = 1'b0;
    end
  endfunction

  function automatic void issue_probe_report();
    if (probe_reported)
      return;
    probe_reported = 1'b1;
    if (probe_checked == 0)
      note($sformatf("latency: all %0d groups met back-pressure or a reset, so none was judged", probe_skipped));
    else if (probe_failures == 0)
      pass($sformatf("latency: %0d groups issue to beat in %0d cycles, %0d skipped for back-pressure or reset",
                     probe_checked, probe_worst, probe_skipped));
    else
      fail($sformatf("latency: %0d of %0d groups not %0d cycles from issue to beat, worst %0d",
                     probe_failures, probe_checked, ISSUE_TO_BEAT_PLANNED, probe_worst));
  endfunction

`endif
  // ---------------------------------------------------------------
  // Ring tick (negative edge of ring_clk) and station model
  // ---------------------------------------------------------------

  bit ring_rst_req = 1'b0;
  bit ring_level = 1'b0;
  int ring_low_run = 0;
  int ring_high_run = 0;
  int ring_last_low = 1000;
  edge_class_t ring_edge = EDGE_UNSURE;
  longint ring_cycle = 0;

  logic [16:0] ring_txq [$];
  logic [16:0] ring_result [int];
  int ring_pushed = 0;
  int ring_issued = 0;
  int ring_done = 0;
  logic [16:0] ring_word = '0;
  bit ring_word_host = 1'b0;
  int ring_word_id = 0;
  int ring_words_checked = 0;
  int ring_reads_checked = 0;
  semaphore ring_sem;

  // station model
  bit model_header = 1'b0;
  bit model_unknown = 1'b0;
  logic [16:0] model_hdr = '0;
  logic [15:0] model_shadow [8];
  bit model_known [8];

  always @(negedge ring_clk) ring_tick();

  function automatic logic [15:0] saturate(int register, logic [15:0] raw);
    int value;
    int limit;
    value = int'($signed(raw));
    limit = (register < 4) ? 256 : 64;
    if (value > limit)
      value = limit;
    if (value < -limit)
      value = -limit;
    return value[15:0];
  endfunction

  function automatic bit status_pattern_ok(logic [15:0] value);
    return value[15:2] == 14'h0 && value[1:0] != 2'b10;
  endfunction

  function automatic void ring_model_clear();
    for (int i = 0; i < 8; i++) begin
      model_shadow[i] = 16'h0000;
      model_known[i] = 1'b1;
    end
    model_header = 1'b0;
    model_unknown = 1'b0;
  endfunction

  function automatic void ring_check(logic [16:0] sent, logic [16:0] out, edge_class_t edge_class);
    logic [7:0] address;
    logic [15:0] want;
    bit known;
    if (edge_class == EDGE_RESET) begin
      ring_model_clear();
      if (out != 17'h0)
        fail($sformatf("ring: station sent %h in reset, idle expected", out));
      return;
    end
    if (edge_class == EDGE_UNSURE) begin
      if (!sent[16] && model_header && model_hdr[15] && model_hdr[14:8] == STATION
          && model_hdr[7:0] >= A_OFFSET && model_hdr[7:0] < A_OFFSET + 8)
        model_known[model_hdr[7:0] - A_OFFSET] = 1'b0;
      model_unknown = 1'b1;
      model_header = 1'b0;
      return;
    end
    ring_words_checked++;
    if (sent[16]) begin
      if (out != sent)
        fail($sformatf("ring: header %h left as %h, one ring_clk later and unchanged expected", sent, out));
      model_header = 1'b1;
      model_unknown = 1'b0;
      model_hdr = sent;
      return;
    end
    if (model_unknown) begin
      model_unknown = 1'b0;
      return;
    end
    if (!model_header || model_hdr[14:8] != STATION) begin
      if (out != sent)
        fail($sformatf("ring: word %h left as %h, one ring_clk later and unchanged expected", sent, out));
      model_header = 1'b0;
      return;
    end
    address = model_hdr[7:0];
    model_header = 1'b0;
    if (model_hdr[15]) begin
      if (out != sent)
        fail($sformatf("ring: write data %h to 0x%h left as %h, unchanged expected", sent, address, out));
      if (address >= A_OFFSET && address < A_OFFSET + 8) begin
        model_shadow[address - A_OFFSET] = saturate(address - A_OFFSET, sent[15:0]);
        model_known[address - A_OFFSET] = 1'b1;
      end
      return;
    end

    // read of this station
    if (out[16])
      fail($sformatf("ring: read data of 0x%h left with frame 1", address));
    known = 1'b1;
    if (address == A_ID)
      want = ID_VALUE;
    else if (address >= A_OFFSET && address < A_OFFSET + 8) begin
      want = model_shadow[address - A_OFFSET];
      known = model_known[address - A_OFFSET];
    end else if (address == A_STATUS) begin
      known = 1'b0;
      if (!status_pattern_ok(out[15:0]))
        fail($sformatf("ring: STATUS read 0x%h, only 0, 1 and 3 are possible", out[15:0]));
    end else if (address == A_COMMIT || (address >= A_CLAMP && address <= A_BAND)) begin
      known = 1'b0;
    end else begin
      want = 16'h0000;
    end
    if (known) begin
      ring_reads_checked++;
      if (out[15:0] != want)
        fail($sformatf("ring: read of 0x%h returned 0x%h, expected 0x%h", address, out[15:0], want));
    end
  endfunction

  function automatic void ring_tick();
    logic [16:0] out;
    ring_cycle++;
    out = {ring_out_frame, ring_out_data};
    ring_check(ring_word, out, ring_edge);
    if (ring_word_host) begin
      ring_result[ring_word_id] = out;
      ring_done++;
    end

    // reset level for the coming edge
    ring_rst_n = ring_rst_req;
    if (!ring_rst_req) begin
      ring_low_run = ring_level ? 1 : ring_low_run + 1;
      ring_high_run = 0;
      ring_edge = (ring_low_run < RING_ASSERT_LAG) ? EDGE_UNSURE : EDGE_RESET;
    end else begin
      if (!ring_level) begin
        ring_last_low = ring_low_run;
        ring_high_run = 0;
      end
      ring_high_run++;
      if (ring_high_run > RING_RELEASE_HOLD)
        ring_edge = EDGE_RUN;
      else
        ring_edge = (ring_last_low >= RING_ASSERT_LAG) ? EDGE_RESET : EDGE_UNSURE;
    end
    ring_level = ring_rst_req;

    // next word
    if (ring_txq.size() > 0) begin
      ring_word = ring_txq.pop_front();
      ring_word_host = 1'b1;
      ring_word_id = ring_issued;
      ring_issued++;
      last_progress = cycle;
    end else begin
      ring_word = 17'h0;
      ring_word_host = 1'b0;
    end
    ring_in_frame = ring_word[16];
    ring_in_data = ring_word[15:0];
  endfunction

  // reset runs
  bit short_zero = 1'b0;

  // Host sequences are class tasks, so that each is compiled once
  // rather than expanded at every call.
  class host;

    // ---------------------------------------------------------------
    // Ring host tasks
    // ---------------------------------------------------------------

    static function automatic logic [16:0] header(bit write, logic [6:0] station, logic [7:0] address);
      return {1'b1, write, station, address};
    endfunction

    static function automatic logic [16:0] data_word(logic [15:0] value);
      return {1'b0, value};
    endfunction

    // queue words without waiting, returns the id of the first
    static task automatic ring_push(input logic [16:0] words [$], output int base);
      @(posedge ring_clk);
      base = ring_pushed;
      foreach (words[i])
        ring_txq.push_back(words[i]);
      ring_pushed += words.size();
    endtask

    static task automatic ring_collect(input int base, input int count, output logic [16:0] outs [$]);
      while (ring_done < base + count)
        @(posedge ring_clk);
      outs = {};
      for (int i = 0; i < count; i++)
        outs.push_back(ring_result[base + i]);
    endtask

    static task automatic ring_words(input logic [16:0] words [$], output logic [16:0] outs [$]);
      int base;
      ring_sem.get(1);
      ring_push(words, base);
      ring_collect(base, words.size(), outs);
      ring_sem.put(1);
    endtask

    static task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
      logic [16:0] outs [$];
      ring_words('{header(1'b1, STATION, address), data_word(value)}, outs);
    endtask

    static task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
      logic [16:0] outs [$];
      ring_words('{header(1'b0, STATION, address), data_word(16'h0000)}, outs);
      value = outs[1][15:0];
    endtask

    static task automatic ring_read_many(input logic [7:0] addresses [$], output logic [15:0] values [$]);
      logic [16:0] words [$];
      logic [16:0] outs [$];
      foreach (addresses[i]) begin
        words.push_back(header(1'b0, STATION, addresses[i]));
        words.push_back(data_word(16'h0000));
      end
      ring_words(words, outs);
      values = {};
      foreach (addresses[i])
        values.push_back(outs[2 * i + 1][15:0]);
    endtask

    static function automatic void setup_words(input logic [15:0] values [8], input bit commit, inout logic [16:0] words [$]);
      for (int i = 0; i < 8; i++) begin
        words.push_back(header(1'b1, STATION, A_OFFSET + 8'(i)));
        words.push_back(data_word(values[i]));
      end
      if (commit) begin
        words.push_back(header(1'b1, STATION, A_COMMIT));
        words.push_back(data_word(16'h0001));
      end
    endfunction

    static task automatic read_status(output logic [15:0] value);
      ring_read(A_STATUS, value);
    endtask

    // poll STATUS until (value & mask) == want
    static task automatic wait_status(input logic [15:0] mask, input logic [15:0] want, input int timeout_ns,
                               input string what, output logic [15:0] value);
      realtime start;
      start = $realtime;
      forever begin
        read_status(value);
        if ((value & mask) == want)
          return;
        if ($realtime - start > timeout_ns) begin
          fail($sformatf("%s: STATUS stays 0x%h after %0d ns", what, value, timeout_ns));
          return;
        end
      end
    endtask

    static task automatic read_offsets();
      logic [7:0] addresses [$];
      logic [15:0] values [$];
      for (int i = 0; i < 8; i++)
        addresses.push_back(A_OFFSET + 8'(i));
      ring_read_many(addresses, values);
    endtask

    // CLAMP_COUNT[0..3] and BAND_COUNT follow the core within about 1 us
    static task automatic expect_counters(input logic [15:0] want [5], input string what);
      logic [7:0] addresses [$];
      logic [15:0] values [$];
      realtime start;
      bit same;
      for (int i = 0; i < 5; i++)
        addresses.push_back(A_CLAMP + 8'(i));
      start = $realtime;
      forever begin
        ring_read_many(addresses, values);
        same = 1'b1;
        for (int i = 0; i < 5; i++)
          if (values[i] != want[i])
            same = 1'b0;
        if (same) begin
          pass($sformatf("%s: CLAMP_COUNT %0d %0d %0d %0d, BAND_COUNT %0d", what,
                         values[0], values[1], values[2], values[3], values[4]));
          return;
        end
        if ($realtime - start > MIRROR_NS) begin
          fail($sformatf("%s: CLAMP_COUNT %0d %0d %0d %0d BAND_COUNT %0d, expected %0d %0d %0d %0d and %0d",
                         what, values[0], values[1], values[2], values[3], values[4],
                         want[0], want[1], want[2], want[3], want[4]));
          return;
        end
      end
    endtask

    static task automatic expect_case_counters(input string what);
      logic [15:0] want [5];
      for (int i = 0; i < 5; i++)
        want[i] = status_mem[i];
      expect_counters(want, what);
    endtask

    static task automatic expect_zero_counters(input string what);
      logic [15:0] want [5];
      for (int i = 0; i < 5; i++)
        want[i] = 16'h0000;
      expect_counters(want, what);
    endtask

    // ---------------------------------------------------------------
    // Host tasks
    // ---------------------------------------------------------------

    static task automatic wait_clk(input int count);
      repeat (count) @(posedge clk);
    endtask

    static task automatic wait_beats(input int target, input string what);
      longint start;
      start = cycle;
      while (exp_next < target) begin
        @(posedge clk);
        if (cycle - start > 300000)
          fatal($sformatf("%s: beat %0d of %0d after %0d cycles", what, exp_next, target, cycle - start));
      end
    endtask

    static task automatic stop_streams();
      @(posedge clk);
      sw_hold = 1'b0;
      sw_next = 0;
      sw_limit = 0;
      sw_gap = 0;
      sw_cached = -1;
      cf_hold = 1'b0;
      cf_next = 0;
      cf_limit = 0;
      cf_gap = 0;
      exp_check = 1'b0;
      half_force_low = 1'b0;
    endtask

    // fresh streams for the loaded case, nothing offered yet
    static task automatic arm_streams();
      sw_hold = 1'b0;
      sw_next = 0;
      sw_limit = 0;
      sw_gap = 0;
      sw_stall = 0;
      sw_first_cycle = -1;
      sw_cached = -1;
      cf_hold = 1'b0;
      cf_next = 0;
      cf_limit = 0;
      cf_gap = 0;
      cf_stall = 0;
      cf_first_cycle = -1;
      exp_next = 0;
      exp_end = n_expect;
      exp_check = 1'b1;
      beat_mismatches = 0;
      flag_mismatches = 0;
      mismatch_prints = 0;
      first_beat_cycle = -1;
      last_beat_cycle = -1;
      prev_beat_cycle = -1;
      clear_band_state();
    endtask

    static task automatic write_band_setup(input int band, input bit commit);
      logic [15:0] values [8];
      logic [16:0] words [$];
      logic [16:0] outs [$];
      for (int i = 0; i < 8; i++)
        values[i] = setup_value(band, i);
      setup_words(values, commit, words);
      ring_words(words, outs);
    endtask

    // setup and COMMIT, then wait for the load
    static task automatic commit_and_wait(input int band, input string what);
      logic [15:0] status;
      write_band_setup(band, 1'b1);
      wait_status(16'h0003, 16'h0000, 4000, what, status);
      read_offsets();
    endtask

    // setup and COMMIT while the earlier band runs; its coefficients are
    // held until the commit has been seen pending, and 20 cycles more
    static task automatic commit_ahead(input int band, input string what);
      logic [15:0] status;
      write_band_setup(band, 1'b1);
      wait_status(16'h0002, 16'h0000, 4000, what, status);
      wait_clk(20);
    endtask

    static task automatic core_reset_pulse(input int length);
      @(posedge clk);
      core_rst_req = 1'b0;
      repeat (length) @(posedge clk);
      core_rst_req = 1'b1;
    endtask

    // The new period takes effect from the low phase after a rising edge.
    static task automatic set_clk_period(input real period);
      @(posedge clk);
      clk_high_ps = int'(period * 1000.0) / 2;
      clk_low_ps = int'(period * 1000.0) - clk_high_ps;
    endtask

    static task automatic ring_reset_pulse(input int length);
      @(posedge ring_clk);
      ring_rst_req = 1'b0;
      repeat (length) @(posedge ring_clk);
      ring_rst_req = 1'b1;
    endtask

    static task automatic reset_both_initial();
      core_rst_req = 1'b0;
      ring_rst_req = 1'b0;
      #100;
      @(posedge ring_clk);
      ring_rst_req = 1'b1;
      @(posedge clk);
      core_rst_req = 1'b1;
      repeat (6) @(posedge ring_clk);
    endtask

    static task automatic check_idle_station(input string what);
      logic [15:0] id;
      logic [15:0] status;
      ring_read(A_ID, id);
      read_status(status);
      if (id == ID_VALUE && status == 16'h0000)
        pass($sformatf("%s: ID 0x%h, STATUS 0", what, id));
      else
        fail($sformatf("%s: ID 0x%h STATUS 0x%h, expected 0x%h and 0", what, id, status, ID_VALUE));
    endtask

    // ---------------------------------------------------------------
    // Case streaming
    // ---------------------------------------------------------------

    typedef struct {
      int swath_gaps;
      int coef_gaps;
      int half_mode;
      bit band_gap;
      bit latency;
      bit started;
    } stream_opts_t;

    static function automatic stream_opts_t plain_opts();
      stream_opts_t o;
      o.swath_gaps = 0;
      o.coef_gaps = 0;
      o.half_mode = 0;
      o.band_gap = 1'b0;
      o.latency = 1'b0;
      o.started = 1'b0;
      return o;
    endfunction

    // Ingest a whole band before its coefficients, when it fits the window.
    static task automatic ingest_band_first(input int band);
      longint start;
      sw_limit = swath_end_of(band);
      start = cycle;
      while (sw_next < swath_end_of(band) && sw_stall < 400) begin
        @(posedge clk);
        if (cycle - start > 20000)
          fatal($sformatf("band %0d: ingest does not finish", band));
      end
      if (sw_next >= swath_end_of(band)) begin
        wait_clk(30);
        latency_armed[band] = 1'b1;
        latency_armed_bands++;
        gapless[band] = 1'b1;
      end
    endtask

    // Stream the loaded case from reset and check every beat. With
    // o.started the band 0 setup is already loaded and the streams armed.
    static task automatic stream_case(input stream_opts_t o, input string what);
      int first_band;
      if (!o.started) begin
        arm_streams();
        commit_and_wait(0, $sformatf("%s: band 0 setup", what));
      end
      sw_gap_mode = o.swath_gaps;
      cf_gap_mode = o.coef_gaps;
      half_mode = o.half_mode;
      first_band = o.started ? 1 : 0;
      if (o.started && o.latency == 1'b0) begin
        sw_limit = (o.band_gap) ? swath_end_of(0) : n_swath;
      end

      for (int b = first_band; b < n_bands; b++) begin
        if (b > 0) begin
          if (o.band_gap || o.latency) begin
            wait_beats(band_beat0[b], $sformatf("%s: band %0d output", what, b - 1));
            if (o.band_gap)
              wait_clk(host_rand(50, 200));
            if (setup_differs(b))
              commit_and_wait(b, $sformatf("%s: band %0d setup", what, b));
          end else if (setup_differs(b)) begin
            wait_beats(band_beat0[b - 1] + 1, $sformatf("%s: band %0d first beat", what, b - 1));
            commit_ahead(b, $sformatf("%s: band %0d setup", what, b));
          end
        end
        if (o.latency)
          ingest_band_first(b);
        else if (o.band_gap)
          sw_limit = swath_end_of(b);
        else
          sw_limit = n_swath;
        cf_limit = coef_end_of(b);
      end

      wait_beats(n_expect, $sformatf("%s: all beats", what));
      wait_clk(100);
      if (beat_mismatches == 0 && flag_mismatches == 0)
        pass($sformatf("%s: %0d beats of case %s equal the model, half_first and half_last in place",
                       what, n_expect, loaded_case));
      else
        fail($sformatf("%s: %0d of %0d beats differ from the model, %0d with misplaced flags",
                       what, beat_mismatches, n_expect, flag_mismatches));
      if (sw_next != n_swath || cf_next != n_coef)
        fail($sformatf("%s: %0d of %0d swath beats and %0d of %0d coefficient words taken",
                       what, sw_next, n_swath, cf_next, n_coef));
      expect_case_counters($sformatf("%s: status after case %s", what, loaded_case));
    endtask

    static task automatic report_latency(input string what);
      if (latency_armed_bands == 0)
        fail($sformatf("%s: no band fits the window, the first-beat bound was not checked", what));
      else if (latency_checked == latency_armed_bands)
        pass($sformatf("%s: %0d bands, first beat at most %0d cycles after the last coefficient word (bound %0d), %s",
                       what, latency_armed_bands, worst_latency, FIRST_BEAT_BOUND, "then one beat a cycle"));
      else
        fail($sformatf("%s: %0d of %0d bands reached the first-beat check", what, latency_checked, latency_armed_bands));
    endtask

    // ---------------------------------------------------------------
    // Runs
    // ---------------------------------------------------------------

    static task automatic run_workload();
      real cycles;
      real rate;
      reset_both_initial();
      check_idle_station("after reset");
      load_case("workload");
      stream_case(plain_opts(), "workload");
      cycles = real'(last_beat_cycle - first_beat_cycle + 1);
      rate = 4.0 * real'(n_expect) / cycles / period_ns;
      note($sformatf("workload: first input to first beat %0d cycles, %0d beats in %0d cycles",
               first_beat_cycle - ((sw_first_cycle < cf_first_cycle) ? sw_first_cycle : cf_first_cycle),
               n_expect, last_beat_cycle - first_beat_cycle + 1));
      note($sformatf("FIGURE gpixel_per_s %0.3f", rate));
      note($sformatf("FIGURE cycles %0d", last_beat_cycle - first_beat_cycle + 1));
    endtask

    static task automatic run_stalls();
      stream_opts_t o;
      reset_both_initial();
      load_case("workload");
      o = plain_opts();
      o.swath_gaps = 1;
      o.coef_gaps = 1;
      o.half_mode = 2;
      stream_case(o, "stalls");
      if (hold_checks > 0)
        pass($sformatf("stalls: %0d stalled cycles, the output beat held each time", hold_checks));
      else
        fail("stalls: half_ready never stalled a valid beat");
    endtask

    static task automatic run_band_end();
      stream_opts_t o;
      reset_both_initial();
      load_case("band_end");
      o = plain_opts();
      o.band_gap = 1'b1;
      o.latency = 1'b1;
      stream_case(o, "band_end");
      report_latency("band_end latency");
      for (int b = 0; b < n_bands; b++)
        if (band_first_cycle[b] < 0)
          fail($sformatf("band_end: band %0d never started", b));

      // band changes at full rate
      core_reset_pulse(core_reset_cycles);
      wait_clk(10);
      band_rate_phase();
    endtask

    static task automatic run_seam();
      stream_opts_t o;
      reset_both_initial();
      load_case("seam");
      o = plain_opts();
      o.half_mode = 1;
      stream_case(o, "seam");
      if (edge_mismatches == 0 && edge_beats == 2 * n_expect / GROUPS)
        pass($sformatf("seam: rows 0 to 3 and 116 to 119 of all %0d columns equal the model", n_expect / GROUPS));
      else
        fail($sformatf("seam: %0d of %0d band-edge beats differ from the model", edge_mismatches, edge_beats));
    endtask

    static task automatic run_clamp();
      stream_opts_t o;
      int clamped;
      reset_both_initial();
      load_case("clamp");
      o = plain_opts();
      o.half_mode = 1;
      o.swath_gaps = 1;
      stream_case(o, "clamp");
      clamped = 0;
      for (int i = 0; i < 4; i++)
        clamped += int'(status_mem[i]);
      if (clamped == 0)
        fail("clamp: the case clamps no pixel, so CLAMP_COUNT is not exercised");

      // random coordinates and offsets, each band with its own setup
      core_reset_pulse(core_reset_cycles);
      wait_clk(10);
      load_case("scatter");
      o.coef_gaps = 1;
      stream_case(o, "clamp: scatter");

      // x bowing inside one source column
      core_reset_pulse(core_reset_cycles);
      wait_clk(10);
      load_case("within_column");
      for (int i = 0; i < 4; i++)
        if (status_mem[i] != 16'h0000)
          fatal("clamp: case within_column must clamp no pixel");
      stream_case(o, "clamp: x warp within a column");
    endtask

    static task automatic run_window();
      longint start;
      int stall_beats;
      reset_both_initial();
      load_case("window");
      arm_streams();
      commit_and_wait(0, "window: setup");
      half_mode = 1;

      // swath first, the coefficients long after
      sw_limit = n_swath;
      start = cycle;
      while (sw_stall < 300 && sw_next < n_swath) begin
        @(posedge clk);
        if (cycle - start > 50000)
          fatal("window: ingest never stops before the coefficients arrive");
      end
      if (sw_next > (band_swath0[0] / BEATS_PER_COLUMN + WINDOW) * BEATS_PER_COLUMN + 2)
        fail($sformatf("window: %0d swath beats taken before any coefficient, the window holds %0d columns",
                       sw_next, WINDOW));
      else
        pass($sformatf("window: ingest stopped after %0d columns with no coefficient", sw_next / BEATS_PER_COLUMN));
      wait_clk(600);
      cf_limit = n_coef;

      // long output stall with the swath offered throughout
      wait_beats(n_expect / 3, "window: first third");
      half_force_low = 1'b1;
      stall_beats = sw_next;
      wait_clk(3000);
      half_force_low = 1'b0;
      note($sformatf("window: %0d swath beats taken during a 3000-cycle output stall", sw_next - stall_beats));

      // starved ingest for the rest
      wait_beats(n_expect / 2, "window: half");
      sw_gap_mode = 2;
      wait_beats(n_expect, "window: all beats");
      wait_clk(100);
      if (beat_mismatches == 0 && flag_mismatches == 0)
        pass($sformatf("window: %0d beats equal the model, %0d ingest lead checks", n_expect, lead_checks));
      else
        fail($sformatf("window: %0d of %0d beats differ from the model", beat_mismatches, n_expect));
      expect_case_counters("window: status");

      // groups on column L while the ingest runs ahead
      core_reset_pulse(core_reset_cycles);
      wait_clk(10);
      last_column_phase();

      // bands longer than half the column count and across its wrap
      core_reset_pulse(core_reset_cycles);
      wait_clk(10);
      long_band_phase();
    endtask

    // ---------------------------------------------------------------
    // Band limits
    // ---------------------------------------------------------------

    // Every input at full rate, but half_ready held 0 for 1,500 cycles
    // after the first two output columns of each band, so that the ingest
    // runs as far ahead as LOW lets it while groups still read column L.
    static task automatic last_column_phase();
      load_case("last_column");
      fork
        stream_case(plain_opts(), "last_column");
        for (int b = 0; b < n_bands; b++) begin
          wait_beats(band_beat0[b] + BAND_STALL_BEATS, $sformatf("last_column: band %0d", b));
          half_force_low = 1'b1;
          wait_clk(BAND_STALL_CYCLES);
          half_force_low = 1'b0;
        end
      join
    endtask

    // A band of 11,786 source columns, whose X0 passes F + 8,192 at output
    // column 2,048, a short band, a band across the wrap of the column
    // count at 16,384 and a band just after it. Every stream at full rate.
    static task automatic long_band_phase();
      load_case("long_band");
      stream_case(plain_opts(), "long_band");
    endtask

    static task automatic run_last_column();
      reset_both_initial();
      last_column_phase();
    endtask

    static task automatic run_long_band();
      reset_both_initial();
      long_band_phase();
    endtask

    // ---------------------------------------------------------------
    // Rate across band changes
    // ---------------------------------------------------------------

    static function automatic real beat_rate(longint first_cycle, longint last_cycle, int beats);
      return 4.0 * real'(beats) / real'(last_cycle - first_cycle + 1) / period_ns;
    endfunction

    // The swath runs 24 columns ahead before the coefficients start, then
    // every input runs at full rate with half_ready held 1. The rate counts
    // from the first beat to the last, over the case and over each run of
    // bands of one length.
    static task automatic rate_case(input string name);
      longint start;
      int first_band;
      int columns;
      real rate;
      load_case(name);
      arm_streams();
      commit_and_wait(0, $sformatf("%s: setup", name));
      sw_gap_mode = 0;
      cf_gap_mode = 0;
      half_mode = 0;
      sw_limit = n_swath;
      start = cycle;
      while (sw_next < RATE_LEAD_COLUMNS * BEATS_PER_COLUMN) begin
        @(posedge clk);
        if (cycle - start > 2000)
          fatal($sformatf("%s: the swath does not reach %0d columns ahead", name, RATE_LEAD_COLUMNS));
      end
      cf_limit = n_coef;
      wait_beats(n_expect, $sformatf("%s: all beats", name));
      wait_clk(100);
      if (beat_mismatches == 0 && flag_mismatches == 0)
        pass($sformatf("%s: %0d beats equal the model, half_first and half_last in place", name, n_expect));
      else
        fail($sformatf("%s: %0d of %0d beats differ from the model, %0d with misplaced flags",
                       name, beat_mismatches, n_expect, flag_mismatches));
      expect_case_counters($sformatf("%s: status", name));

      first_band = 0;
      for (int b = 1; b <= n_bands; b++) begin
        if (b < n_bands && beat_end_of(b) - band_beat0[b] == beat_end_of(first_band) - band_beat0[first_band])
          continue;
        columns = (beat_end_of(first_band) - band_beat0[first_band]) / GROUPS;
        rate = beat_rate(band_first_cycle[first_band], band_last_cycle[b - 1], beat_end_of(b - 1) - band_beat0[first_band]);
        if (rate >= RATE_FLOOR)
          pass($sformatf("%s: bands %0d to %0d of %0d output columns at %0.3f Gpixel/s per ink, floor %0.1f",
                         name, first_band, b - 1, columns, rate, RATE_FLOOR));
        else
          fail($sformatf("%s: bands %0d to %0d of %0d output columns at %0.3f Gpixel/s per ink, below %0.1f",
                         name, first_band, b - 1, columns, rate, RATE_FLOOR));
        first_band = b;
      end
      rate = beat_rate(first_beat_cycle, last_beat_cycle, n_expect);
      if (rate >= RATE_FLOOR)
        pass($sformatf("%s: %0d beats in %0d cycles, %0.3f Gpixel/s per ink, floor %0.1f",
                       name, n_expect, last_beat_cycle - first_beat_cycle + 1, rate, RATE_FLOOR));
      else
        fail($sformatf("%s: %0d beats in %0d cycles, %0.3f Gpixel/s per ink, below %0.1f",
                       name, n_expect, last_beat_cycle - first_beat_cycle + 1, rate, RATE_FLOOR));
    endtask

    static task automatic band_rate_phase();
      rate_case("band_rate");
      core_reset_pulse(core_reset_cycles);
      wait_clk(10);
      rate_case("band_lengths");
    endtask

    static task automatic run_band_rate();
      reset_both_initial();
      band_rate_phase();
    endtask

    // ---------------------------------------------------------------
    // Commit run (DR-4)
    // ---------------------------------------------------------------

    static function automatic logic [15:0] other_value(logic [15:0] used, logic [15:0] choice);
      return (used == choice) ? choice + 16'h0003 : choice;
    endfunction

    static task automatic expect_status(input logic [15:0] want, input string what);
      logic [15:0] status;
      read_status(status);
      if (status == want)
        pass($sformatf("%s: STATUS 0x%h", what, status));
      else
        fail($sformatf("%s: STATUS 0x%h, expected 0x%h", what, status, want));
    endtask

    // Band 0 is held by an output stall while the first set is committed,
    // a shadow is changed and restored, and a second COMMIT of the same set
    // goes to the held copy. Band 1 must use the first set whether it
    // starts before or after the held copy is loaded.
    static task automatic commit_held_scenario();
      logic [15:0] status;
      logic [15:0] junk_x;
      logic [15:0] junk_y;
      reset_both_initial();
      load_case("commit");
      if (n_bands < 3 || band_beat0[1] < 2 * GROUPS || beat_end_of(1) - band_beat0[1] < 2 * GROUPS)
        fatal("commit: the case needs three bands, the first two of two columns or more");
      arm_streams();
      commit_and_wait(0, "commit: band 0 setup");
      sw_limit = n_swath;
      cf_limit = coef_end_of(0);
      wait_beats(1, "commit: band 0 first beat");
      half_force_low = 1'b1;
      wait_clk(100);

      // first commit, pending while band 0 is held
      write_band_setup(1, 1'b1);
      expect_status(16'h0001, "commit: COMMIT while band 0 runs");

      // shadow write while pending leaves the staging copy
      junk_x = other_value(saturate(0, setup_value(1, 0)), 16'h00A5);
      ring_write(A_OFFSET, junk_x);
      read_offsets();
      expect_status(16'h0001, "commit: offset written while pending");

      // second COMMIT while pending goes to the held copy
      ring_write(A_OFFSET, setup_value(1, 0));
      ring_write(A_COMMIT, 16'h0000);
      expect_status(16'h0003, "commit: second COMMIT while pending");
      junk_y = other_value(saturate(7, setup_value(1, 7)), 16'h002B);
      ring_write(A_OFFSET + 8'd7, junk_y);
      read_offsets();
      expect_status(16'h0003, "commit: offset written while held");
      if (exp_next >= band_beat0[1])
        fatal("commit: band 0 drained during the output stall");

      // band 1 coefficients go in while the first commit is pending
      cf_limit = coef_end_of(1);
      while (cf_next < coef_end_of(1))
        @(posedge clk);
      wait_clk(20);
      half_force_low = 1'b0;

      // the held copy is pending while band 1 is held
      wait_beats(band_beat0[1] + 1, "commit: band 1 first beat");
      half_force_low = 1'b1;
      wait_clk(60);
      expect_status(16'h0001, "commit: held copy pending while band 1 runs");
      half_force_low = 1'b0;

      // band 2 set, committed ahead while band 1 runs
      commit_ahead(2, "commit: band 2 setup");
      cf_limit = n_coef;
      wait_beats(n_expect, "commit: all beats");
      wait_clk(100);
      if (beat_mismatches == 0 && flag_mismatches == 0)
        pass($sformatf("commit: %0d beats equal the model, each band with its own committed set", n_expect));
      else
        fail($sformatf("commit: %0d of %0d beats differ from the model", beat_mismatches, n_expect));
      expect_status(16'h0000, "commit: all commits loaded");
      expect_case_counters("commit: status");
    endtask

    // With the core idle a second COMMIT lands k ring cycles after the
    // first, at each point of the first one's handshake.
    static task automatic commit_sweep();
      logic [15:0] values [8];
      logic [16:0] words [$];
      logic [16:0] outs [$];
      logic [15:0] status;
      stream_opts_t o;
      load_case("short");
      for (int k = 2; k <= 10; k++) begin
        core_reset_pulse(core_reset_cycles);
        wait_clk(10);
        wait_status(16'h0003, 16'h0000, 2000, "commit sweep: core reset", status);
        for (int i = 0; i < 8; i++)
          values[i] = setup_value(0, i);
        if (k >= 4)
          values[0] = other_value(saturate(0, setup_value(0, 0)), 16'h0040);
        words = {};
        setup_words(values, 1'b1, words);
        if (k >= 4) begin
          words.push_back(header(1'b1, STATION, A_OFFSET));
          words.push_back(data_word(setup_value(0, 0)));
          for (int i = 4; i < k; i++)
            words.push_back(17'h0);
        end else begin
          for (int i = 2; i < k; i++)
            words.push_back(17'h0);
        end
        words.push_back(header(1'b1, STATION, A_COMMIT));
        words.push_back(data_word(16'h0001));
        ring_words(words, outs);
        wait_status(16'h0003, 16'h0000, 4000, $sformatf("commit sweep k=%0d", k), status);
        read_offsets();
        arm_streams();
        sw_limit = n_swath;
        cf_limit = n_coef;
        o = plain_opts();
        o.started = 1'b1;
        stream_case(o, $sformatf("commit sweep k=%0d", k));
      end
    endtask

    static task automatic run_commit();
      commit_held_scenario();
      commit_sweep();
    endtask

    // ---------------------------------------------------------------
    // Ring run
    // ---------------------------------------------------------------

    static task automatic random_ring_words(input int items, input bit allow_commit, inout logic [16:0] words [$]);
      logic [7:0] address;
      logic [6:0] station;
      int kind;
      for (int n = 0; n < items; n++) begin
        kind = host_rand(0, 99);
        address = 8'(host_rand(0, 255));
        if (host_rand(0, 1) == 0)
          address = A_OFFSET + 8'(host_rand(0, 7));
        station = 7'(host_rand(0, 127));
        if (kind < 30) begin
          words.push_back(header(1'b1, STATION, A_OFFSET + 8'(host_rand(0, 7))));
          words.push_back(data_word(host_rand(0, 3) == 0 ? 16'(rng_host) : 16'(host_rand(-300, 300))));
        end else if (kind < 55) begin
          words.push_back(header(1'b0, STATION, address));
          words.push_back(data_word(16'(rng_host)));
        end else if (kind < 65) begin
          if (station == STATION)
            station = 7'h11;
          words.push_back(header(host_rand(0, 1) == 1, station, address));
          words.push_back(data_word(16'(rng_host)));
        end else if (kind < 75) begin
          if (address == A_COMMIT && !allow_commit)
            address = A_ID;
          words.push_back(header(host_rand(0, 1) == 1, host_rand(0, 1) == 1 ? STATION : station, address));
        end else if (kind < 85) begin
          words.push_back(data_word(16'(rng_host)));
        end else if (kind < 92) begin
          words.push_back(17'h0);
        end else if (kind < 96 || !allow_commit) begin
          words.push_back(header(1'b1, STATION, host_rand(0, 1) == 1 ? A_ID : A_CLAMP + 8'(host_rand(0, 4))));
          words.push_back(data_word(16'(rng_host)));
        end else begin
          words.push_back(header(1'b1, STATION, A_COMMIT));
          words.push_back(data_word(16'(rng_host)));
        end
      end

      // never end on a header, or the next idle word would be its data
      words.push_back(17'h0);
    endtask

    static task automatic run_ring();
      logic [16:0] words [$];
      logic [16:0] outs [$];
      logic [15:0] value;
      logic [15:0] status;
      logic [7:0] unlisted [$];
      logic [15:0] values [$];
      logic [15:0] raw_x [$];
      logic [15:0] raw_y [$];
      int failures;

      reset_both_initial();
      check_idle_station("ring: after reset");
      read_offsets();
      expect_zero_counters("ring: counters after reset");

      // unlisted addresses read 0 and ignore writes
      unlisted = '{8'h03, 8'h0F, 8'h18, 8'h1F, 8'h25, 8'h3F, 8'h80, 8'hFF};
      words = {};
      foreach (unlisted[i]) begin
        words.push_back(header(1'b1, STATION, unlisted[i]));
        words.push_back(data_word(16'hBEEF));
      end
      ring_words(words, outs);
      ring_read_many(unlisted, values);
      failures = 0;
      foreach (values[i])
        if (values[i] != 16'h0000)
          failures++;
      if (failures == 0)
        pass("ring: unlisted addresses read 0 after writes");
      else
        fail($sformatf("ring: %0d unlisted addresses read non-zero after a write", failures));

      // read-only registers ignore writes
      words = {};
      words.push_back(header(1'b1, STATION, A_ID));
      words.push_back(data_word(16'h0000));
      words.push_back(header(1'b1, STATION, A_STATUS));
      words.push_back(data_word(16'h0003));
      for (int i = 0; i < 5; i++) begin
        words.push_back(header(1'b1, STATION, A_CLAMP + 8'(i)));
        words.push_back(data_word(16'h1234));
      end
      ring_words(words, outs);
      check_idle_station("ring: writes to ID and STATUS");
      expect_zero_counters("ring: writes to the counters");

      // reading COMMIT commits nothing
      ring_read(A_COMMIT, value);
      expect_status(16'h0000, "ring: read of COMMIT");

      // saturation
      raw_x = '{16'h0000, 16'h00FF, 16'h0100, 16'h0101, 16'h0400, 16'h7FFF, 16'hFF00, 16'hFEFF, 16'h8000, 16'hFFFF};
      raw_y = '{16'h0000, 16'h003F, 16'h0040, 16'h0041, 16'h0400, 16'h7FFF, 16'hFFC0, 16'hFFBF, 16'h8000, 16'hFFFF};
      failures = 0;
      foreach (raw_x[n]) begin
        logic [7:0] addresses [$];
        words = {};
        for (int i = 0; i < 8; i++) begin
          words.push_back(header(1'b1, STATION, A_OFFSET + 8'(i)));
          words.push_back(data_word(i < 4 ? raw_x[(n + i) % raw_x.size()] : raw_y[(n + i) % raw_y.size()]));
        end
        ring_words(words, outs);
        addresses = {};
        for (int i = 0; i < 8; i++)
          addresses.push_back(A_OFFSET + 8'(i));
        ring_read_many(addresses, values);
        for (int i = 0; i < 8; i++) begin
          logic [15:0] raw;
          raw = i < 4 ? raw_x[(n + i) % raw_x.size()] : raw_y[(n + i) % raw_y.size()];
          if (values[i] != saturate(i, raw))
            failures++;
        end
      end
      if (failures == 0)
        pass("ring: offsets saturate to -256..256 and -64..64 and read back sign-extended");
      else
        fail($sformatf("ring: %0d offset read-backs differ from the saturated value", failures));

      // packets for other stations pass unchanged
      ring_write(A_OFFSET + 8'd1, 16'h0011);
      words = {};
      foreach (unlisted[i]) begin
        logic [6:0] station;
        station = 7'(unlisted[i]) ^ 7'h15;
        if (station == STATION)
          station = 7'h00;
        words.push_back(header(1'b1, station, A_OFFSET + 8'd1));
        words.push_back(data_word(16'h0055));
        words.push_back(header(1'b0, station, A_ID));
        words.push_back(data_word(16'hA5A5));
      end
      ring_words(words, outs);
      failures = 0;
      foreach (words[i])
        if (outs[i] != words[i])
          failures++;
      ring_read(A_OFFSET + 8'd1, value);
      if (failures == 0 && value == 16'h0011)
        pass("ring: packets for other stations pass unchanged and write nothing");
      else
        fail($sformatf("ring: %0d words of other stations changed, OFFSET_X[1] 0x%h", failures, value));

      // header after header cancels the first
      words = '{header(1'b1, STATION, A_OFFSET + 8'd2), header(1'b0, STATION, A_ID), data_word(16'h0077),
                header(1'b0, STATION, A_OFFSET + 8'd2), header(1'b1, STATION, A_OFFSET + 8'd3), data_word(16'h0007),
                header(1'b0, 7'h22, A_ID), header(1'b0, STATION, A_ID), data_word(16'h0000),
                header(1'b0, STATION, A_ID), header(1'b0, 7'h22, A_ID), data_word(16'h1357)};
      ring_words(words, outs);
      ring_read(A_OFFSET + 8'd3, value);
      if (outs[2][15:0] == ID_VALUE && outs[5] == words[5] && value == 16'h0007
          && outs[8][15:0] == ID_VALUE && outs[11] == words[11])
        pass("ring: a header after a header cancels the first");
      else
        fail($sformatf("ring: header after header gave %h %h %h %h, OFFSET_X[3] 0x%h",
                       outs[2], outs[5], outs[8], outs[11], value));
      read_offsets();

      // stray data words pass and do nothing
      words = '{data_word(16'h1234), data_word(16'hFFFF), 17'h0, data_word(16'h8001),
                header(1'b1, STATION, A_OFFSET + 8'd4), data_word(16'h0010), data_word(16'h0020)};
      ring_words(words, outs);
      ring_read(A_OFFSET + 8'd4, value);
      failures = 0;
      foreach (words[i])
        if (outs[i] != words[i])
          failures++;
      if (failures == 0 && value == 16'h0010)
        pass("ring: stray data words pass unchanged and write nothing");
      else
        fail($sformatf("ring: stray words changed or wrote, OFFSET_X[4] 0x%h", value));

      // random traffic, each word against the station model
      words = {};
      random_ring_words(400, 1'b0, words);
      ring_words(words, outs);
      read_offsets();
      expect_status(16'h0000, "ring: random traffic without COMMIT");
      pass($sformatf("ring: %0d words each left one ring_clk cycle after they arrived, %0d reads matched the model",
                     ring_words_checked, ring_reads_checked));

      // the core runs under ring traffic
      load_case("short");
      fork
        stream_case(plain_opts(), "ring: short case");
        begin
          logic [16:0] more [$];
          logic [16:0] more_out [$];
          random_ring_words(60, 1'b0, more);
          ring_words(more, more_out);
        end
      join
    endtask

    // ---------------------------------------------------------------
    // Reset runs
    // ---------------------------------------------------------------

    // Offer the short case's first swath beat and coefficient word from
    // inside the core reset. The coefficients are offered only when no
    // commit has to come first (band 0 setup of zero).
    static task automatic offer_short_in_reset(input bit swath, input bit coef);
      load_case("short");
      short_zero = setup_is_zero(0);
      arm_streams();
      sw_limit = swath ? n_swath : 0;
      cf_limit = coef ? n_coef : 0;
    endtask

    // After the release: ready rises within the bound, the case's setup is
    // loaded if needed, and the short case runs clean.
    static task automatic finish_short_after_reset(input bit swath_offered, input bit coef_offered,
                                            input bit need_commit, input string what);
      stream_opts_t o;
      logic [15:0] status;
      while (core_level == 1'b0)
        @(posedge clk);
      wait_clk(READY_RISE_BOUND + 2);
      if (swath_offered) begin
        if (sw_first_cycle < 0 || sw_first_cycle - core_release_cycle > READY_RISE_BOUND)
          fail($sformatf("%s: swath beat offered through the reset not taken within %0d cycles of the release",
                         what, READY_RISE_BOUND));
        else
          pass($sformatf("%s: swath beat offered through the reset taken %0d cycles after the release",
                         what, sw_first_cycle - core_release_cycle));
      end
      if (coef_offered) begin
        if (cf_first_cycle < 0 || cf_first_cycle - core_release_cycle > READY_RISE_BOUND)
          fail($sformatf("%s: coefficient word offered through the reset not taken within %0d cycles of the release",
                         what, READY_RISE_BOUND));
        else
          pass($sformatf("%s: coefficient word offered through the reset taken %0d cycles after the release",
                         what, cf_first_cycle - core_release_cycle));
      end
      if (need_commit) begin
        commit_and_wait(0, $sformatf("%s: short setup", what));
        wait_clk(20);
      end
      sw_limit = n_swath;
      cf_limit = n_coef;
      o = plain_opts();
      o.started = 1'b1;
      stream_case(o, what);
    endtask

    static task automatic start_junk_commit(output int data_id);
      logic [15:0] junk [8];
      logic [16:0] words [$];
      int base;
      junk = '{16'h0080, 16'hFF80, 16'h0040, 16'hFFC0, 16'h0020, 16'hFFE0, 16'h0010, 16'hFFF0};
      setup_words(junk, 1'b1, words);
      ring_push(words, base);
      data_id = base + words.size() - 1;
      while (ring_issued <= data_id)
        @(posedge ring_clk);
      @(posedge ring_clk);
    endtask

    // random ring and swath traffic as a start state
    static task automatic random_start(input int duration);
      logic [16:0] words [$];
      logic [16:0] outs [$];
      longint start;
      load_case("workload");
      arm_streams();
      exp_check = 1'b0;
      sw_gap_mode = 1;
      cf_gap_mode = 1;
      half_mode = 2;
      sw_limit = host_rand(1, n_swath);
      cf_limit = host_rand(0, n_coef);
      start = cycle;
      while (cycle - start < duration) begin
        words = {};
        random_ring_words(host_rand(1, 6), 1'b1, words);
        ring_words(words, outs);
      end
      note($sformatf("random start: %0d swath beats, %0d coefficient words and %0d beats moved", sw_next, cf_next, exp_next));
    endtask

    static task automatic after_core_reset_checks(input string what);
      logic [15:0] status;
      wait_status(16'h0003, 16'h0000, 2000, what, status);
      if (status == 16'h0000)
        pass($sformatf("%s: STATUS 0 after the core reset", what));
    endtask

    static task automatic after_ring_reset_checks(input string what);
      logic [15:0] status;
      int bad;
      bad = 0;
      for (int i = 0; i < 3; i++) begin
        read_status(status);
        if (status != 16'h0000)
          bad++;
        repeat (20) @(posedge ring_clk);
      end
      if (bad == 0)
        pass($sformatf("%s: STATUS stays 0 after the ring reset", what));
      else
        fail($sformatf("%s: STATUS non-zero in %0d of 3 reads after the ring reset", what, bad));
      read_offsets();
    endtask

    // Two COMMITs written while the ring side sees the core in reset.
    // Both are dropped, STATUS reads 0 in the reset and after it, the
    // shadows are kept and the cleared setup registers serve a case of
    // zero setup with no further commit.
    static task automatic commit_in_core_reset(input string what);
      logic [15:0] junk [8];
      logic [16:0] words [$];
      logic [16:0] outs [$];
      logic [15:0] status;
      stream_opts_t o;
      junk = '{16'h0080, 16'hFF80, 16'h0040, 16'hFFC0, 16'h0020, 16'hFFE0, 16'h0010, 16'hFFF0};
      @(posedge clk);
      core_rst_req = 1'b0;
      repeat (4) @(posedge ring_clk);
      setup_words(junk, 1'b1, words);
      ring_words(words, outs);
      for (int n = 1; n <= 2; n++) begin
        if (n == 2)
          ring_write(A_COMMIT, 16'h0001);
        read_status(status);
        if (status == 16'h0000)
          pass($sformatf("%s: STATUS 0 after COMMIT %0d in the core reset", what, n));
        else
          fail($sformatf("%s: STATUS 0x%h after COMMIT %0d in the core reset, which must be dropped", what, status, n));
      end
      @(posedge clk);
      core_rst_req = 1'b1;
      while (core_level == 1'b0)
        @(posedge clk);
      repeat (4) @(posedge ring_clk);
      expect_status(16'h0000, $sformatf("%s: after the release", what));
      read_offsets();

      load_case("band_end");
      if (!setup_is_zero(0))
        fatal("reset_core: case band_end needs a setup of zero");
      arm_streams();
      sw_limit = n_swath;
      cf_limit = n_coef;
      o = plain_opts();
      o.started = 1'b1;
      stream_case(o, $sformatf("%s: band_end case with no commit", what));
    endtask

    // Minimum core reset in mid-traffic on a slow clk. Groups flow at full
    // rate into the reset, and none may reach the port after the release
    // until new traffic is fed. Then the short case runs at the normal clk.
    static task automatic slow_clock_reset(input string what, input real period);
      int beats_seen;
      int reset_cycles;
      set_clk_period(period);
      reset_cycles = int'($ceil(80.0 / period));
      core_reset_pulse(reset_cycles);
      wait_clk(10);
      load_case("workload");
      arm_streams();
      commit_and_wait(0, $sformatf("%s: workload setup", what));
      sw_gap_mode = 0;
      cf_gap_mode = 0;
      half_mode = 0;
      sw_limit = n_swath;
      cf_limit = coef_end_of(0);
      wait_beats(GROUPS + host_rand(0, GROUPS), $sformatf("%s: workload traffic", what));

      // traffic at full rate up to the reset
      beats_seen = exp_next;
      wait_clk(8);
      if (exp_next - beats_seen < 8)
        fail($sformatf("%s: only %0d beats in the 8 cycles before the reset, so the pipeline is not full",
                       what, exp_next - beats_seen));

      fork
        core_reset_pulse(reset_cycles);
        begin
          stop_streams();
          wait_clk(CORE_ASSERT_LAG);
          stale_beats = 0;
          stale_watch = 1'b1;
        end
      join
      wait_clk(DRAIN_CYCLES);
      set_clk_period(period_ns);
      after_core_reset_checks(what);
      stale_watch = 1'b0;
      if (stale_beats == 0)
        pass($sformatf("%s: %0d-cycle reset at %0.0f ns, no beat from the reset until new traffic",
                       what, reset_cycles, period));
      else
        fail($sformatf("%s: half_valid 1 in %0d cycles after a %0d-cycle reset at %0.0f ns, with no new traffic",
                       what, stale_beats, reset_cycles, period));

      load_case("short");
      stream_case(plain_opts(), $sformatf("%s: short case", what));
    endtask

    static task automatic run_reset_core();
      logic [15:0] status;
      int target;
      int data_id;
      reset_both_initial();
      load_case("short");
      short_zero = setup_is_zero(0);

      // counters first made non-zero
      load_case("clamp");
      stream_case(plain_opts(), "reset_core: clamp case before the reset");
      read_offsets();
      core_reset_pulse(core_reset_cycles);
      wait_clk(10);
      after_core_reset_checks("reset_core: idle core reset");
      expect_zero_counters("reset_core: counters after an idle core reset");
      read_offsets();
      commit_in_core_reset("reset_core: COMMIT in reset");
      core_reset_pulse(core_reset_cycles);
      wait_clk(10);

      // core reset in mid traffic, with the short case offered through it
      load_case("workload");
      arm_streams();
      commit_and_wait(0, "reset_core: workload setup");
      sw_gap_mode = 1;
      cf_gap_mode = 1;
      half_mode = 1;
      sw_limit = n_swath;
      cf_limit = coef_end_of(0);
      target = host_rand(40, 2 * GROUPS + 40);
      wait_beats(target, "reset_core: workload traffic");
      fork
        core_reset_pulse(core_reset_cycles);
        begin
          stop_streams();
          wait_clk(CORE_ASSERT_LAG + 1);
          offer_short_in_reset(1'b1, short_zero);
        end
      join
      after_core_reset_checks("reset_core: mid-traffic reset");
      if (!short_zero)
        note($sformatf("reset_core: short case needs a commit, so its coefficients wait for it"));
      finish_short_after_reset(1'b1, short_zero, !short_zero, "reset_core: short case after the reset");

      slow_clock_reset("reset_core: slow clk", SLOW_PERIOD_NS);
      slow_clock_reset("reset_core: single-edge reset", SINGLE_EDGE_PERIOD_NS);

      // core reset alone from a random start state
      random_start(host_rand(300, 2500));
      fork
        core_reset_pulse(core_reset_cycles);
        begin
          stop_streams();
          wait_clk(CORE_ASSERT_LAG + 1);
          offer_short_in_reset(1'b1, short_zero);
        end
      join
      after_core_reset_checks("reset_core: random start");
      finish_short_after_reset(1'b1, short_zero, 1'b1, "reset_core: short case after a reset from a random start");

      // core reset at each phase of a commit handshake
      for (int k = 0; k <= 70; k += 5) begin
        start_junk_commit(data_id);
        repeat (k) @(posedge clk);
        fork
          core_reset_pulse(core_reset_cycles);
          begin
            stop_streams();
            wait_clk(CORE_ASSERT_LAG + 1);
            offer_short_in_reset(1'b1, short_zero);
          end
        join
        after_core_reset_checks($sformatf("reset_core: %0d cycles into a commit", k));
        finish_short_after_reset(1'b1, short_zero, !short_zero,
                                 $sformatf("reset_core: short case after a reset %0d cycles into a commit", k));
      end
    endtask

    // Called at the ring posedge that ends the reset: words arrive at the
    // first three edges after the release.
    static task automatic ring_release_sequence(input string what);
      logic [16:0] words [$];
      logic [16:0] outs [$];
      logic [15:0] value;
      int base;
      ring_rst_req = 1'b1;
      words = '{data_word(16'h1111), header(1'b1, STATION, A_OFFSET + 8'd1),
                header(1'b1, STATION, A_OFFSET), data_word(16'h0021)};
      base = ring_pushed;
      foreach (words[i])
        ring_txq.push_back(words[i]);
      ring_pushed += words.size();
      ring_collect(base, words.size(), outs);
      if (outs[0] == 17'h0 && outs[1] == 17'h0 && outs[2] == words[2] && outs[3] == words[3])
        pass($sformatf("%s: words at the first two edges after the release dropped, the third taken", what));
      else
        fail($sformatf("%s: words after the release left as %h %h %h %h, expected 0 0 %h %h",
                       what, outs[0], outs[1], outs[2], outs[3], words[2], words[3]));
    endtask

    static task automatic check_release_writes(input string what);
      logic [15:0] value;
      ring_read(A_OFFSET, value);
      if (value != 16'h0021)
        fail($sformatf("%s: write in the first ring cycle after the reset read back 0x%h", what, value));
      ring_read(A_OFFSET + 8'd1, value);
      if (value != 16'h0000)
        fail($sformatf("%s: write dropped in reset read back 0x%h", what, value));
    endtask

    static task automatic run_reset_ring();
      logic [16:0] words [$];
      logic [16:0] outs [$];
      logic [15:0] status;
      int base;
      int data_id;
      stream_opts_t o;
      reset_both_initial();

      // ring reset in mid traffic, the core goes on
      load_case("workload");
      o = plain_opts();
      o.half_mode = 1;
      fork
        stream_case(o, "reset_ring: workload through a ring reset");
        begin
          wait_beats(band_beat0[n_bands - 1] + 2 * GROUPS, "reset_ring: last band running");
          ring_sem.get(1);
          @(posedge ring_clk);
          ring_rst_req = 1'b0;
          repeat (RING_ASSERT_LAG + 1) @(posedge ring_clk);
          words = '{header(1'b1, STATION, A_OFFSET + 8'd3), data_word(16'h0055)};
          base = ring_pushed;
          foreach (words[i])
            ring_txq.push_back(words[i]);
          ring_pushed += words.size();
          repeat (RING_RESET_CYCLES - RING_ASSERT_LAG - 1) @(posedge ring_clk);
          ring_release_sequence("reset_ring: mid-traffic reset");
          ring_collect(base, 2, outs);
          if (outs[0] == 17'h0 && outs[1] == 17'h0)
            pass("reset_ring: station sends idle words in reset and drops a write");
          ring_sem.put(1);
          check_release_writes("reset_ring: mid-traffic reset");
          after_ring_reset_checks("reset_ring: mid-traffic reset");
        end
      join

      // ring reset alone from a random start state
      random_start(host_rand(300, 2500));
      ring_sem.get(1);
      @(posedge ring_clk);
      ring_rst_req = 1'b0;
      repeat (RING_RESET_CYCLES) @(posedge ring_clk);
      ring_release_sequence("reset_ring: random start");
      ring_sem.put(1);
      check_release_writes("reset_ring: random start");
      after_ring_reset_checks("reset_ring: random start");

      // ring reset at each ring cycle of a commit handshake
      load_case("short");
      for (int k = 0; k <= 9; k++) begin
        stop_streams();
        core_reset_pulse(core_reset_cycles);
        wait_clk(10);
        ring_sem.get(1);
        start_junk_commit(data_id);
        repeat (k) @(posedge ring_clk);
        ring_rst_req = 1'b0;
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        ring_rst_req = 1'b1;
        repeat (RING_RELEASE_HOLD + 1) @(posedge ring_clk);
        ring_sem.put(1);
        after_ring_reset_checks($sformatf("reset_ring: %0d ring cycles into a commit", k));
        arm_streams();
        o = plain_opts();
        o.latency = 1'b1;
        stream_case(o, $sformatf("reset_ring: short case after a reset %0d ring cycles into a commit", k));
      end
      report_latency("reset_ring latency");
    endtask

    static task automatic both_resets(input int order);
      case (order)
        0: fork
             core_reset_pulse(core_reset_cycles);
             ring_reset_pulse(RING_RESET_CYCLES);
           join
        1: fork
             core_reset_pulse(core_reset_cycles);
             begin
               wait_clk(40);
               ring_reset_pulse(RING_RESET_CYCLES);
             end
           join
        default: fork
             ring_reset_pulse(RING_RESET_CYCLES);
             begin
               repeat (4) @(posedge ring_clk);
               core_reset_pulse(core_reset_cycles);
             end
           join
      endcase
    endtask

    static task automatic reset_both_and_check(input int order, input string what);
      fork
        both_resets(order);
        begin
          stop_streams();
          while (core_rst_req)
            @(posedge clk);
          wait_clk(CORE_ASSERT_LAG + 1);
          offer_short_in_reset(short_zero, 1'b1);
        end
      join
      while (ring_rst_req == 1'b0 || ring_level == 1'b0)
        @(posedge ring_clk);
      repeat (RING_RELEASE_HOLD + 1) @(posedge ring_clk);
      check_idle_station(what);
      read_offsets();

      // swath waits for the commit when the setup is not zero
      finish_short_after_reset(short_zero, 1'b1, !short_zero, $sformatf("%s: short case", what));
    endtask

    static task automatic run_reset_both();
      int data_id;
      reset_both_initial();
      load_case("short");
      short_zero = setup_is_zero(0);

      // from random start states
      for (int n = 0; n < 3; n++) begin
        random_start(host_rand(300, 2500));
        reset_both_and_check(n, $sformatf("reset_both: random start %0d, order %0d", n, n));
      end

      // at each phase of a commit handshake
      for (int k = 0; k <= 60; k += 6) begin
        start_junk_commit(data_id);
        repeat (k) @(posedge clk);
        reset_both_and_check(0, $sformatf("reset_both: %0d cycles into a commit", k));
      end
    endtask

  endclass

  // ---------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    core_reset_cycles = int'($ceil(80.0 / period_ns));
    ring_phase_ps = 2137 + (seed * 1777) % 7000;
    rng_stream = rng_stream ^ (32'(seed) * 32'h9E3779B1);
    rng_host = rng_host ^ (32'(seed) * 32'h85EBCA6B);
    if (rng_stream == 0)
      rng_stream = 32'h1;
    if (rng_host == 0)
      rng_host = 32'h1;
    ring_sem = new(1);
    ring_model_clear();
    clear_band_state();
    note($sformatf("test %s, seed %0d, clk %0.3f ns, ring_clk 10 ns from %0d ps, core reset %0d cycles",
             test_name, seed, period_ns, ring_phase_ps, core_reset_cycles));

    fork
      forever begin
        #(clk_low_ps / 1000.0);
        clk = 1'b1;
        #(clk_high_ps / 1000.0);
        clk = 1'b0;
      end
      begin
        #(ring_phase_ps / 1000.0);
        forever begin
          ring_clk = 1'b1;
          #5.0;
          ring_clk = 1'b0;
          #5.0;
        end
      end
    join_none

    case (test_name)
      "workload": host::run_workload();
      "stalls": host::run_stalls();
      "band_end": host::run_band_end();
      "seam": host::run_seam();
      "window": host::run_window();
      "clamp": host::run_clamp();
      "commit": host::run_commit();
      "ring": host::run_ring();
      "reset_core": host::run_reset_core();
      "reset_ring": host::run_reset_ring();
      "reset_both": host::run_reset_both();
      "last_column": host::run_last_column();
      "long_band": host::run_long_band();
      "band_rate": host::run_band_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
