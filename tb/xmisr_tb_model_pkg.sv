// ============================================================================
// xmisr_tb_model_pkg.sv   reference model and stimulus helpers
// ============================================================================

package xmisr_tb_model_pkg;

  // ==========================================================================
  // Parameters
  // ==========================================================================

  localparam int          SLICES        = 4;
  localparam int          K             = 18;
  localparam int          ROWS          = 32;
  localparam int          LOG_INTERVAL  = 64;
  localparam int          LOG_ENTRIES   = 64;
  localparam logic [31:0] POLY          = 32'h0040_0007;

  typedef struct packed {
    logic [127:0] data;
    logic [127:0] xflag;
    logic         pattern_end;
  } beat_t;

  typedef logic [31:0] word_array_t[SLICES];

  function automatic logic [31:0] signature_step(input logic [31:0] value);
    return {value[30:0], 1'b0} ^ (value[31] ? POLY : 32'h0);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that traffic depends only on the seed and never on
  // the simulator's $urandom state, which gate-level runs reseed.
  class tb_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction

    // n distinct channels out of 32
    function logic [31:0] channels(int count);
      int order[32];
      logic [31:0] mask = '0;
      if (count >= 32) return '1;
      for (int i = 0; i < 32; i++) order[i] = i;
      for (int i = 0; i < count; i++) begin
        int pick = range(i, 31);
        int held = order[i];
        order[i] = order[pick];
        order[pick] = held;
        mask[order[i]] = 1'b1;
      end
      return mask;
    endfunction
  endclass

  // ==========================================================================
  // Slice model
  // ==========================================================================

  class slice_model;
    logic [31:0] planes[K+1];
    int          batch_unknowns;
    bit          batch_has_beat;
    logic [31:0] accumulator;
    bit          x_overflow;
    int          batches;
    logic [31:0] history[$];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (planes[k]) planes[k] = '0;
      batch_unknowns = 0;
      batch_has_beat = 0;
      accumulator    = '0;
      x_overflow     = 0;
      batches        = 0;
      history.delete();
      history.push_back(accumulator);
    endfunction

    function void fold(logic bit_value);
      accumulator = signature_step(accumulator) ^ {31'b0, bit_value};
      history.push_back(accumulator);
    endfunction

    // Plain Gaussian elimination of the 32 rows of one batch
    function void close_batch();
      logic [K:0] basis[K+1];
      bit         valid[K+1];
      foreach (valid[j]) begin
        valid[j] = 0;
        basis[j] = '0;
      end

      for (int i = 0; i < ROWS; i++) begin
        logic [K:0] row;
        logic [K:0] reduced;
        int         pivot;
        for (int k = 0; k <= K; k++) row[k] = planes[k][i];

        reduced = row;
        for (int j = 1; j <= K; j++)
          if (valid[j] && row[j]) reduced ^= basis[j];

        if (reduced[K:1] == '0) begin
          fold(reduced[0]);
        end else begin
          pivot = 0;
          for (int j = K; j >= 1; j--)
            if (reduced[j]) pivot = j;
          for (int j = 1; j <= K; j++)
            if (valid[j] && basis[j][pivot]) basis[j] ^= reduced;
          basis[pivot] = reduced;
          valid[pivot] = 1;
        end
      end

      foreach (planes[k]) planes[k] = '0;
      batch_unknowns = 0;
      batch_has_beat = 0;
      batches++;
    endfunction

    function void take_beat(logic [31:0] data, logic [31:0] xflag, logic pattern_end);
      int          count = $countones(xflag);
      int          index;
      logic [31:0] inject[K+1];

      // close before the beat
      if (batch_has_beat && batch_unknowns + count > K) close_batch();

      // unknown allocation in channel order
      foreach (inject[k]) inject[k] = '0;
      index = batch_unknowns;
      for (int c = 0; c < 32; c++)
        if (xflag[c] && index < K) begin
          index++;
          inject[index][c] = 1'b1;
        end

      planes[0] = signature_step(planes[0]) ^ (data & ~xflag);
      for (int k = 1; k <= K; k++) planes[k] = signature_step(planes[k]) ^ inject[k];
      batch_has_beat = 1;

      // close after the beat
      if (count > K) begin
        x_overflow = 1;
        close_batch();
      end else begin
        batch_unknowns += count;
        if (batch_unknowns == K || pattern_end) close_batch();
      end
    endfunction
  endclass

  // ==========================================================================
  // Run model
  // ==========================================================================

  class run_model;
    slice_model  slices[SLICES];
    int          patterns;
    logic [31:0] golden[SLICES];
    int          patterns_ended;
    int          beats_taken;
    int          intervals;
    logic [31:0] log_words[int];

    function new();
      foreach (slices[s]) slices[s] = new();
      patterns = 0;
      foreach (golden[s]) golden[s] = '0;
      patterns_ended = 0;
      beats_taken = 0;
      intervals = 0;
    endfunction

    function void start(int run_patterns, word_array_t run_golden);
      foreach (slices[s]) slices[s].clear();
      patterns       = run_patterns;
      golden         = run_golden;
      patterns_ended = 0;
      beats_taken    = 0;
      intervals      = 0;
      log_words.delete();
    endfunction

    function bit ended();
      return patterns_ended >= patterns;
    endfunction

    function void take_beat(beat_t beat);
      foreach (slices[s])
        slices[s].take_beat(beat.data[32*s +: 32], beat.xflag[32*s +: 32], beat.pattern_end);
      beats_taken++;

      // interval log entries
      if (beat.pattern_end) begin
        patterns_ended++;
        if (patterns_ended % LOG_INTERVAL == 0 && patterns_ended / LOG_INTERVAL <= LOG_ENTRIES) begin
          foreach (slices[s]) log_words[SLICES * intervals + s] = slices[s].accumulator;
          intervals++;
        end
      end
    endfunction

    function logic [3:0] x_overflow();
      logic [3:0] flags;
      foreach (slices[s]) flags[s] = slices[s].x_overflow;
      return flags;
    endfunction

    function bit passes();
      if (x_overflow() != 0) return 0;
      foreach (slices[s])
        if (slices[s].accumulator !== golden[s]) return 0;
      return 1;
    endfunction

    function word_array_t accumulators();
      word_array_t values;
      foreach (slices[s]) values[s] = slices[s].accumulator;
      return values;
    endfunction

    // STATUS once the run has ended
    function logic [31:0] final_status();
      logic [31:0] status = '0;
      status[1]     = 1'b1;
      status[2]     = passes();
      status[3]     = !passes();
      status[7:4]   = x_overflow();
      status[12]    = intervals == LOG_ENTRIES;
      status[22:16] = 7'(intervals);
      return status;
    endfunction
  endclass

  // Expected accumulators of a planned run, for golden values
  function automatic word_array_t expected_accumulators(const ref beat_t beats[$], input int patterns);
    run_model    model = new();
    word_array_t zero  = '{default: '0};
    model.start(patterns, zero);
    foreach (beats[i]) begin
      if (model.ended()) break;
      model.take_beat(beats[i]);
    end
    return model.accumulators();
  endfunction

endpackage
