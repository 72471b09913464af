// ============================================================================
// xmisr_slice_tb.sv   slice against a functional reference
// ============================================================================

module xmisr_slice_tb;

  import xmisr_pkg::*;

  logic        clk;
  logic        rst_n;
  logic        run_start;
  logic        head_valid;
  logic [31:0] head_data;
  logic [31:0] head_xflag;
  logic        head_pattern_end;
  logic        head_log_point;
  logic        head_last;
  logic        head_pop;
  logic        slot_free_next;
  logic [31:0] accumulator;
  logic        log_valid;
  logic [31:0] log_entry;
  logic        log_taken;
  logic        finished;
  logic        x_overflow;

  xmisr_slice u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .run_start        (run_start),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_xflag       (head_xflag),
    .head_pattern_end (head_pattern_end),
    .head_log_point   (head_log_point),
    .head_last        (head_last),
    .head_pop         (head_pop),
    .slot_free_next   (slot_free_next),
    .accumulator      (accumulator),
    .log_valid        (log_valid),
    .log_entry        (log_entry),
    .log_taken        (log_taken),
    .finished         (finished),
    .x_overflow       (x_overflow)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Workloads
  // --------------------------------------------------------------------------

  typedef enum int {
    SPARSE,
    EVEN,
    DENSE,
    PAIRS,
    OVERFLOW,
    LATE_PAIR,
    END_PAIR,
    LAST_CLOSE,
    MIXED
  } workload_t;

  typedef struct {
    logic [31:0] data;
    logic [31:0] xflag;
    logic        pattern_end;
    logic        log_point;
    logic        last;
  } beat_t;

  beat_t beats [$];

  function automatic logic [31:0] flags_of(input int count);
    logic [31:0] flags;
    int          channel;
    flags = '0;
    for (int i = 0; i < count; i++) begin
      do begin
        channel = $urandom_range(0, 31);
      end while (flags[channel]);
      flags[channel] = 1'b1;
    end
    return flags;
  endfunction

  function automatic logic [31:0] unknowns(input workload_t workload, input int index,
                                           input int position, input bit final_pattern);
    int pick;
    pick = $urandom_range(0, 99);
    case (workload)
      SPARSE: begin
        return (pick < 5) ? flags_of(1) : '0;
      end
      EVEN: begin
        return (index % 2 == 0) ? flags_of(1) : '0;
      end
      DENSE: begin
        return flags_of($urandom_range(0, 6));
      end
      PAIRS: begin
        return (pick < 40) ? flags_of(2) : ((pick < 60) ? flags_of(1) : '0);
      end
      OVERFLOW: begin
        if (pick < 4) begin
          return flags_of($urandom_range(K + 1, 32));
        end
        return (pick < 30) ? flags_of($urandom_range(1, 2)) : '0;
      end
      LATE_PAIR: begin
        // At K = 18 the pair on beat 480 closes a batch of 17 and the next
        // batch reaches K on beat 510. Its close and that of the pattern end
        // are made in front of the next two beats, within 33 cycles.
        if (position == 480) begin
          return flags_of(2);
        end
        if (((position >= 13) && (position < 511) && (position % 2 == 1) && (position != 479))
            || (position == 510)) begin
          return flags_of(1);
        end
        return '0;
      end
      END_PAIR: begin
        // At K = 18 the batch holds 17 when the pair comes on the last beat,
        // which then closes both before and after
        if (position == 511) begin
          return flags_of(2);
        end
        return ((position >= 1) && (position <= 501) && (position % 2 == 1)) ? flags_of(1) : '0;
      end
      LAST_CLOSE: begin
        // Six unknowns a beat fill the buffers, so the close of the run's
        // last beat waits for one
        return final_pattern ? flags_of(6) : flags_of($urandom_range(0, 2));
      end
      default: begin
        if (pick < 2) begin
          return flags_of($urandom_range(10, 32));
        end
        return flags_of($urandom_range(0, 3));
      end
    endcase
  endfunction

  function automatic void make_run(input workload_t workload, input int patterns,
                                   input int min_length, input int max_length);
    beat_t beat;
    int    length;
    int    index;
    beats.delete();
    index = 0;
    for (int p = 0; p < patterns; p++) begin
      length = $urandom_range(min_length, max_length);
      for (int i = 0; i < length; i++) begin
        beat.data        = $urandom();
        beat.xflag       = unknowns(workload, index, i, p == patterns - 1);
        beat.pattern_end = i == length - 1;
        beat.log_point   = beat.pattern_end && (p % LOG_INTERVAL == LOG_INTERVAL - 1);
        beat.last        = beat.pattern_end && (p == patterns - 1);
        beats.push_back(beat);
        index++;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  logic [31:0] model_plane [0:K];
  int          model_count;
  bit          model_open;
  logic [31:0] model_accumulator;
  bit          model_overflow;
  int          model_batches;
  logic        expected_bits [$];
  logic [31:0] expected_logs [$];

  function automatic logic [31:0] step_of(input logic [31:0] value);
    return {value[30:0], 1'b0} ^ (value[31] ? POLY : 32'h0);
  endfunction

  function automatic void model_close(input logic log_point, input logic last);
    logic [K:0] basis [1:K];
    logic [K:1] valid;
    logic [K:0] row;
    logic [K:0] reduced;
    int         pivot;
    valid = '0;
    for (int i = 0; i < ROWS; i++) begin
      for (int k = 0; k <= K; k++) begin
        row[k] = model_plane[k][i];
      end
      reduced = row;
      for (int j = 1; j <= K; j++) begin
        if (valid[j] && row[j]) begin
          reduced = reduced ^ basis[j];
        end
      end
      if (reduced[K:1] == '0) begin
        expected_bits.push_back(reduced[0]);
        model_accumulator = step_of(model_accumulator) ^ {31'b0, reduced[0]};
      end else begin
        pivot = 1;
        while (!reduced[pivot]) begin
          pivot++;
        end
        for (int j = 1; j <= K; j++) begin
          if (valid[j] && basis[j][pivot]) begin
            basis[j] = basis[j] ^ reduced;
          end
        end
        basis[pivot] = reduced;
        valid[pivot] = 1'b1;
      end
    end
    if (log_point) begin
      expected_logs.push_back(model_accumulator);
    end
    for (int k = 0; k <= K; k++) begin
      model_plane[k] = '0;
    end
    model_count = 0;
    model_open  = 0;
    model_batches++;
  endfunction

  function automatic void model_beat(input beat_t beat);
    int          count;
    int          rank;
    logic [31:0] injection [1:K];
    count = 0;
    for (int c = 0; c < 32; c++) begin
      count += beat.xflag[c];
    end
    if (model_open && (model_count + count > K)) begin
      model_close(1'b0, 1'b0);
    end
    for (int k = 1; k <= K; k++) begin
      injection[k] = '0;
    end
    rank = 0;
    for (int c = 0; c < 32; c++) begin
      if (beat.xflag[c]) begin
        if (model_count + rank < K) begin
          injection[model_count + rank + 1][c] = 1'b1;
        end
        rank++;
      end
    end
    model_plane[0] = step_of(model_plane[0]) ^ (beat.data & ~beat.xflag);
    for (int k = 1; k <= K; k++) begin
      model_plane[k] = step_of(model_plane[k]) ^ injection[k];
    end
    model_count = (model_count + count > K) ? K : model_count + count;
    model_open  = 1;
    if (count > K) begin
      model_overflow = 1;
    end
    if ((model_count == K) || beat.pattern_end) begin
      model_close(beat.log_point, beat.last);
    end
  endfunction

  function automatic void model_run();
    for (int k = 0; k <= K; k++) begin
      model_plane[k] = '0;
    end
    model_count       = 0;
    model_open        = 0;
    model_accumulator = '0;
    model_overflow    = 0;
    model_batches     = 0;
    expected_bits.delete();
    expected_logs.delete();
    foreach (beats[i]) begin
      model_beat(beats[i]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Driver and monitors
  // --------------------------------------------------------------------------

  int  errors;
  int  next_beat;
  int  gap_percent;
  int  take_percent;
  int  cycles;
  int  stalls;
  int  first_pop;
  int  last_pop;
  int  bits_seen;
  int  logs_seen;
  bit  streaming;
  bit  head_pop_seen;
  bit  predicted_free;
  bit  predicted_valid;

  // Corner counters
  int  slot_stalls;
  int  buffer_stalls;
  int  both_sides;
  int  lone_closes;
  int  lone_waits;
  int  run_last_closes;
  int  run_last_lone;
  int  run_last_waits;
  int  pending_waits;
  int  drain_waits;
  int  elim_waits;
  int  full_buffers;
  int  handovers;
  int  third_loads;
  int  triple_closes;
  int  third_before;
  int  triple_before;
  int  both_before;

  // Close cycles, and loaded buffers not yet taken by an engine
  int  close_cycles [$];
  int  load_order [$];

  // Inputs change and outputs are read at the falling edge
  task automatic drive_cycle();
    @(negedge clk);
    cycles++;

    // Folded bits in order
    if (u_dut.u_accum.fold) begin
      bits_seen++;
      if (expected_bits.size() == 0) begin
        $error("X-free bit %0d not expected", bits_seen);
        errors++;
      end else if (u_dut.u_accum.result_bit !== expected_bits.pop_front()) begin
        $error("X-free bit %0d differs", bits_seen);
        errors++;
      end
    end

    // Corners reached
    if (u_dut.u_xalloc.stall && (u_dut.u_store.free_count == 0)) begin
      slot_stalls++;
    end
    if (u_dut.u_xalloc.stall && (u_dut.u_store.buffer_busy == 3'b111)) begin
      buffer_stalls++;
    end
    if (u_dut.u_xalloc.go && u_dut.u_xalloc.last && u_dut.u_xalloc.before_needed
        && u_dut.u_xalloc.after_needed) begin
      both_sides++;
    end
    if (u_dut.u_xalloc.close && !u_dut.u_xalloc.pre_valid) begin
      lone_closes++;
    end
    if (u_dut.u_xalloc.pending && !u_dut.u_xalloc.pre_valid && !u_dut.u_xalloc.close_ready) begin
      lone_waits++;
    end
    if (|(u_dut.u_store.drain_pending & ~u_dut.u_store.drain_start)) begin
      drain_waits++;
    end
    if (!u_dut.u_store.elim_active && u_dut.u_store.elim_ready && u_dut.u_store.elim_blocked) begin
      elim_waits++;
    end
    if (u_dut.u_store.buffer_busy == 3'b111) begin
      full_buffers++;
    end
    if (u_dut.u_store.waiting && (|u_dut.u_store.drain_take)) begin
      handovers++;
    end

    // A pending close is made in the first cycle with a free buffer and slot,
    // and the last batch of a run closes with no beat behind it
    if (u_dut.u_xalloc.pending) begin
      if (!u_dut.u_xalloc.close_ready) begin
        pending_waits++;
      end else if (!u_dut.u_xalloc.close) begin
        $error("a pending close is not made although a buffer and a slot are free");
        errors++;
      end
    end
    if (u_dut.u_xalloc.close && u_dut.u_xalloc.close_run_last) begin
      run_last_closes++;
      run_last_waits = pending_waits;
      if (!u_dut.u_xalloc.pre_valid) begin
        run_last_lone++;
      end
    end
    if (!u_dut.u_xalloc.pending || u_dut.u_xalloc.close) begin
      pending_waits = 0;
    end

    // Buffer choice at a close, and engines taking buffers in load order
    if (u_dut.u_xalloc.close) begin
      if ($countones(u_dut.u_store.buffer_busy) == 2) begin
        third_loads++;
      end
      if (u_dut.u_store.buffer_load != (~u_dut.u_store.buffer_busy & (u_dut.u_store.buffer_busy + 3'd1))) begin
        $error("close loads buffers %b with %b busy", u_dut.u_store.buffer_load,
               u_dut.u_store.buffer_busy);
        errors++;
      end
      load_order.push_back(32 * int'(u_dut.u_store.load_buffer) + int'(u_dut.u_store.alloc_slot));
      close_cycles.push_back(cycles);
      if (close_cycles.size() > 3) begin
        void'(close_cycles.pop_front());
      end
      if ((close_cycles.size() == 3) && (close_cycles[2] - close_cycles[0] < 33)) begin
        triple_closes++;
      end
    end
    if (|u_dut.u_store.drain_take) begin
      if (load_order.size() == 0) begin
        $error("a drain engine takes buffer %0d, which was never loaded", u_dut.u_store.offer_buffer);
        errors++;
      end else if (load_order.pop_front()
                   != 32 * int'(u_dut.u_store.offer_buffer) + int'(u_dut.u_store.offer_slot)) begin
        $error("a drain engine takes buffer %0d with slot %0d out of load order",
               u_dut.u_store.offer_buffer, u_dut.u_store.offer_slot);
        errors++;
      end
    end

    // Free slot prediction
    if (predicted_valid && (predicted_free !== (u_dut.u_store.free_count != 0))) begin
      $error("slot_free_next was %b, free slots now %0d", predicted_free,
             u_dut.u_store.free_count);
      errors++;
    end

    // Log entries
    log_taken = log_valid && ($urandom_range(0, 99) < take_percent);
    if (log_taken) begin
      logs_seen++;
      if (expected_logs.size() == 0) begin
        $error("log entry %h not expected", log_entry);
        errors++;
      end else if (log_entry !== expected_logs.pop_front()) begin
        $error("log entry %0d is %h", logs_seen, log_entry);
        errors++;
      end
    end

    // Input buffer head, where a beat stays until popped
    if (!(head_valid && !head_pop_seen)) begin
      head_valid = streaming && (next_beat < beats.size()) && ($urandom_range(0, 99) >= gap_percent);
      if (head_valid) begin
        head_data        = beats[next_beat].data;
        head_xflag       = beats[next_beat].xflag;
        head_pattern_end = beats[next_beat].pattern_end;
        head_log_point   = beats[next_beat].log_point;
        head_last        = beats[next_beat].last;
      end else begin
        head_data        = $urandom();
        head_xflag       = $urandom();
        head_pattern_end = 1'b0;
        head_log_point   = 1'b0;
        head_last        = 1'b0;
      end
    end
    #1;
    if (head_valid && !head_pop) begin
      stalls++;
    end
    head_pop_seen = head_valid && head_pop;
    if (head_pop_seen) begin
      if (first_pop < 0) begin
        first_pop = cycles;
      end
      last_pop = cycles;
      next_beat++;
    end
    predicted_free  = slot_free_next;
    predicted_valid = rst_n && !run_start;
  endtask

  task automatic start_run();
    load_order.delete();
    close_cycles.delete();
    run_start = 1'b1;
    drive_cycle();
    run_start = 1'b0;
    drive_cycle();
    if ((accumulator !== '0) || x_overflow || finished || log_valid) begin
      $error("run state not cleared at run start");
      errors++;
    end
    run_last_closes = 0;
    run_last_lone   = 0;
    run_last_waits  = 0;
  endtask

  task automatic run_case(input string name, input workload_t workload, input int patterns,
                          input int min_length, input int max_length, input int gaps,
                          input bit no_stall);
    int limit;
    make_run(workload, patterns, min_length, max_length);
    model_run();
    gap_percent  = gaps;
    take_percent = 30;
    stalls       = 0;
    first_pop    = -1;
    bits_seen    = 0;
    logs_seen    = 0;
    next_beat    = 0;
    start_run();
    streaming = 1;
    limit = cycles + 40 * beats.size() + 4000;
    while (!finished && (cycles < limit)) begin
      if (next_beat == beats.size()) begin
        streaming = 0;
      end
      drive_cycle();
    end
    while (log_valid && (cycles < limit)) begin
      drive_cycle();
    end
    streaming = 0;
    if (!finished) begin
      $error("%s: no finish after %0d cycles, %0d of %0d beats taken", name, cycles,
             next_beat, beats.size());
      errors++;
    end
    if (next_beat != beats.size()) begin
      $error("%s: finished with %0d of %0d beats taken", name, next_beat, beats.size());
      errors++;
    end
    if (accumulator !== model_accumulator) begin
      $error("%s: accumulator %h, expected %h", name, accumulator, model_accumulator);
      errors++;
    end
    if (x_overflow !== model_overflow) begin
      $error("%s: x_overflow %b, expected %b", name, x_overflow, model_overflow);
      errors++;
    end
    if ((expected_bits.size() != 0) || (expected_logs.size() != 0)) begin
      $error("%s: %0d bits and %0d log entries missing", name, expected_bits.size(),
             expected_logs.size());
      errors++;
    end
    if (no_stall && (stalls != 0)) begin
      $error("%s: %0d stalled cycles where none were expected", name, stalls);
      errors++;
    end
    if ((run_last_closes != 1) || (run_last_lone != 1)) begin
      $error("%s: the last batch closed %0d times, %0d of them with no beat behind it", name,
             run_last_closes, run_last_lone);
      errors++;
    end
    $display("%s: %0d beats, %0d batches, %0d X-free bits, %0d log entries, %0d beats per 100 clocks",
             name, beats.size(), model_batches, bits_seen, logs_seen,
             (100 * beats.size()) / (last_pop - first_pop + 1));
    repeat (3) drive_cycle();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    rst_n            = 1'b0;
    run_start        = 1'b0;
    head_valid       = 1'b0;
    head_data        = '0;
    head_xflag       = '0;
    head_pattern_end = 1'b0;
    head_log_point   = 1'b0;
    head_last        = 1'b0;
    log_taken        = 1'b0;
    head_pop_seen    = 1'b0;
    streaming        = 0;
    predicted_valid  = 0;
    errors           = 0;
    cycles           = 0;
    slot_stalls      = 0;
    buffer_stalls    = 0;
    both_sides       = 0;
    lone_closes      = 0;
    lone_waits       = 0;
    pending_waits    = 0;
    drain_waits      = 0;
    elim_waits       = 0;
    full_buffers     = 0;
    handovers        = 0;
    third_loads      = 0;
    triple_closes    = 0;
    repeat (3) drive_cycle();
    rst_n = 1'b1;
    repeat (2) drive_cycle();

    //       name        workload  patterns  shortest longest  gap %  no stall
    run_case("even",     EVEN,     8,        512,     512,     0,     1);
    run_case("sparse",   SPARSE,   140,      4,       40,      10,    0);
    run_case("pairs",    PAIRS,    130,      1,       30,      5,     0);
    run_case("dense",    DENSE,    20,       100,     300,     0,     0);
    run_case("overflow", OVERFLOW, 70,       1,       50,      20,    0);

    // Three closes within 33 cycles once a pattern, taken without a stall
    third_before  = third_loads;
    triple_before = triple_closes;
    run_case("late pair", LATE_PAIR, 8,     512,     512,     0,     1);
    if ((third_loads - third_before < 8) || (triple_closes - triple_before < 8)) begin
      $error("late pair: %0d closes into the third buffer and %0d of three closes within 33 cycles, expected 8 each",
             third_loads - third_before, triple_closes - triple_before);
      errors++;
    end

    // A pair on every pattern-end beat while the batch holds K-1 unknowns
    both_before = both_sides;
    run_case("end pair", END_PAIR, 8,       512,     512,     0,     1);
    if (both_sides - both_before != 8) begin
      $error("end pair: %0d beats closed both before and after, expected 8", both_sides - both_before);
      errors++;
    end

    // The close of the run's last beat waits for a buffer with no beat behind it
    run_case("last close", LAST_CLOSE, 3,   30,      30,      0,     0);
    if (run_last_waits == 0) begin
      $error("last close: the close of the last beat found a free buffer at once");
      errors++;
    end

    // A run cut short by reset, then a clean run
    make_run(MIXED, 40, 20, 60);
    model_run();
    gap_percent = 10;
    bits_seen   = 0;
    next_beat   = 0;
    start_run();
    streaming = 1;
    repeat (700) drive_cycle();
    streaming = 0;
    rst_n = 1'b0;
    head_valid = 1'b0;
    head_pop_seen = 1'b0;
    predicted_valid = 0;
    repeat (2) drive_cycle();
    if ((accumulator !== '0) || x_overflow || finished || log_valid || (u_dut.u_store.free_count != SLOTS)) begin
      $error("reset left run state behind");
      errors++;
    end
    rst_n = 1'b1;
    repeat (2) drive_cycle();
    run_case("mixed",    MIXED,    150,      1,       80,      10,    0);
    run_case("one",      DENSE,    1,        1,       1,       0,     0);

    $display("corners: %0d slot stalls, %0d buffer stalls, %0d drain waits, %0d eliminator waits",
             slot_stalls, buffer_stalls, drain_waits, elim_waits);
    $display("closes: %0d beats closing before and after, %0d closes with no beat, %0d cycles of those waiting",
             both_sides, lone_closes, lone_waits);
    $display("buffers: %0d cycles all three full, %0d waiting buffers handed to an engine, %0d closes into the third buffer, %0d of three closes within 33 cycles",
             full_buffers, handovers, third_loads, triple_closes);
    if ((full_buffers == 0) || (handovers == 0) || (buffer_stalls == 0)) begin
      $error("the three buffers were never all full, handed over or the cause of a stall");
      errors++;
    end
    if ((both_sides == 0) || (lone_closes == 0) || (lone_waits == 0)) begin
      $error("no beat closed on both sides, or no close without a beat was made or had to wait");
      errors++;
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed: xmisr_slice_tb");
    end else begin
      $display("0 passed, 1 failed: xmisr_slice_tb (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100ms;
    $error("watchdog");
    $finish;
  end

endmodule
