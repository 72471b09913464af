--- a/tb/hollyhock_xmisr_tb.sv
+++ b/tb/hollyhock_xmisr_tb.sv
@@ -802,13 +802,20 @@
       foreach (model.log_words[w]) log_known[w] = model.log_words[w];
 
       // every planned fault reached its own word, and the eliminator read it
-      // before run end
+      // before run end. A START takes the store back to slot 0, so batch b
+      // of the run lies in slot b mod 32.
       foreach (run_faults[i]) begin
         int           slice  = run_faults[i].slice;
+        int           slot   = (run_faults[i].ordinal - 1) / ROWS % SLOTS;
+        int           row    = (run_faults[i].ordinal - 1) % ROWS;
         store_fault_t report = fault_report(slice, run_faults[i].ordinal);
         check(report.written && report.read && report.read_ordinal == run_faults[i].ordinal,
               $sformatf("fault of slice %0d at row %0d: written %0d, read %0d as row %0d", slice,
                         run_faults[i].ordinal, report.written, report.read, report.read_ordinal));
+        check(report.macro == store_macro(slot, row) && report.address == store_word(slot, row),
+              $sformatf("fault of slice %0d at row %0d written to word %0d of macro %0d, expected word %0d of macro %0d (slot %0d)",
+                        slice, run_faults[i].ordinal, report.address, report.macro, store_word(slot, row),
+                        store_macro(slot, row), slot));
         check(report.read_time < done_time,
               $sformatf("faulty word of slice %0d read %0.1f ns after run end", slice, report.read_time - done_time));
       end
@@ -2634,69 +2641,85 @@
     // ========================================================================
 
     // A single flip of bit 0, K or K+1 in each macro of each slice. Row i of
-    // slot s lies in macro (32s+i) mod 3. The row is chosen from the slot
-    // expected for the run, which follows from the slots of the last two
-    // runs, and the macro that the flip reached is checked.
+    // every slot lies in macro i mod 4, and batch b of a run in slot b. The
+    // three flips of a slice and macro fall in slots 0 to 7, 8 to 23 and 24
+    // to 31, the last band being words 192 to 255, which a store of 24
+    // slots does not have.
     task test_parity_single();
-      tb_random rng          = new(seed + 1100);
-      int       bits[3]      = '{0, K, K + 1};
-      int       slot[SLICES] = '{default: -1};
-      int       step[SLICES] = '{default: 0};
-      int       changed      = 0;
-      int       attempts     = 0;
+      tb_random rng         = new(seed + 1100);
+      int       bits[3]     = '{0, K, K + 1};
+      int       lowest[3]   = '{0, 8, BASE_SLOTS};
+      int       highest[3]  = '{7, BASE_SLOTS - 1, SLOTS - 1};
+      bit       hit[3][SLICES][MACROS];
+      bit       deep[SLICES][MACROS];
+      int       changed     = 0;
+      foreach (hit[b, s, m]) hit[b][s][m] = 1'b0;
+      foreach (deep[s, m]) deep[s][m] = 1'b0;
+
       for (int b = 0; b < 3; b++)
-        for (int macro = 0; macro < 3; macro++)
+        for (int macro = 0; macro < MACROS; macro++)
           for (int slice = 0; slice < SLICES; slice++) begin
-            int hit = -1;
-            for (int attempt = 0; attempt < 3 && hit != macro; attempt++) begin
-              beat_t  beats[$];
-              fault_t faults[$];
-              int     row = macro;
-              if (slot[slice] >= 0)
-                for (int r = 2; r >= 0; r--)
-                  if ((ROWS * ((slot[slice] + step[slice]) % 24) + r) % 3 == macro) row = r;
-              beats.push_back(single_beat(rng));
-              faults.push_back(store_fault(slice, row + 1, 32'h1 << bits[b]));
-              fault_run(beats, 1, faults);
-              attempts++;
-
-              if (bits[b] == K + 1)
-                check(same_words(model.accumulators(), expected_accumulators(beats, 1)),
-                      "a flip of the parity bit changed the expected signatures");
-              else if (!same_words(model.accumulators(), expected_accumulators(beats, 1)))
-                changed++;
-
-              hit = fault_report(slice, row + 1).macro;
-              foreach (slot[s]) begin
-                int index = 3 * last_address[s] + last_macro[s];
-                check(index % ROWS == ROWS - 1, $sformatf("last store write of slice %0d at word %0d of macro %0d",
-                                                          s, last_address[s], last_macro[s]));
-                if (slot[s] >= 0) step[s] = (index / ROWS - slot[s] + 24) % 24;
-                slot[s] = index / ROWS;
-              end
+            int           band    = (b + macro + slice) % 3;
+            int           slot    = rng.range(lowest[band], highest[band]);
+            int           row     = macro + MACROS * rng.range(0, ROWS / MACROS - 1);
+            int           ordinal = ROWS * slot + row + 1;
+            beat_t        beats[$];
+            fault_t       faults[$];
+            store_fault_t report;
+            for (int p = 0; p <= slot; p++) beats.push_back(single_beat(rng));
+            faults.push_back(store_fault(slice, ordinal, 32'h1 << bits[b]));
+            fault_run(beats, slot + 1, faults);
+
+            if (bits[b] == K + 1)
+              check(same_words(model.accumulators(), expected_accumulators(beats, slot + 1)),
+                    "a flip of the parity bit changed the expected signatures");
+            else if (!same_words(model.accumulators(), expected_accumulators(beats, slot + 1)))
+              changed++;
+
+            report = fault_report(slice, ordinal);
+            if (report.macro >= 0 && report.macro < MACROS) begin
+              hit[b][slice][report.macro] = 1'b1;
+              if (report.address >= BASE_SLOTS * ROWS / MACROS) deep[slice][report.macro] = 1'b1;
             end
-            check(hit == macro, $sformatf("no flip of bit %0d reached macro %0d of slice %0d", bits[b], macro, slice));
+
+            // every slice ends the run on the last row of the run's last slot
+            foreach (last_macro[s])
+              check(last_macro[s] == store_macro(slot, ROWS - 1) && last_address[s] == store_word(slot, ROWS - 1),
+                    $sformatf("last store write of slice %0d at word %0d of macro %0d, expected word %0d of macro %0d",
+                              s, last_address[s], last_macro[s], store_word(slot, ROWS - 1),
+                              store_macro(slot, ROWS - 1)));
           end
-      note($sformatf("single flips: %0d runs for 36 cases, %0d flips of bit 0 or K changed a signature", attempts, changed));
+
+      foreach (hit[b, s, m])
+        check(hit[b][s][m], $sformatf("no flip of bit %0d reached macro %0d of slice %0d", bits[b], m, s));
+      foreach (deep[s, m])
+        check(deep[s][m], $sformatf("no flip reached words %0d to 255 of macro %0d of slice %0d",
+                                    BASE_SLOTS * ROWS / MACROS, m, s));
+      note($sformatf("single flips: 48 cases in 48 runs, 16 of them in slots %0d to %0d, %0d flips of bit 0 or K changed a signature",
+                     BASE_SLOTS, SLOTS - 1, changed));
     endtask
 
-    // Two flips in bits 0 to K+1, and one above K+1, are not seen
+    // Two flips in bits 0 to K+1, and one above K+1, are not seen. Each
+    // macro of each slice takes one, in slots 0 to 7 or 24 to 31.
     task test_parity_double();
       tb_random    rng      = new(seed + 1200);
       logic [31:0] masks[6] = '{32'h1 | 32'h1 << (K + 1), 32'h1 << K | 32'h1 << (K + 1), 32'h1 << 1 | 32'h1 << 7,
                                 32'h1 | 32'h1 << K, 32'h1 << (K + 2), 32'h1 << 31};
       int          changed  = 0;
-      for (int i = 0; i < 12; i++) begin
+      for (int i = 0; i < SLICES * MACROS; i++) begin
         beat_t  beats[$];
         fault_t faults[$];
         int     slice = i % SLICES;
-        beats.push_back(single_beat(rng));
-        faults.push_back(store_fault(slice, rng.range(1, ROWS), masks[i % 6]));
-        fault_run(beats, 1, faults, i >= 6);
+        int     macro = (i / SLICES + slice) % MACROS;
+        int     slot  = (slice + macro) % 2 == 1 ? rng.range(BASE_SLOTS, SLOTS - 1) : rng.range(0, 7);
+        int     row   = macro + MACROS * rng.range(0, ROWS / MACROS - 1);
+        for (int p = 0; p <= slot; p++) beats.push_back(single_beat(rng));
+        faults.push_back(store_fault(slice, ROWS * slot + row + 1, masks[i % 6]));
+        fault_run(beats, slot + 1, faults, i >= SLICES * MACROS / 2);
         check(model.parity_errors == 0, "an even flip was expected to set a flag");
-        if (!same_words(model.accumulators(), expected_accumulators(beats, 1))) changed++;
+        if (!same_words(model.accumulators(), expected_accumulators(beats, slot + 1))) changed++;
       end
-      note($sformatf("undetected flips: %0d of 12 changed a signature", changed));
+      note($sformatf("undetected flips: %0d of %0d changed a signature", changed, SLICES * MACROS));
       check(changed > 0, "no undetected flip changed a signature");
     endtask
 
@@ -2925,8 +2948,9 @@
       end
     endtask
 
-    // All four slices in one run, each set at its own edge, and two slices
-    // with the same traffic whose faulty words are read at one edge
+    // All four slices in one run, each set at its own edge from its own
+    // macro, and two slices with the same traffic whose faulty words in
+    // macro 3 are read at one edge
     task test_parity_slices();
       tb_random rng       = new(seed + 1700);
       int       bits[4]   = '{K + 1, 0, K, K + 1};
@@ -2935,7 +2959,7 @@
       beat_t    beat;
 
       beats.push_back(make_beat(rng, '{1, 2, 0, 2}, 1'b1));
-      for (int s = 0; s < SLICES; s++) faults.push_back(store_fault(s, 3 + 8 * s, 32'h1 << bits[s]));
+      for (int s = 0; s < SLICES; s++) faults.push_back(store_fault(s, 3 + 9 * s, 32'h1 << bits[s]));
       timed_sweep("four slices", beats, 1, faults);
 
       beats.delete();
@@ -2944,18 +2968,21 @@
       beat.data[96 +: 32]  = beat.data[32 +: 32];
       beat.xflag[96 +: 32] = beat.xflag[32 +: 32];
       beats.push_back(beat);
-      faults.push_back(store_fault(1, 10, 32'h1 << (K + 1)));
-      faults.push_back(store_fault(3, 10, 32'h1));
+      faults.push_back(store_fault(1, 16, 32'h1 << (K + 1)));
+      faults.push_back(store_fault(3, 16, 32'h1));
       timed_sweep("PERR1 and PERR3 in one cycle", beats, 1, faults, 1'b0, 4'b1010);
     endtask
 
     // Two faults of one slice in different batches of one run. The flag
     // stays set, the run ends once with FAIL and only that slice's flag.
+    // The second round puts its second fault in slot 28, word 229 of
+    // macro 3.
     task test_parity_twice();
       tb_random rng = new(seed + 1800);
       for (int round = 0; round < 2; round++) begin
-        int          slice  = round == 0 ? 2 : 0;
-        int          second = 3 * ROWS + 21;
+        int          slice    = round == 0 ? 2 : 0;
+        int          patterns = round == 0 ? 5 : 30;
+        int          second   = round == 0 ? 3 * ROWS + 21 : 28 * ROWS + 24;
         beat_t       beats[$];
         fault_t      faults[$];
         word_array_t golden;
@@ -2966,16 +2993,16 @@
         int          between = 0;
         int          after   = 0;
 
-        for (int p = 0; p < 5; p++) beats.push_back(single_beat(rng));
+        for (int p = 0; p < patterns; p++) beats.push_back(single_beat(rng));
         faults.push_back(store_fault(slice, 6, 32'h1 << (K + 1)));
         faults.push_back(store_fault(slice, second, 32'h1 << (round == 0 ? 0 : K)));
-        golden = model_of_run(beats, 5, faults).accumulators();
-        write_run_registers(5, golden);
+        golden = model_of_run(beats, patterns, faults).accumulators();
+        write_run_registers(patterns, golden);
         link_load(beats);
         link_gap_percent = 0;
         link_enable      = 1'b1;
         planned_faults   = faults;
-        start_run(5, golden);
+        start_run(patterns, golden);
         status_trace(earliest, latest);
         finish_run();
 
@@ -2985,8 +3012,8 @@
           if (earliest[i] >= first_read + 3 && latest[i] < second_read + 3) between++;
           if (earliest[i] >= second_read + 3) after++;
         end
-        check(model.slices[slice].batches == 5, $sformatf("slice %0d closed %0d batches, expected 5", slice,
-                                                          model.slices[slice].batches));
+        check(model.slices[slice].batches == patterns, $sformatf("slice %0d closed %0d batches, expected %0d", slice,
+                                                                 model.slices[slice].batches, patterns));
         check(model.parity_errors == 4'b1 << slice && !model.passes(),
               $sformatf("two faults of slice %0d: model flags %b", slice, model.parity_errors));
         check(result_done === 1'b1 && result_fail === 1'b1 && done_rises == 1,
@@ -3045,24 +3072,31 @@
     endtask
 
     // Single flips in words that one drain writes while the other drain of
-    // the slice writes another macro. Three one-beat patterns close three
-    // batches in consecutive cycles, so batches 0 and 1 drain together.
+    // the slice writes another macro. Back-to-back one-beat patterns keep
+    // both drains busy, so they take the batches in pairs and write batches
+    // 2n and 2n+1 together. Half the cases lie in batches 0 and 1, the
+    // others in batches 24 and 25, at words 192 to 207.
     task test_parity_overlap();
       tb_random rng     = new(seed + 2000);
       int       bits[3] = '{0, K, K + 1};
-      bit       hit[3][SLICES][3];
+      bit       hit[3][SLICES][MACROS];
+      bit       deep[SLICES][MACROS];
       int       changed[SLICES] = '{default: 0};
       foreach (hit[b, s, m]) hit[b][s][m] = 1'b0;
+      foreach (deep[s, m]) deep[s][m] = 1'b0;
       for (int b = 0; b < 3; b++)
-        for (int shift = 0; shift < 3; shift++) begin
+        for (int shift = 0; shift < MACROS; shift++) begin
+          int     first    = (b + shift) % 2 == 1 ? BASE_SLOTS : 0;
+          int     patterns = first + 3;
           beat_t  beats[$];
           fault_t faults[$];
-          for (int p = 0; p < 3; p++) beats.push_back(single_beat(rng));
+          for (int p = 0; p < patterns; p++) beats.push_back(single_beat(rng));
           for (int s = 0; s < SLICES; s++)
-            faults.push_back(store_fault(s, (s % 2 == 0 ? ROWS : 0) + 4 + 6 * s + shift, 32'h1 << bits[b]));
-          fault_run(beats, 3, faults, 1'b1);
+            faults.push_back(store_fault(s, ROWS * (first + (s % 2 == 0 ? 1 : 0)) + 4 + 6 * s + shift,
+                                         32'h1 << bits[b]));
+          fault_run(beats, patterns, faults, 1'b1);
           begin
-            word_array_t clean = expected_accumulators(beats, 3);
+            word_array_t clean = expected_accumulators(beats, patterns);
             foreach (clean[s])
               if (model.slices[s].accumulator !== clean[s]) changed[s]++;
           end
@@ -3070,12 +3104,18 @@
             store_fault_t report = fault_report(faults[i].slice, faults[i].ordinal);
             check(report.overlapped, $sformatf("bit %0d flip at row %0d of slice %0d: no other drain wrote in its cycle",
                                                bits[b], faults[i].ordinal, faults[i].slice));
-            if (report.macro >= 0) hit[b][faults[i].slice][report.macro] = 1'b1;
+            if (report.macro >= 0 && report.macro < MACROS) begin
+              hit[b][faults[i].slice][report.macro] = 1'b1;
+              if (report.address >= BASE_SLOTS * ROWS / MACROS) deep[faults[i].slice][report.macro] = 1'b1;
+            end
           end
         end
       foreach (hit[b, s, m])
         check(hit[b][s][m], $sformatf("no overlapped flip of bit %0d reached macro %0d of slice %0d", bits[b], m, s));
-      note($sformatf("overlapped flips: 36 cases in 9 runs, changed signatures by slice %0d %0d %0d %0d", changed[0],
+      foreach (deep[s, m])
+        check(deep[s][m], $sformatf("no overlapped flip reached words %0d to 255 of macro %0d of slice %0d",
+                                    BASE_SLOTS * ROWS / MACROS, m, s));
+      note($sformatf("overlapped flips: 48 cases in 12 runs, changed signatures by slice %0d %0d %0d %0d", changed[0],
                      changed[1], changed[2], changed[3]));
       foreach (changed[s])
         check(changed[s] > 0, $sformatf("no overlapped flip of bit 0 or K changed the signature of slice %0d", s));
@@ -3524,9 +3564,9 @@
         "apb_reset":      begin test_apb_reset();      required_runs = -5;  end
         "both_resets":    begin test_both_resets();    required_runs = 3;   end
         "random":         begin test_random();         required_runs = 4;   end
-        "parity_single":  begin test_parity_single();  required_runs = -36; end
-        "parity_overlap": begin test_parity_overlap(); required_runs = 9;   end
-        "parity_double":  begin test_parity_double();  required_runs = 12;  end
+        "parity_single":  begin test_parity_single();  required_runs = 48;  end
+        "parity_overlap": begin test_parity_overlap(); required_runs = 12;  end
+        "parity_double":  begin test_parity_double();  required_runs = 16;  end
         "parity_clear":   begin test_parity_clear();   required_runs = 5;   end
         "parity_twice":   begin test_parity_twice();   required_runs = 2;   end
         "parity_sweep":   begin test_parity_sweep();   required_runs = -16; end
@@ -3613,7 +3653,8 @@
       judge_outputs = 1'b1;
       release_resets();
 
-      check(models_found == SLICES * 3, $sformatf("%0d store macro models found, expected %0d", models_found, SLICES * 3));
+      check(models_found == SLICES * MACROS, $sformatf("%0d store macro models found, expected %0d", models_found,
+                                                       SLICES * MACROS));
       check(log_models_found == 1, $sformatf("%0d log macro models found, expected 1", log_models_found));
       foreach (tests[i]) begin
         if (i > 0) reset_between_tests();
--- a/tb/xmisr_tb_fault_pkg.sv
+++ b/tb/xmisr_tb_fault_pkg.sv
@@ -4,10 +4,11 @@
 
 package xmisr_tb_fault_pkg;
 
-  localparam int STORE_SLICES = 4;
-  localparam int STORE_MACROS = 3;
-  localparam int STORE_SLOTS  = 24;
-  localparam int SLOT_ROWS    = 32;
+  // Store shape of the reference model
+  localparam int STORE_SLICES = xmisr_tb_model_pkg::SLICES;
+  localparam int STORE_MACROS = xmisr_tb_model_pkg::MACROS;
+  localparam int STORE_SLOTS  = xmisr_tb_model_pkg::SLOTS;
+  localparam int SLOT_ROWS    = xmisr_tb_model_pkg::ROWS;
 
   // One requested fault and what the memory models saw of it
   typedef struct {
