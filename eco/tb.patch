--- a/tb/ted_ref_pkg.sv
+++ b/tb/ted_ref_pkg.sv
@@ -12,6 +12,7 @@
 
   typedef struct packed {
     logic       enable;
+    logic       freeze;
     logic [6:0] start;
     logic [6:0] size;
     logic [4:0] kp;
@@ -32,7 +33,7 @@
     bit     zero;
   } detail_t;
 
-  localparam config_t RESET_CONFIG = '{enable: 1'b0, start: 7'd0, size: 7'd64, kp: 5'd2, ki: 5'd6};
+  localparam config_t RESET_CONFIG = '{enable: 1'b0, freeze: 1'b0, start: 7'd0, size: 7'd64, kp: 5'd2, ki: 5'd6};
 
   localparam int ANGLE [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                                 652, 326, 163, 81, 41, 20, 10, 5};
@@ -234,4 +235,13 @@
     return word[31:8];
   endfunction
 
+  // A frozen spectrum repeats the last word and leaves the integrator alone
+  function automatic logic [23:0] loop_word(logic [15:0] phase, config_t value, logic [23:0] last_word,
+                                            inout logic [31:0] integrator);
+    if (value.freeze) begin
+      return last_word;
+    end
+    return loop_step(phase, int'(value.kp), int'(value.ki), integrator);
+  endfunction
+
 endpackage
--- a/tb/ted_tb.sv
+++ b/tb/ted_tb.sv
@@ -22,6 +22,8 @@
   localparam logic [11:0] ADDR_EVENTS  = 12'h01C;
   localparam logic [11:0] ADDR_PHASE   = 12'h020;
 
+  localparam logic [23:0] ID_PART_VERSION = 24'h7ED002;
+
   localparam int STALL_CYCLES   = 150;
   localparam int APB_WAIT_LIMIT = 400;
   localparam int FLUSH_CYCLES   = 8;
@@ -198,9 +200,10 @@
            && value.kp <= 16 && value.ki <= 16;
   endfunction
 
-  function automatic config_t make_config(bit enable, int start, int size, int kp, int ki);
+  function automatic config_t make_config(bit enable, int start, int size, int kp, int ki, bit freeze = 1'b0);
     config_t value;
     value.enable = enable;
+    value.freeze = freeze;
     value.start = 7'(start);
     value.size = 7'(size);
     value.kp = 5'(kp);
@@ -227,6 +230,7 @@
     int          index;
     int          epoch;
     logic [31:0] integrator;
+    logic [23:0] word;
     int          delivered;
     int          zeros;
   } hypothesis_t;
@@ -242,6 +246,7 @@
     fresh.index = index;
     fresh.epoch = epoch;
     fresh.integrator = 32'd0;
+    fresh.word = 24'd0;
     fresh.delivered = 0;
     fresh.zeros = 0;
     hypotheses.delete();
@@ -262,12 +267,15 @@
   endfunction
 
   function automatic bit same_hypothesis(hypothesis_t a, hypothesis_t b);
-    return a.index == b.index && a.epoch == b.epoch && a.integrator == b.integrator
+    return a.index == b.index && a.epoch == b.epoch && a.integrator == b.integrator && a.word == b.word
            && a.delivered == b.delivered && a.zeros == b.zeros;
   endfunction
 
   function automatic void match_word(logic [23:0] word);
     hypothesis_t next [$];
+    hypothesis_t kept [$];
+    int          next_latency [$];
+    bit          in_limit;
     hypothesis_t candidate;
     detail_t     detail;
     logic [31:0] integrator;
@@ -277,7 +285,6 @@
     int          index;
     int          floor;
     int          skip;
-    int          latency;
 
     first_miss = "";
     foreach (hypotheses[h]) begin
@@ -290,12 +297,13 @@
           end
           detail = spectrum_detail(entries[index].data, int'(epoch_config[e].start), int'(epoch_config[e].size));
           integrator = hypotheses[h].integrator;
-          expected = loop_step(detail.phase, int'(epoch_config[e].kp), int'(epoch_config[e].ki), integrator);
+          expected = loop_word(detail.phase, epoch_config[e], hypotheses[h].word, integrator);
           if (expected == word) begin
             candidate = hypotheses[h];
             candidate.index = index + 1;
             candidate.epoch = e;
             candidate.integrator = integrator;
+            candidate.word = expected;
             candidate.delivered++;
             candidate.zeros += int'(detail.zero);
             duplicate = 1'b0;
@@ -304,22 +312,15 @@
                 duplicate = 1'b1;
               end
             end
-            if (!duplicate && next.size() < HYPOTHESIS_CAP) begin
+            if (!duplicate) begin
               next.push_back(candidate);
-            end
-            latency = int'(edge_count - entries[index].last_edge);
-            entries[index].delivered_edge = edge_count;
-            entries[index].latency = latency;
-            if (latency > latency_max) begin
-              latency_max = latency;
-            end
-            if (real'(latency) > latency_limit) begin
-              report_error($sformatf("spectrum %0d latency %0d cycles exceeds %0.1f", index, latency, latency_limit));
+              next_latency.push_back(int'(edge_count - entries[index].last_edge));
             end
           end else if (first_miss == "") begin
-            first_miss = $sformatf("spectrum %0d (beat 15 at edge %0d) expects %h: phase %h zero %0d, s=%0d W=%0d KP=%0d KI=%0d",
+            first_miss = $sformatf("spectrum %0d (beat 15 at edge %0d) expects %h: phase %h zero %0d, s=%0d W=%0d KP=%0d KI=%0d FREEZE=%0d",
                                    index, entries[index].last_edge, expected, detail.phase, detail.zero,
-                                   epoch_config[e].start, epoch_config[e].size, epoch_config[e].kp, epoch_config[e].ki);
+                                   epoch_config[e].start, epoch_config[e].size, epoch_config[e].kp, epoch_config[e].ki,
+                                   epoch_config[e].freeze);
           end
         end
         skip = skip_epoch(index, floor);
@@ -331,8 +332,30 @@
       end
     end
 
+    // Frozen spectra repeat the last word, so where acceptance is uncertain
+    // one word can match several spectra. A match past the latency limit is
+    // then dropped if another one lies within it.
     if (next.size() > 0) begin
-      hypotheses = next;
+      in_limit = 1'b0;
+      foreach (next_latency[n]) begin
+        if (real'(next_latency[n]) <= latency_limit) begin
+          in_limit = 1'b1;
+        end
+      end
+      if (!in_limit) begin
+        report_error($sformatf("spectrum %0d latency %0d cycles exceeds %0.1f", next[0].index - 1, next_latency[0],
+                               latency_limit));
+      end
+      foreach (next[n]) begin
+        if ((in_limit && real'(next_latency[n]) > latency_limit) || kept.size() >= HYPOTHESIS_CAP) begin
+          continue;
+        end
+        kept.push_back(next[n]);
+        entries[next[n].index - 1].delivered_edge = edge_count;
+        entries[next[n].index - 1].latency = next_latency[n];
+        latency_max = larger(latency_max, next_latency[n]);
+      end
+      hypotheses = kept;
       return;
     end
 
@@ -349,7 +372,7 @@
         if (epoch_config[e].enable) begin
           detail = spectrum_detail(entries[index].data, int'(epoch_config[e].start), int'(epoch_config[e].size));
           integrator = hypotheses[0].integrator;
-          void'(loop_step(detail.phase, int'(epoch_config[e].kp), int'(epoch_config[e].ki), integrator));
+          hypotheses[0].word = loop_word(detail.phase, epoch_config[e], hypotheses[0].word, integrator);
           hypotheses[0].integrator = integrator;
           hypotheses[0].index = index + 1;
           hypotheses[0].epoch = e;
@@ -860,6 +883,7 @@
     case (address)
       ADDR_CTRL: begin
         shadow.enable = data[0];
+        shadow.freeze = data[1];
       end
       ADDR_WINDOW: begin
         shadow.start = data[6:0];
@@ -872,8 +896,8 @@
       ADDR_COMMIT: begin
         if (!error_flag) begin
           if (!config_legal(committed)) begin
-            report_error($sformatf("commit of illegal s=%0d W=%0d KP=%0d KI=%0d completed without pslverr",
-                                   committed.start, committed.size, committed.kp, committed.ki));
+            report_error($sformatf("commit of illegal s=%0d W=%0d KP=%0d KI=%0d FREEZE=%0d completed without pslverr",
+                                   committed.start, committed.size, committed.kp, committed.ki, committed.freeze));
           end
           epoch = add_epoch(committed);
           epoch_high = epoch;
@@ -937,6 +961,10 @@
   // Configuration helpers
   // ---------------------------------------------------------------------------
 
+  function automatic logic [31:0] ctrl_word(config_t value);
+    return {30'd0, value.freeze, value.enable};
+  endfunction
+
   function automatic logic [31:0] window_word(config_t value);
     return {9'd0, value.size, 9'd0, value.start};
   endfunction
@@ -946,7 +974,7 @@
   endfunction
 
   task automatic write_shadows(config_t value);
-    reg_write(ADDR_CTRL, {31'd0, value.enable});
+    reg_write(ADDR_CTRL, ctrl_word(value));
     reg_write(ADDR_WINDOW, window_word(value));
     reg_write(ADDR_GAIN, gain_word(value));
   endtask
@@ -992,6 +1020,9 @@
     if (epoch_low == epoch_high && status[0] !== epoch_config[epoch_low].enable) begin
       report_error($sformatf("%s: STATUS.ENABLE %b, active enable %b", where, status[0], epoch_config[epoch_low].enable));
     end
+    if (epoch_low == epoch_high && status[3] !== epoch_config[epoch_low].freeze) begin
+      report_error($sformatf("%s: STATUS.FREEZE %b, active freeze %b", where, status[3], epoch_config[epoch_low].freeze));
+    end
     if (core_reset_flag >= 0 && status[1] !== core_reset_flag[0]) begin
       report_error($sformatf("%s: STATUS.CORE_RESET %b, expected %0d", where, status[1], core_reset_flag));
     end
@@ -1007,7 +1038,7 @@
     if (hypotheses.size() == 1 && hypotheses[0].delivered > 0 && status[11:8] == 4'd0) begin
       report_error($sformatf("%s: STATUS.RING_MAX 0 after %0d spectra", where, hypotheses[0].delivered));
     end
-    if (status[31:12] !== 20'd0 || status[7:3] !== 5'd0) begin
+    if (status[31:12] !== 20'd0 || status[7:4] !== 4'd0) begin
       report_error($sformatf("%s: STATUS unused bits set, %h", where, status));
     end
 
@@ -1034,6 +1065,29 @@
     end
   endtask
 
+  // STATUS.ENABLE and STATUS.FREEZE once a commit has been taken
+  task automatic expect_active(config_t value, string where);
+    logic [31:0] status;
+    wait_commit();
+    reg_read(ADDR_STATUS, status);
+    if (status[0] !== value.enable || status[3] !== value.freeze) begin
+      report_error($sformatf("%s: STATUS %h, active enable %b freeze %b", where, status, value.enable, value.freeze));
+    end
+  endtask
+
+  // Every word from first_word on must repeat the word before it, which is 0
+  // when no word has come since the core reset.
+  function automatic void check_held(int first_word, string where);
+    logic [23:0] held;
+    held = (first_word > 0) ? observed_words[first_word - 1] : 24'd0;
+    for (int n = first_word; n < observed_words.size(); n++) begin
+      if (observed_words[n] !== held) begin
+        report_error($sformatf("%s: frozen word %0d is %h, held word %h", where, n - first_word, observed_words[n], held));
+        return;
+      end
+    end
+  endfunction
+
   // One snapshot must hold together while spectra arrive
   task automatic check_snapshot(string where);
     logic [31:0] status;
@@ -1111,8 +1165,8 @@
     wait_edges(10);
     check_outputs = 1'b1;
     reg_read(ADDR_ID, id);
-    if (id[31:8] !== 24'h7ED001) begin
-      report_error($sformatf("ID %h, expected 7ED001xx", id));
+    if (id[31:8] !== ID_PART_VERSION) begin
+      report_error($sformatf("ID %h, expected %hxx", id, ID_PART_VERSION));
     end
     lanes = int'(id[7:0]);
     if (lanes < 3 || lanes > 6) begin
@@ -1213,7 +1267,7 @@
     $display("FIGURE idle_start_ns %0.1f", $realtime);
     send_idle(4000);
     $display("FIGURE idle_end_ns %0.1f", $realtime);
-    expect_read(ADDR_ID, {24'h7ED001, 8'(lanes)}, "idle");
+    expect_read(ADDR_ID, {ID_PART_VERSION, 8'(lanes)}, "idle");
     reg_write(ADDR_WINDOW, window_word(make_config(1, 32, 16, 2, 6)));
     expect_read(ADDR_WINDOW, window_word(make_config(1, 32, 16, 2, 6)), "idle");
     check_status("idle end");
@@ -1394,6 +1448,8 @@
     check_illegal(make_config(1, 0, 64, 17, 6), "KP=17");
     check_illegal(make_config(1, 0, 64, 2, 17), "KI=17");
     check_illegal(make_config(1, 0, 64, 31, 31), "KP=KI=31");
+    check_illegal(make_config(1, 0, 64, 2, 17, 1'b1), "KI=17 with FREEZE");
+    check_illegal(make_config(1, 0, 64, 2, 31, 1'b1), "KI=31 with FREEZE");
     check_illegal(make_config(0, 0, 65, 2, 6), "W=65 with enable 0");
     commit_and_wait(make_config(1, 3, 5, 1, 1));
     send_spectrum(random_spectrum(KIND_UNIFORM));
@@ -1409,18 +1465,23 @@
   task automatic run_apb();
     logic [31:0] data;
     logic [11:0] unmapped [6] = '{12'h024, 12'h028, 12'h100, 12'h800, 12'hFFC, 12'h006};
+    logic [31:0] ctrl_patterns [6] = '{32'h0000_0001, 32'h0000_0002, 32'h0000_0003, 32'hFFFF_FFFC, 32'h5555_5555,
+                                       32'h0000_0000};
     config_t     value;
     int          first_index;
+    int          commits;
     bit          error_flag;
+    bit          traffic_done;
 
     // reset values
-    expect_read(ADDR_ID, {24'h7ED001, 8'(lanes)}, "ID");
+    expect_read(ADDR_ID, {ID_PART_VERSION, 8'(lanes)}, "ID");
     expect_read(ADDR_CTRL, 32'h0000_0000, "CTRL reset");
     expect_read(ADDR_WINDOW, 32'h0040_0000, "WINDOW reset");
     expect_read(ADDR_GAIN, 32'h0000_0602, "GAIN reset");
     expect_read(ADDR_COMMIT, 32'h0000_0000, "COMMIT reset");
     reg_read(ADDR_STATUS, data);
-    if (data[0] !== 1'b0 || data[2] !== 1'b0 || data[11:8] !== 4'd0 || data[31:12] !== 20'd0 || data[7:3] !== 5'd0) begin
+    if (data[0] !== 1'b0 || data[2] !== 1'b0 || data[3] !== 1'b0 || data[11:8] !== 4'd0 || data[31:12] !== 20'd0
+        || data[7:4] !== 4'd0) begin
       report_error($sformatf("STATUS after reset %h", data));
     end
     expect_read(ADDR_SPECTRA, 32'd0, "SPECTRA reset");
@@ -1438,24 +1499,31 @@
     reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
     reg_write(ADDR_WINDOW, 32'hFFFF_FFFF);
     reg_write(ADDR_GAIN, 32'hFFFF_FFFF);
-    expect_read(ADDR_CTRL, 32'h0000_0001, "CTRL mask");
+    expect_read(ADDR_CTRL, 32'h0000_0003, "CTRL mask");
     expect_read(ADDR_WINDOW, 32'h007F_007F, "WINDOW mask");
     expect_read(ADDR_GAIN, 32'h0000_1F1F, "GAIN mask");
     reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
     reg_write(ADDR_WINDOW, 32'h1234_5678);
     reg_write(ADDR_GAIN, 32'hA5A5_0A0A);
-    expect_read(ADDR_CTRL, 32'h0000_0000, "CTRL pattern");
+    expect_read(ADDR_CTRL, 32'h0000_0002, "CTRL pattern");
     expect_read(ADDR_WINDOW, 32'h0034_0078, "WINDOW pattern");
     expect_read(ADDR_GAIN, 32'h0000_0A0A, "GAIN pattern");
     reg_write(ADDR_ID, 32'h0000_0000, EXPECT_ANY);
-    expect_read(ADDR_ID, {24'h7ED001, 8'(lanes)}, "ID after write");
+    expect_read(ADDR_ID, {ID_PART_VERSION, 8'(lanes)}, "ID after write");
+
+    // CTRL bits 0 and 1, alone and together
+    foreach (ctrl_patterns[p]) begin
+      reg_write(ADDR_CTRL, ctrl_patterns[p]);
+      expect_read(ADDR_CTRL, ctrl_patterns[p] & 32'h0000_0003, "CTRL read-back");
+    end
+    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
 
     // unmapped addresses
     foreach (unmapped[u]) begin
       reg_read(unmapped[u], data, EXPECT_ERROR);
       reg_write(unmapped[u], 32'hFFFF_FFFF, EXPECT_ERROR);
     end
-    expect_read(ADDR_CTRL, 32'h0000_0000, "CTRL after unmapped writes");
+    expect_read(ADDR_CTRL, 32'h0000_0002, "CTRL after unmapped writes");
     expect_read(ADDR_WINDOW, 32'h0034_0078, "WINDOW after unmapped writes");
     expect_read(ADDR_GAIN, 32'h0000_0A0A, "GAIN after unmapped writes");
 
@@ -1517,6 +1585,51 @@
       report_error($sformatf("commits at full load: %0d of 80 accepted", entries.size() - first_index));
     end
 
+    // STATUS.FREEZE follows the commits on a dark line
+    commit_and_wait(make_config(0, 0, 64, 2, 6, 1'b1));
+    expect_active(make_config(0, 0, 64, 2, 6, 1'b1), "freeze on a dark line");
+    expect_read(ADDR_CTRL, 32'h0000_0002, "CTRL after a freeze commit");
+    commit_and_wait(make_config(1, 0, 64, 2, 6, 1'b1));
+    expect_active(make_config(1, 0, 64, 2, 6, 1'b1), "freeze with enable");
+    commit_and_wait(make_config(1, 0, 64, 2, 6));
+    expect_active(make_config(1, 0, 64, 2, 6), "unfreeze");
+
+    // Freeze and unfreeze commits against back-to-back 64-pair spectra. Each
+    // commit changes the window and gains as well, so that every spectrum
+    // shows which set it took.
+    first_index = entries.size();
+    traffic_done = 1'b0;
+    commits = 0;
+    fork
+      begin
+        repeat (200) begin
+          send_spectrum(random_spectrum(random_kind()));
+        end
+        send_idle(1);
+        traffic_done = 1'b1;
+      end
+      begin
+        wait_edges(50);
+        while (!traffic_done) begin
+          value = make_config(1, (commits * 23) % 65, 64, commits % 5, (commits * 7) % 17, commits % 2 == 0);
+          commit_config(value);
+          if (commits % 3 == 0) begin
+            expect_active(value, $sformatf("freeze commit %0d at full load", commits));
+          end else begin
+            check_snapshot($sformatf("freeze snapshot %0d", commits));
+          end
+          commits++;
+          wait_edges($urandom_range(10, 90));
+        end
+      end
+    join
+    drain("freeze commits at full load");
+    if (entries.size() - first_index != 200) begin
+      report_error($sformatf("freeze commits at full load: %0d of 200 accepted", entries.size() - first_index));
+    end
+    $display("apb: %0d freeze and unfreeze commits over 200 back-to-back spectra", commits);
+    commit_and_wait(make_config(1, 0, 64, 2, 6));
+
     // snapshot coherence while spectra arrive
     fork
       begin
@@ -1546,13 +1659,16 @@
     logic [31:0] data;
     bit          error_flag;
     apb_transfer(1'b0, ADDR_ID, 32'd0, data, error_flag, 1'b1);
-    if (error_flag || data !== {24'h7ED001, 8'(lanes)}) begin
+    if (error_flag || data !== {ID_PART_VERSION, 8'(lanes)}) begin
       report_error($sformatf("ID read right after core reset: %h pslverr %b", data, error_flag));
     end
     reg_read_flag(ADDR_STATUS, data, error_flag);
     if (!error_flag && data[1] !== 1'b1) begin
       report_error($sformatf("STATUS right after core reset %h without CORE_RESET", data));
     end
+    if (!error_flag && (data[0] !== 1'b0 || data[3] !== 1'b0)) begin
+      report_error($sformatf("STATUS right after core reset %h, active set not at its reset values", data));
+    end
   endtask
 
   // Core reset of minimum width started at a pclk falling edge, so that an access
@@ -1580,6 +1696,7 @@
     int          applied;
     int          wiped;
     int          errors_seen;
+    int          first_word;
     config_t     value;
     spectrum_t   spectrum;
 
@@ -1602,6 +1719,42 @@
       reg_write(ADDR_STATUS, 32'h0000_0002);
     end
 
+    // Core reset in mid-traffic with the loop frozen. The shadow set keeps
+    // FREEZE, so committing it again freezes the loop on the reset word 0, and
+    // the next running spectrum starts from a cleared integrator.
+    commit_and_wait(make_config(1, 20, 64, 0, 3));
+    traffic_burst_set(4);
+    drain("before the frozen core reset");
+    value = make_config(1, 20, 64, 0, 3, 1'b1);
+    commit_and_wait(value);
+    expect_active(value, "before the frozen core reset");
+    fork
+      traffic_burst_set(12);
+      begin
+        wait_edges(90);
+        core_reset_at_pclk(RESET_MIN_NS);
+        access_after_core_reset();
+      end
+    join
+    send_idle(100);
+    check_status("core reset with the loop frozen");
+    reg_write(ADDR_STATUS, 32'h0000_0002);
+    expect_read(ADDR_CTRL, 32'h0000_0003, "CTRL after the frozen core reset");
+    reg_write(ADDR_COMMIT, 32'd0);
+    expect_active(value, "frozen shadow set committed after the core reset");
+    first_word = observed_words.size();
+    traffic_burst_set(4);
+    drain("frozen after the core reset");
+    check_held(first_word, "frozen after the core reset");
+    if (first_word != 0 || observed_words.size() != 4) begin
+      report_error($sformatf("frozen after the core reset: words %0d to %0d since the reset", first_word,
+                             observed_words.size()));
+    end
+    commit_and_wait(make_config(1, 20, 64, 0, 3));
+    traffic_burst_set(3);
+    drain("running after the frozen core reset");
+    check_status("running after the frozen core reset");
+
     // a core register read waiting when the core reset arrives
     commit_and_wait(make_config(1, 0, 64, 2, 6));
     errors_seen = 0;
@@ -1636,7 +1789,7 @@
     reg_read(ADDR_SPECTRA, data, EXPECT_ERROR);
     reg_read(ADDR_EVENTS, data, EXPECT_ERROR);
     reg_read(ADDR_PHASE, data, EXPECT_ERROR);
-    expect_read(ADDR_ID, {24'h7ED001, 8'(lanes)}, "ID during core reset");
+    expect_read(ADDR_ID, {ID_PART_VERSION, 8'(lanes)}, "ID during core reset");
 
     // a commit written while the core is seen in reset
     write_shadows(make_config(1, 40, 20, 4, 4));
@@ -1753,7 +1906,7 @@
     logic [31:0] id;
     bit          error_flag;
     apb_transfer(1'b0, ADDR_ID, 32'd0, id, error_flag, 1'b1);
-    if (error_flag || id !== {24'h7ED001, 8'(lanes)}) begin
+    if (error_flag || id !== {ID_PART_VERSION, 8'(lanes)}) begin
       report_error($sformatf("%s: ID read in the first cycle after APB reset: %h pslverr %b", where, id, error_flag));
     end
     expect_read(ADDR_CTRL, 32'h0000_0000, where);
@@ -1863,6 +2016,46 @@
     end
     $display("reset_apb: commits next to an APB reset: %0d of 19 taken", taken);
 
+    // APB resets with the loop frozen and traffic running. The shadow set
+    // returns to its reset values, while the active set stays frozen until the
+    // next commit. The first access after the second reset is a STATUS read.
+    commit_and_wait(make_config(1, 33, 64, 0, 2));
+    traffic_burst_set(3);
+    drain("before the frozen APB reset");
+    value = make_config(1, 33, 64, 0, 2, 1'b1);
+    commit_and_wait(value);
+    first_word = observed_words.size();
+    for (int round = 0; round < 2; round++) begin
+      fork
+        traffic_burst_set(10);
+        begin
+          wait_edges(70 + 23 * round);
+          apb_reset_at_pclk(RESET_MIN_NS);
+          if (round == 0) begin
+            check_apb_reset_values("APB reset with the loop frozen");
+          end else begin
+            apb_transfer(1'b0, ADDR_STATUS, 32'd0, data, error_flag, 1'b1);
+            if (error_flag || data[0] !== 1'b1 || data[1] !== 1'b0 || data[2] !== 1'b0 || data[3] !== 1'b1) begin
+              report_error($sformatf("STATUS read in the first cycle after an APB reset with the loop frozen: %h pslverr %b",
+                                     data, error_flag));
+            end
+            expect_read(ADDR_CTRL, 32'h0000_0000, "CTRL after an APB reset with the loop frozen");
+          end
+          expect_active(value, "APB reset with the loop frozen");
+        end
+      join
+      drain("APB reset with the loop frozen");
+      check_held(first_word, "APB reset with the loop frozen");
+      check_status("APB reset with the loop frozen");
+    end
+    commit_and_wait(make_config(1, 33, 64, 0, 2));
+    traffic_burst_set(3);
+    drain("running after the frozen APB reset");
+    if (observed_words.size() > 0 && observed_words[$] == observed_words[first_word - 1]) begin
+      report_error("the loop still holds its word after the commit that ends the freeze");
+    end
+    check_status("running after the frozen APB reset");
+
     // a shadow write in the first cycle after the APB reset, then a commit
     @(negedge pclk);
     presetn = 1'b0;
@@ -1991,6 +2184,83 @@
     words = observed_words.size() - words_before;
   endtask
 
+  // Races a freeze (or unfreeze) commit against four back-to-back bursts as
+  // commit_burst_race does, and tells whether the middle burst was frozen. A
+  // frozen word repeats the one before it, and the gains keep KP at 4 or less,
+  // so that a running word cannot repeat by chance.
+  task automatic freeze_race(int step, bit freeze, int offset, output bit middle_frozen);
+    config_t     old_value;
+    config_t     new_value;
+    int          words;
+    int          first;
+    logic [23:0] train [5];
+    old_value = make_config(1, (13 * step) % 65, 64, step % 5, (3 * step) % 9, !freeze);
+    new_value = make_config(1, (29 * step + 7) % 65, 64, (step + 2) % 5, (5 * step + 1) % 9, freeze);
+    commit_burst_race(old_value, new_value, offset, 2, 1, words);
+    middle_frozen = 1'b0;
+    if (words != 4) begin
+      report_error($sformatf("freeze race at offset %0d: %0d of 4 timing words", offset, words));
+      return;
+    end
+    first = observed_words.size() - 4;
+    train[0] = (first > 0) ? observed_words[first - 1] : 24'd0;
+    for (int n = 0; n < 4; n++) begin
+      train[n + 1] = observed_words[first + n];
+    end
+    middle_frozen = (train[3] == train[2]);
+    if ((train[1] == train[0]) != !freeze || (train[2] == train[1]) != !freeze) begin
+      report_error($sformatf("freeze race at offset %0d: the bursts before the commit %s", offset,
+                             freeze ? "were frozen" : "were not frozen"));
+    end
+    if ((train[4] == train[3]) != freeze) begin
+      report_error($sformatf("freeze race at offset %0d: the burst after the commit %s", offset,
+                             freeze ? "was not frozen" : "was still frozen"));
+    end
+  endtask
+
+  // Runs of frozen spectra with KP = 0 and KI = 0, so that every error would
+  // move the word by its full size. A run starts with a zero determinant and
+  // keeps the built latency. The loop then runs again from the held integrator,
+  // mostly with KI = 16 or 15, the legal gains nearest the frozen code.
+  task automatic frozen_runs();
+    int lengths [4] = '{1, 2, 9, 24};
+    int ki_after [4] = '{16, 15, 0, 16};
+    int first_index;
+    int first_word;
+    foreach (lengths[r]) begin
+      commit_and_wait(make_config(1, 61, 64, 0, 0));
+      repeat (3) begin
+        send_spectrum(random_spectrum(KIND_UNIFORM));
+      end
+      send_idle(1);
+      drain("before a frozen run");
+      commit_and_wait(make_config(1, 61, 64, 0, 0, 1'b1));
+
+      first_index = entries.size();
+      first_word = observed_words.size();
+      send_spectrum(random_spectrum(KIND_ZERO));
+      repeat (lengths[r] - 1) begin
+        send_spectrum(random_spectrum(($urandom_range(0, 1) == 0) ? KIND_EXTREME : random_kind()));
+      end
+      send_idle(1);
+      drain($sformatf("frozen run of %0d", lengths[r]));
+      if (observed_words.size() - first_word != lengths[r]) begin
+        report_error($sformatf("frozen run: %0d timing words for %0d spectra", observed_words.size() - first_word,
+                               lengths[r]));
+      end
+      check_held(first_word, $sformatf("frozen run of %0d", lengths[r]));
+      check_latency(first_index, 61, "frozen run");
+      check_status($sformatf("frozen run of %0d", lengths[r]));
+
+      commit_and_wait(make_config(1, 61, 64, 0, ki_after[r]));
+      repeat (3) begin
+        send_spectrum(random_spectrum(KIND_UNIFORM));
+      end
+      send_idle(1);
+      drain("after a frozen run");
+    end
+  endtask
+
   task automatic run_review();
     int          wide_sizes [6] = '{64, 64, 64, 16, 1, 32};
     int          narrow_sizes [6] = '{16, 32, 1, 64, 64, 1};
@@ -2001,6 +2271,10 @@
     int          gaps [3] = '{40, 150, 400};
     int          starts [4] = '{0, 3, 15, 7};
     int          sizes [4] = '{64, 9, 1, 16};
+    bit          middle_frozen;
+    bit          applied;
+    int          first_applied;
+    int          last_missed;
 
     // narrower window committed between back-to-back spectra
     foreach (wide_sizes[c]) begin
@@ -2070,6 +2344,37 @@
     end
     drain("enable cleared at every beat");
 
+    // A freeze, then an unfreeze, taken at each edge around the sp_first of a
+    // burst at full load. A burst whose beat 0 follows the take changes, the
+    // bursts before it do not, and no spectrum is split.
+    for (int unfreeze = 0; unfreeze < 2; unfreeze++) begin
+      first_applied = 100;
+      last_missed = -100;
+      for (int offset = take_offset - 4; offset < take_offset + 4; offset++) begin
+        freeze_race(offset + 200 + 10 * unfreeze, !unfreeze, offset, middle_frozen);
+        applied = (middle_frozen == !unfreeze);
+        if (applied && offset < first_applied) begin
+          first_applied = offset;
+        end
+        if (!applied) begin
+          last_missed = offset;
+        end
+        if (offset >= take_offset + 2 && !applied) begin
+          report_error($sformatf("%s commit at offset %0d did not apply to the burst after it",
+                                 unfreeze ? "unfreeze" : "freeze", offset));
+        end
+        if (offset <= take_offset - 2 && applied) begin
+          report_error($sformatf("%s commit at offset %0d applied to a burst accepted before it",
+                                 unfreeze ? "unfreeze" : "freeze", offset));
+        end
+      end
+      $display("review: %s commit first applied to the middle burst at offset %0d, last missed it at %0d",
+               unfreeze ? "unfreeze" : "freeze", first_applied, last_missed);
+    end
+    drain("freeze at every edge");
+
+    frozen_runs();
+
     // first beat after an idle gap, with new data and a low start
     foreach (starts[s]) begin
       commit_and_wait(make_config(1, starts[s], sizes[s], 2, 6));
@@ -2159,7 +2464,8 @@
     config_t value;
     int      size;
     size = ($urandom_range(0, 2) == 0) ? 64 : $urandom_range(1, 64);
-    value = make_config($urandom_range(0, 9) != 0, 0, size, $urandom_range(0, 16), $urandom_range(0, 16));
+    value = make_config($urandom_range(0, 9) != 0, 0, size, $urandom_range(0, 16), $urandom_range(0, 16),
+                        $urandom_range(0, 2) == 0);
     value.start = 7'($urandom_range(0, 128 - size));
     return value;
   endfunction
@@ -2168,9 +2474,11 @@
     bit      traffic_done;
     config_t value;
     int      choice;
+    int      frozen_commits;
 
     commit_and_wait(make_config(1, 0, 64, 2, 6));
     traffic_done = 1'b0;
+    frozen_commits = 0;
     fork
       begin
         for (int n = 0; n < 220; n++) begin
@@ -2197,6 +2505,7 @@
           if (choice < 6) begin
             value = random_config();
             commit_config(value);
+            frozen_commits += int'(value.freeze);
           end else if (choice < 7) begin
             value = random_config();
             value.size = 7'd0;
@@ -2210,6 +2519,7 @@
     join
     drain("random");
     wait_commit();
+    $display("random: %0d commits, %0d of them with FREEZE", commit_count, frozen_commits);
     check_status("random end");
   endtask
 
@@ -2235,8 +2545,14 @@
   // Main sequence
   // ---------------------------------------------------------------------------
 
+  localparam string RUN_NAMES [12] = '{"workload", "tracking", "idle", "acquisition", "windows", "apb", "reset_core",
+                                        "reset_apb", "framing", "review", "model", "random"};
+
+  bit run_ready = 1'b0;
+  bit run_done = 1'b0;
+
   initial begin : main
-    real watchdog_ns;
+    bit known;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
@@ -2244,26 +2560,126 @@
     check_reference();
     power_up();
 
-    case (test_name)
-      "workload":    run_workload();
-      "tracking":    run_tracking();
-      "idle":        run_idle();
-      "acquisition": run_acquisition();
-      "windows":     run_windows();
-      "apb":         run_apb();
-      "reset_core":  run_reset_core();
-      "reset_apb":   run_reset_apb();
-      "framing":     run_framing();
-      "review":      run_review();
-      "model":       run_model();
-      "random":      run_random();
-      default:       report_error($sformatf("unknown test %s", test_name));
-    endcase
+    known = 1'b0;
+    foreach (RUN_NAMES[n]) begin
+      if (RUN_NAMES[n] == test_name) begin
+        known = 1'b1;
+      end
+    end
+    if (!known) begin
+      report_error($sformatf("unknown test %s", test_name));
+      run_done = 1'b1;
+    end
+    run_ready = 1'b1;
+    wait (run_done);
 
     send_idle(50);
     finish_run();
   end
 
+  // ---------------------------------------------------------------------------
+  // Run processes
+  // ---------------------------------------------------------------------------
+
+  // Each run is a process of its own. With every run inlined into one
+  // process, Verilator emits a single coroutine that the C++ compiler takes
+  // far too long to build.
+  initial begin : process_workload
+    wait (run_ready);
+    if (test_name == "workload") begin
+      run_workload();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin : process_tracking
+    wait (run_ready);
+    if (test_name == "tracking") begin
+      run_tracking();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin : process_idle
+    wait (run_ready);
+    if (test_name == "idle") begin
+      run_idle();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin : process_acquisition
+    wait (run_ready);
+    if (test_name == "acquisition") begin
+      run_acquisition();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin : process_windows
+    wait (run_ready);
+    if (test_name == "windows") begin
+      run_windows();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin : process_apb
+    wait (run_ready);
+    if (test_name == "apb") begin
+      run_apb();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin : process_reset_core
+    wait (run_ready);
+    if (test_name == "reset_core") begin
+      run_reset_core();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin : process_reset_apb
+    wait (run_ready);
+    if (test_name == "reset_apb") begin
+      run_reset_apb();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin : process_framing
+    wait (run_ready);
+    if (test_name == "framing") begin
+      run_framing();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin : process_review
+    wait (run_ready);
+    if (test_name == "review") begin
+      run_review();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin : process_model
+    wait (run_ready);
+    if (test_name == "model") begin
+      run_model();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin : process_random
+    wait (run_ready);
+    if (test_name == "random") begin
+      run_random();
+      run_done = 1'b1;
+    end
+  end
+
   // Watchdog
   initial begin : watchdog
     #(200_000.0);
