// ============================================================================
// hollyhock_xmisr_tb.sv   self-checking top-level testbench
// ============================================================================

module hollyhock_xmisr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import xmisr_tb_model_pkg::*;

  // ==========================================================================
  // Register map and timing
  // ==========================================================================

  localparam logic [11:0] CTRL            = 12'h000;
  localparam logic [11:0] PATTERNS        = 12'h004;
  localparam logic [11:0] APBSTAT         = 12'h008;
  localparam logic [11:0] GOLDEN0         = 12'h010;
  localparam logic [11:0] STATUS          = 12'h020;
  localparam logic [11:0] ACC0            = 12'h030;
  localparam logic [11:0] LOG             = 12'h400;

  localparam real         APB_PERIOD_NS   = 20.0;
  localparam real         DRIVE_NS        = 1.0;
  localparam real         RESET_MIN_NS    = 60.0;
  localparam int          FLAG_SET_CYCLES = 3;
  localparam int          FLAG_CLR_CYCLES = 5;
  localparam int          FLAG_MIN_CYCLES = 3;

  typedef struct {
    logic [31:0] data;
    logic        error;
    bit          completed;
    int          waits;
    longint      setup_cycle;
    realtime     done_time;
  } apb_result_t;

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
  // Pin drivers
  // ==========================================================================

  // Pins are written only here. Verilator misses writes that class methods
  // make to module signals, so the bench sets these copies and fires
  // pins_changed instead.
  logic         drive_core_rst_n       = 1'b0;
  logic         drive_chan_valid       = 1'b0;
  logic [127:0] drive_chan_data        = '0;
  logic [127:0] drive_chan_xflag       = '0;
  logic         drive_chan_pattern_end = 1'b0;
  logic         drive_apb_presetn      = 1'b0;
  logic         drive_apb_psel         = 1'b0;
  logic         drive_apb_penable      = 1'b0;
  logic         drive_apb_pwrite       = 1'b0;
  logic [11:0]  drive_apb_paddr        = '0;
  logic [31:0]  drive_apb_pwdata       = '0;
  logic         drive_scan_mode        = 1'b0;
  event         pins_changed;

  always @(pins_changed) begin
    core_rst_n       = drive_core_rst_n;
    chan_valid       = drive_chan_valid;
    chan_data        = drive_chan_data;
    chan_xflag       = drive_chan_xflag;
    chan_pattern_end = drive_chan_pattern_end;
    apb_presetn      = drive_apb_presetn;
    apb_psel         = drive_apb_psel;
    apb_penable      = drive_apb_penable;
    apb_pwrite       = drive_apb_pwrite;
    apb_paddr        = drive_apb_paddr;
    apb_pwdata       = drive_apb_pwdata;
    scan_mode        = drive_scan_mode;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real     core_period_ns = 7.14;
  longint  core_cycle     = 0;
  longint  apb_cycle      = 0;
  realtime apb_edge_time  = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      if (!core_clk) core_cycle++;
      core_clk = ~core_clk;
    end
  end

  // apb_pclk starts at an odd phase, so that its edges never meet core_clk's
  initial begin
    #3.3;
    forever begin
      apb_cycle++;
      apb_edge_time = $realtime;
      apb_pclk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_pclk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Bench
  // ==========================================================================

  class xmisr_bench;

    int          seed;
    int          errors            = 0;
    int          checks            = 0;
    int          runs_checked      = 0;
    int          reset_count       = 0;
    bit          judge_outputs     = 1'b0;
    longint      core_release_edge = 0;
    longint      apb_release_edge  = 0;
    tb_random    bench_rng;

    run_model    model             = new();
    bit          link_open         = 1'b0;
    bit          awaiting_done     = 1'b0;
    bit          start_window      = 1'b0;
    bit          start_fall_seen   = 1'b0;
    int          runs_ended        = 0;
    int          acc_seen[SLICES]  = '{default: 0};
    bit          log_new_seen[int];
    logic [31:0] log_known[int];

    beat_t       link_beats[$];
    int          link_pos          = 0;
    bit          link_enable       = 1'b0;
    int          link_gap_percent  = 0;

    int          run_beats         = 0;
    longint      first_accept      = -1;
    longint      last_accept       = -1;
    int          ready_low_cycles  = 0;

    function new(int seed_value);
      seed     = seed_value;
      bench_rng = new(seed_value * 31 + 5);
    endfunction

    // ========================================================================
    // Reporting
    // ========================================================================

    function void fail(string message);
      errors++;
      $display("BENCH FAIL: %s (at %0.3f ns, core cycle %0d)", message, $realtime, core_cycle);
      if (errors >= 25) begin
        $display("BENCH FAIL: %0d errors, run stopped", errors);
        $finish;
      end
    endfunction

    function void check(bit condition, string message);
      checks++;
      if (!condition) fail(message);
    endfunction

    function void apply_pins();
      -> pins_changed;
    endfunction

    function void note(string message);
      $display("[%0.1f ns] %s", $realtime, message);
    endfunction

    // ========================================================================
    // Core-side monitor and link driver
    // ========================================================================

    task core_side();
      logic done_seen = 1'b0;
      logic pass_seen = 1'b0;
      logic fail_seen = 1'b0;
      forever begin
        @(posedge core_clk);

        // outputs
        if (judge_outputs) begin
          if ($isunknown({chan_ready, result_done, result_pass, result_fail, scan_out}))
            fail($sformatf("X on a core output: ready %b done %b pass %b fail %b scan_out %b",
                           chan_ready, result_done, result_pass, result_fail, scan_out));
          if (core_rst_n === 1'b0) begin
            if (chan_ready !== 1'b0 || result_done !== 1'b0 || result_pass !== 1'b0 || result_fail !== 1'b0)
              fail("chan_ready or a result output is high during core reset");
          end else if (!link_open && chan_ready !== 1'b0) begin
            fail("chan_ready is high outside a run");
          end
        end

        // result outputs
        if (judge_outputs && core_rst_n === 1'b1) begin
          if (result_done === 1'b1 && done_seen !== 1'b1) begin
            if (!awaiting_done) begin
              fail("result_done rose while no run had taken its last pattern");
            end else begin
              check(result_pass !== result_fail, "result_done rose without exactly one of pass and fail");
              check(result_pass === model.passes(),
                    $sformatf("result_pass %b, expected %b", result_pass, model.passes()));
              awaiting_done = 1'b0;
              runs_ended++;
            end
          end
          if (result_done !== 1'b1 && (result_pass === 1'b1 || result_fail === 1'b1))
            fail("result_pass or result_fail high without result_done");
          if (done_seen === 1'b1 && result_done === 1'b1 && {result_pass, result_fail} !== {pass_seen, fail_seen})
            fail("result_pass or result_fail changed while result_done held");
          if (done_seen === 1'b1 && result_done !== 1'b1 && !start_window)
            fail("result_done fell with no run start and no core reset");
          if (start_window && result_done === 1'b0 && result_pass === 1'b0 && result_fail === 1'b0)
            start_fall_seen = 1'b1;
        end
        done_seen = core_rst_n === 1'b1 ? result_done : 1'b0;
        pass_seen = result_pass;
        fail_seen = result_fail;

        // accepted beat
        if (chan_valid === 1'b1 && chan_ready === 1'b1 && core_rst_n === 1'b1) begin
          beat_t offered = '{data: chan_data, xflag: chan_xflag, pattern_end: chan_pattern_end};
          if (!link_open) begin
            fail("a beat was accepted outside a run");
          end else begin
            if (link_pos >= link_beats.size() || offered !== link_beats[link_pos])
              fail("accepted beat is not the one offered");
            model.take_beat(offered);
            link_pos++;
            run_beats++;
            if (first_accept < 0) first_accept = core_cycle;
            last_accept = core_cycle;
            if (model.ended()) begin
              link_open     = 1'b0;
              awaiting_done = 1'b1;
            end
          end
        end else if (chan_valid === 1'b1 && link_open && first_accept >= 0) begin
          ready_low_cycles++;
        end

        // next offer, with noise on the bus while chan_valid is low
        #(DRIVE_NS);
        if (link_enable && link_pos < link_beats.size() && !bench_rng.chance(link_gap_percent)) begin
          drive_chan_valid       = 1'b1;
          drive_chan_data        = link_beats[link_pos].data;
          drive_chan_xflag       = link_beats[link_pos].xflag;
          drive_chan_pattern_end = link_beats[link_pos].pattern_end;
        end else begin
          drive_chan_valid       = 1'b0;
          drive_chan_data        = bench_rng.wide();
          drive_chan_xflag       = bench_rng.wide();
          drive_chan_pattern_end = bench_rng.chance(50);
        end
        apply_pins();
      end
    endtask

    // ========================================================================
    // APB-side monitor
    // ========================================================================

    task apb_side();
      logic reset_seen = 1'b0;
      forever begin
        @(posedge apb_pclk);
        if (judge_outputs) begin
          if ($isunknown({apb_pready, apb_pslverr}))
            fail("X on apb_pready or apb_pslverr");
          if (apb_presetn === 1'b0 && reset_seen === 1'b0 &&
              (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0))
            fail($sformatf("APB outputs not 0 during apb_presetn: pready %b pslverr %b prdata %h",
                           apb_pready, apb_pslverr, apb_prdata));
          if (apb_pready === 1'b0 && (apb_pslverr !== 1'b0 || apb_prdata !== 32'h0))
            fail($sformatf("apb_pslverr %b or apb_prdata %h while apb_pready is 0", apb_pslverr, apb_prdata));
        end
        reset_seen = apb_presetn;
      end
    endtask

    // ========================================================================
    // APB master
    // ========================================================================

    // Inputs change DRIVE_NS after an edge, so that flops behind the design's
    // clock gates and clock mux never see them on the edge that launched them.
    // An access called within DRIVE_NS of an edge starts in that cycle.
    task apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                    output apb_result_t result);
      result = '{data: 'x, error: 'x, completed: 0, waits: 0, setup_cycle: 0, done_time: 0.0};
      if ($realtime - apb_edge_time > DRIVE_NS + 0.001) @(posedge apb_pclk);
      if ($realtime - apb_edge_time < DRIVE_NS) #(DRIVE_NS - ($realtime - apb_edge_time));

      drive_apb_psel    = 1'b1;
      drive_apb_penable = 1'b0;
      drive_apb_pwrite  = write;
      drive_apb_paddr   = address;
      drive_apb_pwdata  = write_data;
      apply_pins();
      result.setup_cycle = apb_cycle;

      @(posedge apb_pclk);
      if (apb_presetn !== 1'b1) begin
        apb_idle();
        return;
      end
      #(DRIVE_NS);
      drive_apb_penable = 1'b1;
      apply_pins();

      forever begin
        @(posedge apb_pclk);
        if (apb_presetn !== 1'b1) begin
          apb_idle();
          return;
        end
        if (apb_pready === 1'b1) break;
        if ($isunknown(apb_pready)) fail($sformatf("apb_pready is X at %h", address));
        result.waits++;
        if (result.waits > 400) begin
          fail($sformatf("APB access to %h never completed", address));
          apb_idle();
          return;
        end
      end

      result.data      = apb_prdata;
      result.error     = apb_pslverr;
      result.completed = 1;
      result.done_time = $realtime;
      // a log word not written since power-up may hold X in a four-state run
      if (!write && address < LOG && $isunknown(apb_prdata))
        fail($sformatf("apb_prdata is X reading %h", address));
      apb_idle();
    endtask

    task apb_idle();
      #(DRIVE_NS);
      drive_apb_psel    = 1'b0;
      drive_apb_penable = 1'b0;
      apply_pins();
    endtask

    function bit is_local(logic [11:0] address);
      logic [11:0] word = {address[11:2], 2'b00};
      return word == PATTERNS || word == APBSTAT || (word >= GOLDEN0 && word <= GOLDEN0 + 12);
    endfunction

    // The APB side leaves reset two apb_pclk edges after apb_presetn rises,
    // so an access set up before then may see wait states
    function bit settled(apb_result_t result);
      return result.setup_cycle + 1 >= apb_release_edge + 2;
    endfunction

    task apb_write(input logic [11:0] address, input logic [31:0] data);
      apb_result_t result;
      apb_access(1'b1, address, data, result);
      check(result.completed && result.error === 1'b0,
            $sformatf("write %h to %h: completed %0d pslverr %b", data, address, result.completed, result.error));
      if (is_local(address) && settled(result))
        check(result.waits == 0, $sformatf("local write to %h took %0d wait states", address, result.waits));
    endtask

    task apb_read(input logic [11:0] address, output logic [31:0] data);
      apb_result_t result;
      apb_access(1'b0, address, 32'h0, result);
      check(result.completed && result.error === 1'b0,
            $sformatf("read of %h: completed %0d pslverr %b", address, result.completed, result.error));
      if (is_local(address) && settled(result))
        check(result.waits == 0, $sformatf("local read of %h took %0d wait states", address, result.waits));
      data = result.data;
    endtask

    task apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      apb_read(address, data);
      check(data === expected, $sformatf("%s at %h: read %h, expected %h", what, address, data, expected));
    endtask

    task apb_refused(input bit write, input logic [11:0] address, input logic [31:0] data);
      apb_result_t result;
      apb_access(write, address, data, result);
      if (write)
        check(result.completed && result.error === 1'b1,
              $sformatf("write to %h: expected PSLVERR, got pslverr %b", address, result.error));
      else
        check(result.completed && result.error === 1'b1 && result.data === 32'h0,
              $sformatf("read of %h: expected PSLVERR and PRDATA 0, got pslverr %b prdata %h",
                        address, result.error, result.data));
    endtask

    // Read during a run; a reset that cuts it leaves nothing to judge
    task live_read(input logic [11:0] address, output logic [31:0] data, output bit valid);
      apb_result_t result;
      int          resets = reset_count;
      apb_access(1'b0, address, 32'h0, result);
      data  = result.data;
      valid = 1'b0;
      if (reset_count != resets) return;
      check(result.completed && result.error === 1'b0,
            $sformatf("read of %h: completed %0d pslverr %b", address, result.completed, result.error));
      if (is_local(address) && settled(result))
        check(result.waits == 0, $sformatf("local read of %h took %0d wait states", address, result.waits));
      valid = result.completed && result.error === 1'b0;
    endtask

    // ========================================================================
    // Checks of core-side reads during a run
    // ========================================================================

    function void check_status_live(logic [31:0] value);
      check(value[31:23] == 0 && value[15:13] == 0 && value[11:8] == 0,
            $sformatf("STATUS %h has unnamed or PERR bits set", value));
      check(!(value[0] && value[1]), $sformatf("STATUS %h shows BUSY and DONE", value));
      check(value[1] ? (value[2] ^ value[3]) : !(value[2] || value[3]),
            $sformatf("STATUS %h: PASS and FAIL do not match DONE", value));
      check((value[7:4] & ~model.x_overflow()) == 0,
            $sformatf("STATUS %h: XOVF set for a slice that had no overflow beat", value));
      check(int'(value[22:16]) <= model.intervals,
            $sformatf("STATUS %h: LOG_COUNT ahead of the accepted patterns (%0d)", value, model.intervals));
      check(value[12] == (value[22:16] == 7'd64), $sformatf("STATUS %h: LOG_FULL does not match LOG_COUNT", value));
      check(value[0] || value[1], $sformatf("STATUS %h: neither BUSY nor DONE in a run", value));
    endfunction

    function void check_acc_live(int slice, logic [31:0] value);
      int found = -1;
      for (int i = acc_seen[slice]; i < model.slices[slice].history.size(); i++)
        if (model.slices[slice].history[i] === value) begin
          found = i;
          break;
        end
      check(found >= 0, $sformatf("ACC%0d read %h, not a value the accumulator has taken since the last read",
                                  slice, value));
      if (found >= 0) acc_seen[slice] = found;
    endfunction

    function void check_log_live(int word, logic [31:0] value);
      if (!model.log_words.exists(word)) return;
      if (value === model.log_words[word]) begin
        log_new_seen[word] = 1'b1;
      end else begin
        check(!log_new_seen.exists(word), $sformatf("LOG word %0d went back to %h after the new entry", word, value));
        if (log_known.exists(word))
          check(value === log_known[word], $sformatf("LOG word %0d read %h, neither the new %h nor the old %h",
                                                     word, value, model.log_words[word], log_known[word]));
      end
    endfunction

    // ========================================================================
    // Runs
    // ========================================================================

    function void link_load(const ref beat_t beats[$]);
      link_beats = beats;
      link_pos   = 0;
    endfunction

    function void arm_run(int patterns, word_array_t golden);
      model.start(patterns, golden);
      link_open        = 1'b1;
      awaiting_done    = 1'b0;
      run_beats        = 0;
      first_accept     = -1;
      last_accept      = -1;
      ready_low_cycles = 0;
      acc_seen         = '{default: 0};
      log_new_seen.delete();
    endfunction

    function void abort_run();
      link_open     = 1'b0;
      awaiting_done = 1'b0;
      log_known.delete();
    endfunction

    function word_array_t golden_for(const ref beat_t beats[$], input int patterns, input bit pass);
      word_array_t golden = expected_accumulators(beats, patterns);
      int          slice  = bench_rng.range(0, SLICES - 1);
      if (!pass) golden[slice] ^= 32'h1 << bench_rng.range(0, 31);
      return golden;
    endfunction

    task write_run_registers(int patterns, word_array_t golden);
      apb_write(PATTERNS, 32'(patterns));
      foreach (golden[s]) apb_write(GOLDEN0 + 12'(4 * s), golden[s]);
    endtask

    task start_run(int patterns, word_array_t golden);
      apb_result_t result;
      arm_run(patterns, golden);
      start_window    = 1'b1;
      start_fall_seen = 1'b0;
      apb_access(1'b1, CTRL, 32'h1, result);
      check(result.completed && result.error === 1'b0, "START refused on an idle core");
      check(start_fall_seen, "result outputs did not fall when the run started");
      start_window = 1'b0;
    endtask

    task wait_core_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    // The limit counts core cycles since the last accepted beat
    task wait_run_end(int target, longint limit);
      longint since = core_cycle;
      while (runs_ended < target && core_cycle - (last_accept > since ? last_accept : since) < limit)
        @(posedge core_clk);
      check(runs_ended >= target, $sformatf("run did not end within %0d core cycles of its last beat (%0d beats taken)",
                                            limit, model.beats_taken));
    endtask

    // Final STATUS, accumulators and log words of an ended run
    task check_run_results(int log_reads);
      word_array_t expected = model.accumulators();
      int          words    = SLICES * model.intervals;

      apb_expect(STATUS, model.final_status(), "final STATUS");
      foreach (expected[s]) apb_expect(ACC0 + 12'(4 * s), expected[s], $sformatf("final ACC%0d", s));
      if (log_reads < 0 || log_reads >= words) begin
        for (int w = 0; w < words; w++)
          apb_expect(LOG + 12'(4 * w), model.log_words[w], $sformatf("LOG word %0d", w));
      end else begin
        for (int i = 0; i < log_reads; i++) begin
          int w = bench_rng.range(0, words - 1);
          apb_expect(LOG + 12'(4 * w), model.log_words[w], $sformatf("LOG word %0d", w));
        end
      end
      foreach (model.log_words[w]) log_known[w] = model.log_words[w];
      runs_checked++;
    endtask

    task finish_run(int log_reads = -1, longint limit = 20000);
      wait_run_end(runs_ended + (awaiting_done || link_open ? 1 : 0), limit);
      check_run_results(log_reads);
    endtask

    task run_whole(const ref beat_t beats[$], input int patterns, input bit pass,
                   input int gap_percent = 0, input int log_reads = -1);
      word_array_t golden = golden_for(beats, patterns, pass);
      write_run_registers(patterns, golden);
      link_load(beats);
      link_gap_percent = gap_percent;
      link_enable      = 1'b1;
      start_run(patterns, golden);
      finish_run(log_reads);
    endtask

    function real link_rate();
      if (first_accept < 0) return 0.0;
      return 100.0 * real'(run_beats) / real'(last_accept - first_accept + 1);
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    // Polls APBSTAT; CORE_RESET must read 0 in every access set up
    // FLAG_CLR_CYCLES apb_pclk cycles after core_rst_n rose
    task wait_core_flag_clear();
      int polls = 0;
      forever begin
        apb_result_t result;
        apb_access(1'b0, APBSTAT, 32'h0, result);
        check(result.completed && result.error === 1'b0 && (result.waits == 0 || !settled(result)),
              $sformatf("APBSTAT read: completed %0d pslverr %b, %0d wait states",
                        result.completed, result.error, result.waits));
        if (result.data !== 32'h1) begin
          check(result.data === 32'h0, $sformatf("APBSTAT %h", result.data));
          if (settled(result))
            check(result.setup_cycle - core_release_edge >= longint'(FLAG_MIN_CYCLES),
                  $sformatf("CORE_RESET already 0 in a read set up %0d apb_pclk cycles after core_rst_n rose",
                            result.setup_cycle - core_release_edge + 1));
          break;
        end
        check(result.setup_cycle - core_release_edge < longint'(FLAG_CLR_CYCLES),
              $sformatf("CORE_RESET still 1 in a read set up %0d apb_pclk cycles after core_rst_n rose",
                        result.setup_cycle - core_release_edge + 1));
        if (++polls > 20) break;
      end
    endtask

    // The APB side first, the core 1.3 core cycles later
    task release_resets();
      @(posedge apb_pclk);
      #(DRIVE_NS);
      drive_apb_presetn = 1'b1;
      apply_pins();
      apb_release_edge = apb_cycle + 1;
      #(core_period_ns * 1.3);
      drive_core_rst_n  = 1'b1;
      apply_pins();
      core_release_edge = apb_cycle + 1;
      wait_core_flag_clear();
    endtask

    task core_reset_pulse(realtime length);
      reset_count++;
      drive_core_rst_n = 1'b0;
      apply_pins();
      abort_run();
      #(length);
      drive_core_rst_n  = 1'b1;
      apply_pins();
      core_release_edge = apb_cycle + 1;
    endtask

    // Asserted and released DRIVE_NS after apb_pclk edges
    task apb_reset_at_edge(int cycles);
      #(DRIVE_NS);
      reset_count++;
      drive_apb_presetn = 1'b0;
      apply_pins();
      repeat (cycles) @(posedge apb_pclk);
      #(DRIVE_NS);
      drive_apb_presetn = 1'b1;
      apply_pins();
      apb_release_edge = apb_cycle + 1;
    endtask

    // Outcome of a core-side access that a core reset may have cut
    function void check_cut_access(apb_result_t result, realtime reset_time, logic [31:0] previous,
                                   bit is_read, string what, ref int refused);
      check(result.completed, $sformatf("%s did not complete across a core reset", what));
      if (result.error === 1'b1) begin
        refused++;
        check(result.data === 32'h0, $sformatf("%s ended with PSLVERR and PRDATA %h", what, result.data));
        check(result.done_time > reset_time, $sformatf("%s refused before the core reset", what));
      end else begin
        check(result.done_time < reset_time + (FLAG_SET_CYCLES + 1) * APB_PERIOD_NS,
              $sformatf("%s completed OKAY %0.1f ns after the core reset", what, result.done_time - reset_time));
        if (is_read)
          check(result.data === previous, $sformatf("%s OKAY with %h, expected %h", what, result.data, previous));
      end
    endfunction

    // Accesses in the first apb_pclk cycle after a core reset, then idle state
    task after_core_reset();
      apb_result_t result;
      apb_access(1'b0, GOLDEN0, 32'h0, result);
      check(result.completed && result.error === 1'b0 && (result.waits == 0 || !settled(result)),
            "GOLDEN0 read right after core reset");
      apb_access(1'b0, STATUS, 32'h0, result);
      check(result.completed, "STATUS read right after core reset did not complete");
      check(result.data === 32'h0, $sformatf("STATUS read right after core reset gave %h (pslverr %b)",
                                             result.data, result.error));
      wait_core_flag_clear();
      apb_expect(STATUS, 32'h0, "STATUS after core reset");
    endtask

    // ========================================================================
    // Traffic
    // ========================================================================

    function beat_t make_beat(tb_random rng, int counts[SLICES], bit pattern_end);
      beat_t beat;
      beat.data        = rng.wide();
      beat.pattern_end = pattern_end;
      foreach (counts[s]) beat.xflag[32*s +: 32] = rng.channels(counts[s]);
      return beat;
    endfunction

    function beat_t same_beat(tb_random rng, int count, bit pattern_end);
      beat_t       beat;
      logic [31:0] data  = rng.next();
      logic [31:0] flags = rng.channels(count);
      beat.data        = {4{data}};
      beat.xflag       = {4{flags}};
      beat.pattern_end = pattern_end;
      return beat;
    endfunction

    // Unknown counts mostly 0 to 2, sometimes more, rarely over K
    function int random_count(tb_random rng, bit allow_overflow);
      int draw = rng.range(0, 9999);
      if (draw < 5000) return 0;
      if (draw < 7500) return 1;
      if (draw < 9000) return 2;
      if (draw < 9990 || !allow_overflow) return rng.range(3, K);
      return rng.range(K + 1, 32);
    endfunction

    function void add_random_patterns(tb_random rng, ref beat_t beats[$], input int patterns,
                                      input bit allow_overflow);
      for (int p = 0; p < patterns; p++) begin
        int draw   = rng.range(0, 99);
        int length = draw < 70 ? rng.range(1, 40) : draw < 95 ? rng.range(41, 200) : rng.range(300, 600);
        for (int b = 0; b < length; b++) begin
          int counts[SLICES];
          foreach (counts[s]) counts[s] = random_count(rng, allow_overflow);
          beats.push_back(make_beat(rng, counts, b == length - 1));
        end
      end
    endfunction

    // One unknown on every even beat, at a channel that moves
    function void add_even_patterns(tb_random rng, ref beat_t beats[$], input int patterns, input int length);
      for (int p = 0; p < patterns; p++)
        for (int b = 0; b < length; b++) begin
          int counts[SLICES];
          foreach (counts[s]) counts[s] = b % 2 == 0 ? 1 : 0;
          beats.push_back(make_beat(rng, counts, b == length - 1));
        end
    endfunction

    // Unknown counts of the directed close cases, one pattern a row
    function void add_close_cases(tb_random rng, ref beat_t beats[$], input int shift);
      int cases[8][$] = '{
        '{5, 18, 0},
        '{16, 2},
        '{18, 18, 18, 1},
        '{10, 8, 3, 15, 2},
        '{17, 2, 1},
        '{18},
        '{0, 0, 0, 1, 0, 0, 2, 0, 0, 0, 0, 1},
        '{1, 17, 1, 16, 2, 0, 18, 0}
      };
      for (int p = 0; p < 8; p++) begin
        int length = 0;
        for (int s = 0; s < SLICES; s++)
          if (cases[(p + s * shift) % 8].size() > length) length = cases[(p + s * shift) % 8].size();
        for (int b = 0; b < length; b++) begin
          int counts[SLICES];
          foreach (counts[s]) begin
            int row = (p + s * shift) % 8;
            int pad = length - cases[row].size();
            counts[s] = b < pad ? 0 : cases[row][b - pad];
          end
          beats.push_back(make_beat(rng, counts, b == length - 1));
        end
      end
    endfunction

    // ========================================================================
    // Reads in the background of a run
    // ========================================================================

    task background_reads(int gap_cycles, bit with_log);
      logic [31:0] data;
      bit          valid;
      while (link_open || awaiting_done) begin
        int pick = bench_rng.range(0, with_log ? 9 : 7);
        if (pick < 3) begin
          live_read(STATUS, data, valid);
          if (valid) check_status_live(data);
        end else if (pick < 7) begin
          int slice = bench_rng.range(0, SLICES - 1);
          live_read(ACC0 + 12'(4 * slice), data, valid);
          if (valid) check_acc_live(slice, data);
        end else if (pick < 8) begin
          live_read(APBSTAT, data, valid);
          if (valid) check(data === 32'h0, $sformatf("APBSTAT %h during a run", data));
        end else begin
          int word = bench_rng.range(0, SLICES * (model.intervals + 1) - 1) % 256;
          live_read(LOG + 12'(4 * word), data, valid);
          if (valid) check_log_live(word, data);
        end
        repeat (bench_rng.range(0, gap_cycles)) @(posedge apb_pclk);
      end
    endtask

    // Reads an interval's words in turn, from the acceptance of its last
    // pattern on, while their entries may still be in flight
    task read_log_window(int interval);
      logic [31:0] data;
      int          reads = 0;
      int          fresh = 0;
      while (model.intervals < interval) @(posedge core_clk);
      while (fresh < 2 * SLICES && reads < 400) begin
        int word = SLICES * (interval - 1) + reads % SLICES;
        apb_read(LOG + 12'(4 * word), data);
        check_log_live(word, data);
        if (data === model.log_words[word]) fresh++;
        reads++;
      end
      check(fresh == 2 * SLICES, $sformatf("interval %0d: new entries seen in only %0d of %0d reads",
                                           interval, fresh, reads));
      note($sformatf("interval %0d: %0d reads, the last %0d saw the new entries", interval, reads, fresh));
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    task test_workload();
      tb_random    rng = new(seed);
      beat_t       beats[$];
      word_array_t golden;
      real         rate;
      add_even_patterns(rng, beats, 64, 512);
      golden = golden_for(beats, 64, 1'b1);
      write_run_registers(64, golden);
      link_load(beats);
      link_gap_percent = 0;
      link_enable      = 1'b1;
      start_run(64, golden);
      background_reads(200, 1'b0);
      finish_run();
      rate = link_rate();
      $display("FIGURE link_rate_pct %0.2f", rate);
      check(run_beats == 64 * 512, $sformatf("%0d beats accepted, expected %0d", run_beats, 64 * 512));
      check(rate == 100.0, $sformatf("link rate %0.3f beats per 100 clocks, expected 100", rate));
    endtask

    task test_rate();
      tb_random rng = new(seed + 100);
      for (int part = 0; part < 2; part++) begin
        beat_t beats[$];
        for (int p = 0; p < 12; p++)
          for (int b = 0; b < 520; b++) begin
            int counts[SLICES];
            foreach (counts[s]) counts[s] = part == 0 ? ((b + s) % 4 == 0 ? 2 : 0) : (b % 2 == 0 ? 1 : 0);
            beats.push_back(make_beat(rng, counts, b == 519));
          end
        run_whole(beats, 12, part == 0);
        note($sformatf("rate case %0d: %0d beats at %0.3f per 100 clocks", part, run_beats, link_rate()));
        check(link_rate() == 100.0, $sformatf("rate case %0d stalled: %0.3f beats per 100 clocks", part, link_rate()));
      end
      test_hold_stalls();
    endtask

    // Bursts over the average of one unknown every two beats, paid back
    // later and staggered over the slices. The burst bound is taken as four.
    task test_burst();
      int       bound = 4;
      tb_random rng   = new(seed + 200);
      beat_t    beats[$];
      for (int p = 0; p < 16; p++)
        for (int b = 0; b < 512; b++) begin
          int counts[SLICES];
          foreach (counts[s]) begin
            int phase = (b + 64 - 16 * s) % 64;
            int shape = (p + s) % 2;
            counts[s] = b % 2 == 0 ? 1 : 0;
            if (phase < 2 * bound) begin
              if (shape == 0 && phase % 2 == 1) counts[s] = 1;
              if (shape == 1 && phase % 2 == 0) counts[s] = 2;
            end else if (phase >= 32 && phase < 32 + 2 * bound && phase % 2 == 0) begin
              counts[s] = 0;
            end
          end
          beats.push_back(make_beat(rng, counts, b == 511));
        end
      run_whole(beats, 16, 1'b1);
      note($sformatf("burst case: %0d beats at %0.3f per 100 clocks", run_beats, link_rate()));
      check(link_rate() == 100.0, $sformatf("bursts at the bound stalled: %0.3f beats per 100 clocks", link_rate()));
    endtask

    task test_store_full();
      tb_random rng = new(seed + 300);
      beat_t    beats[$];

      // one-beat patterns
      for (int p = 0; p < 160; p++) begin
        int counts[SLICES];
        foreach (counts[s]) counts[s] = rng.range(0, 3);
        beats.push_back(make_beat(rng, counts, 1'b1));
      end
      run_whole(beats, 160, 1'b1);
      check(run_beats == 160, $sformatf("%0d beats accepted of 160", run_beats));
      check(ready_low_cycles > 0, "chan_ready never fell under one-beat patterns");
      note($sformatf("one-beat patterns: chan_ready low in %0d cycles", ready_low_cycles));

      // two unknowns on every beat
      beats.delete();
      for (int p = 0; p < 20; p++)
        for (int b = 0; b < 96; b++) begin
          int counts[SLICES] = '{2, 2, 2, 2};
          beats.push_back(make_beat(rng, counts, b == 95));
        end
      run_whole(beats, 20, 1'b0);
      check(run_beats == 20 * 96, $sformatf("%0d beats accepted of %0d", run_beats, 20 * 96));
      check(ready_low_cycles > 0, "chan_ready never fell under two unknowns a beat");
      note($sformatf("two unknowns a beat: chan_ready low in %0d cycles", ready_low_cycles));
    endtask

    // ========================================================================
    // Close clusters and store timing
    // ========================================================================

    // Unknown counts of one 512-beat pattern of the late close cases
    function void cluster_counts(int which, ref int counts[512]);
      foreach (counts[b]) counts[b] = 0;
      case (which)
        0: begin
          for (int b = 13; b <= 477; b += 2) counts[b] = 1;
          counts[479] = 2;
          for (int b = 480; b <= 510; b += 2) counts[b] = 1;
        end
        1: begin
          for (int b = 1; b <= 501; b += 2) counts[b] = 1;
          counts[511] = 2;
        end
        default: begin
          for (int b = 49; b <= 477; b += 2) counts[b] = 1;
          counts[479] = 2;
          counts[480] = 1;
          for (int b = 481; b <= 488; b++) counts[b] = 2;
          for (int b = 495; b <= 510; b++) counts[b] = 1;
        end
      endcase
    endfunction

    // Burst of the given excess from beat 0, repaid by the pattern end
    function void burst_counts(int excess, ref int counts[512]);
      int taken = 0;
      foreach (counts[b]) begin
        int total = 2 * (b + 1);
        if ((b + 1) / 2 + excess < total) total = (b + 1) / 2 + excess;
        if (total > 256) total = 256;
        counts[b] = total - taken;
        taken     = total;
      end
    endfunction

    // Late pair, end pair and four closes within 33 beats, and staggered
    // bursts at the bound in their worst placement, all at the full rate
    task test_close_clusters();
      tb_random rng = new(seed + 1100);
      string    names[4] = '{"late pair", "end pair", "four closes", "bursts of excess 24 from beat 480"};
      for (int which = 0; which < 4; which++) begin
        beat_t beats[$];
        int    counts[512];
        int    burst[512];
        if (which < 3) cluster_counts(which, counts);
        else burst_counts(24, burst);
        for (int p = 0; p < 4; p++)
          for (int b = 0; b < 512; b++) begin
            int slice_counts[SLICES];
            foreach (slice_counts[s]) begin
              int start = (480 + 128 * s) % 512;
              slice_counts[s] = which < 3 ? counts[b] : burst[(b + 512 - start) % 512];
            end
            beats.push_back(make_beat(rng, slice_counts, b == 511));
          end
        run_whole(beats, 4, which % 2 == 0);
        note($sformatf("%s: %0d beats at %0.3f per 100 clocks", names[which], run_beats, link_rate()));
        check(run_beats == 4 * 512, $sformatf("%s: %0d beats accepted of %0d", names[which], run_beats, 4 * 512));
        check(link_rate() == 100.0, $sformatf("%s stalled: %0.3f beats per 100 clocks", names[which], link_rate()));
      end
    endtask

    task wait_until_cycle(longint cycle);
      while (core_cycle < cycle) @(posedge core_clk);
      #(DRIVE_NS / 2);
    endtask

    // With chan_valid low and a close waiting in a full store, chan_ready
    // rises in the cycle after the eliminator frees a slot, the close takes
    // the slot in that cycle, and chan_ready is low again in the next. The
    // cycles of these one-cycle spells are returned. The watch ends when
    // no close is left and chan_ready stays high.
    task watch_full_store(string what, ref longint spells[$]);
      longint rise  = -1;
      longint begun = core_cycle;
      spells.delete();
      forever begin
        @(posedge core_clk);
        if (chan_ready === 1'b1) begin
          if (rise < 0) rise = core_cycle;
          if (core_cycle - rise >= 48) break;
        end else if (rise >= 0) begin
          check(core_cycle - rise == 1, $sformatf("%s: chan_ready high for %0d cycles from core cycle %0d, expected 1",
                                                  what, core_cycle - rise, rise));
          spells.push_back(rise);
          rise = -1;
        end
        if (core_cycle - begun > 4000) begin
          fail($sformatf("%s: chan_ready did not stay high within 4000 cycles", what));
          break;
        end
      end
      check(spells.size() >= 2, $sformatf("%s: %0d one-cycle spells of chan_ready, expected a full store",
                                          what, spells.size()));
    endtask

    // One slice fills its store while the others close one batch a pattern.
    // The eliminator frees a slot every 32 cycles as long as it has unread
    // batches, so the spells of both fills keep one phase. Between them, a
    // close that the second drain takes two cycles before a batch change
    // must not hold the eliminator back.
    task test_store_rhythm();
      tb_random rng = new(seed + 1200);
      for (int slice = 0; slice < SLICES; slice++) begin
        beat_t       fill[$];
        beat_t       refill[$];
        beat_t       single[3];
        beat_t       beats[$];
        word_array_t golden;
        longint      first[$];
        longint      second[$];
        longint      change;
        int          counts[SLICES];

        foreach (counts[s]) counts[s] = s == slice ? K : 0;
        for (int b = 0; b < 79; b++) fill.push_back(make_beat(rng, counts, b == 78));
        for (int b = 0; b < 48; b++) refill.push_back(make_beat(rng, counts, b == 47));
        foreach (counts[s]) counts[s] = 0;
        foreach (single[i]) single[i] = make_beat(rng, counts, 1'b1);
        beats = fill;
        beats.push_back(single[0]);
        beats.push_back(single[1]);
        foreach (refill[i]) beats.push_back(refill[i]);
        beats.push_back(single[2]);

        golden = golden_for(beats, 5, slice % 2 == 0);
        write_run_registers(5, golden);
        link_load(fill);
        link_gap_percent = 0;
        link_enable      = 1'b1;
        start_run(5, golden);
        while (link_pos < fill.size()) @(posedge core_clk);
        watch_full_store($sformatf("slice %0d, first fill", slice), first);
        for (int i = 1; i < first.size(); i++)
          check(first[i] - first[i - 1] == 32, $sformatf("slice %0d: slots freed %0d cycles apart, expected 32",
                                                         slice, first[i] - first[i - 1]));

        // A one-beat pattern taken in cycle t closes in t+3. After the 79
        // batches of the fill, the eliminator changes to slot 0 in cycle
        // change. The first pattern closes slot 7 for the first drain in
        // change-28, and the second closes slot 8 for the second drain in
        // change-2, whose start the first drain's phase then delays into
        // the batch change.
        change = (first.size() > 0 ? first[$] : core_cycle) + 32 * 17;
        wait_until_cycle(change - 32);
        link_beats.push_back(single[0]);
        wait_until_cycle(change - 6);
        check(last_accept == change - 31, $sformatf("slice %0d: one-beat pattern taken in core cycle %0d, expected %0d",
                                                    slice, last_accept, change - 31));
        link_beats.push_back(single[1]);
        wait_until_cycle(change - 4);
        check(last_accept == change - 5, $sformatf("slice %0d: one-beat pattern taken in core cycle %0d, expected %0d",
                                                   slice, last_accept, change - 5));
        foreach (refill[i]) link_beats.push_back(refill[i]);
        while (link_pos < link_beats.size()) @(posedge core_clk);
        watch_full_store($sformatf("slice %0d, second fill", slice), second);
        foreach (second[i])
          check((second[i] - change) % 32 == 0, $sformatf("slice %0d: slot freed in core cycle %0d, %0d cycles off the rhythm of the first fill",
                                                            slice, second[i] - 1, (second[i] - change) % 32));

        link_beats.push_back(single[2]);
        finish_run();
        note($sformatf("store rhythm, slice %0d: %0d and %0d one-cycle spells of chan_ready", slice,
                       first.size(), second.size()));
      end
    endtask

    task test_xovf();
      tb_random rng = new(seed + 400);
      beat_t    beats[$];

      // close rules without overflow
      add_close_cases(rng, beats, 0);
      add_close_cases(rng, beats, 3);
      add_random_patterns(rng, beats, 6, 1'b0);
      run_whole(beats, 22, 1'b1);
      check(model.x_overflow() == 4'b0000, "close cases set an overflow flag in the model");

      // overflow in slice 1 only, golden values matching
      beats.delete();
      add_random_patterns(rng, beats, 2, 1'b0);
      for (int b = 0; b < 6; b++) begin
        int counts[SLICES] = '{1, b == 3 ? K + 1 : 2, 0, 1};
        beats.push_back(make_beat(rng, counts, b == 5));
      end
      add_random_patterns(rng, beats, 2, 1'b0);
      run_whole(beats, 5, 1'b1);
      check(model.x_overflow() == 4'b0010, "overflow case did not flag slice 1 in the model");

      // overflow everywhere: after a beat, at a pattern end, alone, and all 32
      beats.delete();
      begin
        int rows[7][SLICES] = '{
          '{3, 0, 1, 2},
          '{K + 1, 25, 32, K + 2},
          '{0, 1, 0, 0},
          '{32, K, K + 1, 1},
          '{2, K + 1, 0, 32},
          '{K, 0, 17, K + 1},
          '{0, 0, 0, 0}
        };
        bit ends[7] = '{0, 0, 1, 1, 0, 1, 1};
        foreach (rows[b]) beats.push_back(make_beat(rng, rows[b], ends[b]));
      end
      add_random_patterns(rng, beats, 3, 1'b1);
      run_whole(beats, 7, 1'b1);
      check(model.x_overflow() == 4'b1111, "overflow case did not flag every slice in the model");

      // flags clear at the next run
      beats.delete();
      add_random_patterns(rng, beats, 4, 1'b0);
      run_whole(beats, 4, 1'b1);
      test_close_alone();
      test_run_end_latency();
    endtask

    // ========================================================================
    // Front-end and run-end timing
    // ========================================================================

    // Cycles for which a beat holds its slice
    function int hold_cycles(int unknowns);
      int allocated = unknowns > K ? K : unknowns;
      return allocated > 2 ? (allocated + 1) / 2 : 1;
    endfunction

    // A run that rides in another test's run: its results are checked here,
    // and it leaves that test's count of runs alone. done_cycle is the first
    // core edge at which result_done is seen high.
    task run_extra(const ref beat_t beats[$], input int patterns, output longint done_cycle);
      word_array_t golden = golden_for(beats, patterns, 1'b1);
      word_array_t expected;
      longint      since;
      int          target;
      write_run_registers(patterns, golden);
      link_load(beats);
      link_gap_percent = 0;
      link_enable      = 1'b1;
      start_run(patterns, golden);

      since  = core_cycle;
      target = runs_ended + 1;
      while (result_done !== 1'b1 && core_cycle - (last_accept > since ? last_accept : since) < 20000)
        @(posedge core_clk);
      done_cycle = core_cycle;
      wait_run_end(target, 20000);

      expected = model.accumulators();
      apb_expect(STATUS, model.final_status(), "final STATUS");
      foreach (expected[s]) apb_expect(ACC0 + 12'(4 * s), expected[s], $sformatf("final ACC%0d", s));
    endtask

    // A beat that holds its slice for h cycles fills that slice's buffer, so
    // chan_ready is low for exactly h - 1 cycles. The closes lie far enough
    // apart that none waits for a snapshot buffer or a slot.
    task test_hold_stalls();
      tb_random rng      = new(seed + 1100);
      int       sizes[]  = '{3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, K + 1, 26, 32};
      int       expected = 0;
      beat_t    beats[$];
      longint   done_cycle;

      // every eighth beat, one slice at a time
      for (int n = 0; n < 640; n++) begin
        int counts[SLICES] = '{0, 0, 0, 0};
        if (n % 8 == 4) begin
          int slice = (n / 8) % SLICES;
          counts[slice] = sizes[(n / 32) % sizes.size()];
          expected += hold_cycles(counts[slice]) - 1;
        end
        beats.push_back(make_beat(rng, counts, n % 128 == 127));
      end
      run_extra(beats, 5, done_cycle);
      note($sformatf("hold stalls: %0d beats, chan_ready low in %0d cycles", run_beats, ready_low_cycles));
      check(ready_low_cycles == expected, $sformatf("chan_ready low in %0d cycles behind multi-cycle beats, expected %0d",
                                                    ready_low_cycles, expected));
    endtask

    // Holds chan_valid low for the given number of cycles in front of each
    // listed beat
    task pause_link(int positions[$], int cycles[$]);
      foreach (positions[i]) begin
        // between the edge and the next offer
        do begin
          @(posedge core_clk);
          #(DRIVE_NS / 2);
        end while (link_pos < positions[i]);
        link_enable = 1'b0;
        repeat (cycles[i]) @(posedge core_clk);
        #(DRIVE_NS / 2);
        link_enable = 1'b1;
      end
    endtask

    // A close after a beat that finds no beat in the update stage is made
    // alone, and the next beat starts an empty batch. Gaps on the link longer
    // than the holds of the beats before them give that close in front of
    // overflow beats, after a pattern end, an overflow and a beat that fills
    // K. 40 beats without unknowns follow each case, so that no close waits
    // for a snapshot buffer.
    task test_close_alone();
      tb_random rng        = new(seed + 1200);
      int       rows[][]   = '{'{0}, '{K + 1, 25}, '{K, 32}, '{5, 13, K + 2}, '{K + 1}};
      bit       paused[][] = '{'{0}, '{1, 1}, '{0, 1}, '{0, 0, 1}, '{1}};
      int       positions[$];
      int       cycles[$];
      beat_t    beats[$];
      longint   done_cycle;

      // cases and their gaps
      foreach (rows[p]) begin
        foreach (rows[p][b]) begin
          int counts[SLICES];
          foreach (counts[s]) counts[s] = rows[p][b];
          if (paused[p][b]) begin
            positions.push_back(beats.size());
            cycles.push_back(12 + positions.size() % 3);
          end
          beats.push_back(make_beat(rng, counts, 1'b0));
        end
        for (int b = 0; b < 40; b++) beats.push_back(make_beat(rng, '{0, 0, 0, 0}, b == 39));
      end
      // link_pos counts this run's beats before the pauses look at it
      link_load(beats);
      fork
        pause_link(positions, cycles);
        run_extra(beats, rows.size(), done_cycle);
      join
      check(model.x_overflow() == 4'b1111, "close cases did not overflow every slice in the model");
    endtask

    // A run of one beat ends at core edge T + 41 + h, T being the edge that
    // takes the beat and h the most cycles for which it holds a slice, so
    // result_done is seen high at edge T + 42 + h. An overflow beat that
    // starts a run has no batch to close before it.
    task test_run_end_latency();
      tb_random rng            = new(seed + 1300);
      int       cases[][SLICES] = '{'{0, 0, 0, 0}, '{3, 1, 2, 0}, '{5, 0, 9, 0}, '{K + 1, 0, 0, 0},
                                    '{0, K + 1, 0, 0}, '{0, 0, 32, 0}, '{0, 0, 0, K + 6}};

      foreach (cases[c]) begin
        beat_t  beats[$];
        longint done_cycle;
        int     hold = 1;
        foreach (cases[c][s]) if (hold_cycles(cases[c][s]) > hold) hold = hold_cycles(cases[c][s]);
        beats.push_back(make_beat(rng, cases[c], 1'b1));
        run_extra(beats, 1, done_cycle);
        check(done_cycle - last_accept == 42 + hold,
              $sformatf("one-beat run with %0d %0d %0d %0d unknowns: result_done seen %0d edges after the beat, expected %0d",
                        cases[c][0], cases[c][1], cases[c][2], cases[c][3], done_cycle - last_accept, 42 + hold));
      end
    endtask

    task test_log();
      tb_random    rng = new(seed + 500);
      beat_t       beats[$];
      word_array_t golden;

      // earlier contents of words 0 to 7
      for (int p = 0; p < 128; p++)
        for (int b = 0; b < 24; b++) begin
          int counts[SLICES];
          foreach (counts[s]) counts[s] = rng.range(0, 2);
          beats.push_back(make_beat(rng, counts, b == 23));
        end
      run_whole(beats, 128, 1'b1);

      // identical slices, reads racing the interval writes
      beats.delete();
      for (int p = 0; p < 128; p++)
        for (int b = 0; b < 24; b++) beats.push_back(same_beat(rng, rng.range(0, 3), b == 23));
      golden = golden_for(beats, 128, 1'b1);
      write_run_registers(128, golden);
      link_load(beats);
      link_gap_percent = 0;
      link_enable      = 1'b1;
      start_run(128, golden);
      read_log_window(1);
      read_log_window(2);
      finish_run();
      foreach (model.log_words[w])
        check(model.log_words[w] === model.log_words[w - w % SLICES], "identical slices logged different values");

      // 65 intervals of one-beat patterns
      beats.delete();
      for (int p = 0; p < 4160; p++) begin
        int counts[SLICES];
        foreach (counts[s]) counts[s] = rng.range(0, 2);
        beats.push_back(make_beat(rng, counts, 1'b1));
      end
      run_whole(beats, 4160, 1'b0);
      check(model.intervals == 64, "65 intervals did not fill the model's log");
    endtask

    task test_regs();
      tb_random    rng = new(seed + 600);
      beat_t       beats[$];
      beat_t       more[$];
      word_array_t golden;
      word_array_t changed;
      logic [31:0] data;
      logic [11:0] unmapped[10] = '{12'h00C, 12'h024, 12'h028, 12'h02C, 12'h040, 12'h100, 12'h3FC,
                                    12'h800, 12'hC00, 12'hFFC};

      // reset values and plain registers
      apb_expect(APBSTAT, 32'h0, "APBSTAT after reset");
      apb_expect(STATUS, 32'h0, "STATUS after reset");
      for (int s = 0; s < SLICES; s++) apb_expect(ACC0 + 12'(4 * s), 32'h0, "ACC after reset");
      apb_expect(CTRL, 32'h0, "CTRL read");
      apb_write(PATTERNS, 32'hABCD_1234);
      apb_expect(PATTERNS, 32'h0000_1234, "PATTERNS keeps bits 15:0");
      apb_write(PATTERNS, 32'h0000_AAAA);
      apb_expect(PATTERNS, 32'h0000_AAAA, "PATTERNS");
      apb_write(PATTERNS, 32'hFFFF_5555);
      apb_expect(PATTERNS, 32'h0000_5555, "PATTERNS keeps bits 15:0");
      for (int s = 0; s < SLICES; s++) apb_write(GOLDEN0 + 12'(4 * s), 32'h1111_1111 * (s + 3));
      for (int s = 0; s < SLICES; s++) apb_expect(GOLDEN0 + 12'(4 * s), 32'h1111_1111 * (s + 3), "GOLDEN");
      apb_write(12'h019, 32'hFACE_B00C);
      apb_expect(12'h01B, 32'hFACE_B00C, "GOLDEN2 through an unaligned address");
      apb_expect(GOLDEN0 + 8, 32'hFACE_B00C, "GOLDEN2");
      apb_write(12'h006, 32'h0000_0042);
      apb_expect(PATTERNS, 32'h0000_0042, "PATTERNS through an unaligned address");

      // refused offsets
      foreach (unmapped[i]) begin
        apb_refused(1'b0, unmapped[i], 32'h0);
        apb_refused(1'b1, unmapped[i], 32'hFFFF_FFFF);
      end
      apb_refused(1'b1, APBSTAT, 32'hFFFF_FFFF);
      apb_expect(APBSTAT, 32'h0, "APBSTAT after a refused write");
      apb_refused(1'b1, STATUS, 32'hFFFF_FFFF);
      for (int s = 0; s < SLICES; s++) apb_refused(1'b1, ACC0 + 12'(4 * s), 32'hFFFF_FFFF);
      apb_expect(STATUS, 32'h0, "STATUS after refused writes");
      for (int s = 0; s < SLICES; s++) apb_expect(ACC0 + 12'(4 * s), 32'h0, "ACC after a refused write");

      // START = 0 and PATTERNS = 0 start nothing
      apb_write(CTRL, 32'h0);
      apb_write(PATTERNS, 32'h0);
      apb_refused(1'b1, CTRL, 32'h1);
      wait_core_cycles(50);
      apb_expect(STATUS, 32'h0, "STATUS after START with PATTERNS 0");

      // one-pattern run, with the next run's beats waiting on the link
      for (int b = 0; b < 10; b++) beats.push_back(make_beat(rng, '{b % 3, 1, 0, 2}, b == 9));
      for (int p = 0; p < 70; p++)
        for (int b = 0; b < 4; b++) begin
          int counts[SLICES];
          foreach (counts[s]) counts[s] = rng.range(0, 4);
          more.push_back(make_beat(rng, counts, b == 3));
        end
      golden = golden_for(beats, 1, 1'b1);
      write_run_registers(1, golden);
      link_load(beats);
      foreach (more[i]) link_beats.push_back(more[i]);
      link_gap_percent = 0;
      link_enable      = 1'b1;
      start_run(1, golden);
      finish_run();
      wait_core_cycles(200);
      check(link_pos == 10, $sformatf("%0d beats taken for a one-pattern run of 10", link_pos));

      // START while busy, and registers written during the run; the link
      // holds back its beats meanwhile, so that the run cannot end early
      apb_write(CTRL, 32'h0);
      golden = expected_accumulators(more, 70);
      write_run_registers(70, golden);
      link_load(more);
      link_gap_percent = 20;
      link_enable      = 1'b0;
      start_run(70, golden);
      apb_refused(1'b1, CTRL, 32'h1);
      apb_write(CTRL, 32'h0);
      foreach (changed[s]) changed[s] = ~golden[s];
      write_run_registers(3, changed);
      apb_expect(STATUS, 32'h1, "STATUS of a run that waits for beats");
      apb_refused(1'b1, CTRL, 32'h1);
      link_enable = 1'b1;
      for (int i = 0; i < 12; i++) begin
        int slice = i % SLICES;
        apb_read(STATUS, data);
        check_status_live(data);
        apb_read(ACC0 + 12'(4 * slice), data);
        check_acc_live(slice, data);
      end
      finish_run();
      check(model.passes(), "run with registers written mid-run should pass on the copied golden values");
      apb_expect(PATTERNS, 32'h3, "PATTERNS written during the run");

      // read-only log
      apb_refused(1'b1, LOG, 32'hFFFF_FFFF);
      apb_refused(1'b1, LOG + 12'h3FC, 32'hFFFF_FFFF);
      apb_expect(LOG, log_known[0], "LOG word 0 after a refused write");

      // the copied PATTERNS of 3 and the new golden values take effect
      beats.delete();
      add_random_patterns(rng, beats, 3, 1'b0);
      golden = expected_accumulators(beats, 3);
      foreach (golden[s]) check(golden[s] !== changed[s], "mid-run golden values equal the real ones");
      link_load(beats);
      link_gap_percent = 0;
      start_run(3, changed);
      finish_run();
      check(!model.passes(), "run against the changed golden values should fail");

      link_enable = 1'b0;
      scan_test();
    endtask

    // scan_mode puts the APB domain on core_clk and the resets on the pins
    task scan_test();
      apb_result_t result;
      judge_outputs     = 1'b0;
      drive_scan_mode   = 1'b1;
      drive_core_rst_n  = 1'b0;
      drive_apb_presetn = 1'b0;
      apply_pins();
      abort_run();
      wait_core_cycles(4);
      #(DRIVE_NS);
      drive_core_rst_n  = 1'b1;
      drive_apb_presetn = 1'b1;
      apply_pins();
      wait_core_cycles(4);
      scan_access(1'b1, GOLDEN0 + 4, 32'h5A5A_0FF0, result);
      check(result.completed && result.error === 1'b0, "GOLDEN1 write in scan_mode");
      scan_access(1'b0, GOLDEN0 + 4, 32'h0, result);
      check(result.completed && result.error === 1'b0 && result.data === 32'h5A5A_0FF0, "GOLDEN1 read in scan_mode");
      scan_access(1'b0, STATUS, 32'h0, result);
      check(result.completed && result.error === 1'b0 && result.data === 32'h0, "STATUS read in scan_mode");

      // back to func under both resets
      drive_core_rst_n  = 1'b0;
      drive_apb_presetn = 1'b0;
      apply_pins();
      wait_core_cycles(4);
      drive_scan_mode = 1'b0;
      apply_pins();
      repeat (4) @(posedge apb_pclk);
      wait_core_cycles(4);
      judge_outputs = 1'b1;
      release_resets();
      apb_expect(GOLDEN0 + 4, 32'h5A5A_0FF0, "GOLDEN1 after leaving scan_mode");
    endtask

    // APB access timed by core_clk, which clocks the APB domain in scan_mode
    task scan_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                     output apb_result_t result);
      result = '{data: 'x, error: 'x, completed: 0, waits: 0, setup_cycle: 0, done_time: 0.0};
      @(posedge core_clk);
      #(DRIVE_NS);
      drive_apb_psel    = 1'b1;
      drive_apb_penable = 1'b0;
      drive_apb_pwrite  = write;
      drive_apb_paddr   = address;
      drive_apb_pwdata  = write_data;
      apply_pins();
      @(posedge core_clk);
      #(DRIVE_NS);
      drive_apb_penable = 1'b1;
      apply_pins();
      do begin
        @(posedge core_clk);
        result.waits++;
      end while (apb_pready !== 1'b1 && result.waits < 200);
      result.completed = apb_pready === 1'b1;
      result.data      = apb_prdata;
      result.error     = apb_pslverr;
      #(DRIVE_NS);
      drive_apb_psel    = 1'b0;
      drive_apb_penable = 1'b0;
      apply_pins();
    endtask

    // A short run whose results the reset tests read back
    task short_run(tb_random rng, int patterns, bit pass);
      beat_t beats[$];
      add_random_patterns(rng, beats, patterns, 1'b0);
      run_whole(beats, patterns, pass);
    endtask

    task test_core_reset();
      tb_random    rng = new(seed + 700);
      beat_t       beats[$];
      word_array_t golden;
      apb_result_t result;
      realtime     reset_time;
      realtime     transfer_ns;
      int          refused = 0;
      int          steps;

      // mid-traffic, cutting a STATUS read
      add_random_patterns(rng, beats, 100, 1'b0);
      golden = golden_for(beats, 100, 1'b1);
      write_run_registers(100, golden);
      link_load(beats);
      link_gap_percent = 10;
      link_enable      = 1'b1;
      start_run(100, golden);
      wait_core_cycles(1500);
      check(link_open, "the run took all its beats before core_rst_n");
      fork
        apb_access(1'b0, STATUS, 32'h0, result);
        begin
          #(core_period_ns * 2 + 1.7);
          reset_time = $realtime;
          core_reset_pulse(RESET_MIN_NS);
        end
      join
      check_cut_access(result, reset_time, 32'h0, 1'b0, "STATUS read cut by core reset", refused);
      after_core_reset();
      for (int s = 0; s < SLICES; s++) apb_expect(ACC0 + 12'(4 * s), 32'h0, "ACC after core reset");
      wait_core_cycles(100);
      check(link_pos < beats.size(), "all beats were taken although the run was reset");
      run_whole(beats, 100, 1'b1, 10);

      // a long core reset, with accesses while CORE_RESET is 1
      fork
        core_reset_pulse(30 * APB_PERIOD_NS);
        begin
          repeat (FLAG_SET_CYCLES + 1) @(posedge apb_pclk);
          apb_expect(APBSTAT, 32'h1, "APBSTAT during core reset");
          apb_refused(1'b0, STATUS, 32'h0);
          apb_refused(1'b1, CTRL, 32'h1);
          apb_refused(1'b0, ACC0 + 4, 32'h0);
          apb_refused(1'b0, LOG, 32'h0);
          apb_expect(APBSTAT, 32'h1, "APBSTAT during core reset");
        end
      join
      after_core_reset();
      short_run(rng, 1, 1'b1);

      // sweep across a START transfer, one core cycle a step
      beats.delete();
      beats.push_back(make_beat(rng, '{1, 0, 2, 3}, 1'b1));
      golden = golden_for(beats, 1, 1'b1);
      write_run_registers(1, golden);
      link_load(beats);
      link_gap_percent = 0;
      begin
        realtime begin_time = $realtime;
        start_run(1, golden);
        transfer_ns = $realtime - begin_time;
        finish_run();
      end
      refused = 0;
      steps   = 0;
      for (int step = 0; step * core_period_ns < transfer_ns + 2 * APB_PERIOD_NS; step++) begin
        steps++;
        link_load(beats);
        arm_run(1, golden);
        start_window = 1'b1;
        @(posedge apb_pclk);
        fork
          apb_access(1'b1, CTRL, 32'h1, result);
          begin
            #(step * core_period_ns + 0.9);
            reset_time = $realtime;
            core_reset_pulse(RESET_MIN_NS);
          end
        join
        start_window = 1'b0;
        check_cut_access(result, reset_time, 32'h0, 1'b0, $sformatf("START cut at step %0d", step), refused);
        link_load(beats);
        after_core_reset();
        start_run(1, golden);
        finish_run();
      end
      note($sformatf("START sweep: %0d steps over %0.1f ns, %0d refused", steps, transfer_ns, refused));
      check(refused > 0, "no START in the sweep was refused");

      // sweep across STATUS and ACC reads of an idle core, half a core cycle a step
      begin
        realtime begin_time = $realtime;
        apb_expect(STATUS, model.final_status(), "STATUS of an idle core");
        transfer_ns = $realtime - begin_time;
      end
      refused = 0;
      steps   = 0;
      for (int step = 0; step * core_period_ns * 0.5 < transfer_ns + 2 * APB_PERIOD_NS; step++) begin
        int          slice    = step % SLICES;
        bit          status   = step % 2 == 0;
        logic [31:0] previous = status ? model.final_status() : model.slices[slice].accumulator;
        steps++;
        @(posedge apb_pclk);
        fork
          apb_access(1'b0, status ? STATUS : ACC0 + 12'(4 * slice), 32'h0, result);
          begin
            #(step * core_period_ns * 0.5 + 0.9);
            reset_time = $realtime;
            core_reset_pulse(RESET_MIN_NS);
          end
        join
        check_cut_access(result, reset_time, previous, 1'b1,
                         $sformatf("%s read cut at step %0d", status ? "STATUS" : "ACC", step), refused);
        after_core_reset();
        apb_expect(ACC0 + 12'(4 * slice), 32'h0, "ACC after core reset");
        short_run(rng, 1, step % 3 != 0);
      end
      note($sformatf("read sweep: %0d steps over %0.1f ns, %0d refused", steps, transfer_ns, refused));
      check(refused > 0, "no read in the sweep was refused");

      core_release_reads();
      log_end_runs(rng);
    endtask

    task test_apb_reset();
      tb_random    rng = new(seed + 800);
      beat_t       beats[$];
      word_array_t golden;
      apb_result_t result;
      logic [31:0] data;
      int          transfer_cycles;
      int          started = 0;

      // mid-traffic, cutting a STATUS read
      add_random_patterns(rng, beats, 100, 1'b0);
      golden = golden_for(beats, 100, 1'b1);
      write_run_registers(100, golden);
      link_load(beats);
      link_gap_percent = 10;
      link_enable      = 1'b1;
      start_run(100, golden);
      wait_core_cycles(1200);
      check(link_open, "the run took all its beats before apb_presetn");
      @(posedge apb_pclk);
      fork
        apb_access(1'b0, STATUS, 32'h0, result);
        begin
          repeat (2) @(posedge apb_pclk);
          apb_reset_at_edge(3);
        end
      join
      apb_expect(GOLDEN0 + 4, golden[1], "GOLDEN1 in the first cycle after apb_presetn");
      apb_expect(PATTERNS, 32'd100, "PATTERNS after apb_presetn");
      apb_read(STATUS, data);
      check_status_live(data);
      finish_run();

      // sweep across a START transfer
      beats.delete();
      beats.push_back(make_beat(rng, '{0, 2, 1, 1}, 1'b1));
      golden = golden_for(beats, 1, 1'b0);
      write_run_registers(1, golden);
      link_load(beats);
      link_gap_percent = 0;
      @(posedge apb_pclk);
      begin
        longint begin_cycle = apb_cycle;
        start_run(1, golden);
        transfer_cycles = int'(apb_cycle - begin_cycle);
        finish_run();
      end
      for (int step = 0; step <= transfer_cycles + 1; step++) begin
        logic [31:0] previous = model.final_status();
        link_enable = 1'b0;
        link_load(beats);
        arm_run(1, golden);
        start_window = 1'b1;
        @(posedge apb_pclk);
        fork
          apb_access(1'b1, CTRL, 32'h1, result);
          begin
            repeat (step) @(posedge apb_pclk);
            apb_reset_at_edge(3);
          end
        join
        apb_expect(GOLDEN0, golden[0], "GOLDEN0 in the first cycle after apb_presetn");
        wait_core_cycles(20);
        apb_read(STATUS, data);
        if (result.completed && result.error === 1'b0)
          check(data[0] === 1'b1, $sformatf("START done OKAY at step %0d but STATUS %h", step, data));
        if (data[0] === 1'b1) begin
          started++;
          check(data === 32'h1, $sformatf("STATUS %h of a run started across apb_presetn", data));
          apb_refused(1'b1, CTRL, 32'h1);
        end else begin
          check(data === previous, $sformatf("STATUS %h after a START cut at step %0d, expected %h",
                                             data, step, previous));
          check(result_done === 1'b1, "results lost after a START that did not run");
          start_run(1, golden);
        end
        start_window = 1'b0;
        link_enable  = 1'b1;
        finish_run();
      end

      note($sformatf("START sweep: %0d steps, %0d runs started across apb_presetn", transfer_cycles + 2, started));

      // sweep across core-side reads
      for (int step = 0; step < 2 * (transfer_cycles + 2); step++) begin
        int          slice  = step % SLICES;
        bit          status = step % 2 == 0;
        logic [31:0] value  = status ? model.final_status() : model.slices[slice].accumulator;
        @(posedge apb_pclk);
        fork
          apb_access(1'b0, status ? STATUS : ACC0 + 12'(4 * slice), 32'h0, result);
          begin
            repeat (step / 2) @(posedge apb_pclk);
            apb_reset_at_edge(3);
          end
        join
        if (result.completed)
          check(result.error === 1'b0 && result.data === value,
                $sformatf("read completed before apb_presetn gave %h, expected %h", result.data, value));
        apb_expect(status ? STATUS : ACC0 + 12'(4 * slice), value,
                   "core-side read in the first cycle after apb_presetn");
      end
    endtask

    task test_both_resets();
      tb_random rng = new(seed + 900);
      for (int round = 0; round < 3; round++) begin
        beat_t       beats[$];
        word_array_t golden;
        int          delay = rng.range(300, 3000);
        add_random_patterns(rng, beats, 200, 1'b1);
        golden = golden_for(beats, 200, rng.chance(50));
        write_run_registers(200, golden);
        link_load(beats);
        link_gap_percent = rng.range(0, 30);
        link_enable      = 1'b1;
        start_run(200, golden);
        fork
          background_reads(8, 1'b1);
          begin
            #(delay * core_period_ns + rng.range(0, 6999) * 0.001);
            reset_count++;
            drive_core_rst_n  = 1'b0;
            drive_apb_presetn = 1'b0;
            apply_pins();
            abort_run();
            #(RESET_MIN_NS);
            drive_core_rst_n  = 1'b1;
            drive_apb_presetn = 1'b1;
            apply_pins();
            core_release_edge = apb_cycle + 1;
            apb_release_edge  = apb_cycle + 1;
          end
        join
        after_core_reset();
        for (int s = 0; s < SLICES; s++) apb_expect(ACC0 + 12'(4 * s), 32'h0, "ACC after both resets");
        beats.delete();
        add_random_patterns(rng, beats, 130, 1'b0);
        run_whole(beats, 130, 1'b1, 5);
      end
    endtask

    task test_random();
      tb_random rng = new(seed * 7919 + 1000);
      for (int round = 0; round < 4; round++) begin
        beat_t       beats[$];
        word_array_t golden;
        int          patterns = rng.range(1, 200);
        bit          overflow = rng.chance(30);
        bit          pass     = rng.chance(50);
        add_random_patterns(rng, beats, patterns, overflow);
        if (rng.chance(50)) add_random_patterns(rng, beats, 2, overflow);
        golden = golden_for(beats, patterns, pass);
        write_run_registers(patterns, golden);
        link_load(beats);
        link_gap_percent = rng.range(0, 40);
        link_enable      = 1'b1;
        start_run(patterns, golden);
        background_reads(rng.range(2, 40), 1'b1);
        finish_run(16);
        note($sformatf("random run %0d: %0d patterns, %0d beats, XOVF %b, pass %0d", round, patterns,
                       run_beats, model.x_overflow(), model.passes()));
      end
    endtask

    // ========================================================================
    // Core reset release and run end, one cycle at a time
    // ========================================================================

    // STATUS and APBSTAT set up in each of the first cycles after core_rst_n rises
    task core_release_reads();
      for (int step = 0; step < 2 * FLAG_MIN_CYCLES; step++) begin
        apb_result_t result;
        bit          status = step % 2 == 0;
        @(posedge apb_pclk);
        #(DRIVE_NS);
        core_reset_pulse(RESET_MIN_NS);
        while (apb_cycle < core_release_edge + step / 2) @(posedge apb_pclk);
        apb_access(1'b0, status ? STATUS : APBSTAT, 32'h0, result);
        if (status)
          check(result.completed && result.error === 1'b1 && result.data === 32'h0,
                $sformatf("STATUS read set up %0d apb_pclk cycles after core_rst_n rose: pslverr %b prdata %h",
                          step / 2 + 1, result.error, result.data));
        else
          check(result.completed && result.error === 1'b0 && result.data === 32'h1,
                $sformatf("APBSTAT read set up %0d apb_pclk cycles after core_rst_n rose: pslverr %b prdata %h",
                          step / 2 + 1, result.error, result.data));
        after_core_reset();
      end
    endtask

    // core_clk rising edges up to a time
    function longint core_edge_at(realtime at);
      return longint'($floor(at / core_period_ns + 0.5));
    endfunction

    // The last beat waits until the slices are idle, so that result_done
    // follows it by a fixed latency. Lead 0 measures that latency. Otherwise
    // the beat is placed so that the core takes a read of address at edge
    // T = E - lead, E being the edge at which result_done rises.
    task log_end_run(const ref beat_t beats[$], input word_array_t golden, input int lead,
                     input logic [11:0] address, inout longint latency, output apb_result_t result);
      beat_t       last = beats[beats.size() - 1];
      longint      beat_edge;
      longint      setup_cycle;
      longint      done_edge = -1;
      logic [31:0] data;

      link_load(beats);
      void'(link_beats.pop_back());
      link_gap_percent = 0;
      link_enable      = 1'b1;
      start_run(LOG_INTERVAL, golden);
      while (link_pos < beats.size() - 1) @(posedge core_clk);
      wait_core_cycles(1200);

      // Read another word first, so that the log macro's output holds other data
      if (address >= LOG) apb_read(LOG, data);

      // edges of the last beat and of the read
      @(posedge apb_pclk);
      setup_cycle = apb_cycle;
      beat_edge   = core_cycle + 2;
      if (lead > 0) begin
        longint take_edge;
        do begin
          setup_cycle++;
          take_edge = core_edge_at(apb_edge_time + real'(setup_cycle - apb_cycle + 2) * APB_PERIOD_NS) + 3;
          beat_edge = take_edge + lead - latency;
        end while (beat_edge < core_cycle + 2);
      end
      while (core_cycle < beat_edge - 1) @(posedge core_clk);
      link_beats.push_back(last);

      fork
        if (lead > 0) begin
          while (apb_cycle < setup_cycle) @(posedge apb_pclk);
          apb_access(1'b0, address, 32'h0, result);
        end
        while (done_edge < 0 && core_cycle < beat_edge + 5000) begin
          @(posedge core_clk);
          #(DRIVE_NS);
          if (result_done === 1'b1) done_edge = core_cycle;
        end
      join

      check(last_accept == beat_edge, $sformatf("last beat accepted at core edge %0d, offered for %0d",
                                                last_accept, beat_edge));
      if (lead == 0)
        latency = done_edge - last_accept;
      else
        check(done_edge == last_accept + latency,
              $sformatf("result_done rose %0d core cycles after the last beat, %0d in the run before",
                        done_edge - last_accept, latency));
      finish_run();
    endtask

    // All four slices log at run end. A STATUS read taken at E - 1 shows the
    // interval, and a LOG read taken at E - 5, ahead of the four writes, waits
    // for them.
    task log_end_runs(tb_random rng);
      beat_t       beats[$];
      word_array_t golden;
      longint      latency = 0;
      apb_result_t result;

      for (int p = 0; p < LOG_INTERVAL; p++) begin
        int count = rng.range(0, 3);
        beats.push_back(make_beat(rng, '{count, count, count, count}, 1'b1));
      end
      golden = golden_for(beats, LOG_INTERVAL, 1'b1);
      write_run_registers(LOG_INTERVAL, golden);
      log_end_run(beats, golden, 0, STATUS, latency, result);
      note($sformatf("log end: result_done %0d core cycles after the last beat", latency));

      log_end_run(beats, golden, 1, STATUS, latency, result);
      check(result.completed && result.error === 1'b0 && result.data === 32'h0001_0001,
            $sformatf("STATUS taken one core cycle before result_done: pslverr %b, %h, expected 00010001",
                      result.error, result.data));

      check(log_known[3] !== log_known[0], "slices 0 and 3 logged the same value");
      log_end_run(beats, golden, 5, LOG + 12'(4 * 3), latency, result);
      check(result.completed && result.error === 1'b0 && result.data === log_known[3],
            $sformatf("LOG word 3 taken while the entries are written: pslverr %b, %h, expected %h",
                      result.error, result.data, log_known[3]));
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    task run(string test_name);
      int required_runs;

      fork
        core_side();
        apb_side();
      join_none

      // Both resets are low from time 0 and pulse once more before outputs
      // are judged. A reset that starts low gives the flops behind the clock
      // gates no falling edge, so from a random start they could stay unset.
      repeat (4) @(posedge apb_pclk);
      wait_core_cycles(4);
      #(DRIVE_NS);
      drive_core_rst_n  = 1'b1;
      drive_apb_presetn = 1'b1;
      apply_pins();
      repeat (4) @(posedge apb_pclk);
      wait_core_cycles(4);
      drive_core_rst_n  = 1'b0;
      drive_apb_presetn = 1'b0;
      apply_pins();
      repeat (4) @(posedge apb_pclk);
      wait_core_cycles(4);
      judge_outputs = 1'b1;
      release_resets();

      case (test_name)
        "workload":    begin test_workload();    required_runs = 1;  end
        "rate":        begin test_rate();        test_close_clusters(); required_runs = 6;  end
        "burst":       begin test_burst();       required_runs = 1;  end
        "store_full":  begin test_store_full();  test_store_rhythm();   required_runs = 6;  end
        "xovf":        begin test_xovf();        required_runs = 4;  end
        "log":         begin test_log();         required_runs = 3;  end
        "regs":        begin test_regs();        required_runs = 3;  end
        "core_reset":  begin test_core_reset();  required_runs = -45; end
        "apb_reset":   begin test_apb_reset();   required_runs = -5;  end
        "both_resets": begin test_both_resets(); required_runs = 3;  end
        "random":      begin test_random();      required_runs = 4;  end
        default: begin
          fail($sformatf("unknown test '%s'", test_name));
          required_runs = 0;
        end
      endcase

      wait_core_cycles(20);
      // a negative count is a minimum, for tests whose sweeps follow the design's timing
      if (required_runs >= 0)
        check(runs_checked == required_runs, $sformatf("%0d runs checked, expected %0d", runs_checked, required_runs));
      else
        check(runs_checked >= -required_runs, $sformatf("%0d runs checked, expected at least %0d",
                                                        runs_checked, -required_runs));
      check(checks >= 20, $sformatf("only %0d checks ran", checks));

      if (errors == 0) begin
        $display("test %s: %0d runs, %0d checks", test_name, runs_checked, checks);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in %0d checks", errors, checks);
      end
      $finish;
    endtask

  endclass

  // ==========================================================================
  // Main and watchdog
  // ==========================================================================

  initial begin : main
    string      test_name;
    int         seed;
    xmisr_bench bench;
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    bench = new(seed);
    bench.run(test_name);
  end

  initial begin : watchdog
    real limit_us;
    limit_us = 5000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog expired after %0.0f us", limit_us);
    $finish;
  end

endmodule
