--- a/rtl/sfb_bank_decide.sv
+++ b/rtl/sfb_bank_decide.sv
@@ -99,10 +99,22 @@
   // Use counts
   // ==========================================================================
 
+  // A hit on a saturated count halves the set's counts, and the hit way
+  // takes half of 7 plus one.
+  logic [WAYS-1:0]                 saturated;
+  logic                            halve;
   logic [WAYS-1:0][COUNT_BITS-1:0] raised_count;
+  logic [WAYS-1:0][COUNT_BITS-1:0] kept_count;
+
+  for (genvar way = 0; way < WAYS; way++) begin : g_saturated
+    assign saturated[way] = &count[way];
+  end
+
+  assign halve = |(hit_way & saturated);
 
   for (genvar way = 0; way < WAYS; way++) begin : g_count
-    assign raised_count[way] = (&count[way]) ? count[way] : count[way] + 1'b1;
+    assign raised_count[way] = saturated[way] ? COUNT_BITS'(4) : count[way] + 1'b1;
+    assign kept_count[way]   = halve ? count[way] >> 1 : count[way];
   end
 
   // ==========================================================================
@@ -115,7 +127,7 @@
   logic [WAYS-1:0][ENTRY_BITS-1:0] miss_entries;
 
   for (genvar way = 0; way < WAYS; way++) begin : g_entry
-    assign hit_entries[way] = {hit_way[way] ? raised_count[way] : count[way],
+    assign hit_entries[way] = {hit_way[way] ? raised_count[way] : kept_count[way],
                                entries[way][ENTRY_VALID:0]};
 
     assign miss_entries[way] = flush_way[way] ? '0
