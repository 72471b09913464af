diff -ruN a/tb/hollyhock_xmisr_tb.sv b/tb/hollyhock_xmisr_tb.sv
--- a/tb/hollyhock_xmisr_tb.sv
+++ b/tb/hollyhock_xmisr_tb.sv
@@ -7,6 +7,7 @@
   timeprecision 1ps;
 
   import xmisr_tb_model_pkg::*;
+  import xmisr_tb_fault_pkg::*;
 
   // ==========================================================================
   // Register map and timing
@@ -32,6 +33,7 @@
     bit          completed;
     int          waits;
     longint      setup_cycle;
+    realtime     setup_time;
     realtime     done_time;
   } apb_result_t;
 
@@ -189,6 +191,12 @@
     bit          link_enable       = 1'b0;
     int          link_gap_percent  = 0;
 
+    fault_t      planned_faults[$];
+    fault_t      run_faults[$];
+    logic [3:0]  parity_seen       = '0;
+    apb_result_t last_status;
+    realtime     done_time         = 0.0;
+
     int          run_beats         = 0;
     longint      first_accept      = -1;
     longint      last_accept       = -1;
@@ -258,6 +266,7 @@
               check(result_pass !== result_fail, "result_done rose without exactly one of pass and fail");
               check(result_pass === model.passes(),
                     $sformatf("result_pass %b, expected %b", result_pass, model.passes()));
+              done_time     = $realtime;
               awaiting_done = 1'b0;
               runs_ended++;
             end
@@ -343,7 +352,8 @@
     // An access called within DRIVE_NS of an edge starts in that cycle.
     task apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                     output apb_result_t result);
-      result = '{data: 'x, error: 'x, completed: 0, waits: 0, setup_cycle: 0, done_time: 0.0};
+      result = '{data: 'x, error: 'x, completed: 0, waits: 0, setup_cycle: 0, setup_time: 0.0,
+                 done_time: 0.0};
       if ($realtime - apb_edge_time > DRIVE_NS + 0.001) @(posedge apb_pclk);
       if ($realtime - apb_edge_time < DRIVE_NS) #(DRIVE_NS - ($realtime - apb_edge_time));
 
@@ -354,6 +364,7 @@
       drive_apb_pwdata  = write_data;
       apply_pins();
       result.setup_cycle = apb_cycle;
+      result.setup_time  = $realtime;
 
       @(posedge apb_pclk);
       if (apb_presetn !== 1'b1) begin
@@ -384,6 +395,7 @@
       result.error     = apb_pslverr;
       result.completed = 1;
       result.done_time = $realtime;
+      if ({address[11:2], 2'b00} == STATUS) last_status = result;
       // a log word not written since power-up may hold X in a four-state run
       if (!write && address < LOG && $isunknown(apb_prdata))
         fail($sformatf("apb_prdata is X reading %h", address));
@@ -465,8 +477,8 @@
     // ========================================================================
 
     function void check_status_live(logic [31:0] value);
-      check(value[31:23] == 0 && value[15:13] == 0 && value[11:8] == 0,
-            $sformatf("STATUS %h has unnamed or PERR bits set", value));
+      check(value[31:23] == 0 && value[15:13] == 0, $sformatf("STATUS %h has unnamed bits set", value));
+      check_parity_live(value);
       check(!(value[0] && value[1]), $sformatf("STATUS %h shows BUSY and DONE", value));
       check(value[1] ? (value[2] ^ value[3]) : !(value[2] || value[3]),
             $sformatf("STATUS %h: PASS and FAIL do not match DONE", value));
@@ -478,6 +490,27 @@
       check(value[0] || value[1], $sformatf("STATUS %h: neither BUSY nor DONE in a run", value));
     endfunction
 
+    // A flag rises only for a planned fault, never before its word is read,
+    // and never falls in a run. The core takes a read two synchronizer
+    // cycles or more after its setup, so a read set up three core cycles
+    // after the word's read must see the flag.
+    function void check_parity_live(logic [31:0] value);
+      logic [3:0] flags = value[11:8];
+      check((flags & ~model.parity_errors) == 0,
+            $sformatf("STATUS %h: PERR set for a slice with no store fault (planned %b)", value, model.parity_errors));
+      check((parity_seen & ~flags) == 0, $sformatf("STATUS %h: PERR fell after reading %b", value, parity_seen));
+      parity_seen |= flags;
+      foreach (run_faults[i]) begin
+        int slice = run_faults[i].slice;
+        if (!model.parity_errors[slice]) continue;
+        if (!fault_read[slice] || last_status.done_time < fault_read_time[slice])
+          check(!flags[slice], $sformatf("STATUS %h: PERR%0d set before its faulty word was read", value, slice));
+        else if (last_status.setup_time > fault_read_time[slice] + 3 * core_period_ns)
+          check(flags[slice], $sformatf("STATUS %h: PERR%0d clear %0.1f ns after its faulty word was read", value,
+                                        slice, last_status.setup_time - fault_read_time[slice]));
+      end
+    endfunction
+
     function void check_acc_live(int slice, logic [31:0] value);
       int found = -1;
       for (int i = acc_seen[slice]; i < model.slices[slice].history.size(); i++)
@@ -520,7 +553,17 @@
       last_accept      = -1;
       ready_low_cycles = 0;
       acc_seen         = '{default: 0};
+      parity_seen      = '0;
       log_new_seen.delete();
+
+      // store faults of this run
+      clear_faults();
+      run_faults = planned_faults;
+      planned_faults.delete();
+      foreach (run_faults[i]) begin
+        model.plan_fault(run_faults[i]);
+        request_fault(run_faults[i].slice, run_faults[i].ordinal, run_faults[i].mask);
+      end
     endfunction
 
     function void abort_run();
@@ -582,6 +625,17 @@
         end
       end
       foreach (model.log_words[w]) log_known[w] = model.log_words[w];
+
+      // every planned fault reached the store and the eliminator in time
+      foreach (run_faults[i]) begin
+        int slice = run_faults[i].slice;
+        check(fault_written[slice] && fault_read[slice],
+              $sformatf("fault of slice %0d at write %0d: written %0d, read %0d", slice, run_faults[i].ordinal,
+                        fault_written[slice], fault_read[slice]));
+        check(fault_read_time[slice] < done_time,
+              $sformatf("faulty word of slice %0d read %0.1f ns after run end", slice, fault_read_time[slice] - done_time));
+      end
+      if (model.parity_errors != 0) apb_expect(STATUS, model.final_status(), "STATUS after the result reads");
       runs_checked++;
     endtask
 
@@ -1161,7 +1215,8 @@
     // APB access timed by core_clk, which clocks the APB domain in scan_mode
     task scan_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                      output apb_result_t result);
-      result = '{data: 'x, error: 'x, completed: 0, waits: 0, setup_cycle: 0, done_time: 0.0};
+      result = '{data: 'x, error: 'x, completed: 0, waits: 0, setup_cycle: 0, setup_time: 0.0,
+                 done_time: 0.0};
       @(posedge core_clk);
       #(DRIVE_NS);
       drive_apb_psel    = 1'b1;
@@ -1482,11 +1537,455 @@
     endtask
 
     // ========================================================================
+    // Parity helpers
+    // ========================================================================
+
+    function beat_t single_beat(tb_random rng);
+      int counts[SLICES];
+      foreach (counts[s]) counts[s] = rng.range(0, 6);
+      return make_beat(rng, counts, 1'b1);
+    endfunction
+
+    function fault_t store_fault(int slice, int ordinal, logic [31:0] mask);
+      fault_t fault;
+      fault.slice   = slice;
+      fault.ordinal = ordinal;
+      fault.mask    = mask;
+      return fault;
+    endfunction
+
+    function bit same_words(word_array_t first, word_array_t second);
+      foreach (first[s])
+        if (first[s] !== second[s]) return 1'b0;
+      return 1'b1;
+    endfunction
+
+    task status_reads();
+      logic [31:0] data;
+      bit          valid;
+      while (link_open || awaiting_done) begin
+        live_read(STATUS, data, valid);
+        if (valid) check_status_live(data);
+      end
+    endtask
+
+    // Golden values are those of a fault-free store unless faulty_golden
+    task fault_run(const ref beat_t beats[$], input int patterns, input fault_t faults[$],
+                   input bit faulty_golden = 1'b0);
+      word_array_t golden;
+      if (faulty_golden) begin
+        run_model planned = model_of_run(beats, patterns, faults);
+        golden = planned.accumulators();
+      end else begin
+        golden = expected_accumulators(beats, patterns);
+      end
+      write_run_registers(patterns, golden);
+      link_load(beats);
+      link_gap_percent = 0;
+      link_enable      = 1'b1;
+      planned_faults   = faults;
+      start_run(patterns, golden);
+      status_reads();
+      finish_run();
+    endtask
+
+    // Starts a long run with a flag-only fault in the first row of the
+    // slice, and waits until STATUS shows its flag
+    task start_flagged_run(tb_random rng, int slice);
+      beat_t       beats[$];
+      word_array_t golden;
+      logic [31:0] data;
+      int          polls = 0;
+      for (int p = 0; p < 30; p++)
+        for (int b = 0; b < 40; b++) begin
+          int counts[SLICES];
+          foreach (counts[s]) counts[s] = b % 4 == 0 ? rng.range(0, 1) : 0;
+          beats.push_back(make_beat(rng, counts, b == 39));
+        end
+      golden = expected_accumulators(beats, 30);
+      write_run_registers(30, golden);
+      link_load(beats);
+      link_gap_percent = 0;
+      link_enable      = 1'b1;
+      planned_faults.push_back(store_fault(slice, 1, 32'h1 << (K + 1)));
+      start_run(30, golden);
+      do begin
+        apb_read(STATUS, data);
+        check_status_live(data);
+        polls++;
+      end while (!data[8 + slice] && polls < 40);
+      check(data[8 + slice] === 1'b1, $sformatf("PERR%0d not set after %0d STATUS reads", slice, polls));
+      check(data[0] === 1'b1 && link_open, $sformatf("run over before the reset: STATUS %h", data));
+    endtask
+
+    // Every STATUS access from the release of a core reset on, until one
+    // completes OKAY, reads 0
+    task first_status_after_reset(string what);
+      apb_result_t result;
+      int          tries = 0;
+      do begin
+        apb_access(1'b0, STATUS, 32'h0, result);
+        check(result.completed && result.data === 32'h0,
+              $sformatf("%s: STATUS access %0d gave %h (pslverr %b)", what, tries, result.data, result.error));
+        tries++;
+      end while (result.error !== 1'b0 && tries < 20);
+      check(result.error === 1'b0, $sformatf("%s: STATUS still refused after %0d accesses", what, tries));
+    endtask
+
+    // ========================================================================
+    // Parity tests
+    // ========================================================================
+
+    // A single flip of bit 0, K or K+1 in each macro of each slice. Row i of
+    // slot s lies in macro (32s+i) mod 3. The row is chosen from the slot
+    // expected for the run, which follows from the slots of the last two
+    // runs, and the macro that the flip reached is checked.
+    task test_parity_single();
+      tb_random rng          = new(seed + 1100);
+      int       bits[3]      = '{0, K, K + 1};
+      int       slot[SLICES] = '{default: -1};
+      int       step[SLICES] = '{default: 0};
+      int       changed      = 0;
+      int       attempts     = 0;
+      for (int b = 0; b < 3; b++)
+        for (int macro = 0; macro < 3; macro++)
+          for (int slice = 0; slice < SLICES; slice++) begin
+            int hit = -1;
+            for (int attempt = 0; attempt < 3 && hit != macro; attempt++) begin
+              beat_t  beats[$];
+              fault_t faults[$];
+              int     row = macro;
+              if (slot[slice] >= 0)
+                for (int r = 2; r >= 0; r--)
+                  if ((ROWS * ((slot[slice] + step[slice]) % 24) + r) % 3 == macro) row = r;
+              beats.push_back(single_beat(rng));
+              faults.push_back(store_fault(slice, row + 1, 32'h1 << bits[b]));
+              fault_run(beats, 1, faults);
+              attempts++;
+
+              if (bits[b] == K + 1)
+                check(same_words(model.accumulators(), expected_accumulators(beats, 1)),
+                      "a flip of the parity bit changed the expected signatures");
+              else if (!same_words(model.accumulators(), expected_accumulators(beats, 1)))
+                changed++;
+
+              hit = fault_macro[slice];
+              foreach (slot[s]) begin
+                int index = 3 * last_address[s] + last_macro[s];
+                check(index % ROWS == ROWS - 1, $sformatf("last store write of slice %0d at word %0d of macro %0d",
+                                                          s, last_address[s], last_macro[s]));
+                if (slot[s] >= 0) step[s] = (index / ROWS - slot[s] + 24) % 24;
+                slot[s] = index / ROWS;
+              end
+            end
+            check(hit == macro, $sformatf("no flip of bit %0d reached macro %0d of slice %0d", bits[b], macro, slice));
+          end
+      note($sformatf("single flips: %0d runs for 36 cases, %0d flips of bit 0 or K changed a signature", attempts, changed));
+    endtask
+
+    // Two flips in bits 0 to K+1, and one above K+1, are not seen
+    task test_parity_double();
+      tb_random    rng      = new(seed + 1200);
+      logic [31:0] masks[6] = '{32'h1 | 32'h1 << (K + 1), 32'h1 << K | 32'h1 << (K + 1), 32'h1 << 1 | 32'h1 << 7,
+                                32'h1 | 32'h1 << K, 32'h1 << (K + 2), 32'h1 << 31};
+      int          changed  = 0;
+      for (int i = 0; i < 12; i++) begin
+        beat_t  beats[$];
+        fault_t faults[$];
+        int     slice = i % SLICES;
+        beats.push_back(single_beat(rng));
+        faults.push_back(store_fault(slice, rng.range(1, ROWS), masks[i % 6]));
+        fault_run(beats, 1, faults, i >= 6);
+        check(model.parity_errors == 0, "an even flip was expected to set a flag");
+        if (!same_words(model.accumulators(), expected_accumulators(beats, 1))) changed++;
+      end
+      note($sformatf("undetected flips: %0d of 12 changed a signature", changed));
+      check(changed > 0, "no undetected flip changed a signature");
+    endtask
+
+    task test_parity_clear();
+      tb_random rng = new(seed + 1300);
+      beat_t    beats[$];
+      fault_t   faults[$];
+
+      // all four flags; writes to STATUS are refused and clear nothing
+      beats.push_back(single_beat(rng));
+      for (int s = 0; s < SLICES; s++) faults.push_back(store_fault(s, 1 + 9 * s, 32'h1 << (K + 1)));
+      fault_run(beats, 1, faults);
+      apb_refused(1'b1, STATUS, 32'h0);
+      apb_refused(1'b1, STATUS, 32'hFFFF_FFFF);
+      apb_expect(STATUS, model.final_status(), "STATUS after writes to STATUS");
+      wait_core_cycles(100);
+      apb_expect(STATUS, model.final_status(), "STATUS of an idle core with every flag set");
+
+      // START clears them, and the run passes on its own reads
+      beats.delete();
+      faults.delete();
+      add_random_patterns(rng, beats, 3, 1'b0);
+      fault_run(beats, 3, faults);
+      check(model.passes(), "a fault-free run after a flagged one should pass");
+
+      // core reset alone in mid-run clears
+      start_flagged_run(rng, 1);
+      core_reset_pulse(RESET_MIN_NS);
+      first_status_after_reset("core reset with PERR1 set");
+      after_core_reset();
+      beats.delete();
+      add_random_patterns(rng, beats, 2, 1'b0);
+      fault_run(beats, 2, faults);
+
+      // APB reset alone in mid-run clears nothing
+      start_flagged_run(rng, 2);
+      @(posedge apb_pclk);
+      apb_reset_at_edge(3);
+      begin
+        logic [31:0] data;
+        apb_read(STATUS, data);
+        check_status_live(data);
+        check(data[11:8] === 4'b0100 && data[0] === 1'b1,
+              $sformatf("STATUS %h in the first access after apb_presetn, expected BUSY and PERR2", data));
+        apb_refused(1'b1, STATUS, 32'h0);
+        apb_read(STATUS, data);
+        check_status_live(data);
+        check(data[11:8] === 4'b0100, $sformatf("STATUS %h after a write to STATUS in a run", data));
+      end
+      status_reads();
+      finish_run();
+
+      // both resets in mid-run clear
+      start_flagged_run(rng, 3);
+      reset_count++;
+      drive_core_rst_n  = 1'b0;
+      drive_apb_presetn = 1'b0;
+      apply_pins();
+      abort_run();
+      #(RESET_MIN_NS);
+      drive_core_rst_n  = 1'b1;
+      drive_apb_presetn = 1'b1;
+      apply_pins();
+      core_release_edge = apb_cycle + 1;
+      apb_release_edge  = apb_cycle + 1;
+      first_status_after_reset("both resets with PERR3 set");
+      after_core_reset();
+      beats.delete();
+      beats.push_back(single_beat(rng));
+      fault_run(beats, 1, faults);
+    endtask
+
+    // The STATUS read starts at a fixed apb_pclk edge while the beat, and
+    // with it the faulty row, moves one core cycle a step. The offset counts
+    // core edges from the edge that took the read's setup to the row's read.
+    // The flag must read 1 below some offset and 0 from it on, and the two
+    // must meet, so that one read was taken in the cycle in which it set.
+    // No slice takes more than two unknowns, so the row follows the beat
+    // equally in all four, and the apb_pclk edge is kept away from core_clk
+    // edges, so the offset moves by exactly one a step.
+    task test_parity_sweep();
+      tb_random    rng           = new(seed + 1400);
+      beat_t       beats[$];
+      word_array_t golden;
+      int          ones          = 0;
+      int          zeros         = 0;
+      int          latest_one    = -1000;
+      int          earliest_zero = 1000;
+      beats.push_back(make_beat(rng, '{2, 1, 0, 2}, 1'b1));
+      golden = expected_accumulators(beats, 1);
+      write_run_registers(1, golden);
+      for (int step = 0; step < 20; step++) begin
+        int          slice = step % SLICES;
+        int          offset;
+        apb_result_t result;
+        realtime     sampled;
+        link_load(beats);
+        link_enable      = 1'b0;
+        link_gap_percent = 0;
+        planned_faults.push_back(store_fault(slice, 4, 32'h1 << (K + 1)));
+        start_run(1, golden);
+        for (int tries = 0; tries < 8; tries++) begin
+          real phase;
+          @(posedge apb_pclk);
+          phase = ($realtime + 5 * APB_PERIOD_NS) / core_period_ns - 0.5;
+          phase -= $floor(phase);
+          if (phase > 0.2 && phase < 0.8) break;
+        end
+        fork
+          begin
+            wait_core_cycles(step + 1);
+            link_enable = 1'b1;
+          end
+          begin
+            repeat (4) @(posedge apb_pclk);
+            apb_access(1'b0, STATUS, 32'h0, result);
+          end
+        join
+        check(result.completed && result.error === 1'b0, $sformatf("sweep step %0d: STATUS read refused", step));
+        check_status_live(result.data);
+        finish_run();
+
+        sampled = result.setup_time - DRIVE_NS + APB_PERIOD_NS;
+        offset  = int'($ceil((fault_read_time[slice] - sampled) / core_period_ns));
+        if (result.data[8 + slice]) begin
+          ones++;
+          if (offset > latest_one) latest_one = offset;
+        end else begin
+          zeros++;
+          if (offset < earliest_zero) earliest_zero = offset;
+        end
+      end
+      note($sformatf("PERR sweep: %0d reads saw the flag up to offset %0d, %0d did not from offset %0d",
+                     ones, latest_one, zeros, earliest_zero));
+      check(ones > 0 && zeros > 0, "the sweep did not cross the cycle in which PERR sets");
+      check(latest_one < earliest_zero, "STATUS reads saw PERR out of order with the faulty row");
+      check(earliest_zero == latest_one + 1, "the sweep missed a cycle around the setting of PERR");
+    endtask
+
+    task test_parity_last();
+      tb_random rng = new(seed + 1500);
+      beat_t    beats[$];
+      fault_t   faults[$];
+
+      // last row of a one-batch run
+      for (int slice = 0; slice < SLICES; slice++) begin
+        beats.delete();
+        faults.delete();
+        beats.push_back(single_beat(rng));
+        faults.push_back(store_fault(slice, ROWS, 32'h1 << (slice % 2 == 0 ? K + 1 : 0)));
+        fault_run(beats, 1, faults);
+        check(done_time - fault_read_time[slice] > 2 * core_period_ns - 0.01,
+              $sformatf("last row of slice %0d read %0.2f ns before run end", slice, done_time - fault_read_time[slice]));
+        note($sformatf("last row of slice %0d read %0.0f core cycles before result_done", slice,
+                       (done_time - fault_read_time[slice]) / core_period_ns));
+      end
+
+      // last row of the last of three batches, which no drains overlap
+      beats.delete();
+      faults.delete();
+      for (int p = 0; p < 3; p++)
+        for (int b = 0; b < 40; b++) begin
+          int counts[SLICES];
+          foreach (counts[s]) counts[s] = b % 5 == 0 ? 1 : 0;
+          beats.push_back(make_beat(rng, counts, b == 39));
+        end
+      faults.push_back(store_fault(1, 3 * ROWS, 32'h1 << K));
+      fault_run(beats, 3, faults);
+      check(model.slices[1].batches == 3, $sformatf("slice 1 closed %0d batches, expected 3", model.slices[1].batches));
+
+      // a fault-free run after a faulty last row
+      beats.delete();
+      faults.delete();
+      beats.push_back(single_beat(rng));
+      fault_run(beats, 1, faults);
+
+      // core reset of an idle core with a flag set
+      faults.push_back(store_fault(2, ROWS, 32'h1 << (K + 1)));
+      fault_run(beats, 1, faults);
+      core_reset_pulse(RESET_MIN_NS);
+      first_status_after_reset("core reset of an idle core with PERR2 set");
+      after_core_reset();
+    endtask
+
+    // Random traffic with flips of bit K+1, at times with a flip above it,
+    // anywhere in the run
+    task test_parity_random();
+      tb_random rng = new(seed * 7919 + 1600);
+      for (int round = 0; round < 4; round++) begin
+        beat_t       beats[$];
+        fault_t      faults[$];
+        fault_t      none[$];
+        word_array_t golden;
+        run_model    planned;
+        int          patterns = rng.range(1, 120);
+        add_random_patterns(rng, beats, patterns, rng.chance(30));
+        planned = model_of_run(beats, patterns, none);
+        for (int s = 0; s < SLICES; s++)
+          if (rng.chance(40) || (s == SLICES - 1 && round < 3 && faults.size() == 0))
+            faults.push_back(store_fault(s, rng.range(1, ROWS * planned.slices[s].batches),
+                                         32'h1 << (K + 1) | (rng.chance(50) ? 32'h1 << rng.range(K + 2, 31) : 32'h0)));
+        golden = golden_for(beats, patterns, rng.chance(50));
+        write_run_registers(patterns, golden);
+        link_load(beats);
+        link_gap_percent = rng.range(0, 40);
+        link_enable      = 1'b1;
+        planned_faults   = faults;
+        start_run(patterns, golden);
+        background_reads(rng.range(2, 20), 1'b1);
+        finish_run(16);
+        note($sformatf("parity random run %0d: %0d patterns, %0d beats, PERR %b, pass %0d", round, patterns,
+                       run_beats, model.parity_errors, model.passes()));
+      end
+    endtask
+
+    // ========================================================================
     // Sequence
     // ========================================================================
 
-    task run(string test_name);
+    // Runs one test and checks its count of finished runs; a negative
+    // count is a minimum, for tests whose sweeps follow the design's timing
+    task run_test(string test_name);
       int required_runs;
+      runs_checked = 0;
+      case (test_name)
+        "workload":      begin test_workload();      required_runs = 1;   end
+        "rate":          begin test_rate();          required_runs = 2;   end
+        "burst":         begin test_burst();         required_runs = 1;   end
+        "store_full":    begin test_store_full();    required_runs = 2;   end
+        "xovf":          begin test_xovf();          required_runs = 4;   end
+        "log":           begin test_log();           required_runs = 3;   end
+        "regs":          begin test_regs();          required_runs = 3;   end
+        "core_reset":    begin test_core_reset();    required_runs = -45; end
+        "apb_reset":     begin test_apb_reset();     required_runs = -5;  end
+        "both_resets":   begin test_both_resets();   required_runs = 3;   end
+        "random":        begin test_random();        required_runs = 4;   end
+        "parity_single": begin test_parity_single(); required_runs = -36; end
+        "parity_double": begin test_parity_double(); required_runs = 12;  end
+        "parity_clear":  begin test_parity_clear();  required_runs = 5;   end
+        "parity_sweep":  begin test_parity_sweep();  required_runs = 20;  end
+        "parity_last":   begin test_parity_last();   required_runs = 7;   end
+        "parity_random": begin test_parity_random(); required_runs = 4;   end
+        default: begin
+          fail($sformatf("unknown test '%s'", test_name));
+          required_runs = 0;
+        end
+      endcase
+
+      wait_core_cycles(20);
+      if (required_runs >= 0)
+        check(runs_checked == required_runs, $sformatf("%s: %0d runs checked, expected %0d", test_name,
+                                                       runs_checked, required_runs));
+      else
+        check(runs_checked >= -required_runs, $sformatf("%s: %0d runs checked, expected at least %0d", test_name,
+                                                        runs_checked, -required_runs));
+      $display("test %s: %0d runs, %0d checks so far", test_name, runs_checked, checks);
+    endtask
+
+    // Both resets between two tests of one simulation, so that each test
+    // starts from the state that it would have in a simulation of its own
+    task reset_between_tests();
+      link_enable = 1'b0;
+      link_beats.delete();
+      link_pos = 0;
+      wait_core_cycles(4);
+      #(DRIVE_NS);
+      reset_count++;
+      drive_core_rst_n  = 1'b0;
+      drive_apb_presetn = 1'b0;
+      apply_pins();
+      abort_run();
+      repeat (4) @(posedge apb_pclk);
+      release_resets();
+    endtask
+
+    // test_list holds one test or several, separated by commas
+    task run(string test_list);
+      string tests[$];
+      int    first = 0;
+
+      for (int i = 0; i <= test_list.len(); i++)
+        if (i == test_list.len() || test_list[i] == ",") begin
+          if (i > first) tests.push_back(test_list.substr(first, i - 1));
+          first = i + 1;
+        end
+      clear_faults();
 
       fork
         core_side();
@@ -1512,35 +2011,16 @@
       judge_outputs = 1'b1;
       release_resets();
 
-      case (test_name)
-        "workload":    begin test_workload();    required_runs = 1;  end
-        "rate":        begin test_rate();        required_runs = 2;  end
-        "burst":       begin test_burst();       required_runs = 1;  end
-        "store_full":  begin test_store_full();  required_runs = 2;  end
-        "xovf":        begin test_xovf();        required_runs = 4;  end
-        "log":         begin test_log();         required_runs = 3;  end
-        "regs":        begin test_regs();        required_runs = 3;  end
-        "core_reset":  begin test_core_reset();  required_runs = -45; end
-        "apb_reset":   begin test_apb_reset();   required_runs = -5;  end
-        "both_resets": begin test_both_resets(); required_runs = 3;  end
-        "random":      begin test_random();      required_runs = 4;  end
-        default: begin
-          fail($sformatf("unknown test '%s'", test_name));
-          required_runs = 0;
-        end
-      endcase
-
-      wait_core_cycles(20);
-      // a negative count is a minimum, for tests whose sweeps follow the design's timing
-      if (required_runs >= 0)
-        check(runs_checked == required_runs, $sformatf("%0d runs checked, expected %0d", runs_checked, required_runs));
-      else
-        check(runs_checked >= -required_runs, $sformatf("%0d runs checked, expected at least %0d",
-                                                        runs_checked, -required_runs));
+      check(models_found == SLICES * 3, $sformatf("%0d store macro models found, expected %0d", models_found, SLICES * 3));
+      foreach (tests[i]) begin
+        if (i > 0) reset_between_tests();
+        run_test(tests[i]);
+      end
+      check(tests.size() > 0, "no test named");
       check(checks >= 20, $sformatf("only %0d checks ran", checks));
 
       if (errors == 0) begin
-        $display("test %s: %0d runs, %0d checks", test_name, runs_checked, checks);
+        $display("tests %s: %0d checks", test_list, checks);
         $display("BENCH PASS");
       end else begin
         $display("BENCH FAIL: %0d errors in %0d checks", errors, checks);
diff -ruN a/tb/xmisr_tb_fault_pkg.sv b/tb/xmisr_tb_fault_pkg.sv
--- a/tb/xmisr_tb_fault_pkg.sv
+++ b/tb/xmisr_tb_fault_pkg.sv
@@ -0,0 +1,106 @@
+// ============================================================================
+// xmisr_tb_fault_pkg.sv   store fault requests and reports
+// ============================================================================
+
+package xmisr_tb_fault_pkg;
+
+  localparam int STORE_SLICES = 4;
+
+  // ==========================================================================
+  // Requests from the bench
+  // ==========================================================================
+
+  // Write number fault_ordinal of the slice, counted from clear_faults(),
+  // stores its word xor fault_mask. An ordinal of 0 requests no fault.
+  int          fault_ordinal[STORE_SLICES]    = '{default: 0};
+  logic [31:0] fault_mask[STORE_SLICES]       = '{default: '0};
+
+  // ==========================================================================
+  // Reports from the memory models
+  // ==========================================================================
+
+  int          store_writes[STORE_SLICES]     = '{default: 0};
+  int          store_reads[STORE_SLICES]      = '{default: 0};
+  realtime     first_write_time[STORE_SLICES] = '{default: 0.0};
+  realtime     first_read_time[STORE_SLICES]  = '{default: 0.0};
+  int          last_macro[STORE_SLICES]       = '{default: -1};
+  int          last_address[STORE_SLICES]     = '{default: -1};
+  bit          fault_written[STORE_SLICES]    = '{default: 0};
+  bit          fault_read[STORE_SLICES]       = '{default: 0};
+  int          fault_macro[STORE_SLICES]      = '{default: -1};
+  int          fault_address[STORE_SLICES]    = '{default: -1};
+  realtime     fault_write_time[STORE_SLICES] = '{default: 0.0};
+  realtime     fault_read_time[STORE_SLICES]  = '{default: 0.0};
+  int          models_found                   = 0;
+
+  // ==========================================================================
+  // Bench side
+  // ==========================================================================
+
+  function automatic void clear_faults();
+    for (int s = 0; s < STORE_SLICES; s++) begin
+      fault_ordinal[s]    = 0;
+      fault_mask[s]       = '0;
+      store_writes[s]     = 0;
+      store_reads[s]      = 0;
+      fault_written[s]    = 0;
+      fault_read[s]       = 0;
+      fault_macro[s]      = -1;
+      fault_address[s]    = -1;
+      fault_write_time[s] = 0.0;
+      fault_read_time[s]  = 0.0;
+    end
+  endfunction
+
+  function automatic void request_fault(int slice, int ordinal, logic [31:0] mask);
+    fault_ordinal[slice] = ordinal;
+    fault_mask[slice]    = mask;
+  endfunction
+
+  // ==========================================================================
+  // Memory side
+  // ==========================================================================
+
+  // Counts a write and returns the bits to flip in the stored word
+  function automatic logic [31:0] take_write(int slice, int macro, int address);
+    store_writes[slice]++;
+    if (store_writes[slice] == 1) first_write_time[slice] = $realtime;
+    last_macro[slice]   = macro;
+    last_address[slice] = address;
+    if (fault_ordinal[slice] == 0 || store_writes[slice] != fault_ordinal[slice]) return '0;
+    fault_written[slice]    = 1;
+    fault_macro[slice]      = macro;
+    fault_address[slice]    = address;
+    fault_write_time[slice] = $realtime;
+    return fault_mask[slice];
+  endfunction
+
+  function automatic void take_read(int slice);
+    store_reads[slice]++;
+    if (store_reads[slice] == 1) first_read_time[slice] = $realtime;
+  endfunction
+
+  function automatic void take_fault_read(int slice);
+    if (fault_read[slice]) return;
+    fault_read[slice]      = 1;
+    fault_read_time[slice] = $realtime;
+  endfunction
+
+  // Index after a name in an instance path, as in g_slice[2] or an escaped
+  // netlist name that still holds it; -1 where the name is missing
+  function automatic int path_index(string path, string name);
+    int value = -1;
+    for (int i = 0; i + name.len() <= path.len(); i++)
+      if (path.substr(i, i + name.len() - 1) == name) begin
+        int j = i + name.len();
+        while (j < path.len() && (path.getc(j) < "0" || path.getc(j) > "9") && path.getc(j) != ".") j++;
+        while (j < path.len() && path.getc(j) >= "0" && path.getc(j) <= "9") begin
+          value = (value < 0 ? 0 : 10 * value) + int'(path.getc(j) - "0");
+          j++;
+        end
+        return value;
+      end
+    return -1;
+  endfunction
+
+endpackage
diff -ruN a/tb/xmisr_tb_model_pkg.sv b/tb/xmisr_tb_model_pkg.sv
--- a/tb/xmisr_tb_model_pkg.sv
+++ b/tb/xmisr_tb_model_pkg.sv
@@ -23,6 +23,15 @@
 
   typedef logic [31:0] word_array_t[SLICES];
 
+  // A word of the store with flipped bits: the ordinal counts the slice's
+  // store writes in the run, so write n is row (n-1) mod 32 of batch
+  // (n-1)/32 as long as no two drains overlap
+  typedef struct {
+    int          slice;
+    int          ordinal;
+    logic [31:0] mask;
+  } fault_t;
+
   function automatic logic [31:0] signature_step(input logic [31:0] value);
     return {value[30:0], 1'b0} ^ (value[31] ? POLY : 32'h0);
   endfunction
@@ -90,6 +99,7 @@
     bit          x_overflow;
     int          batches;
     logic [31:0] history[$];
+    logic [31:0] row_faults[int];
 
     function new();
       clear();
@@ -104,6 +114,7 @@
       batches        = 0;
       history.delete();
       history.push_back(accumulator);
+      row_faults.delete();
     endfunction
 
     function void fold(logic bit_value);
@@ -125,6 +136,7 @@
         logic [K:0] reduced;
         int         pivot;
         for (int k = 0; k <= K; k++) row[k] = planes[k][i];
+        if (row_faults.exists(batches * ROWS + i)) row ^= row_faults[batches * ROWS + i][K:0];
 
         reduced = row;
         for (int j = 1; j <= K; j++)
@@ -193,6 +205,7 @@
     int          beats_taken;
     int          intervals;
     logic [31:0] log_words[int];
+    logic [3:0]  parity_errors;
 
     function new();
       foreach (slices[s]) slices[s] = new();
@@ -201,6 +214,7 @@
       patterns_ended = 0;
       beats_taken = 0;
       intervals = 0;
+      parity_errors = '0;
     endfunction
 
     function void start(int run_patterns, word_array_t run_golden);
@@ -210,9 +224,16 @@
       patterns_ended = 0;
       beats_taken    = 0;
       intervals      = 0;
+      parity_errors  = '0;
       log_words.delete();
     endfunction
 
+    // Bits 0 to K+1 are checked, so an odd count there sets the flag
+    function void plan_fault(fault_t fault);
+      slices[fault.slice].row_faults[fault.ordinal - 1] = fault.mask;
+      if (^fault.mask[K+1:0]) parity_errors[fault.slice] = 1'b1;
+    endfunction
+
     function bit ended();
       return patterns_ended >= patterns;
     endfunction
@@ -239,7 +260,7 @@
     endfunction
 
     function bit passes();
-      if (x_overflow() != 0) return 0;
+      if (x_overflow() != 0 || parity_errors != 0) return 0;
       foreach (slices[s])
         if (slices[s].accumulator !== golden[s]) return 0;
       return 1;
@@ -258,6 +279,7 @@
       status[2]     = passes();
       status[3]     = !passes();
       status[7:4]   = x_overflow();
+      status[11:8]  = parity_errors;
       status[12]    = intervals == LOG_ENTRIES;
       status[22:16] = 7'(intervals);
       return status;
@@ -276,4 +298,19 @@
     return model.accumulators();
   endfunction
 
+  // The model of a planned run with store faults, for golden values and
+  // batch counts
+  function automatic run_model model_of_run(const ref beat_t beats[$], input int patterns,
+                                            input fault_t faults[$]);
+    run_model    model = new();
+    word_array_t zero  = '{default: '0};
+    model.start(patterns, zero);
+    foreach (faults[i]) model.plan_fault(faults[i]);
+    foreach (beats[i]) begin
+      if (model.ended()) break;
+      model.take_beat(beats[i]);
+    end
+    return model;
+  endfunction
+
 endpackage
diff -ruN a/tb/xmisr_tb_sram_model.sv b/tb/xmisr_tb_sram_model.sv
--- a/tb/xmisr_tb_sram_model.sv
+++ b/tb/xmisr_tb_sram_model.sv
@@ -0,0 +1,95 @@
+// ============================================================================
+// xmisr_tb_sram_model.sv   256x32 SRAM model with store fault injection
+// ============================================================================
+
+module RM_IHPSG13_1P_256x32_c2_bm_bist (
+  input  wire        A_CLK,
+  input  wire        A_MEN,
+  input  wire        A_WEN,
+  input  wire        A_REN,
+  input  wire [7:0]  A_ADDR,
+  input  wire [31:0] A_DIN,
+  input  wire        A_DLY,
+  output wire [31:0] A_DOUT,
+  input  wire [31:0] A_BM,
+  input  wire        A_BIST_CLK,
+  input  wire        A_BIST_EN,
+  input  wire        A_BIST_MEN,
+  input  wire        A_BIST_WEN,
+  input  wire        A_BIST_REN,
+  input  wire [7:0]  A_BIST_ADDR,
+  input  wire [31:0] A_BIST_DIN,
+  input  wire [31:0] A_BIST_BM
+);
+
+  import xmisr_tb_fault_pkg::*;
+
+  // ==========================================================================
+  // Port select
+  // ==========================================================================
+
+  wire        clock      = A_BIST_EN ? A_BIST_CLK  : A_CLK;
+  wire        enable     = A_BIST_EN ? A_BIST_MEN  : A_MEN;
+  wire        write      = A_BIST_EN ? A_BIST_WEN  : A_WEN;
+  wire        read       = A_BIST_EN ? A_BIST_REN  : A_REN;
+  wire [7:0]  address    = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
+  wire [31:0] write_data = A_BIST_EN ? A_BIST_DIN  : A_DIN;
+  wire [31:0] bit_mask   = A_BIST_EN ? A_BIST_BM   : A_BM;
+
+  // ==========================================================================
+  // Place in the store
+  // ==========================================================================
+
+  // Store macros sit under g_slice[S] and g_macro[M], the log macro under
+  // neither; slice stays -1 there and the macro takes no fault
+  int slice = -1;
+  int macro = -1;
+
+  initial begin
+    string path;
+    path  = $sformatf("%m");
+    slice = path_index(path, "g_slice");
+    macro = path_index(path, "g_macro");
+    if (slice < 0 || slice >= STORE_SLICES || macro < 0) begin
+      slice = -1;
+      macro = -1;
+    end else begin
+      models_found++;
+    end
+  end
+
+  // ==========================================================================
+  // Array and read register
+  // ==========================================================================
+
+  logic [31:0] memory[256];
+  logic [31:0] read_word;
+  bit          corrupted[256];
+  logic [31:0] merged;
+  logic [31:0] flip;
+
+  initial
+    for (int a = 0; a < 256; a++) corrupted[a] = 1'b0;
+
+  // A write through the read port returns the word as written, without the
+  // injected flip, which stands for a cell upset after the write
+  always @(posedge clock) begin
+    if (enable && write) begin
+      merged = (memory[address] & ~bit_mask) | (write_data & bit_mask);
+      flip   = slice >= 0 ? take_write(slice, macro, int'(address)) : '0;
+      memory[address]    <= merged ^ flip;
+      corrupted[address] =  flip != '0;
+      if (read) read_word <= merged;
+    end else if (enable && read) begin
+      read_word <= memory[address];
+      if (slice >= 0) take_read(slice);
+      if (corrupted[address]) begin
+        corrupted[address] = 1'b0;
+        take_fault_read(slice);
+      end
+    end
+  end
+
+  assign A_DOUT = read_word;
+
+endmodule
