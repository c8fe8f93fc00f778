--- a/tb/odu_cae_tb.sv
+++ b/tb/odu_cae_tb.sv
@@ -20,7 +20,7 @@
   localparam bit [11:0] ADDRESS_IND_RDATA0 = 12'h01C;
   localparam bit [11:0] ADDRESS_IND_RDATA1 = 12'h020;
   localparam bit [11:0] ADDRESS_IND_STATUS = 12'h024;
-  localparam bit [31:0] ID_VALUE           = 32'h0CAE_0100;
+  localparam bit [31:0] ID_VALUE           = 32'h0CAE_0101;
 
   localparam int BACKWARD_RATE    = 128;
   localparam int SRAM_RATE        = 64;
@@ -37,6 +37,14 @@
   localparam int MAX_FAILURES     = 40;
   localparam int TOGGLE_OFFSET    = 600;
 
+  localparam int TRIAL_PORT         = 0;
+  localparam int TRIAL_LEAD         = 8;
+  localparam int TRIAL_BURST        = 2;
+  localparam int TRIAL_STREAM       = 40;
+  localparam int TRIAL_SETTLE       = 200;
+  localparam int CALIBRATION_EVENTS = 24;
+  localparam int LIST_PEAK_BOUND    = 60;
+
   // ---------------------------------------------------------------------------
   // Clocks, resets and ports
   // ---------------------------------------------------------------------------
@@ -324,6 +332,17 @@
   int           capacity_early [4];
   longint       capacity_init_end;
 
+  // LIST_PEAK clears against a stream of appends
+  bit           trial_armed;
+  longint       trial_phase_ps;
+  realtime      core_edge_time;
+  bit [63:0]    trial_events [$];
+  bit [11:0]    trial_requests [$];
+  longint       trial_launched;
+  bit           trial_watching;
+  longint       trial_taken [$];
+  longint       list_peak_held;
+
   // Figures
   longint       sweep_max_seen;
   bit           in_rate;
@@ -402,6 +421,12 @@
     return LO_BASE + draw.below(LO_COUNT);
   endfunction
 
+  function automatic int ho_on_port(int port);
+    int id;
+    do id = random.below(HO_COUNT); while (port_of(id) != port);
+    return id;
+  endfunction
+
   function automatic int random_id_on_port(int port, random_source source = null);
     int id;
     do id = random_id(source); while (port_of(id) != port);
@@ -625,6 +650,7 @@
           for (int level = 0; level < 4; level++)
             if (intake_data[port][16 + level]) tally_applied[id][level] += int'(intake_data[port][4 * level +: 4]);
         if (valid && hold_tracking) hold_accepted.push_back(cycle);
+        if (trial_watching && port == TRIAL_PORT) trial_taken.push_back(cycle);
         void'(intake_queue[port].pop_front());
         events_offered++;
       end
@@ -950,6 +976,7 @@
   endfunction
 
   always @(posedge clk) begin : core_cycle
+    core_edge_time = $realtime;
     track_core_reset();
 
     // Outputs are judged only once the reset has acted
@@ -1172,6 +1199,7 @@
     bit        error;
     int        polls = 0;
 
+    if (trial_armed) trial_launch();
     access.started = cycle;
     bus_transfer(1'b1, ADDRESS_IND_CMD, indirect_command(operation, space, target), word, error);
     if (error) fail($sformatf("IND_CMD write refused with pslverr while no access was busy"));
@@ -1471,6 +1499,7 @@
     if (test_name == "hold") begin
       $display("FIGURE event_wait_cycles %0d", event_wait_max);
       $display("FIGURE queue_free_min %0d", queue_free_min);
+      $display("FIGURE list_peak_words %0d", list_peak_held);
     end
     $display("FIGURE backward_latency_cycles %0d", backward_latency_max);
     if (failures == 0) begin
@@ -1570,6 +1599,8 @@
     toggle_on = 1'b1;
     wait_frames(3);
     read_sweep_counters();
+    read_counter(COUNTER_LIST_PEAK, value);
+    if (value == 0) fail("LIST_PEAK reads 0 before the core reset, after events to the bank lists");
 
     // All ports busy, with the reset in the LO commands of the sweep
     wait_offset(290);
@@ -1623,7 +1654,7 @@
     @(posedge clk);
     #0.3 rst_n = 1'b1;
     release_edge = cycle + 1;
-    for (int port = 0; port < 4; port++) send_now(random_event(random_id_on_port(port)), port);
+    for (int port = 0; port < 4; port++) send_now(random_event(ho_on_port(port)), port);
     fork
       apb_expect(1'b0, ADDRESS_ID, 32'h0, 1'b0, ID_VALUE);
     join_none
@@ -1642,10 +1673,14 @@
 
     // Init end
     wait_until(release_edge + INIT_CYCLES + 2);
-    for (int port = 0; port < 4; port++) send_now(random_event(random_id_on_port(port)), port);
+    for (int port = 0; port < 4; port++) send_now(random_event(ho_on_port(port)), port);
     wait_core_ready();
-    indirect(OP_READ, SPACE_COUNTERS, 12'(COUNTER_BACKWARD_ERRORS), 64'h0, access);
+    indirect(OP_READ, SPACE_COUNTERS, 12'(COUNTER_LIST_PEAK), 64'h0, access);
     if (access.result != RESULT_OK) fail($sformatf("first indirect access after init gave result %0d", access.result));
+    else if (access.data[31:0] != 0)
+      fail($sformatf("LIST_PEAK reads %0d in the first access after a core reset, with only HO events sent since",
+                     access.data[31:0]));
+    indirect(OP_READ, SPACE_COUNTERS, 12'(COUNTER_BACKWARD_ERRORS), 64'h0, access);
     wait_cycles(400);
 
     // Resend, then reprovision. BIP-8 counts are per frame and are not
@@ -2146,6 +2181,10 @@
         '{OP_WRITE,     7,              12'h800, 26'h0},
         '{OP_READ,      7,              12'h800, 26'h0},
         '{OP_READ,      SPACE_COUNTERS, 12'd10,  26'h0},
+        '{OP_RAW_READ,  SPACE_COUNTERS, 12'd10,  26'h0},
+        '{OP_READ,      SPACE_COUNTERS, 12'd11,  26'h0},
+        '{OP_WRITE,     SPACE_COUNTERS, 12'd11,  26'h0},
+        '{OP_READ,      SPACE_COUNTERS, 12'h00f, 26'h0},
         '{OP_READ,      SPACE_COUNTERS, 12'hfff, 26'h0},
         '{OP_RAW_READ,  SPACE_HO_STATE, 12'h001, 26'h0},
         '{OP_RAW_WRITE, SPACE_HO_PROV,  12'h001, 26'h1},
@@ -2739,11 +2778,207 @@
     capacity_counting = 1'b0;
     settle();
     wait_core_ready();
+    read_counter(COUNTER_LIST_PEAK, value);
+    if (value != QUEUE_DEPTH)
+      fail($sformatf("LIST_PEAK reads %0d after init filled all %0d words with one list", value, QUEUE_DEPTH));
     read_counter(COUNTER_EVENTS_APPLIED, value);
     if (value != total) fail($sformatf("capacity: EVENTS_APPLIED reads %0d after %0d events taken in init", value, total));
     establish_phase(prov_field(12'h0, 4'b0001, 4'b0000, 1'b0, 1'b0));
   endtask
 
+  // ---------------------------------------------------------------------------
+  // LIST_PEAK clears and init counts
+  // ---------------------------------------------------------------------------
+
+  // The core cycle of a clear is not visible at the pins, but with the same
+  // phase of apb_pclk against clk it is the same relative to the stimulus.
+  // This runs in the APB process just before IND_CMD is written. It waits
+  // for an APB edge of the calibrated phase, then starts the backward burst
+  // and the event stream at fixed core cycles from that edge.
+  task automatic trial_launch();
+    longint phase_ps;
+    int     edges = 0;
+    do begin
+      @(posedge apb_pclk);
+      phase_ps = longint'(($realtime - core_edge_time) * 1000.0 + 0.5);
+      edges++;
+    end while (trial_phase_ps >= 0 && phase_ps != trial_phase_ps && edges < 4000);
+    if (trial_phase_ps < 0) trial_phase_ps = phase_ps;
+    if (phase_ps != trial_phase_ps) fail("bench: no APB edge of the calibrated phase against clk");
+    trial_launched = cycle;
+    foreach (trial_requests[index]) begin
+      bwd_timed_at.push_back(cycle + TRIAL_BURST + 2 * index);
+      bwd_timed_odu.push_back(trial_requests[index]);
+    end
+    foreach (trial_events[index]) schedule(cycle + TRIAL_STREAM + index, trial_events[index]);
+    trial_taken.delete();
+    trial_watching = 1'b1;
+    trial_armed = 1'b0;
+    repeat (TRIAL_LEAD) @(posedge apb_pclk);
+  endtask
+
+  // Access to a counter at the calibrated phase, with the stream and the
+  // burst of the trial. Every event must be taken one a cycle.
+  task automatic trial_access(int operation, int index, output bit [31:0] value);
+    access_t access;
+    intake_limited = 1'b0;
+    intake_load_checked = 1'b0;
+    trial_armed = 1'b1;
+    indirect(operation, SPACE_COUNTERS, 12'(index), 64'h0, access);
+    value = access.data[31:0];
+    wait_until(trial_launched + TRIAL_BURST + 2 * SRAM_RATE + TRIAL_SETTLE);
+    trial_watching = 1'b0;
+    foreach (trial_taken[position])
+      if (trial_taken.size() != trial_events.size() ||
+          trial_taken[position] != trial_launched + TRIAL_STREAM + 1 + position) begin
+        fail($sformatf("bench: the trial stream was not taken one event a cycle (%0d of %0d events)",
+                       trial_taken.size(), trial_events.size()));
+        break;
+      end
+    while (intake_load > 0) @(posedge clk);
+    intake_load_checked = 1'b1;
+  endtask
+
+  // Stream of invalid events on the trial port
+  function automatic void invalid_stream();
+    trial_events.delete();
+    trial_requests.delete();
+    for (int count = 0; count < CALIBRATION_EVENTS; count++)
+      trial_events.push_back({4'd2, id_reference(ho_on_port(TRIAL_PORT)), 48'h0});
+  endfunction
+
+  // Stream of count events to the list of one state bank, while a backward
+  // burst holds the bank so that it grants no event read. The first event
+  // waits in the head register, so event k leaves the list k words.
+  function automatic void bank_stream(int bank, int count);
+    trial_events.delete();
+    trial_requests.delete();
+    for (int index = 0; trial_events.size() < count; index++) begin
+      int id = LO_BASE + 4 * index + bank;
+      if (port_of(id) == TRIAL_PORT) trial_events.push_back(defect_event(id, 21'h0, 21'h0));
+    end
+    for (int index = 0; index < SRAM_RATE; index++)
+      trial_requests.push_back(id_reference(LO_BASE + 4 * (LO_COUNT / 4 - 1 - index) + bank));
+  endfunction
+
+  // Event of the stream whose append falls in the cycle of a clear at the
+  // calibrated phase. An invalid event is counted one edge after it leaves
+  // the merge register, and a clear keeps the increment of its own cycle,
+  // so a clear of EVENTS_INVALID keeps the event just before the one whose
+  // append meets a clear of LIST_PEAK in the same cycle.
+  task automatic trial_calibrate(output int met);
+    bit [31:0] invalid_before;
+    bit [31:0] peak_before;
+    bit [31:0] counted;
+    bit [31:0] value;
+    access_t   access;
+
+    trial_phase_ps = -1;
+    invalid_stream();
+    indirect(OP_WRITE, SPACE_COUNTERS, 12'(COUNTER_EVENTS_INVALID), 64'h0, access);
+    trial_access(OP_READ, COUNTER_EVENTS_INVALID, invalid_before);
+    wait_frames(1);
+
+    bank_stream(1, CALIBRATION_EVENTS);
+    indirect(OP_WRITE, SPACE_COUNTERS, 12'(COUNTER_LIST_PEAK), 64'h0, access);
+    trial_access(OP_READ, COUNTER_LIST_PEAK, peak_before);
+    read_counter(COUNTER_LIST_PEAK, value);
+    if (value != CALIBRATION_EVENTS - 1)
+      fail($sformatf("LIST_PEAK reads %0d after %0d events to list 1 in a hold of its bank, expected %0d", value,
+                     CALIBRATION_EVENTS, CALIBRATION_EVENTS - 1));
+    wait_frames(1);
+
+    invalid_stream();
+    trial_access(OP_WRITE, COUNTER_EVENTS_INVALID, value);
+    read_counter(COUNTER_EVENTS_INVALID, counted);
+    met = CALIBRATION_EVENTS - int'(counted) + 1;
+    $display("run hold: calibration: reads at the phase give EVENTS_INVALID %0d and LIST_PEAK %0d; the clear leaves %0d of %0d counted, so it meets event %0d",
+             invalid_before, peak_before, counted, CALIBRATION_EVENTS, met);
+    if (invalid_before < 3 || invalid_before > CALIBRATION_EVENTS - 2 || met < 4 || met > CALIBRATION_EVENTS - 4) begin
+      fail("bench: the calibration accesses did not fall inside the stream");
+      met = -1;
+      return;
+    end
+
+    // Both counters take event k at the same edge, and event k leaves k
+    // words, one fewer than the invalid events counted by then
+    if (peak_before != invalid_before - 1)
+      fail($sformatf("LIST_PEAK reads %0d at the phase at which EVENTS_INVALID reads %0d, expected %0d",
+                     peak_before, invalid_before, invalid_before - 1));
+  endtask
+
+  task automatic peak_trial(int bank, int count, int met);
+    bit [31:0] value;
+    int        expected = (count > met) ? count - 1 : 0;
+    bank_stream(bank, count);
+    trial_access(OP_WRITE, COUNTER_LIST_PEAK, value);
+    read_counter(COUNTER_LIST_PEAK, value);
+    $display("run hold: LIST_PEAK cleared with %0d events to list %0d reads %0d, expected %0d", count, bank, value,
+             expected);
+    if (value != expected)
+      fail($sformatf("LIST_PEAK reads %0d after a clear in the cycle of event %0d with events 0 to %0d to list %0d, expected %0d",
+                     value, met, count - 1, bank, expected));
+    wait_frames(1);
+  endtask
+
+  // The clear one cycle after the last append, at the last append and one
+  // append before the last
+  task automatic list_peak_clears();
+    int met;
+    wait_frames(1);
+    trial_calibrate(met);
+    if (met < 0) return;
+    wait_frames(1);
+    peak_trial(2, met, met);
+    peak_trial(3, met + 1, met);
+    peak_trial(0, met + 2, met);
+  endtask
+
+  // During init no event is applied, so each list keeps its first event in
+  // its head register and the rest in words. The HO list has the most words
+  // and is not counted.
+  task automatic list_peak_init();
+    int        counts [3] = '{16, 40, 8};
+    int        sent = 0;
+    longint    release_edge;
+    bit [31:0] value;
+
+    intake_ready_checked = 1'b0;
+    intake_load_checked  = 1'b0;
+    wait_cycles(64);
+    #0.3 rst_n = 1'b0;
+    wait_cycles(8);
+    #0.3 rst_n = 1'b1;
+    release_edge = cycle + 1;
+    wait_until(release_edge + 8);
+    for (int index = 0; sent < counts[0]; index++) begin
+      int id = LO_BASE + 4 * index + 2;
+      if (port_of(id) == 0) begin
+        send_now(defect_event(id, 21'(random.next()), 21'(random.next())), 0);
+        sent++;
+      end
+    end
+    for (int count = 0; count < counts[1]; count++) send_now(random_event(ho_on_port(1)), 1);
+    sent = 0;
+    for (int index = 1; sent < counts[2]; index += 2) begin
+      if (port_of(MO_BASE + index) == 2) begin
+        send_now(random_event(MO_BASE + index), 2);
+        sent++;
+      end
+    end
+    drain_intake();
+    if (cycle > release_edge + INIT_SURE - 16)
+      fail("bench: the events meant for init were not all taken before init ended");
+    wait_core_ready();
+    read_counter(COUNTER_LIST_PEAK, value);
+    $display("run hold: LIST_PEAK reads %0d after init with %0d, %0d and %0d events in lists 2, 6 (HO) and 5",
+             value, counts[0], counts[1], counts[2]);
+    if (value != counts[0] - 1)
+      fail($sformatf("LIST_PEAK reads %0d after %0d events to list 2, %0d HO and %0d to list 5 in init, expected %0d",
+                     value, counts[0], counts[1], counts[2], counts[0] - 1));
+    wait_cycles(400);
+  endtask
+
   // Every MO and LO ODU under HO 0, whose server fail toggles once a frame,
   // so every word of the tree is written back in every sweep
   task automatic run_hold();
@@ -2778,6 +3013,7 @@
     wait_cycles(32);
     read_counter(COUNTER_EVENTS_APPLIED, value);
     hold_base = value;
+    indirect(OP_WRITE, SPACE_COUNTERS, 12'(COUNTER_LIST_PEAK), 64'h0, access);
     hold_accepted.delete();
     hold_tracking = 1'b1;
     tally_start(targets);
@@ -2822,6 +3058,16 @@
     read_sweep_counters();
     tally_close("held banks", targets);
 
+    // Largest word count of the held frames, inside the bound of the intake
+    // rule: 53.3 + D events in one list, one of them in its head register
+    read_counter(COUNTER_LIST_PEAK, value);
+    list_peak_held = value;
+    $display("run hold: LIST_PEAK reads %0d words after the held frames", value);
+    if (value == 0 || value > LIST_PEAK_BOUND)
+      fail($sformatf("LIST_PEAK reads %0d after the held frames, expected 1 to %0d", value, LIST_PEAK_BOUND));
+
+    list_peak_clears();
+    list_peak_init();
     hold_capacity();
   endtask
 
@@ -3566,6 +3812,12 @@
     hold_lo_read_turn = 0;
     hold_reads = 0;
     event_wait_max = 0;
+    trial_armed = 1'b0;
+    trial_phase_ps = -1;
+    trial_launched = 0;
+    trial_watching = 1'b0;
+    list_peak_held = 0;
+    core_edge_time = 0.0;
     queue_free_min = HOLD_CAPACITY;
     capacity_counting = 1'b0;
     intake_favoured = -1;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -288,7 +288,7 @@
 128 and above and level 3, and events of kinds 2 to 15, are sent on every
 intake port. Invalid references go to the backward port, among them 0x4C8
 while MO 72 fails, so that a wrapped lookup would show. Indirect accesses
-use wrong spaces, mismatched levels, counter index 10, raw operations on HO
+use wrong spaces, mismatched levels, counter indexes 11, 15 and 4,095, raw operations on HO
 words and counters, and provisioning writes whose parent is invalid or not
 of a lower level, in service (refused) and out of service (stored). A raw
 write stores an in-service LO with an invalid parent, which must pass no
@@ -931,3 +931,146 @@
    bank_port_bench: FAIL seed 1, exit 1: BENCH FAIL 13.966 ns cycle 11: event read of word 40 refused with 2 of 4 entries free and no write-back waiting
    bank_port_bench: 0 passed, 3 failed
    bank_port_bench failed on an event refused with two entries free, as expected
+
+10. Metal Revision 1
+====================
+
+The bench targets metal revision 1 of the specification (section 9). It
+expects ``ID`` to read 0x0CAE0101 at power-on, after the core reset of
+the reset_core run and in the invalid run, and it reads counter 10, ``LIST_PEAK``, in the runs listed in the
+following table. The model takes counter 10 as valid and indexes 11 and up
+as refused.
+
+============== ==============================================================
+Run            ``LIST_PEAK`` checks
+============== ==============================================================
+every run      each read of counters 3 to 10 at the end of the run
+invalid        a read and a clear of index 10 complete with OK, a raw read of
+               it and a read or write of indexes 11, 15 and 4,095 are refused
+reset_core     nonzero before the core reset, and exactly 0 in the first
+               access after ``STATUS.core_ready``, with only HO events sent
+               during reset and init
+hold           cleared before the held frames and read after them as
+               ``FIGURE list_peak_words``, a read and three clears against
+               streams of appends, two counts during init
+============== ==============================================================
+
+Every read is also held to the bounds of the model. ``LIST_PEAK`` reads 0
+when no append to a bank list can have followed its clear, at least 1 once
+one certainly has, and at most 64 or the events of one bank list that may
+have been in the register file after the clear began, whichever is less.
+
+10.1 Exact values
+-----------------
+
+A list's word count is exact from the pins only where its head register
+is known to be taken and no read of its words can occur, so that every
+append raises the count by one. The bench makes such windows in two ways.
+
+* During init no event is applied. N events sent to one list leave N - 1
+  words, because the first waits in the head register.
+* A backward burst of 64 requests, one every other cycle to distinct words
+  of one state bank, takes every cycle of that bank with reads and
+  consumes, so the bank grants no event read. A stream of events to its
+  list, one a cycle from a port with every other port idle, leaves k words
+  after event k (counted from 0).
+
+The expected values follow from sections 5.1 and 5.8 of the specification.
+Let event k of a stream leave the merge register in cycle a + k. An
+invalid event is then counted in ``EVENTS_INVALID`` at the edge that ends
+cycle a + k + 1. A valid event raises its list's word count to k at the
+edge that ends cycle a + k, and ``LIST_PEAK`` takes that count one edge
+later, at the same edge as the invalid count. A read in cycle r therefore
+finds r - a - 1 invalid events counted and a ``LIST_PEAK`` of r - a - 2.
+A clear in cycle c keeps the increment of its own cycle, so it leaves the
+invalid events from c - a - 1 on counted, while a clear of ``LIST_PEAK``
+takes the count of event m = c - a, the append of cycle c. A clear of
+``EVENTS_INVALID`` that leaves n of 24 events counted thus gives
+m = 25 - n. The exact checks of the hold run are listed in the following
+table.
+
+=============================== ================================== ==========
+Case                            Stimulus                           Expected
+=============================== ================================== ==========
+stream in a held bank           24 events to list 1, cleared       23
+                                before the stream
+read during the stream          the same stream, read at the       n - 1
+                                calibrated phase, where
+                                ``EVENTS_INVALID`` reads n
+clear one cycle after the last  events 0 to m - 1 to list 2        0
+append
+clear at the last append        events 0 to m to list 3            m
+clear one append before the     events 0 to m + 1 to list 0        m + 1
+last
+init with the HO list largest   16 events to list 2, 40 HO events  15
+                                and 8 to list 5
+init filling the register file  port 0 fills 64 words of list 1    64
+=============================== ================================== ==========
+
+The core cycle of a clear is not visible at the pins. It is found by
+calibration, with ``apb_pclk`` at the same phase against ``clk`` for every
+access of the trial, so that the request crosses in the same number of
+core cycles. Each access waits for an APB edge of that phase, starts the
+burst and the stream at fixed core cycles from it and writes ``IND_CMD``
+eight APB cycles later. With the default clocks the phase repeats every 57
+APB cycles. ``EVENTS_INVALID`` is read at that phase during a stream of
+invalid events and ``LIST_PEAK`` during the stream to list 1, and then
+``EVENTS_INVALID`` is cleared at the phase during a stream of invalid
+events. The RTL reads 7 and 6 and leaves 17 counted, so m = 8.
+
+m is taken from ``EVENTS_INVALID`` alone, so a fault in ``LIST_PEAK``
+cannot move it. The two reads are checked against each other and take no
+part in m. A read of ``LIST_PEAK`` sees an append two cycles after the
+cycle in which a clear meets it, where the other counters have one cycle
+between the two, so the read difference does not give the clear's timing.
+The calibration fails the
+run unless the read finds at least 3 invalid events and m lies between 4
+and 20, so that the first event of a stream, which passes through one
+word on its way to the head register, does not matter. Each trial must
+also see its stream taken one event a cycle.
+
+The trial values rest on two properties that the specification does not
+state. Reads of two counters at one phase act in the same core cycle, and
+so do clears of two counters. An invalid event leaves the merge register
+in the cycle in which a valid event in the same place of a stream would
+be appended.
+
+10.2 Bounds
+-----------
+
+The held frames give no exact count, since the bank holds of the
+specification's hold table start and end at cycles that the pins do not
+show. ``FIGURE list_peak_words`` is therefore checked only against the
+bound of section 5.1 of the specification, at most 53.3 + D events in one
+list of which one waits in its head register, so 1 to 60 words. The RTL
+gives 56. ``queue_free_min`` keeps its meaning and value (43), because it
+counts events in the FIFOs and the scheduler as well. The read before the
+core reset of the reset_core run need only be nonzero, and every other
+read outside the table of section 10.1 is held to the model's bounds alone.
+
+10.3 Faults
+-----------
+
+``tests/cases/list_peak_fault.py`` writes a copy of the metal revision RTL
+with one fault. Each copy was run with all 12 runs in Verilator, and the
+runs that failed are listed in the following table.
+
+=============== ============================== ===================================
+Fault           Runs that fail                 First failure
+=============== ============================== ===================================
+no_clear        hold, ecc                      hold: 56 after the stream of 24
+                                               events, expected 23; ecc: the
+                                               model's bound, 1 against 0
+lost_append     hold                           0 with the clear in the cycle of
+                                               event 8 of events 0 to 8,
+                                               expected 8
+one_stage       hold                           7 in the read at which
+                                               ``EVENTS_INVALID`` reads 7,
+                                               expected 6
+old_id          all 12                         ``ID`` reads 0x0CAE0100 at power-on
+=============== ============================== ===================================
+
+The lost_append fault is seen only in the trial whose clear meets the
+last append. The one_stage fault takes a count and a clear one edge
+early alike, so every clear trial passes on it and only the read during
+the stream sees it.
