--- a/rtl/apb_slave.sv
+++ b/rtl/apb_slave.sv
@@ -38,7 +38,7 @@
   localparam logic [11:0] ADDRESS_IND_RDATA1 = 12'h020;
   localparam logic [11:0] ADDRESS_IND_STATUS = 12'h024;
 
-  localparam logic [31:0] ID_VALUE           = 32'h0CAE_0100;
+  localparam logic [31:0] ID_VALUE           = 32'h0CAE_0101;
 
   logic [1:0]  command_operation;
   logic [2:0]  command_space;
--- a/rtl/counter_bank.sv
+++ b/rtl/counter_bank.sv
@@ -19,6 +19,9 @@
   input  logic                  backward_error,
   input  logic                  backward_conflict,
 
+  input  logic [6:0]            list_peak,
+  output logic                  list_peak_clear,
+
   input  logic                  clear,
   input  logic [3:0]            clear_index,
   input  logic [3:0]            read_index,
@@ -78,13 +81,13 @@
 
   // A clear keeps the increment of its own cycle, so a cleared counter takes
   // the increment alone. The clear then only selects after the adder.
-  logic [31:0]              counter   [COUNTER_COUNT];
-  logic [31:0]              next      [COUNTER_COUNT];
-  logic [3:0]               increment [COUNTER_COUNT];
-  logic [COUNTER_COUNT-1:0] cleared;
+  logic [31:0]                  counter   [COUNTER_LIST_PEAK];
+  logic [31:0]                  next      [COUNTER_LIST_PEAK];
+  logic [3:0]                   increment [COUNTER_LIST_PEAK];
+  logic [COUNTER_LIST_PEAK-1:0] cleared;
 
   always_comb begin
-    for (int i = 0; i < COUNTER_COUNT; i++) begin
+    for (int i = 0; i < COUNTER_LIST_PEAK; i++) begin
       cleared[i]   = clear && clear_index == 4'(i);
       increment[i] = '0;
     end
@@ -96,7 +99,7 @@
     increment[COUNTER_BACKWARD_ERRORS]    = 4'(backward_error);
     increment[COUNTER_BACKWARD_CONFLICTS] = 4'(backward_conflict);
 
-    for (int i = 0; i < COUNTER_COUNT; i++) begin
+    for (int i = 0; i < COUNTER_LIST_PEAK; i++) begin
       next[i] = cleared[i] ? 32'(increment[i]) : saturate(counter[i], increment[i]);
     end
 
@@ -122,13 +125,13 @@
   // the adding registers.
   always_ff @(posedge clk) begin
     if (reset) begin
-      for (int i = 0; i < COUNTER_COUNT; i++) begin
+      for (int i = 0; i < COUNTER_LIST_PEAK; i++) begin
         if (i != COUNTER_ECC_FIRST) begin
           counter[i] <= '0;
         end
       end
     end else begin
-      for (int i = 0; i < COUNTER_COUNT; i++) begin
+      for (int i = 0; i < COUNTER_LIST_PEAK; i++) begin
         if (i != COUNTER_ECC_FIRST) begin
           counter[i] <= next[i];
         end
@@ -161,13 +164,19 @@
   // Read
   // -------------------------------------------------------------------------
 
+  // LIST_PEAK is kept by the event queue
+  assign list_peak_clear = clear && clear_index == 4'(COUNTER_LIST_PEAK);
+
   always_comb begin
     read_value = '0;
-    for (int i = 0; i < COUNTER_COUNT; i++) begin
+    for (int i = 0; i < COUNTER_LIST_PEAK; i++) begin
       if (read_index == 4'(i)) begin
         read_value = counter[i];
       end
     end
+    if (read_index == 4'(COUNTER_LIST_PEAK)) begin
+      read_value = 32'(list_peak);
+    end
     // The record has no reset, so it reads as zero until it is valid
     if (read_index == 4'(COUNTER_ECC_FIRST) && first_valid) begin
       read_value = {1'b1, 11'd0, first_record[11:8], 8'd0, first_record[7:0]};
--- a/rtl/event_queue.sv
+++ b/rtl/event_queue.sv
@@ -21,7 +21,10 @@
   output logic [EVENT_LISTS-1:0]       head_bip,
   output logic [EVENT_FIELD_WIDTH-1:0] head_field   [EVENT_LISTS],
   output logic [7:0]                   head_address [HO_LIST],
-  output logic [3:0]                   head_index
+  output logic [3:0]                   head_index,
+
+  input  logic                         peak_clear,
+  output logic [6:0]                   list_peak
 );
 
   // -------------------------------------------------------------------------
@@ -193,6 +196,16 @@
     end
   end
 
+  list_peak u_list_peak (
+    .clk    (clk),
+    .reset  (reset),
+    .append (append[HO_LIST-1:0]),
+    .pick   (pick[HO_LIST-1:0]),
+    .words  (words),
+    .clear  (peak_clear),
+    .peak   (list_peak)
+  );
+
   always_ff @(posedge clk) begin
     if (reset) begin
       stored <= '0;
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -12,6 +12,7 @@
 rtl/sram_64x64_1r1w.sv
 rtl/intake_fifo.sv
 rtl/event_merge.sv
+rtl/list_peak.sv
 rtl/event_queue.sv
 rtl/cmd_port.sv
 rtl/apb_bridge.sv
--- a/rtl/list_peak.sv
+++ b/rtl/list_peak.sv
@@ -0,0 +1,67 @@
+// ---------------------------------------------------------------------------
+// list_peak.sv : largest word count of the bank lists
+// ---------------------------------------------------------------------------
+
+module list_peak
+  import odu_cae_pkg::*;
+(
+  input  logic               clk,
+  input  logic               reset,
+
+  input  logic [HO_LIST-1:0] append,
+  input  logic [HO_LIST-1:0] pick,
+  input  logic [6:0]         words [HO_LIST],
+
+  input  logic               clear,
+  output logic [6:0]         peak
+);
+
+  // Count of the list that grows this cycle. Appends are one-hot, and an
+  // append with a read of the same list leaves its count as it was.
+  logic       grown;
+  logic [6:0] grown_words;
+
+  always_comb begin
+    grown       = 1'b0;
+    grown_words = '0;
+    for (int l = 0; l < HO_LIST; l++) begin
+      if (append[l] && !pick[l]) begin
+        grown       = 1'b1;
+        grown_words = words[l] + 7'd1;
+      end
+    end
+  end
+
+  // The update takes a second cycle, so the grown count and the clear are
+  // registered first. Both wait alike, so a clear still meets the growth of
+  // its own cycle.
+  logic       grown_late;
+  logic       clear_late;
+  logic [6:0] grown_words_late;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      grown_late <= 1'b0;
+      clear_late <= 1'b0;
+    end else begin
+      grown_late <= grown;
+      clear_late <= clear;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    grown_words_late <= grown_words;
+  end
+
+  // A clear keeps the growth of its own cycle
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      peak <= '0;
+    end else if (grown_late && (clear_late || grown_words_late > peak)) begin
+      peak <= grown_words_late;
+    end else if (clear_late) begin
+      peak <= '0;
+    end
+  end
+
+endmodule
--- a/rtl/odu_cae.sv
+++ b/rtl/odu_cae.sv
@@ -101,6 +101,8 @@
   logic [EVENT_FIELD_WIDTH-1:0] queue_field   [EVENT_LISTS];
   logic [7:0]                   queue_address [HO_LIST];
   logic [3:0]                   queue_index;
+  logic                         list_peak_clear;
+  logic [6:0]                   list_peak;
 
   assign intake_valid   = {intake3_valid, intake2_valid, intake1_valid, intake0_valid};
   assign intake_data[0] = intake0_data;
@@ -156,7 +158,9 @@
     .head_bip       (queue_bip),
     .head_field     (queue_field),
     .head_address   (queue_address),
-    .head_index     (queue_index)
+    .head_index     (queue_index),
+    .peak_clear     (list_peak_clear),
+    .list_peak      (list_peak)
   );
 
   // =========================================================================
@@ -788,6 +792,8 @@
     .ecc_address       (ecc_address),
     .backward_error    (backward_valid && bwd_rsp_err),
     .backward_conflict (backward_conflict),
+    .list_peak         (list_peak),
+    .list_peak_clear   (list_peak_clear),
     .clear             (counter_clear),
     .clear_index       (counter_index),
     .read_index        (counter_index),
--- a/rtl/odu_cae_pkg.sv
+++ b/rtl/odu_cae_pkg.sv
@@ -95,7 +95,7 @@
   // Counters
   // -------------------------------------------------------------------------
 
-  localparam int COUNTER_COUNT              = 10;
+  localparam int COUNTER_COUNT              = 11;
   localparam int COUNTER_SWEEP_LAST         = 0;
   localparam int COUNTER_SWEEP_MAX          = 1;
   localparam int COUNTER_SWEEP_OVERRUNS     = 2;
@@ -106,6 +106,7 @@
   localparam int COUNTER_ECC_FIRST          = 7;
   localparam int COUNTER_BACKWARD_ERRORS    = 8;
   localparam int COUNTER_BACKWARD_CONFLICTS = 9;
+  localparam int COUNTER_LIST_PEAK          = 10;
 
   // Banks as numbered in ECC_FIRST: state 0-3, provisioning 4-7, mid 8-9
   localparam int PORT_COUNT = 10;
