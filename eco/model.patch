--- a/model/odu_cae_model.sv
+++ b/model/odu_cae_model.sv
@@ -66,7 +66,11 @@
   localparam int COUNTER_ECC_FIRST         = 7;
   localparam int COUNTER_BACKWARD_ERRORS   = 8;
   localparam int COUNTER_BACKWARD_CONFLICTS = 9;
-  localparam int COUNTER_COUNT             = 10;
+  localparam int COUNTER_LIST_PEAK         = 10;
+  localparam int COUNTER_COUNT             = 11;
+
+  localparam int QUEUE_WORDS = 64;
+  localparam int BANK_LISTS  = 6;
 
   // Checker timing, in core cycles
   localparam int  EVENT_BOUND     = 1536;
@@ -300,6 +304,14 @@
     return id_index(first) % 2 == id_index(second) % 2;
   endfunction
 
+  // Event list of an ODU: 0 to 3 for the state banks, 4 and 5 for the mid
+  // SRAMs, -1 for HO ODUs
+  function automatic int list_of(int id);
+    if (id_level(id) == LEVEL_HO) return -1;
+    if (id_level(id) == LEVEL_LO) return id_index(id) % 4;
+    return 4 + id_index(id) % 2;
+  endfunction
+
   // Lane visit in service
   function automatic bit [9:0] visit_fields(int level, bit [25:0] prov, bit [36:0] events,
                                             bit parent_fail);
@@ -694,6 +706,33 @@
       if (maximum > 32'hffff_ffff) maximum = 32'hffff_ffff;
     endfunction
 
+    // LIST_PEAK check. The counter only moves one edge after an append to a
+    // bank list, before the event can be applied, so the event's window
+    // covers it. It is at least 1 once an append certainly followed the
+    // clear, and at most the events of one list that may have been in the
+    // register file after the clear began, which counts a list that a clear
+    // found full.
+    function void list_peak_check(longint started, longint finished, bit [31:0] observed);
+      int     possible [BANK_LISTS];
+      longint minimum = 0;
+      longint maximum = 0;
+      for (int list = 0; list < BANK_LISTS; list++) possible[list] = 0;
+      for (int position = 0; position < contributions[COUNTER_LIST_PEAK].size(); position++) begin
+        contribution_t entry = contributions[COUNTER_LIST_PEAK][position];
+        if (entry.certain && entry.early > clear_finished[COUNTER_LIST_PEAK] && entry.late < started)
+          minimum = 1;
+        if (entry.late >= clear_started[COUNTER_LIST_PEAK] && entry.early <= finished)
+          possible[int'(entry.location)]++;
+      end
+      for (int list = 0; list < BANK_LISTS; list++) if (possible[list] > maximum) maximum = possible[list];
+      if (maximum > QUEUE_WORDS) maximum = QUEUE_WORDS;
+      if (verbose)
+        $display("LIST_PEAK at cycles %0d to %0d reads %0d, expected %0d to %0d", started, finished, observed,
+                 minimum, maximum);
+      if (observed < minimum || observed > maximum)
+        fail($sformatf("LIST_PEAK reads %0d, expected %0d to %0d", observed, minimum, maximum));
+    endfunction
+
     // ECC_FIRST check
     function void first_check(longint started, longint finished, bit [31:0] observed);
       longint earliest_certain = TIME_NEVER;
@@ -744,6 +783,8 @@
         counters_checked++;
         if (check.counter == COUNTER_ECC_FIRST) begin
           first_check(check.started, check.finished, check.observed);
+        end else if (check.counter == COUNTER_LIST_PEAK) begin
+          list_peak_check(check.started, check.finished, check.observed);
         end else begin
           longint minimum, maximum;
           counter_range(check.counter, check.started, check.finished, minimum, maximum);
@@ -776,6 +817,7 @@
       update.word     = word;
       update.accepted = now;
       update.dropped  = 1'b0;
+      if (list_of(id) >= 0) contribute(COUNTER_LIST_PEAK, 1, 1'b1, now, now + EVENT_BOUND, 13'(list_of(id)));
 
       if (id_level(id) != LEVEL_HO && state_ecc[id] == ECC_DOUBLE && !state_unknown[id]) begin
         update.dropped = 1'b1;
