--- a/tb/hollyhock_xmisr_tb.sv
+++ b/tb/hollyhock_xmisr_tb.sv
@@ -23,6 +23,7 @@
   localparam real         APB_PERIOD_NS   = 20.0;
   localparam real         DRIVE_NS        = 1.0;
   localparam real         RESET_MIN_NS    = 60.0;
+  localparam int          COUNT_MIN_EDGES = 45;
   localparam int          FLAG_SET_CYCLES = 3;
   localparam int          FLAG_CLR_CYCLES = 5;
   localparam int          FLAG_MIN_CYCLES = 3;
@@ -184,6 +185,7 @@
     int          acc_seen[SLICES]  = '{default: 0};
     bit          log_new_seen[int];
     logic [31:0] log_known[int];
+    longint      interval_due[int];
 
     beat_t       link_beats[$];
     int          link_pos          = 0;
@@ -285,6 +287,8 @@
             if (link_pos >= link_beats.size() || offered !== link_beats[link_pos])
               fail("accepted beat is not the one offered");
             model.take_beat(offered);
+            if (model.intervals > interval_due.size())
+              interval_due[model.intervals - 1] = core_cycle + COUNT_MIN_EDGES;
             link_pos++;
             run_beats++;
             if (first_accept < 0) first_accept = core_cycle;
@@ -475,6 +479,10 @@
             $sformatf("STATUS %h: PASS and FAIL do not match DONE", value));
       check((value[7:4] & ~model.x_overflow()) == 0,
             $sformatf("STATUS %h: XOVF set for a slice that had no overflow beat", value));
+      check(int'(value[22:16]) >= log_count_seen(),
+            $sformatf("STATUS %h: LOG_COUNT below the %0d intervals that a LOG read found counted", value,
+                      log_count_seen()));
+      if (value[22:16] != 0) log_new_seen[SLICES * int'(value[22:16]) - 1] = 1'b1;
       check(int'(value[22:16]) <= model.intervals,
             $sformatf("STATUS %h: LOG_COUNT ahead of the accepted patterns (%0d)", value, model.intervals));
       check(value[12] == (value[22:16] == 7'd64), $sformatf("STATUS %h: LOG_FULL does not match LOG_COUNT", value));
@@ -493,17 +501,58 @@
       if (found >= 0) acc_seen[slice] = found;
     endfunction
 
-    function void check_log_live(int word, logic [31:0] value);
-      if (!model.log_words.exists(word)) return;
-      if (value === model.log_words[word]) begin
-        log_new_seen[word] = 1'b1;
-      end else begin
-        check(!log_new_seen.exists(word), $sformatf("LOG word %0d went back to %h after the new entry", word, value));
-        if (log_known.exists(word))
-          check(value === log_known[word], $sformatf("LOG word %0d read %h, neither the new %h nor the old %h",
-                                                     word, value, model.log_words[word], log_known[word]));
-      end
+    // LOG_COUNT that an answer in this run has shown. log_new_seen holds the
+    // words known to hold this run's entry.
+    function int log_count_seen();
+      int count = 0;
+      foreach (log_new_seen[w])
+        if (w / SLICES + 1 > count) count = w / SLICES + 1;
+      return count;
     endfunction
+
+    // A LOG read ends OKAY with the word if LOG_COUNT counts its interval in
+    // the cycle after the log sends the read to its macro, else with PSLVERR
+    // and PRDATA 0. A read in a run is not timed to the core edge, so LOG_COUNT
+    // in that cycle is only bounded. It is at least the count that an earlier
+    // answer showed. It is at most the number of intervals whose last beat was
+    // taken COUNT_MIN_EDGES core edges before the read completed: a slice
+    // reads the beat's last row T + 36 + h at the earliest (interface section
+    // 3), hands its entry over four edges later, and the log takes the four
+    // entries one a cycle. Between the bounds both outcomes are allowed, but
+    // an OKAY read never returns the word as it was before.
+    function void check_log_live(int word, apb_result_t result);
+      int     interval = word / SLICES;
+      int     low      = log_count_seen();
+      int     high     = 0;
+      longint finished = core_edge_at(result.done_time);
+      string  what;
+
+      foreach (interval_due[m])
+        if (interval_due[m] <= finished) high++;
+      what = $sformatf("LOG word %0d in a run (LOG_COUNT %0d to %0d)", word, low, high);
+      check(result.completed, $sformatf("%s did not complete", what));
+      if (interval < low)
+        check(result.error === 1'b0 && result.data === model.log_words[word],
+              $sformatf("%s: pslverr %b prdata %h, expected OKAY with %h", what, result.error, result.data,
+                        model.log_words[word]));
+      else if (interval >= high)
+        check(result.error === 1'b1 && result.data === 32'h0,
+              $sformatf("%s: pslverr %b prdata %h, expected PSLVERR and 0", what, result.error, result.data));
+      else if (result.error === 1'b1)
+        check(result.data === 32'h0, $sformatf("%s ended with PSLVERR and PRDATA %h", what, result.data));
+      else
+        check(result.data === model.log_words[word], $sformatf("%s ended OKAY with %h, expected %h", what,
+                                                               result.data, model.log_words[word]));
+      if (result.completed && result.error === 1'b0) log_new_seen[word] = 1'b1;
+    endfunction
+
+    // LOG read during a run; a reset that cuts it leaves nothing to judge
+    task live_log_read(int word);
+      apb_result_t result;
+      int          resets = reset_count;
+      apb_access(1'b0, LOG + 12'(4 * word), 32'h0, result);
+      if (reset_count == resets) check_log_live(word, result);
+    endtask
 
     // ========================================================================
     // Runs
@@ -516,6 +565,7 @@
 
     function void arm_run(int patterns, word_array_t golden);
       model.start(patterns, golden);
+      interval_due.delete();
       link_open        = 1'b1;
       awaiting_done    = 1'b0;
       run_beats        = 0;
@@ -573,6 +623,9 @@
       word_array_t expected = model.accumulators();
       int          words    = SLICES * model.intervals;
 
+      // first word past the counted intervals, and the last in them
+      if (words < SLICES * LOG_ENTRIES) apb_refused(1'b0, LOG + 12'(4 * words), 32'h0);
+      if (words > 0) apb_expect(LOG + 12'(4 * (words - 1)), model.log_words[words - 1], "last counted LOG word");
       apb_expect(STATUS, model.final_status(), "final STATUS");
       foreach (expected[s]) apb_expect(ACC0 + 12'(4 * s), expected[s], $sformatf("final ACC%0d", s));
       if (log_reads < 0 || log_reads >= words) begin
@@ -692,7 +745,8 @@
       end
     endfunction
 
-    // Accesses in the first apb_pclk cycle after a core reset, then idle state
+    // Accesses in the first apb_pclk cycle after a core reset, then idle state.
+    // The log keeps its words, but no interval counts after the reset.
     task after_core_reset();
       apb_result_t result;
       apb_access(1'b0, GOLDEN0, 32'h0, result);
@@ -703,6 +757,7 @@
       check(result.data === 32'h0, $sformatf("STATUS read right after core reset gave %h (pslverr %b)",
                                              result.data, result.error));
       wait_core_flag_clear();
+      apb_refused(1'b0, LOG + 12'(4 * (reset_count % (2 * SLICES))), 32'h0);
       apb_expect(STATUS, 32'h0, "STATUS after core reset");
     endtask
 
@@ -810,30 +865,53 @@
           if (valid) check(data === 32'h0, $sformatf("APBSTAT %h during a run", data));
         end else begin
           int word = bench_rng.range(0, SLICES * (model.intervals + 1) - 1) % 256;
-          live_read(LOG + 12'(4 * word), data, valid);
-          if (valid) check_log_live(word, data);
+          live_log_read(word);
         end
         repeat (bench_rng.range(0, gap_cycles)) @(posedge apb_pclk);
       end
     endtask
 
     // Reads an interval's words in turn, from the acceptance of its last
-    // pattern on, while their entries may still be in flight
+    // pattern on, while their entries may still be in flight. The first reads
+    // end before the interval can count.
     task read_log_window(int interval);
-      logic [31:0] data;
-      int          reads = 0;
-      int          fresh = 0;
+      apb_result_t result;
+      int          reads   = 0;
+      int          fresh   = 0;
+      int          refused = 0;
       while (model.intervals < interval) @(posedge core_clk);
       while (fresh < 2 * SLICES && reads < 400) begin
         int word = SLICES * (interval - 1) + reads % SLICES;
-        apb_read(LOG + 12'(4 * word), data);
-        check_log_live(word, data);
-        if (data === model.log_words[word]) fresh++;
+        apb_access(1'b0, LOG + 12'(4 * word), 32'h0, result);
+        check_log_live(word, result);
+        if (result.error === 1'b1) refused++;
+        else if (result.data === model.log_words[word]) fresh++;
         reads++;
       end
       check(fresh == 2 * SLICES, $sformatf("interval %0d: new entries seen in only %0d of %0d reads",
                                            interval, fresh, reads));
-      note($sformatf("interval %0d: %0d reads, the last %0d saw the new entries", interval, reads, fresh));
+      check(refused > 0, $sformatf("interval %0d: no read ended in PSLVERR before the interval counted", interval));
+      note($sformatf("interval %0d: %0d reads, %0d refused, the last %0d saw the new entries", interval, reads,
+                     refused, fresh));
+    endtask
+
+    // Reads while the log is full and the entries of the 65th interval are
+    // taken and dropped. Once STATUS has shown LOG_FULL, every word ends OKAY.
+    task full_log_reads();
+      logic [31:0] data  = '0;
+      bit          valid = 1'b0;
+      int          reads = 0;
+      while (model.intervals < LOG_ENTRIES) @(posedge core_clk);
+      while (link_open && !(valid && data[12])) begin
+        live_read(STATUS, data, valid);
+        if (valid) check_status_live(data);
+      end
+      while (link_open || awaiting_done) begin
+        live_log_read((37 * reads) % 256);
+        reads++;
+      end
+      check(reads > 0, "no LOG read at LOG_FULL");
+      note($sformatf("LOG_FULL: %0d words read in the run", reads));
     endtask
 
     // ========================================================================
@@ -1328,3 +1406,10 @@
       end
-      run_whole(beats, 4160, 1'b0);
+      golden = golden_for(beats, 4160, 1'b0);
+      write_run_registers(4160, golden);
+      link_load(beats);
+      link_gap_percent = 0;
+      link_enable      = 1'b1;
+      start_run(4160, golden);
+      full_log_reads();
+      finish_run();
       check(model.intervals == 64, "65 intervals did not fill the model's log");
@@ -1639,6 +1724,7 @@
 
       core_release_reads();
       log_end_runs(rng);
+      test_log_unwritten();
     endtask
 
     task test_apb_reset();
@@ -1847,7 +1933,6 @@
       longint      beat_edge;
       longint      setup_cycle;
       longint      done_edge = -1;
-      logic [31:0] data;
 
       link_load(beats);
       void'(link_beats.pop_back());
@@ -1857,8 +1942,9 @@
       while (link_pos < beats.size() - 1) @(posedge core_clk);
       wait_core_cycles(1200);
 
-      // Read another word first, so that the log macro's output holds other data
-      if (address >= LOG) apb_read(LOG, data);
+      // Read another word first, so that the log macro's output holds other
+      // data. No interval counts yet, so the read ends in PSLVERR.
+      if (address >= LOG) apb_refused(1'b0, LOG, 32'h0);
 
       // edges of the last beat and of the read
       @(posedge apb_pclk);
@@ -1900,11 +1986,15 @@
 
     // All four slices log at run end. A STATUS read taken at E - 1 shows the
     // interval, and a LOG read taken at E - 5, ahead of the four writes, waits
-    // for them.
+    // for them. So does one taken at E - 6, as the first entry waits, while
+    // one taken at E - 7 goes to the macro ahead of the writes and ends in
+    // PSLVERR.
     task log_end_runs(tb_random rng);
       beat_t       beats[$];
       word_array_t golden;
       longint      latency = 0;
+      longint      takes[SLICES];
+      longint      run_end;
       apb_result_t result;
 
       for (int p = 0; p < LOG_INTERVAL; p++) begin
@@ -1926,6 +2016,225 @@
       check(result.completed && result.error === 1'b0 && result.data === log_known[3],
             $sformatf("LOG word 3 taken while the entries are written: pslverr %b, %h, expected %h",
                       result.error, result.data, log_known[3]));
+
+      entry_takes(beats[LOG_INTERVAL - 1], last_accept, takes, run_end);
+      check(last_accept + latency == run_end,
+            $sformatf("result_done %0d core cycles after the last beat, the entries give %0d", latency,
+                      run_end - last_accept));
+      for (int lead = 6; lead <= 7; lead++) begin
+        log_end_run(beats, golden, lead, LOG + 12'(4 * 3), latency, result);
+        entry_takes(beats[LOG_INTERVAL - 1], last_accept, takes, run_end);
+        check_log_timed(3, run_end - lead, takes, result, $sformatf("LOG word 3 taken at E - %0d", lead));
+      end
+    endtask
+
+    // ========================================================================
+    // LOG words of intervals that do not count
+    // ========================================================================
+
+    // Edges at which the log takes the entries of an interval that a beat
+    // taken at edge T closes, the slices being idle, and the edge E at which
+    // result_done rises if the run ends there. A slice reads the beat's last
+    // row at L = T + 36 + h, h being the cycles for which the beat holds that
+    // slice (interface section 3), and hands its entry over at L + 4. The log
+    // takes one entry a cycle from the next edge on, slice 0 first, and E is
+    // the later of L + 5 and G + 2, G being the last take (section 6.1).
+    function void entry_takes(beat_t last, longint accept, output longint takes[SLICES], output longint run_end);
+      longint handed[SLICES];
+      bit     taken[SLICES] = '{default: 1'b0};
+      longint cycle         = -1;
+      longint last_read     = -1;
+      foreach (handed[s]) begin
+        handed[s] = accept + 40 + hold_cycles($countones(last.xflag[32*s +: 32]));
+        if (cycle < 0 || handed[s] < cycle) cycle = handed[s];
+        if (handed[s] - 4 > last_read) last_read = handed[s] - 4;
+      end
+      for (int count = 0; count < SLICES; ) begin
+        cycle++;
+        for (int s = 0; s < SLICES; s++)
+          if (!taken[s] && handed[s] < cycle) begin
+            takes[s] = cycle;
+            taken[s] = 1'b1;
+            count++;
+            break;
+          end
+      end
+      run_end = last_read + 5 > cycle + 2 ? last_read + 5 : cycle + 2;
+    endfunction
+
+    // Outcome of a read of a word of the interval whose entries the log takes
+    // at takes[], earlier intervals counting, for a read that the core takes
+    // at edge T. The log sends the read to its macro in the cycle that starts
+    // at the first edge S >= T after which no entry waits, and LOG_COUNT
+    // decides in the cycle from S + 1 (interface section 7). An entry taken
+    // later is written after the macro has read the word, and does not count.
+    function void check_log_timed(int word, longint take, longint takes[SLICES], apb_result_t result,
+                                  string what);
+      longint sent  = take;
+      longint last  = takes[0];
+      bit     waits = 1'b1;
+      while (waits) begin
+        waits = 1'b0;
+        foreach (takes[s]) if (takes[s] == sent + 1) waits = 1'b1;
+        if (waits) sent++;
+      end
+      foreach (takes[s]) if (takes[s] > last) last = takes[s];
+      if (last > sent + 1)
+        check(result.completed && result.error === 1'b1 && result.data === 32'h0,
+              $sformatf("%s, sent at %0d, interval counting at %0d: pslverr %b prdata %h, expected PSLVERR and 0",
+                        what, sent, last, result.error, result.data));
+      else
+        check(result.completed && result.error === 1'b0 && result.data === model.log_words[word],
+              $sformatf("%s, sent at %0d, interval counting at %0d: pslverr %b prdata %h, expected OKAY with %h",
+                        what, sent, last, result.error, result.data, model.log_words[word]));
+    endfunction
+
+    // The interval's last beat brings 16 unknowns to slice 3 alone, which then
+    // logs seven cycles after the others, so that its entry completes the
+    // interval alone. A read of word 3 or word 0 is swept across that entry.
+    // The runs alternate between two sets of beats, so that a word read ahead
+    // of its entry would differ from the entry.
+    task log_lone_entry(tb_random rng);
+      beat_t       beats[2][$];
+      word_array_t golden[2];
+      longint      latency[2];
+      longint      takes[SLICES];
+      longint      run_end;
+      apb_result_t result;
+      int          cases[7][2] = '{'{3, 2}, '{3, 3}, '{3, 4}, '{3, 5}, '{0, 3}, '{0, 4}, '{0, 6}};
+
+      foreach (beats[k]) begin
+        for (int p = 0; p < LOG_INTERVAL - 1; p++) begin
+          int count = rng.range(0, 3);
+          beats[k].push_back(make_beat(rng, '{count, count, count, count}, 1'b1));
+        end
+        beats[k].push_back(make_beat(rng, '{0, 0, 0, 16}, 1'b1));
+        golden[k] = golden_for(beats[k], LOG_INTERVAL, 1'b1);
+        write_run_registers(LOG_INTERVAL, golden[k]);
+        latency[k] = 0;
+        log_end_run(beats[k], golden[k], 0, STATUS, latency[k], result);
+        entry_takes(beats[k][LOG_INTERVAL - 1], last_accept, takes, run_end);
+        check(last_accept + latency[k] == run_end,
+              $sformatf("lone entry: result_done %0d core cycles after the last beat, the entries give %0d",
+                        latency[k], run_end - last_accept));
+      end
+
+      foreach (cases[i]) begin
+        int          word     = cases[i][0];
+        int          lead     = cases[i][1];
+        int          k        = i % 2;
+        logic [31:0] previous = log_known[word];
+        write_run_registers(LOG_INTERVAL, golden[k]);
+        log_end_run(beats[k], golden[k], lead, LOG + 12'(4 * word), latency[k], result);
+        check(log_known[word] !== previous, $sformatf("LOG word %0d logged the same value in both sets", word));
+        entry_takes(beats[k][LOG_INTERVAL - 1], last_accept, takes, run_end);
+        check_log_timed(word, run_end - lead, takes, result,
+                        $sformatf("LOG word %0d taken at E - %0d behind a lone entry", word, lead));
+      end
+    endtask
+
+    // Interval 1 waits for slice 2, whose store is full when the pattern that
+    // closes the interval ends. The other slices log within COUNT_MIN_EDGES
+    // of that pattern's last beat, slice 2 only once it has worked off about
+    // twenty batches at 32 cycles each. Words of interval 1 are therefore
+    // written but do not count for several hundred cycles, which end two
+    // edges before result_done rises.
+    task log_partial_interval(tb_random rng);
+      beat_t       beats[$];
+      beat_t       last[$];
+      word_array_t golden;
+      apb_result_t reads[$];
+      int          words[$] = '{3, 4, 5, 6, 7};
+      apb_result_t status;
+      longint      done_edge;
+
+      for (int p = 0; p < 2 * LOG_INTERVAL - 1; p++) begin
+        int count = rng.range(0, 2);
+        beats.push_back(make_beat(rng, '{count, count, count, count}, 1'b1));
+      end
+      for (int b = 0; b < 40; b++) last.push_back(make_beat(rng, '{0, 0, K, 0}, b == 39));
+      foreach (last[b]) beats.push_back(last[b]);
+      golden = golden_for(beats, 2 * LOG_INTERVAL, 1'b1);
+      write_run_registers(2 * LOG_INTERVAL, golden);
+      link_load(beats);
+      repeat (last.size()) void'(link_beats.pop_back());
+      link_gap_percent = 0;
+      link_enable      = 1'b0;
+      start_run(2 * LOG_INTERVAL, golden);
+
+      // right after START, the words of the previous run do not count
+      foreach (log_known[w]) apb_refused(1'b0, LOG + 12'(4 * w), 32'h0);
+      apb_refused(1'b0, LOG + 12'h3FC, 32'h0);
+      apb_expect(STATUS, 32'h0000_0001, "STATUS right after START");
+
+      // interval 0 counts, interval 1 lacks its last pattern
+      link_enable = 1'b1;
+      while (link_pos < link_beats.size()) @(posedge core_clk);
+      wait_core_cycles(1200);
+      apb_expect(STATUS, 32'h0001_0001, "STATUS with one interval counted");
+      apb_expect(LOG + 12'(4 * 3), model.log_words[3], "LOG word 3, the last one counted");
+      apb_refused(1'b0, LOG + 12'(4 * 4), 32'h0);
+
+      // interval 1 written but for slice 2
+      foreach (last[b]) link_beats.push_back(last[b]);
+      while (link_pos < link_beats.size()) @(posedge core_clk);
+      wait_core_cycles(100);
+      foreach (words[i]) begin
+        apb_result_t result;
+        apb_access(1'b0, LOG + 12'(4 * words[i]), 32'h0, result);
+        reads.push_back(result);
+      end
+      apb_access(1'b0, STATUS, 32'h0, status);
+      check(result_done === 1'b0, "run ended before the reads of interval 1 were judged");
+      while (result_done !== 1'b1 && core_cycle - last_accept < 5000) begin
+        @(posedge core_clk);
+        #(DRIVE_NS);
+      end
+      done_edge = core_cycle;
+
+      foreach (words[i]) begin
+        string what = $sformatf("LOG word %0d, interval 1 waiting for slice 2", words[i]);
+        check(core_edge_at(reads[i].done_time) < done_edge - 2,
+              $sformatf("%s completed at core edge %0d, interval counting at %0d", what,
+                        core_edge_at(reads[i].done_time), done_edge - 2));
+        if (words[i] < SLICES)
+          check(reads[i].completed && reads[i].error === 1'b0 && reads[i].data === model.log_words[words[i]],
+                $sformatf("%s: pslverr %b prdata %h, expected OKAY with %h", what, reads[i].error, reads[i].data,
+                          model.log_words[words[i]]));
+        else
+          check(reads[i].completed && reads[i].error === 1'b1 && reads[i].data === 32'h0,
+                $sformatf("%s: pslverr %b prdata %h, expected PSLVERR and 0", what, reads[i].error, reads[i].data));
+      end
+      check(status.completed && status.error === 1'b0 && status.data === 32'h0001_0001,
+            $sformatf("STATUS while interval 1 waits for slice 2: pslverr %b, %h, expected 00010001",
+                      status.error, status.data));
+      finish_run();
+    endtask
+
+    // LOG reads set up in each of the first apb_pclk cycles after core_rst_n
+    // rises end in PSLVERR, first for CORE_RESET and then for LOG_COUNT 0,
+    // while the log macro still holds the words of the last run
+    task log_reset_reads();
+      for (int step = 0; step <= FLAG_CLR_CYCLES + 1; step++) begin
+        apb_result_t result;
+        int          word = step % (2 * SLICES);
+        @(posedge apb_pclk);
+        #(DRIVE_NS);
+        core_reset_pulse(RESET_MIN_NS);
+        while (apb_cycle < core_release_edge + step) @(posedge apb_pclk);
+        apb_access(1'b0, LOG + 12'(4 * word), 32'h0, result);
+        check(result.completed && result.error === 1'b1 && result.data === 32'h0,
+              $sformatf("LOG word %0d read set up %0d apb_pclk cycles after core_rst_n rose: pslverr %b prdata %h",
+                        word, step + 1, result.error, result.data));
+        after_core_reset();
+      end
+    endtask
+
+    task test_log_unwritten();
+      tb_random rng = new(seed + 1400);
+      log_lone_entry(rng);
+      log_partial_interval(rng);
+      log_reset_reads();
     endtask
 
     // ========================================================================
@@ -1975,6 +2284,8 @@
           fail($sformatf("unknown test '%s'", test_name));
           required_runs = 0;
         end
+        // after default, in lines that the parity bench shares
+        "log_unwritten": begin test_log_unwritten(); required_runs = 10; end
       endcase
 
       wait_core_cycles(20);
