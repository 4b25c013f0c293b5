--- a/model/tl1_ref_model.sv
+++ b/model/tl1_ref_model.sv
@@ -156,6 +156,14 @@
     int          cycle;
   } miss_t;
 
+  // Counters stop at all ones and hold there until a clear or a core reset.
+  // Releases 1.0 and 1.1 wrapped instead.
+  localparam longint COUNTER_TOP = 64'hffff_ffff;
+
+  function automatic longint counter_after(longint count, longint events);
+    return count + events > COUNTER_TOP ? COUNTER_TOP : count + events;
+  endfunction
+
   class reference_model;
     int unsigned now = 0;
     int          errors = 0;
@@ -413,12 +421,12 @@
           continue;
         line = quad.line_addr[l];
         if (looked_up.exists(line)) begin
-          expected_hits++;
+          expected_hits = counter_after(expected_hits, 1);
         end else begin
           int set_key;
           set_key = int'(line[7:0]);
           looked_up[line] = 1;
-          expected_misses++;
+          expected_misses = counter_after(expected_misses, 1);
           set_lines[set_key] = set_lines.exists(set_key) ? set_lines[set_key] + 1 : 1;
           if (set_lines[set_key] > 2)
             counters_exact = 0;
