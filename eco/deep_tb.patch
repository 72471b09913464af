--- a/tb/hollyhock_xmisr_tb.sv
+++ b/tb/hollyhock_xmisr_tb.sv
@@ -66,7 +66,7 @@
   logic [7:0]   scan_in          = '0;
   logic [7:0]   scan_out;
 
-  hollyhock_xmisr dut (
+  hollyhock_xmisr_deep dut (
     .core_clk         (core_clk),
     .core_rst_n       (core_rst_n),
     .chan_valid       (chan_valid),
@@ -693,6 +693,7 @@
 
     // The APB side first, the core 1.3 core cycles later
     task release_resets();
+      start_store_timing();
       @(posedge apb_pclk);
       #(DRIVE_NS);
       drive_apb_presetn = 1'b1;
@@ -986,6 +987,8 @@
       tb_random rng = new(seed + 300);
       beat_t    beats[$];
 
+      store_depth_run(rng, "store_full");
+
       // one-beat patterns
       for (int p = 0; p < 160; p++) begin
         int counts[SLICES];
@@ -1008,6 +1011,7 @@
       check(run_beats == 20 * 96, $sformatf("%0d beats accepted of %0d", run_beats, 20 * 96));
       check(ready_low_cycles > 0, "chan_ready never fell under two unknowns a beat");
       note($sformatf("two unknowns a beat: chan_ready low in %0d cycles", ready_low_cycles));
+      note($sformatf("store timing: chan_ready matched the model in %0d cycles", timing_compared));
     endtask
 
     // ========================================================================
@@ -1153,16 +1157,18 @@
 
         // A one-beat pattern taken in cycle t closes in t+3. After the 79
         // batches of the fill, the eliminator changes to slot 0 in cycle
-        // change. The first pattern closes slot 7 for the first drain in
-        // change-28, and the second closes slot 8 for the second drain in
-        // change-2, whose start the first drain's phase then delays into
-        // the batch change.
-        change = (first.size() > 0 ? first[$] : core_cycle) + 32 * 17;
-        wait_until_cycle(change - 32);
+        // change. The first pattern closes slot 15 in change-26, and its
+        // drain starts in change-25 with the phase that change-1 gives. The
+        // second closes slot 16 in change-2. Its drain finds that phase
+        // taken in change-1 and the eliminator's in change, which the
+        // eliminator keeps across the batch change, so it starts in
+        // change+1.
+        change = (first.size() > 0 ? first[$] : core_cycle) + 32 * (SLOTS - (79 - SLOTS) % SLOTS);
+        wait_until_cycle(change - 30);
         link_beats.push_back(single[0]);
         wait_until_cycle(change - 6);
-        check(last_accept == change - 31, $sformatf("slice %0d: one-beat pattern taken in core cycle %0d, expected %0d",
-                                                    slice, last_accept, change - 31));
+        check(last_accept == change - 29, $sformatf("slice %0d: one-beat pattern taken in core cycle %0d, expected %0d",
+                                                    slice, last_accept, change - 29));
         link_beats.push_back(single[1]);
         wait_until_cycle(change - 4);
         check(last_accept == change - 5, $sformatf("slice %0d: one-beat pattern taken in core cycle %0d, expected %0d",
@@ -1869,6 +1875,536 @@
       end
     endtask
 
+    // ========================================================================
+    // Store timing
+    // ========================================================================
+
+    localparam int BASE_SLOTS = 24;
+
+    store_timing timing          = new();
+    bit          timing_started  = 1'b0;
+    bit          timing_synced   = 1'b0;
+    int          timing_compared = 0;
+    longint      timing_full     = -1;
+    longint      ready_first_low = -1;
+
+    task start_store_timing();
+      if (timing_started) return;
+      timing_started = 1'b1;
+      fork
+        watch_store_timing();
+      join_none
+    endtask
+
+    // Steps the store timing model once a core cycle with the beats that the
+    // block accepted. The model is cleared by core_rst_n and when a run is
+    // armed. From the first cycle of a run in which chan_ready is high,
+    // chan_ready must equal the model's in every cycle. The first miss ends
+    // the comparison for the rest of the run, since the model has then lost
+    // step with the block. timing_full is the cycle of the first close that
+    // takes the last free slot of a slice, and ready_first_low the first
+    // edge after the start with chan_ready low.
+    task watch_store_timing();
+      bit predicted = 1'b0;
+      bit armed     = 1'b0;
+      bit lost      = 1'b0;
+      int ends      = 0;
+      forever begin
+        logic  ready;
+        logic  valid;
+        beat_t beat;
+        @(posedge core_clk);
+        ready = chan_ready;
+        valid = chan_valid;
+        beat  = '{data: chan_data, xflag: chan_xflag, pattern_end: chan_pattern_end};
+
+        if (core_rst_n !== 1'b1) begin
+          timing.clear();
+          timing_synced = 1'b0;
+          armed         = 1'b0;
+          predicted     = 1'b0;
+          continue;
+        end
+        if (link_open && !armed) begin
+          timing.clear();
+          timing_synced   = 1'b0;
+          timing_full     = -1;
+          ready_first_low = -1;
+          ends            = 0;
+          lost            = 1'b0;
+        end
+        armed = link_open || (armed && ends < model.patterns);
+
+        // compare
+        if (timing_synced) begin
+          if (!lost) timing_compared++;
+          if (!lost && ready !== predicted) begin
+            lost = 1'b1;
+            fail($sformatf("chan_ready %b, the store timing model gives %b (slots %0d %0d %0d %0d, buffers %0d %0d %0d %0d)",
+                           ready, predicted, timing.slices[0].slots_used, timing.slices[1].slots_used,
+                           timing.slices[2].slots_used, timing.slices[3].slots_used,
+                           timing.slices[0].buffer_counts.size(), timing.slices[1].buffer_counts.size(),
+                           timing.slices[2].buffer_counts.size(), timing.slices[3].buffer_counts.size()));
+          end
+          if (ready !== 1'b1 && ready_first_low < 0) ready_first_low = core_cycle;
+        end else if (armed && ready === 1'b1) begin
+          timing_synced = 1'b1;
+        end
+
+        // next cycle
+        timing.step(core_cycle);
+        if (valid === 1'b1 && ready === 1'b1) begin
+          timing.take(beat);
+          if (beat.pattern_end) ends++;
+        end
+        foreach (timing.slices[s])
+          if (timing_full < 0 && timing.slices[s].slots_used == SLOTS) timing_full = core_cycle;
+        predicted = armed && ends < model.patterns && timing.room();
+      end
+    endtask
+
+    // Final STATUS and accumulators of a run that leaves the test's count
+    // of runs alone
+    task finish_extra(int target);
+      word_array_t expected;
+      wait_run_end(target, 20000);
+      expected = model.accumulators();
+      apb_expect(STATUS, model.final_status(), "final STATUS");
+      foreach (expected[s]) apb_expect(ACC0 + 12'(4 * s), expected[s], $sformatf("final ACC%0d", s));
+    endtask
+
+    // ========================================================================
+    // Store depth
+    // ========================================================================
+
+    // One-beat patterns taken every DEPTH_PERIOD cycles, chan_valid low in
+    // between. Beat n, taken at edge A+20n, closes a batch in every slice in
+    // cycle A+20n+3, and the first batch is read from cycle A+5, so with the
+    // eliminator busy from then on, slot k is free again for a close from
+    // cycle A+37+32k. No close meets a free in its cycle. chan_ready must
+    // stay high until the close that takes the last slot and be low at the
+    // next edge.
+    localparam int DEPTH_PERIOD = 20;
+
+    function int depth_close(int slots);
+      for (int n = 0; n < 1000; n++) begin
+        int freed = DEPTH_PERIOD * n + 3 >= 37 ? (DEPTH_PERIOD * n + 3 - 37) / 32 + 1 : 0;
+        if (n - freed == slots - 1) return n;
+      end
+      return -1;
+    endfunction
+
+    task store_depth_run(tb_random rng, string what);
+      int          filled   = depth_close(SLOTS);
+      int          smaller  = depth_close(BASE_SLOTS);
+      int          patterns = filled + 9;
+      beat_t       beats[$];
+      word_array_t golden;
+      longint      first;
+      longint      late     = -1;
+      int          target;
+
+      for (int p = 0; p < patterns; p++) begin
+        int counts[SLICES];
+        foreach (counts[s]) counts[s] = rng.range(0, 2);
+        beats.push_back(make_beat(rng, counts, 1'b1));
+      end
+      golden = golden_for(beats, patterns, 1'b1);
+      write_run_registers(patterns, golden);
+      // the link offers one pattern at a time
+      link_load(beats);
+      link_beats = '{beats[0]};
+      link_gap_percent = 0;
+      link_enable      = 1'b1;
+      start_run(patterns, golden);
+      target = runs_ended + 1;
+      while (link_pos < 1) @(posedge core_clk);
+      first = last_accept;
+
+      // the first pattern taken late, if any
+      for (int n = 1; n <= filled + 1; n++) begin
+        wait_until_cycle(first + DEPTH_PERIOD * n - 1);
+        if (late < 0 && last_accept != first + DEPTH_PERIOD * (n - 1)) late = n - 1;
+        if (n <= filled) link_beats.push_back(beats[n]);
+      end
+      check(late < 0, $sformatf("%s: pattern %0d not taken at edge %0d", what, late, first + DEPTH_PERIOD * late));
+      check(ready_first_low != first + DEPTH_PERIOD * smaller + 4,
+            $sformatf("%s: chan_ready low at edge %0d, after the close that fills %0d slots", what,
+                      ready_first_low, BASE_SLOTS));
+      check(ready_first_low == first + DEPTH_PERIOD * filled + 4,
+            $sformatf("%s: chan_ready first low at edge %0d, expected %0d after the close of pattern %0d fills %0d slots",
+                      what, ready_first_low, first + DEPTH_PERIOD * filled + 4, filled, SLOTS));
+      check(timing_full == first + DEPTH_PERIOD * filled + 3,
+            $sformatf("%s: the store timing model fills its last slot in cycle %0d, expected %0d", what,
+                      timing_full, first + DEPTH_PERIOD * filled + 3));
+      note($sformatf("%s: chan_ready first low at edge %0d, after pattern %0d fills %0d slots in cycle %0d (%0d slots at pattern %0d)",
+                     what, ready_first_low, filled, SLOTS, first + DEPTH_PERIOD * filled + 3, BASE_SLOTS, smaller));
+
+      for (int n = filled + 1; n < patterns; n++) link_beats.push_back(beats[n]);
+      finish_extra(target);
+    endtask
+
+    // ========================================================================
+    // Store tests
+    // ========================================================================
+
+    // Patterns of 20 beats close a batch every 20 cycles while the
+    // eliminator frees one every 32. With two patterns of 640 beats without
+    // unknowns behind them, the cycle model stalls a store of 24 slots from
+    // 60 such patterns on and one of 32 slots from 81 on. 70 of them peak at
+    // 27 batches and run at the full rate, and 90 leave chan_ready low in
+    // 109 cycles.
+    function void add_short_patterns(tb_random rng, ref beat_t beats[$], input int patterns, input int length);
+      for (int p = 0; p < patterns; p++)
+        for (int b = 0; b < length; b++) begin
+          int counts[SLICES];
+          foreach (counts[s]) counts[s] = b % 2 == 0 && b < 34 ? 1 : 0;
+          beats.push_back(make_beat(rng, counts, b == length - 1));
+        end
+    endfunction
+
+    task test_store_burst();
+      tb_random rng        = new(seed + 1500);
+      int       shorts[2]  = '{70, 90};
+      int       stalls[2]  = '{0, 109};
+      for (int part = 0; part < 2; part++) begin
+        beat_t beats[$];
+        add_short_patterns(rng, beats, shorts[part], 20);
+        for (int p = 0; p < 2; p++)
+          for (int b = 0; b < 640; b++) beats.push_back(make_beat(rng, '{0, 0, 0, 0}, b == 639));
+        run_whole(beats, shorts[part] + 2, part == 0);
+        note($sformatf("%0d short patterns: %0d beats at %0.3f per 100 clocks, chan_ready low in %0d cycles, %0d batches in a store at most",
+                       shorts[part], run_beats, link_rate(), ready_low_cycles, timing.slots_peak()));
+        check(run_beats == beats.size(), $sformatf("%0d beats accepted of %0d", run_beats, beats.size()));
+        check(ready_low_cycles == stalls[part],
+              $sformatf("%0d short patterns: chan_ready low in %0d cycles, expected %0d", shorts[part],
+                        ready_low_cycles, stalls[part]));
+        if (part == 0) begin
+          check(link_rate() == 100.0, $sformatf("%0d short patterns stalled: %0.3f beats per 100 clocks", shorts[part],
+                                                link_rate()));
+          check(timing.slots_peak() > BASE_SLOTS, $sformatf("store timing model peaked at %0d batches",
+                                                            timing.slots_peak()));
+        end else begin
+          check(link_rate() < 100.0, $sformatf("%0d short patterns ran at the full rate", shorts[part]));
+          check(timing.slots_peak() == SLOTS, $sformatf("store timing model peaked at %0d batches",
+                                                        timing.slots_peak()));
+        end
+      end
+    endtask
+
+    // 76 patterns of 20 beats fill the store to 30 batches, and pairs of
+    // patterns of 20 and 44 beats then close two batches every 64 cycles, as
+    // many as the eliminator frees. The slot pointer wraps four times from
+    // slot 31, whose last row is word 255 of macro 3, to slot 0 with 30
+    // batches in the store, so that words 192 to 255 of every macro hold
+    // live rows while slot 0 and the next ones are written again.
+    task test_store_wrap();
+      tb_random    rng = new(seed + 1600);
+      beat_t       beats[$];
+      word_array_t golden;
+      int          patterns = 76 + 2 * 64;
+
+      check(store_macro(SLOTS - 1, ROWS - 1) == MACROS - 1 && store_word(SLOTS - 1, ROWS - 1) == 255,
+            "last row of the last slot is not word 255 of the last macro");
+      add_random_short(rng, beats, 76, 20);
+      for (int p = 0; p < 64; p++) begin
+        add_random_short(rng, beats, 1, 20);
+        add_random_short(rng, beats, 1, 44);
+      end
+      golden = golden_for(beats, patterns, 1'b1);
+      write_run_registers(patterns, golden);
+      link_load(beats);
+      link_gap_percent = 0;
+      link_enable      = 1'b1;
+      start_run(patterns, golden);
+      background_reads(40, 1'b1);
+      finish_run();
+
+      note($sformatf("wrap: %0d beats at %0.3f per 100 clocks, %0d batches a slice, %0d in a store at most, %0d wraps in slice 0",
+                     run_beats, link_rate(), model.slices[0].batches, timing.slots_peak(),
+                     timing.slices[0].wrap_depths.size()));
+      check(run_beats == beats.size(), $sformatf("%0d beats accepted of %0d", run_beats, beats.size()));
+      check(link_rate() == 100.0, $sformatf("wrap run stalled: %0.3f beats per 100 clocks", link_rate()));
+      foreach (timing.slices[s]) begin
+        int deep = 0;
+        foreach (timing.slices[s].wrap_depths[i])
+          if (timing.slices[s].wrap_depths[i] > BASE_SLOTS) deep++;
+        check(model.slices[s].batches == patterns, $sformatf("slice %0d closed %0d batches, expected %0d", s,
+                                                             model.slices[s].batches, patterns));
+        check(deep >= 4, $sformatf("slice %0d: %0d wraps past slot %0d with more than %0d batches in the store",
+                                   s, deep, SLOTS - 1, BASE_SLOTS));
+      end
+    endtask
+
+    // Random unknowns, at most two a beat and 17 a pattern, so that only
+    // the pattern end closes a batch
+    function void add_random_short(tb_random rng, ref beat_t beats[$], input int patterns, input int length);
+      for (int p = 0; p < patterns; p++) begin
+        int totals[SLICES] = '{default: 0};
+        for (int b = 0; b < length; b++) begin
+          int counts[SLICES];
+          foreach (counts[s]) begin
+            counts[s] = rng.range(0, 2);
+            if (totals[s] + counts[s] > K - 1) counts[s] = K - 1 - totals[s];
+            totals[s] += counts[s];
+          end
+          beats.push_back(make_beat(rng, counts, b == length - 1));
+        end
+      end
+    endfunction
+
+    // ========================================================================
+    // Resets in the store
+    // ========================================================================
+
+    // Waits until slice 0 holds more batches than the base has slots and an
+    // active agent, the eliminator (agent -1) or a drain (agent 0), will use
+    // macro 3 at a word of slot 24 or later within six to nine cycles.
+    // Returns between edges, with the cycle in which it does so, or with
+    // the next cycle after 4000 cycles of waiting.
+    task wait_store_agent(int agent, output longint cycle);
+      longint begun = core_cycle;
+      forever begin
+        @(posedge core_clk);
+        #(DRIVE_NS / 2);
+        if (core_cycle - begun > 4000) begin
+          fail($sformatf("slice 0 never held over %0d batches with agent %0d on macro 3", BASE_SLOTS, agent));
+          cycle = core_cycle + 1;
+          return;
+        end
+        if (timing.slices[0].slots_used <= BASE_SLOTS) continue;
+        for (longint ahead = core_cycle + 6; ahead <= core_cycle + 9; ahead++)
+          for (int b = agent < 0 ? -1 : 0; b < (agent < 0 ? 0 : SNAPSHOTS); b++) begin
+            int macro;
+            int word;
+            timing.slices[0].agent_at(b, core_cycle, ahead, macro, word);
+            if (macro == MACROS - 1 && word >= BASE_SLOTS * ROWS / MACROS) begin
+              cycle = ahead;
+              return;
+            end
+          end
+      end
+    endtask
+
+    // Starts a run of short patterns and gives the delay from now to the
+    // middle of the cycle that the step selects: 0 for the cycle in which
+    // the agent uses macro 3, 1 for the next one, in which the macro takes
+    // the access from the registers beside its pins
+    task deep_store_run(tb_random rng, int agent, int step, output word_array_t golden, output realtime delay);
+      beat_t  beats[$];
+      longint cycle;
+      add_short_patterns(rng, beats, 110, 20);
+      for (int b = 0; b < 640; b++) beats.push_back(make_beat(rng, '{0, 0, 0, 0}, b == 639));
+      golden = golden_for(beats, 111, 1'b1);
+      write_run_registers(111, golden);
+      link_load(beats);
+      link_gap_percent = 0;
+      link_enable      = 1'b1;
+      start_run(111, golden);
+      wait_store_agent(agent, cycle);
+      delay = (cycle - 1 - core_cycle + step + 0.5) * core_period_ns - DRIVE_NS / 2;
+    endtask
+
+    // Each reset at its minimum length, alone and together, in the middle
+    // of a drain or of an eliminator read on macro 3, with a STATUS read in
+    // flight. After a core reset the store must fill to all 32 slots again.
+    task test_store_resets();
+      tb_random    rng      = new(seed + 1700);
+      string       kinds[3] = '{"core_rst_n", "apb_presetn", "both resets"};
+      apb_result_t result;
+      word_array_t golden;
+      int          refused  = 0;
+
+      for (int kind = 0; kind < 3; kind++) begin
+        for (int agent = -1; agent <= 0; agent++)
+          for (int step = 0; step < 2; step++) begin
+            string   agent_name = "drain";
+            string   what;
+            realtime reset_time;
+            realtime delay;
+            if (agent < 0) agent_name = "eliminator";
+            what = $sformatf("%s with the %s on macro 3, step %0d", kinds[kind], agent_name, step);
+            deep_store_run(rng, agent, step, golden, delay);
+            fork
+              apb_access(1'b0, STATUS, 32'h0, result);
+              begin
+                #(delay);
+                reset_time = $realtime;
+                note($sformatf("%s: slice 0 holds %0d batches", what, timing.slices[0].slots_used));
+                reset_count++;
+                if (kind != 1) drive_core_rst_n = 1'b0;
+                if (kind != 0) drive_apb_presetn = 1'b0;
+                apply_pins();
+                if (kind != 1) abort_run();
+                #(RESET_MIN_NS);
+                drive_core_rst_n  = 1'b1;
+                drive_apb_presetn = 1'b1;
+                apply_pins();
+                if (kind != 1) core_release_edge = apb_cycle + 1;
+                if (kind != 0) apb_release_edge = apb_cycle + 1;
+              end
+            join
+
+            if (kind == 1) begin
+              // the core goes on with the run
+              apb_expect(GOLDEN0 + 4, golden[1], "GOLDEN1 in the first cycle after apb_presetn");
+              apb_expect(PATTERNS, 32'd111, "PATTERNS after apb_presetn");
+              finish_run();
+            end else begin
+              if (kind == 0) check_cut_access(result, reset_time, 32'h0, 1'b0, $sformatf("STATUS read, %s", what), refused);
+              after_core_reset();
+              for (int s = 0; s < SLICES; s++) apb_expect(ACC0 + 12'(4 * s), 32'h0, $sformatf("ACC after %s", what));
+            end
+          end
+        if (kind != 1) store_depth_run(rng, $sformatf("store after %s", kinds[kind]));
+      end
+      note($sformatf("store resets: %0d of 4 STATUS reads cut by core_rst_n refused", refused));
+    endtask
+
+    // ========================================================================
+    // Store streams
+    // ========================================================================
+
+    // Hand-set stores in which the agents that wait in one cycle all ask
+    // for one phase, as every slot starts on macro 0
+    function void check_store_priority();
+      slice_timing store  = new();
+      store_batch  read   = new(4);
+      store_batch  older  = new(5);
+      store_batch  newer  = new(6);
+      store_batch  ending = new(5);
+
+      // eliminator, engine 0 and engine 1 ready on phase 0 in cycle 100
+      read.drain_start   = 60;
+      store.snapshot[0]  = older;
+      store.snapshot[1]  = newer;
+      store.loaded_at[0] = 90;
+      store.loaded_at[1] = 95;
+      store.engine[0]    = 1;
+      store.engine[1]    = 0;
+      store.queue.push_back(read);
+      store.queue.push_back(older);
+      store.queue.push_back(newer);
+      store.slots_used   = 3;
+      store.slot_next    = 7;
+      for (longint t = 100; t <= 102; t++) store.step(t);
+      check(store.read_start == 100 && newer.drain_start == 101 && older.drain_start == 102,
+            $sformatf("store timing model starts the eliminator in %0d, engine 0 in %0d and engine 1 in %0d, expected 100, 101 and 102",
+                      store.read_start, newer.drain_start, older.drain_start));
+
+      // engine 0 writes its last row as a close loads buffer 1, engine 1 idle
+      store              = new();
+      read               = new(4);
+      ending.drain_start = 69;
+      store.snapshot[0]  = ending;
+      store.loaded_at[0] = 68;
+      store.engine[0]    = 0;
+      store.queue.push_back(ending);
+      store.reading      = read;
+      store.read_start   = 98;
+      store.slots_used   = 2;
+      store.slot_next    = 6;
+      store.pending      = 1'b1;
+      store.step(100);
+      check(store.engine[0] == 1 && store.engine[1] == -1,
+            $sformatf("store timing model engines hold buffers %0d and %0d after engine 0 ends as buffer 1 loads, expected 1 and -1",
+                      store.engine[0], store.engine[1]));
+    endfunction
+
+    // Records the edges of a stream from its first transfer to its last.
+    // Cycles are counted from the first transfer, and low lists those in
+    // which chan_ready is low while beats remain.
+    task watch_stream(string name, int beats, output longint low[$], output longint last, output longint first);
+      longint begun = core_cycle;
+      int     taken = 0;
+      int     idle  = 0;
+      low.delete();
+      last  = -1;
+      first = -1;
+      while (taken < beats) begin
+        @(posedge core_clk);
+        if (core_cycle - begun > 2 * beats + 400) begin
+          fail($sformatf("%s: %0d of %0d beats transferred", name, taken, beats));
+          return;
+        end
+        if (first >= 0 && chan_valid !== 1'b1) idle++;
+        if (chan_valid === 1'b1 && chan_ready === 1'b1) begin
+          if (first < 0) first = core_cycle;
+          taken++;
+        end else if (first >= 0) begin
+          low.push_back(core_cycle - first);
+        end
+      end
+      last = core_cycle - first;
+      check(idle == 0, $sformatf("%s: chan_valid low in %0d cycles", name, idle));
+    endtask
+
+    // A stream of patterns of 1 and 1 beats, then length beats repeated
+    // times, then 4 beats. Every even beat of a pattern carries one unknown
+    // in each slice, and PATTERNS is the number of patterns.
+    task stream_run(string name, int repeated, int length, bit pass, output longint low[$],
+                    output longint last, output longint first);
+      tb_random    rng = new(seed + 1900 + length);
+      beat_t       beats[$];
+      word_array_t golden;
+      int          patterns = repeated + 3;
+
+      add_even_patterns(rng, beats, 2, 1);
+      add_even_patterns(rng, beats, repeated, length);
+      add_even_patterns(rng, beats, 1, 4);
+      golden = golden_for(beats, patterns, pass);
+      write_run_registers(patterns, golden);
+      link_load(beats);
+      link_gap_percent = 0;
+      link_enable      = 1'b1;
+      fork
+        start_run(patterns, golden);
+        watch_stream(name, beats.size(), low, last, first);
+      join
+      finish_run();
+      check(run_beats == beats.size(), $sformatf("%s: %0d beats accepted of %0d", name, run_beats, beats.size()));
+    endtask
+
+    // Stream A peaks at 24 slots and runs without a stall. Stream B fills
+    // all 32 with the close in cycle 948, and chan_ready is low until the
+    // eliminator frees a slot. Its first low cycle depends on the start
+    // order of the store agents, and would be 933 with the drains ahead of
+    // the eliminator.
+    task test_store_streams();
+      longint low[$];
+      longint last;
+      longint first;
+
+      check_store_priority();
+
+      // stream A
+      stream_run("stream A", 45, 17, 1'b1, low, last, first);
+      note($sformatf("stream A: %0d beats, last in cycle %0d, chan_ready low in %0d cycles, %0d batches in a store at most",
+                     run_beats, last, low.size(), timing.slots_peak()));
+      check(run_beats == 771, $sformatf("stream A: %0d beats, expected 771", run_beats));
+      check(low.size() == 0, $sformatf("stream A: chan_ready low in %0d cycles, first in cycle %0d, expected none",
+                                       low.size(), low.size() > 0 ? low[0] : -1));
+      check(last == 770, $sformatf("stream A: last beat in cycle %0d, expected 770", last));
+      check(timing.slots_peak() == BASE_SLOTS, $sformatf("stream A: store timing model peaked at %0d batches, expected %0d",
+                                                         timing.slots_peak(), BASE_SLOTS));
+
+      // stream B
+      stream_run("stream B", 59, 16, 1'b0, low, last, first);
+      note($sformatf("stream B: %0d beats, chan_ready low in %0d cycles from cycle %0d to %0d, last beat in cycle %0d, %0d batches in a store at most",
+                     run_beats, low.size(), low.size() > 0 ? low[0] : -1, low.size() > 0 ? low[$] : -1, last,
+                     timing.slots_peak()));
+      check(run_beats == 950, $sformatf("stream B: %0d beats, expected 950", run_beats));
+      check(low.size() > 0 && low[0] == 949, $sformatf("stream B: chan_ready first low in cycle %0d, expected 949",
+                                                       low.size() > 0 ? low[0] : -1));
+      check(low.size() == 16 && low[$] == 964, $sformatf("stream B: chan_ready low in %0d cycles up to cycle %0d, expected 16 up to 964",
+                                                         low.size(), low.size() > 0 ? low[$] : -1));
+      check(last == 965, $sformatf("stream B: last beat in cycle %0d, expected 965", last));
+      check(timing_full - first == 948, $sformatf("stream B: store timing model fills 32 slots in cycle %0d, expected 948",
+                                                  timing_full - first));
+      check(timing.slots_peak() == SLOTS, $sformatf("stream B: store timing model peaked at %0d batches, expected %0d",
+                                                    timing.slots_peak(), SLOTS));
+    endtask
+
     task test_random();
       tb_random rng = new(seed * 7919 + 1000);
       for (int round = 0; round < 4; round++) begin
@@ -2286,6 +2822,20 @@
         end
         // after default, in lines that the parity bench shares
         "log_unwritten": begin test_log_unwritten(); required_runs = 10; end
+        "store_burst":   begin test_store_burst();   required_runs = 2;  end
+        "store_wrap":    begin test_store_wrap();    required_runs = 1;  end
+        "store_resets":  begin test_store_resets();  required_runs = 4;  end
+        "store_streams": begin test_store_streams(); required_runs = 2;  end
+        // the derivative's store tests and the two APB-side reset tests in
+        // one run each, within the sign-off's limit of twelve runs
+        "store_deep":    begin
+          test_store_burst();
+          test_store_wrap();
+          test_store_resets();
+          test_store_streams();
+          required_runs = 9;
+        end
+        "apb_resets":    begin test_apb_reset(); test_both_resets(); required_runs = -8; end
       endcase
 
       wait_core_cycles(20);
--- a/tb/xmisr_tb_model_pkg.sv
+++ b/tb/xmisr_tb_model_pkg.sv
@@ -14,6 +14,11 @@
   localparam int          LOG_INTERVAL  = 64;
   localparam int          LOG_ENTRIES   = 64;
   localparam logic [31:0] POLY          = 32'h0040_0007;
+  localparam int          SLOTS         = 32;
+  localparam int          MACROS        = 4;
+  localparam int          SNAPSHOTS     = 3;
+  localparam int          DRAINS        = 2;
+  localparam int          BUFFER_DEPTH  = 2;
 
   typedef struct packed {
     logic [127:0] data;
@@ -78,6 +83,298 @@
     endfunction
   endclass
 
+  // ==========================================================================
+  // Store timing
+  // ==========================================================================
+
+  // Row i of slot s has the linear index l = 32s + i and is word floor(l/4)
+  // of macro l mod 4
+  function automatic int store_macro(int slot, int row);
+    return (ROWS * slot + row) % MACROS;
+  endfunction
+
+  function automatic int store_word(int slot, int row);
+    return (ROWS * slot + row) / MACROS;
+  endfunction
+
+  // Macro phase of an agent that starts slot s with row 0 in cycle t0
+  function automatic int agent_phase(int slot, longint start);
+    longint value = (longint'(ROWS) * slot - start) % MACROS;
+    return int'(value < 0 ? value + MACROS : value);
+  endfunction
+
+  class store_batch;
+    int     slot;
+    longint drain_start = -1;
+
+    function new(int slot_value);
+      slot = slot_value;
+    endfunction
+  endclass
+
+  // Cycle timing of one slice after the cycle model of the block: link
+  // buffer, front end, snapshot buffers, drain engines, store agents and
+  // eliminator. It counts unknowns only. Cycle t ends at the core edge that
+  // the bench numbers t, and a beat accepted at that edge enters the buffer
+  // in t+1.
+  class slice_timing;
+    int         buffer_counts[$];
+    bit         buffer_ends[$];
+    bit         busy;
+    int         beat_count;
+    bit         beat_end;
+    bit         planned;
+    bit         close_before;
+    bit         close_after;
+    int         hold;
+    int         allocated;
+    int         progress;
+    bit         before_done;
+    bit         pending;
+    int         unknowns;
+    int         beats;
+
+    store_batch snapshot[SNAPSHOTS];
+    longint     loaded_at[SNAPSHOTS];
+    int         engine[DRAINS];
+    store_batch queue[$];
+    store_batch reading;
+    longint     read_start;
+    int         slot_next;
+    int         slots_used;
+    int         slots_peak;
+    int         wrap_depths[$];
+
+    function new();
+      busy        = 0;
+      planned     = 0;
+      progress    = 0;
+      before_done = 0;
+      pending     = 0;
+      unknowns    = 0;
+      beats       = 0;
+      read_start  = 0;
+      slot_next   = 0;
+      slots_used  = 0;
+      slots_peak  = 0;
+      foreach (snapshot[b]) loaded_at[b] = 0;
+      foreach (engine[e]) engine[e] = -1;
+    endfunction
+
+    function void take(int count, bit pattern_end);
+      buffer_counts.push_back(count);
+      buffer_ends.push_back(pattern_end);
+    endfunction
+
+    function bit room();
+      return buffer_counts.size() < BUFFER_DEPTH && slots_used < SLOTS;
+    endfunction
+
+    function bit can_close();
+      if (slots_used >= SLOTS) return 0;
+      foreach (snapshot[b]) if (snapshot[b] == null) return 1;
+      return 0;
+    endfunction
+
+    // The lowest free snapshot buffer takes the planes and the next slot
+    function void close(longint t);
+      store_batch batch = new(slot_next);
+      for (int b = 0; b < SNAPSHOTS; b++)
+        if (snapshot[b] == null) begin
+          snapshot[b]  = batch;
+          loaded_at[b] = t;
+          break;
+        end
+      queue.push_back(batch);
+      slots_used++;
+      if (slots_used > slots_peak) slots_peak = slots_used;
+      if (slot_next == SLOTS - 1) wrap_depths.push_back(slots_used);
+      slot_next  = (slot_next + 1) % SLOTS;
+      unknowns   = 0;
+      beats      = 0;
+    endfunction
+
+    function void make_plan();
+      bit overflow = beat_count > K;
+      int after;
+      allocated    = overflow ? K : beat_count;
+      close_before = beats > 0 && (overflow || unknowns + beat_count > K);
+      after        = close_before ? allocated : unknowns + allocated;
+      close_after  = overflow || beat_end || after == K;
+      hold         = allocated > 2 ? (allocated + 1) / 2 : 1;
+      planned      = 1;
+    endfunction
+
+    static function bit taken(int phases[$], int phase);
+      foreach (phases[i]) if (phases[i] == phase) return 1;
+      return 0;
+    endfunction
+
+    function bit held(int buffer);
+      foreach (engine[e]) if (engine[e] == buffer) return 1;
+      return 0;
+    endfunction
+
+    function void step(longint t);
+      store_batch head         = null;
+      bit         reader_waits = 0;
+      int         waiting[$];
+      int         phases[$];
+      bit         slot_freed   = 0;
+      bit         drained[SNAPSHOTS];
+      bit         waits        = 0;
+      bit         completed    = 0;
+      int         offered      = -1;
+
+      // Each handle is tested in a statement of its own, because a
+      // simulator may evaluate a member access behind a failed && test
+      if (reading == null && queue.size() > 0) head = queue[0];
+      if (head != null) reader_waits = head.drain_start >= 0 && head.drain_start < t;
+
+      // engines that hold a buffer not yet started, engine 0 first
+      foreach (engine[e])
+        if (engine[e] >= 0)
+          if (snapshot[engine[e]].drain_start < 0) waiting.push_back(engine[e]);
+
+      // agent starts, the eliminator first, then engine 0 and engine 1. Engine
+      // 0 goes before engine 1 even where engine 1 holds the older buffer.
+      if (reader_waits || waiting.size() > 0) begin
+        foreach (snapshot[b])
+          if (snapshot[b] != null)
+            if (snapshot[b].drain_start >= 0) phases.push_back(agent_phase(snapshot[b].slot, snapshot[b].drain_start));
+        if (reading != null) phases.push_back(agent_phase(reading.slot, read_start));
+        if (reader_waits && !taken(phases, agent_phase(head.slot, t))) begin
+          reading    = queue.pop_front();
+          read_start = t;
+          phases.push_back(agent_phase(head.slot, t));
+        end
+        foreach (waiting[i])
+          if (!taken(phases, agent_phase(snapshot[waiting[i]].slot, t))) begin
+            snapshot[waiting[i]].drain_start = t;
+            phases.push_back(agent_phase(snapshot[waiting[i]].slot, t));
+          end
+      end
+
+      // last rows of this cycle take effect at its end
+      if (reading != null) slot_freed = t - read_start == ROWS - 1;
+      foreach (snapshot[b]) begin
+        drained[b] = 0;
+        if (snapshot[b] != null) drained[b] = snapshot[b].drain_start >= 0 && snapshot[b].drain_start == t - ROWS + 1;
+      end
+
+      // deferred close of the previous beat
+      if (pending) begin
+        if (can_close()) begin
+          close(t);
+          pending = 0;
+        end else begin
+          waits = 1;
+        end
+      end
+
+      // update stage
+      if (!waits && busy) begin
+        bit stalled = 0;
+        if (!planned) make_plan();
+        if (progress == 0 && close_before && !before_done) begin
+          if (can_close()) begin
+            close(t);
+            before_done = 1;
+          end else begin
+            stalled = 1;
+          end
+        end
+        if (!stalled && progress == hold - 1) begin
+          unknowns += allocated;
+          beats++;
+          if (close_after) pending = 1;
+          completed = 1;
+        end
+        if (!stalled && !completed) progress++;
+      end
+
+      // precompute stage loads from the buffer head
+      if (!busy || completed) begin
+        busy        = buffer_counts.size() > 0;
+        planned     = 0;
+        progress    = 0;
+        before_done = 0;
+        if (busy) begin
+          beat_count = buffer_counts.pop_front();
+          beat_end   = buffer_ends.pop_front();
+        end
+      end
+
+      // oldest loaded buffer that no engine holds, to the lowest free engine.
+      // An engine that writes its last row in this cycle counts as free.
+      foreach (snapshot[b])
+        if (snapshot[b] != null && !held(b))
+          if (offered < 0 || loaded_at[b] < loaded_at[offered]) offered = b;
+      if (offered >= 0)
+        foreach (engine[e])
+          if (engine[e] < 0 || drained[engine[e]]) begin
+            engine[e] = offered;
+            break;
+          end
+
+      if (slot_freed) begin
+        slots_used--;
+        reading = null;
+      end
+      foreach (snapshot[b])
+        if (drained[b]) begin
+          snapshot[b] = null;
+          foreach (engine[e]) if (engine[e] == b) engine[e] = -1;
+        end
+    endfunction
+
+    // Macro and word that an agent active in cycle now uses in cycle t: the
+    // eliminator (agent -1) or the drain of snapshot buffer b. The macro is
+    // -1 where the agent's batch has ended by then.
+    function void agent_at(int agent, longint now, longint t, output int macro, output int word);
+      store_batch batch = agent < 0 ? reading : snapshot[agent];
+      longint     start = -1;
+      macro = -1;
+      word  = -1;
+      if (batch == null) return;
+      start = agent < 0 ? read_start : batch.drain_start;
+      if (start < 0 || start > now || t < start || t - start >= ROWS) return;
+      macro = store_macro(batch.slot, int'(t - start));
+      word  = store_word(batch.slot, int'(t - start));
+    endfunction
+  endclass
+
+  class store_timing;
+    slice_timing slices[SLICES];
+
+    function new();
+      clear();
+    endfunction
+
+    function void clear();
+      foreach (slices[s]) slices[s] = new();
+    endfunction
+
+    function void step(longint t);
+      foreach (slices[s]) slices[s].step(t);
+    endfunction
+
+    function void take(beat_t beat);
+      foreach (slices[s]) slices[s].take($countones(beat.xflag[32*s +: 32]), beat.pattern_end);
+    endfunction
+
+    function bit room();
+      foreach (slices[s]) if (!slices[s].room()) return 0;
+      return 1;
+    endfunction
+
+    function int slots_peak();
+      int peak = 0;
+      foreach (slices[s]) if (slices[s].slots_peak > peak) peak = slices[s].slots_peak;
+      return peak;
+    endfunction
+  endclass
+
   // ==========================================================================
   // Slice model
   // ==========================================================================
