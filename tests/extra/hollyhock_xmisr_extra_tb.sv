// ============================================================================
// hollyhock_xmisr_extra_tb.sv   run end behind a lone interval log entry
// ============================================================================

module hollyhock_xmisr_extra_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] CTRL          = 12'h000;
  localparam logic [11:0] PATTERNS      = 12'h004;
  localparam logic [11:0] GOLDEN0       = 12'h010;
  localparam logic [11:0] STATUS        = 12'h020;

  localparam real         APB_PERIOD_NS = 20.0;
  localparam real         DRIVE_NS      = 1.0;
  localparam real         EDGE_GAP_NS   = 1.0;
  localparam int          SLICES        = 4;
  localparam int          LAST_UNKNOWNS = 16;
  localparam int          DRAIN_CYCLES  = 1200;
  localparam int          READ_AHEAD    = 18;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk         = 1'b0;
  logic         core_rst_n       = 1'b0;
  logic         chan_valid       = 1'b0;
  logic         chan_ready;
  logic [127:0] chan_data        = '0;
  logic [127:0] chan_xflag       = '0;
  logic         chan_pattern_end = 1'b0;
  logic         apb_pclk         = 1'b0;
  logic         apb_presetn      = 1'b0;
  logic         apb_psel         = 1'b0;
  logic         apb_penable      = 1'b0;
  logic         apb_pwrite       = 1'b0;
  logic [11:0]  apb_paddr        = '0;
  logic [31:0]  apb_pwdata       = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         result_pass;
  logic         result_fail;
  logic         result_done;
  logic         scan_mode        = 1'b0;
  logic         scan_en          = 1'b0;
  logic [7:0]   scan_in          = '0;
  logic [7:0]   scan_out;

  hollyhock_xmisr dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .chan_valid       (chan_valid),
    .chan_ready       (chan_ready),
    .chan_data        (chan_data),
    .chan_xflag       (chan_xflag),
    .chan_pattern_end (chan_pattern_end),
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .result_pass      (result_pass),
    .result_fail      (result_fail),
    .result_done      (result_done),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Clocks and edge counts
  // ==========================================================================

  real     core_period_ns = 6.45;
  longint  core_edge      = 0;
  realtime core_edge_time = 0.0;
  longint  apb_edge       = 0;
  realtime apb_edge_time  = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Same start phase as the locked bench
  initial begin
    #3.3;
    forever begin
      apb_pclk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_pclk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  always @(posedge core_clk) begin
    core_edge++;
    core_edge_time = $realtime;
  end

  always @(posedge apb_pclk) begin
    apb_edge++;
    apb_edge_time = $realtime;
  end

  // Edge number at which result_done rose, and how often it rose
  longint done_edge  = -1;
  int     done_rises = 0;
  logic   done_last  = 1'b0;

  always @(posedge core_clk) begin
    #0.2;
    if (result_done === 1'b1 && done_last !== 1'b1) begin
      done_edge = core_edge;
      done_rises++;
    end
    done_last = result_done;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("BENCH FAIL: %s (at %0.3f ns, core edge %0d)", message, $realtime, core_edge);
    end
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Distance from a time to the nearest core_clk rising edge
  function automatic real core_edge_distance(realtime at);
    real since;
    since = at - core_edge_time;
    since = since - core_period_ns * $floor(since / core_period_ns);
    return (since < core_period_ns - since) ? since : core_period_ns - since;
  endfunction

  longint last_access_end = -100;

  // take_edge is T, the core edge that takes a core-side access (interface
  // section 6.1). exact is 0 where an apb_pclk edge of the transfer lies
  // within 1 ns of a core_clk edge or another access came too close.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error,
                            output longint take_edge, output bit exact);
    int waits;
    exact = (apb_edge - last_access_end) > 5;

    @(posedge apb_pclk);
    #(DRIVE_NS);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;

    @(posedge apb_pclk);
    if (core_edge_distance($realtime) < EDGE_GAP_NS) exact = 1'b0;
    #(DRIVE_NS);
    apb_penable = 1'b1;

    @(posedge apb_pclk);
    if (core_edge_distance($realtime) < EDGE_GAP_NS) exact = 1'b0;
    take_edge = core_edge + 3;

    // pready is sampled mid-cycle, away from its own edge
    waits = 0;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready === 1'b1) break;
      check(apb_pslverr === 1'b0 && apb_prdata === 32'h0,
            $sformatf("pslverr %b prdata %h while pready is 0", apb_pslverr, apb_prdata));
      waits++;
      if (waits > 400) begin
        check(1'b0, $sformatf("access to %h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;

    @(posedge apb_pclk);
    last_access_end = apb_edge;
    #(DRIVE_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    longint      take_edge;
    bit          exact;
    apb_access(1'b1, address, data, read_data, error, take_edge, exact);
    check(error === 1'b0, $sformatf("write %h to %h ended with PSLVERR", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          output longint take_edge, output bit exact);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error, take_edge, exact);
    check(error === 1'b0, $sformatf("read of %h ended with PSLVERR", address));
  endtask

  // ==========================================================================
  // Link driver
  // ==========================================================================

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // chan_ready is sampled mid-cycle, and inputs change after the edge
  task automatic send_beat(input logic [127:0] data, input logic [127:0] xflag,
                           output longint accept_edge);
    int stalls;
    @(posedge core_clk);
    #(DRIVE_NS);
    chan_valid       = 1'b1;
    chan_data        = data;
    chan_xflag       = xflag;
    chan_pattern_end = 1'b1;

    stalls = 0;
    forever begin
      @(negedge core_clk);
      if (chan_ready === 1'b1) break;
      stalls++;
      if (stalls > 5000) begin
        check(1'b0, "chan_ready stayed low");
        break;
      end
    end
    @(posedge core_clk);
    #0.1;
    accept_edge = core_edge;
    #(DRIVE_NS - 0.1);
    chan_valid       = 1'b0;
    chan_pattern_end = 1'b0;
    chan_xflag       = '0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_both();
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    #(100.0);
    @(posedge apb_pclk);
    #(DRIVE_NS);
    apb_presetn = 1'b1;
    #(core_period_ns * 1.3);
    core_rst_n = 1'b1;
    // CORE_RESET clears within five apb_pclk cycles
    repeat (8) @(posedge apb_pclk);
  endtask

  // ==========================================================================
  // test=log_last
  // ==========================================================================

  // One interval of 64 one-beat patterns. The last beat brings 16 unknowns to
  // one slice alone, which then reads its last row about seven cycles after
  // the others, so its entry reaches an idle log after their writes. One
  // STATUS read a run is swept across the run end. Each read must match
  // interface section 3: result_done rises at least two core cycles after
  // LOG_COUNT has counted the interval.
  int offsets_seen[SLICES][int];

  // Core cycles from the last beat's launch to result_done in the slice's
  // latest run. The launch is counted from the edge number taken after the
  // phase wait, because core_edge read at a core_clk edge races its increment.
  int done_lag[SLICES];

  function automatic string edge_name(int offset);
    if (offset == 0) return "E";
    return $sformatf("E%s%0d", (offset > 0) ? "+" : "-", (offset > 0) ? offset : -offset);
  endfunction

  // Waits for an apb_pclk edge after which the edge ahead cycles on, and the
  // one after it, both lie clear of core_clk edges
  task automatic wait_clear_phase(int ahead);
    real setup_gap;
    real next_gap;
    forever begin
      @(posedge apb_pclk);
      #0.01;
      setup_gap = core_edge_distance($realtime - 0.01 + ahead * APB_PERIOD_NS);
      next_gap  = core_edge_distance($realtime - 0.01 + (ahead + 1) * APB_PERIOD_NS);
      if (setup_gap >= EDGE_GAP_NS + 0.1 && next_gap >= EDGE_GAP_NS + 0.1) break;
    end
  endtask

  // Core edge that takes a read whose access edge lies ahead + 1 apb_pclk
  // edges after the last one. Valid only where that edge is clear of core_clk.
  function automatic longint predicted_take_edge(int ahead);
    realtime access_time;
    access_time = apb_edge_time + (ahead + 1) * APB_PERIOD_NS;
    return core_edge + longint'($floor((access_time - core_edge_time) / core_period_ns)) + 3;
  endfunction

  // With aimed set, beat_delay is worked out from the predicted take edge so
  // that the read lands at offset aim from the run end
  task automatic log_last_run(int last_slice, int beat_delay, bit aimed = 1'b0, int aim = 0);
    logic [127:0] xflag;
    logic [31:0]  status;
    longint       phase_edge;
    longint       beat_edge;
    longint       take_edge;
    longint       status_edge;
    bit           exact;
    int           offset;
    int           rises;
    int           read_ahead;
    int           aimed_ahead;
    string        taken;

    apb_write(PATTERNS, 32'd64);
    for (int s = 0; s < SLICES; s++) apb_write(GOLDEN0 + 12'(4 * s), 32'h0);
    rises = done_rises;
    apb_write(CTRL, 32'h1);

    for (int p = 0; p < 63; p++) begin
      send_beat({4{32'(p) * 32'h9E37_79B9}}, '0, beat_edge);
    end
    // The last batch then meets an empty store, as in a run of one beat
    wait_core_cycles(DRAIN_CYCLES);

    // The read is set up READ_AHEAD apb_pclk edges on, and the last beat
    // moves one core cycle a run against it
    xflag = '0;
    xflag[32 * last_slice +: LAST_UNKNOWNS] = '1;
    read_ahead = READ_AHEAD;

    // An aimed read moves later where the run end lies beyond READ_AHEAD
    if (aimed) begin
      aimed_ahead = int'($ceil((done_lag[last_slice] + aim) * core_period_ns / APB_PERIOD_NS));
      if (aimed_ahead > read_ahead) read_ahead = aimed_ahead;
    end
    wait_clear_phase(read_ahead);
    phase_edge = core_edge;
    if (aimed)
      beat_delay = int'(predicted_take_edge(read_ahead) - phase_edge) - done_lag[last_slice] - aim;

    fork
      begin
        wait_core_cycles(beat_delay);
        send_beat({4{32'h5A5A_C3C3}}, xflag, beat_edge);
      end
      begin
        repeat (read_ahead - 2) @(posedge apb_pclk);
        apb_read(STATUS, status, status_edge, exact);
      end
    join

    wait_core_cycles(80);
    done_lag[last_slice] = int'(done_edge - phase_edge) - beat_delay;
    check(done_rises == rises + 1, $sformatf("result_done rose %0d times", done_rises - rises));
    check(result_done === 1'b1 && (result_pass ^ result_fail) === 1'b1,
          $sformatf("at run end done %b pass %b fail %b", result_done, result_pass, result_fail));

    offset = int'(status_edge - done_edge);
    taken  = edge_name(offset);
    if (!exact) taken = {taken, " (not exact)"};
    if (aimed) taken = {taken, $sformatf(" aimed at %s", edge_name(aim))};
    $display("slice %0d: last beat at core edge %0d, result_done at %0d, STATUS taken at %s: LOG_COUNT %0d DONE %b",
             last_slice, beat_edge, done_edge, taken, status[22:16], status[1]);
    if (exact) begin
      offsets_seen[last_slice][offset] = 1;
      check(status[1] == (status_edge >= done_edge + 1),
            $sformatf("slice %0d: STATUS taken at %s shows DONE %b", last_slice, edge_name(offset), status[1]));
      check(status[22:16] <= 7'd1,
            $sformatf("slice %0d: LOG_COUNT %0d during the run", last_slice, status[22:16]));
      if (status[22:16] == 7'd0)
        check(done_edge >= status_edge + 2,
              $sformatf("slice %0d: STATUS taken at %s shows LOG_COUNT 0, so result_done rose less than two cycles after the count",
                        last_slice, edge_name(offset)));
    end

    apb_read(STATUS, status, take_edge, exact);
    check(status[22:16] == 7'd1 && status[1] == 1'b1 && status[0] == 1'b0,
          $sformatf("slice %0d: STATUS %h after the run, expected DONE and LOG_COUNT 1", last_slice, status));
  endtask

  function automatic bit swept(int slice);
    for (int offset = -3; offset <= 1; offset++) begin
      if (!offsets_seen[slice].exists(offset)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // The read lands at a fixed apb_pclk edge, so where it falls against the
  // run end depends on the core period. The beat moves one cycle a run
  // until every cycle around the run end has been read.
  //
  // The apb_pclk edge that starts a run meets core_clk at a different phase
  // each time, so one step of the beat can move the read by none or two
  // cycles and skip one. Later passes therefore aim the beat at each cycle
  // still missing, up to sweep_passes passes in all.
  task automatic test_log_last();
    int first_delay;
    int last_delay;
    int sweep_passes;
    int passes;
    first_delay  = 0;
    last_delay   = 24;
    sweep_passes = 3;
    void'($value$plusargs("first_delay=%d", first_delay));
    void'($value$plusargs("last_delay=%d", last_delay));
    void'($value$plusargs("sweep_passes=%d", sweep_passes));

    for (int s = 0; s < SLICES; s++) begin
      for (int delay = first_delay; delay <= last_delay && !swept(s); delay++) begin
        log_last_run(s, delay);
      end

      passes = 1;
      while (!swept(s) && passes < sweep_passes) begin
        passes++;
        for (int offset = -3; offset <= 1; offset++) begin
          if (!offsets_seen[s].exists(offset)) log_last_run(s, 0, 1'b1, offset);
        end
      end
    end

    // The sweep must have reached the cycles around the run end
    for (int s = 0; s < SLICES; s++) begin
      for (int offset = -3; offset <= 1; offset++) begin
        check(offsets_seen[s].exists(offset),
              $sformatf("slice %0d: no exact STATUS read taken at %s (pass limit %0d)",
                        s, edge_name(offset), sweep_passes));
      end
    end
  endtask

  // ==========================================================================
  // Main and watchdog
  // ==========================================================================

  initial begin : main
    string test_name;
    test_name = "log_last";
    void'($value$plusargs("test=%s", test_name));

    reset_both();
    case (test_name)
      "log_last": test_log_last();
      default:    check(1'b0, $sformatf("unknown test '%s'", test_name));
    endcase

    check(checks >= 20, $sformatf("only %0d checks ran", checks));
    if (errors == 0) begin
      $display("test %s: %0d checks", test_name, checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %0d checks", errors, checks);
      $error("test %s failed", test_name);
    end
    $finish;
  end

  initial begin : watchdog
    #(20_000_000.0);
    $display("BENCH FAIL: watchdog expired");
    $error("watchdog expired");
    $finish;
  end

endmodule
