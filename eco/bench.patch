# ============================================================================
# bench.patch
# Revision B count rule in the partition and top benches
# ============================================================================

--- a/tb/sfb_partition_tb_pkg.sv
+++ b/tb/sfb_partition_tb_pkg.sv
@@ -42,6 +42,23 @@
     int axis_v;
   } lane_t;
 
+  // One set under the count tests and the line in each of its ways
+  class sfb_count_set;
+    int          bank;
+    int          set;
+    int          map;
+    logic [24:0] way_line [WAYS];
+
+    function int way_of(input logic [24:0] line);
+      for (int way = 0; way < WAYS; way++) begin
+        if (way_line[way] === line) begin
+          return way;
+        end
+      end
+      return -1;
+    endfunction
+  endclass
+
   class sfb_partition_tb_env;
 
     virtual sfb_partition_tb_if bus;
@@ -82,6 +99,9 @@
     bit                 evict_hold;
     logic [24:0]        evict_line_previous;
     logic [63:0]        evict_data_previous;
+    bit                 revision_b;
+    bit                 collect_taken;
+    logic [24:0]        taken_lines [$];
 
     // --------------------------------------------------------------------------
     // Control state
@@ -121,6 +141,14 @@
       model_reset_pending = value;
     endfunction
 
+    function void set_collect_taken(input bit value);
+      collect_taken = value;
+    endfunction
+
+    function void clear_taken();
+      taken_lines.delete();
+    endfunction
+
     // --------------------------------------------------------------------------
     // Reporting
     // --------------------------------------------------------------------------
@@ -263,6 +291,9 @@
         end
         seen_image.add(bus.evict_line, bus.evict_data);
         evictions_seen++;
+        if (collect_taken) begin
+          taken_lines.push_back(bus.evict_line);
+        end
       end else if (bus.evict_valid && bus.core_rst_n && reset_acted) begin
         evict_hold          = 1'b1;
         evict_line_previous = bus.evict_line;
@@ -959,6 +990,7 @@
       int          set;
       int          map;
 
+      run_counts();
       set_ready_policy(READY_ALWAYS);
 
       // One line reached by two lanes in different line split cycles gets one
@@ -1278,6 +1310,205 @@
       finish_flush(1, 1'b1, waited);
     endtask
 
+    // --------------------------------------------------------------------------
+    // Use counts and their aging in revision B
+    // --------------------------------------------------------------------------
+
+    // Four fresh lines into an empty set, where they take ways 0 to 3
+    task count_fill(input sfb_count_set target, input int bank);
+      target.bank = bank;
+      target.set  = empty_set(bank);
+      target.map  = random_between(0, 7);
+      for (int way = 0; way < WAYS; way++) begin
+        if (model.banks[bank].valid[target.set][way]) begin
+          fail($sformatf("bench: set %0d of bank %0d is not empty", target.set, bank));
+        end
+      end
+      for (int way = 0; way < WAYS; way++) begin
+        target.way_line[way] = fresh_line(target.map, bank, target.set);
+        send(line_quad(target.way_line[way]));
+      end
+    endtask
+
+    task count_hit(input sfb_count_set target, input int way, input int times);
+      repeat (times) begin
+        send(line_quad(target.way_line[way]));
+      end
+    endtask
+
+    // Hits on the given ways, accepted in consecutive cycles unless a quad
+    // on another bank goes between each pair
+    task count_burst(input sfb_count_set target, input int ways [$], input bit spaced);
+      longint accepted [$];
+      for (int i = 0; i < ways.size(); i++) begin
+        if (spaced && i > 0) begin
+          send(line_quad(fresh_line(target.map, (target.bank + 1) % BANKS, target.set)));
+        end
+        send(line_quad(target.way_line[ways[i]]));
+        accepted.push_back(tokens[tokens.size() - 1].accepted);
+      end
+      for (int i = 1; i < accepted.size(); i++) begin
+        if (accepted[i] - accepted[i - 1] != (spaced ? 2 : 1)) begin
+          fail($sformatf("bench: burst hits accepted %0d cycles apart", accepted[i] - accepted[i - 1]));
+        end
+      end
+    endtask
+
+    // Read the counts back through the victim order. Each miss evicts the
+    // least used way, the lowest on a tie, and its probe line is then hit
+    // to a count of 6, which no count below 6 can outlast.
+    task count_readout(input sfb_count_set target, input string name, input int counts_a [WAYS],
+                       input int counts_b [WAYS]);
+      int          counts [WAYS];
+      int          expected [WAYS];
+      int          victims [WAYS];
+      int          least;
+      logic [24:0] probe;
+      string       seen;
+      string       wanted;
+
+      counts = revision_b ? counts_b : counts_a;
+      for (int i = 0; i < WAYS; i++) begin
+        least = 0;
+        for (int way = 1; way < WAYS; way++) begin
+          if (counts[way] < counts[least]) begin
+            least = way;
+          end
+        end
+        expected[i]   = least;
+        counts[least] = 6;
+      end
+
+      // A wrong count leaves the model waiting for another line, so each
+      // miss gets a fixed time in place of a drain
+      set_ready_policy(READY_ALWAYS);
+      drain();
+      seen   = "";
+      wanted = "";
+      for (int i = 0; i < WAYS; i++) begin
+        clear_taken();
+        set_collect_taken(1'b1);
+        probe = fresh_line(target.map, target.bank, target.set);
+        send(line_quad(probe));
+        idle(COMPLETE_EDGE + 8);
+        set_collect_taken(1'b0);
+        victims[i] = -1;
+        if (taken_lines.size() != 1) begin
+          fail($sformatf("%s: %0d evictions for one miss", name, taken_lines.size()));
+        end else begin
+          victims[i] = target.way_of(taken_lines[0]);
+        end
+        if (victims[i] >= 0) begin
+          target.way_line[victims[i]] = probe;
+          count_hit(target, victims[i], 5);
+        end
+        seen   = {seen, $sformatf(" %0d", victims[i])};
+        wanted = {wanted, $sformatf(" %0d", expected[i])};
+      end
+      counts = revision_b ? counts_b : counts_a;
+      $display("%s: revision %s counts %0d %0d %0d %0d, victim ways%s", name, revision_b ? "B" : "A",
+               counts[0], counts[1], counts[2], counts[3], seen);
+      if (seen != wanted) begin
+        fail($sformatf("%s: victim ways%s, expected%s", name, seen, wanted));
+        finish_run();
+      end
+      drain();
+    endtask
+
+    task run_counts();
+      sfb_count_set target;
+      int           ways [$];
+      logic [24:0]  stale;
+      bit           stale_out;
+
+      set_ready_policy(READY_ALWAYS);
+      drain();
+      target = new();
+
+      // Hit on a saturated count, then misses: revision A keeps 7, revision B halves
+      count_fill(target, 0);
+      count_hit(target, 0, 6);
+      count_hit(target, 1, 6);
+      count_hit(target, 2, 6);
+      count_hit(target, 3, 5);
+      count_hit(target, 0, 1);
+      count_readout(target, "saturated hit", '{7, 7, 7, 6}, '{4, 3, 3, 3});
+
+      // Hit at 7 while the other ways stand at 0, 3 and 7 in revision B
+      count_fill(target, 1);
+      count_hit(target, 0, 7);
+      count_hit(target, 2, 3);
+      count_hit(target, 3, 7);
+      count_hit(target, 0, 3);
+      count_hit(target, 0, 1);
+      count_readout(target, "hit at 7 beside 0, 3 and 7", '{7, 1, 4, 7}, '{4, 0, 1, 3});
+
+      // Saturated hits in a row, each carried to the next by the same-set bypass
+      for (int burst = 0; burst < 4; burst++) begin
+        count_fill(target, burst);
+        for (int way = 0; way < WAYS; way++) begin
+          count_hit(target, way, 6);
+        end
+        idle(12);
+        case (burst)
+          0: ways = '{1, 2};
+          1: ways = '{1, 2, 3};
+          2: ways = '{1, 1};
+          default: ways = '{1, 2};
+        endcase
+        count_burst(target, ways, burst == 3);
+        case (burst)
+          0: count_readout(target, "two saturated hits in a row", '{7, 7, 7, 7}, '{3, 4, 4, 3});
+          1: count_readout(target, "three saturated hits in a row", '{7, 7, 7, 7}, '{3, 4, 4, 4});
+          2: count_readout(target, "two saturated hits on one way", '{7, 7, 7, 7}, '{3, 5, 3, 3});
+          default: count_readout(target, "two saturated hits a cycle apart", '{7, 7, 7, 7}, '{3, 4, 4, 3});
+        endcase
+      end
+
+      // A line used early and never again ages out in revision B only
+      count_fill(target, 2);
+      stale = target.way_line[3];
+      count_hit(target, 3, 6);
+      count_hit(target, 0, 6);
+      count_hit(target, 1, 2);
+      count_hit(target, 2, 2);
+      count_hit(target, 0, 1);
+      count_hit(target, 1, 2);
+      count_hit(target, 2, 2);
+      count_hit(target, 0, 4);
+      count_hit(target, 1, 1);
+      count_hit(target, 2, 1);
+      count_readout(target, "stale line", '{7, 6, 6, 7}, '{4, 2, 2, 1});
+      stale_out = target.way_of(stale) < 0;
+      if (stale_out != revision_b) begin
+        fail($sformatf("stale line %s, revision %s", stale_out ? "evicted" : "kept", revision_b ? "B" : "A"));
+      end
+
+      // Flush after aging, with three ways valid at count 0 in revision B
+      count_fill(target, 3);
+      count_hit(target, 0, 7);
+      drain();
+      clear_taken();
+      set_collect_taken(1'b1);
+      flush(1, 1'b1);
+      set_collect_taken(1'b0);
+      for (int way = 0; way < WAYS; way++) begin
+        bit found;
+        found = 1'b0;
+        foreach (taken_lines[i]) begin
+          found = found | (taken_lines[i] === target.way_line[way]);
+        end
+        if (!found) begin
+          fail($sformatf("flush after aging: way %0d not evicted", way));
+        end
+      end
+      count_fill(target, 3);
+      count_hit(target, 2, 2);
+      count_readout(target, "refill after flush", '{1, 1, 3, 1}, '{1, 1, 3, 1});
+      drain();
+      flush(1, 1'b1);
+    endtask
+
     task run_flush();
       for (int held = 29; held <= 32; held++) begin
         conflict_in_flush(held, 5);
@@ -1477,7 +1708,9 @@
       flush_done_previous       = 1'b0;
       evict_hold                = 1'b0;
       accepted_last             = 1'b0;
-      model                     = new($test$plusargs("revision_b"));
+      revision_b                = $test$plusargs("revision_b");
+      collect_taken             = 1'b0;
+      model                     = new(revision_b);
       seen_image                = new();
       set_exact_latency(1'b0);
       set_model_reset_pending(1'b1);
@@ -1536,7 +1769,7 @@
       end while (!accepted_last);
       set_offer(1'b0);
       $display("test %s seed %0d period %0.3f ns, count rule of revision %s: req_ready after %0d edges",
-               test_name, seed, period_ns, $test$plusargs("revision_b") ? "B" : "A", bus.high_edges);
+               test_name, seed, period_ns, revision_b ? "B" : "A", bus.high_edges);
 
       case (test_name)
         "workload":  run_workload();
--- a/tb/sfb_top_tb_pkg.sv
+++ b/tb/sfb_top_tb_pkg.sv
@@ -269,3 +269,3 @@
         window_accepted[p] = 0;
-        partition_model[p] = new();
+        partition_model[p] = new($test$plusargs("revision_b"));
       end
