--- a/tb/binner_tb.sv
+++ b/tb/binner_tb.sv
@@ -236,6 +236,9 @@
   longint batch_handshake [MAX_BATCHES];
   bit batch_in_hold [MAX_BATCHES];
   int batch_words [MAX_BATCHES][8];
+  longint batch_first_issue [MAX_BATCHES][8];
+  longint batch_last_taken [MAX_BATCHES][8];
+  int batch_before [MAX_BATCHES][8];
 
   // link monitors
   bit word_pending [8];
@@ -246,10 +249,12 @@
   longint last_bin_start [8];
   longint idle_within [8];
   longint idle_boundary [8];
+  longint idle_held [8];
   longint idle_short [8];
   longint idle_excused [8];
   logic [11:0] link_last_sequence [8];
   longint last_taken [8];
+  longint credit_stalls [$];
 
   // a batch whose first word followed the last word of the batch before in the next cycle, by link
   bit batch_joined [MAX_BATCHES][8];
@@ -299,6 +304,7 @@
     int members;
     int p;
     logic [159:0] word;
+    logic [7:0] targets;
     b = batches_closed;
     if (b >= MAX_BATCHES) begin
       fail("more batches than the bench records");
@@ -347,6 +353,19 @@
       batch_first_valid[b][n] = -1;
       batch_joined[b][n] = 1'b0;
     end
+
+    // first issue and link history
+    for (int n = 0; n < 8; n++) begin
+      batch_first_issue[b][n] = -1;
+      batch_last_taken[b][n] = -1;
+      batch_before[b][n] = -1;
+    end
+    for (int i = open_count - 1; i >= 0; i--) begin
+      targets = target_mask(open_bx_min[i], open_bx_max[i], open_by_min[i], open_by_max[i]);
+      for (int n = 0; n < 8; n++)
+        if (targets[n])
+          batch_first_issue[b][n] = open_issue[i];
+    end
     batch_decision[b] = decision;
     batch_handshake[b] = -1;
     batch_in_hold[b] = 1'b0;
@@ -481,6 +500,7 @@
       link_idle[n] = 0;
       last_bin_start[n] = -1;
     end
+    credit_stalls.delete();
   endfunction
 
   function automatic void clear_figures();
@@ -488,6 +508,7 @@
       link_idle[n] = 0;
       idle_within[n] = 0;
       idle_boundary[n] = 0;
+      idle_held[n] = 0;
       idle_short[n] = 0;
       idle_excused[n] = 0;
     end
@@ -530,6 +551,32 @@
     clear_figures();
   endfunction
 
+  function automatic bit stalled_between(longint first, longint last);
+    for (int i = credit_stalls.size() - 1; i >= 0; i--)
+      if (credit_stalls[i] <= last)
+        return credit_stalls[i] >= first;
+    return 1'b0;
+  endfunction
+
+  // A seam is counted when the next batch closed in time, the link had read out every batch older than the one
+  // before each of the two batches when that batch first issued here, and no credit stall has moved the issue
+  // cycles since the one before the current batch first issued here.
+  function automatic bit seam_promised(int n, int b, longint since);
+    int current;
+    int previous;
+    int older;
+    current = link_last_batch[n];
+    previous = batch_before[current][n];
+    older = previous >= 0 ? batch_before[previous][n] : -1;
+    if (batch_decision[b] + STATED_TURNAROUND > last_bin_start[n])
+      return 1'b0;
+    if (previous >= 0 && batch_last_taken[previous][n] >= batch_first_issue[b][n])
+      return 1'b0;
+    if (older >= 0 && batch_last_taken[older][n] >= batch_first_issue[current][n])
+      return 1'b0;
+    return !stalled_between(previous >= 0 ? batch_first_issue[previous][n] : 0, since);
+  endfunction
+
   function automatic void take_word(int n, logic [159:0] word, longint now, longint since);
     logic [159:0] expected;
     int b;
@@ -562,11 +609,14 @@
     if (b != link_last_batch[n]) begin
       if (batch_first_valid[b][n] < 0)
         batch_first_valid[b][n] = since;
+      batch_before[b][n] = link_last_batch[n];
       if (link_last_batch[n] >= 0) begin
         if (since == last_taken[n] + 1)
           batch_joined[b][n] = 1'b1;
-        if (batch_decision[b] + STATED_TURNAROUND <= last_bin_start[n])
+        if (seam_promised(n, b, since))
           idle_boundary[n] += link_idle[n];
+        else if (batch_decision[b] + STATED_TURNAROUND <= last_bin_start[n])
+          idle_held[n] += link_idle[n];
         else if (batch_decision[b] < last_bin_start[n])
           idle_short[n] += link_idle[n];
         else
@@ -580,10 +630,30 @@
       last_bin_start[n] = since;
     link_last_batch[n] = b;
     last_taken[n] = now;
+    batch_last_taken[b][n] = now;
     if (now > batch_done[b])
       batch_done[b] = now;
   endfunction
 
+  // credit stalls, seen as a triangle held past its acceptance bound
+  bit geom_waiting = 1'b0;
+  longint geom_since = 0;
+
+  // Sample at the falling edge, which sees the values of the coming rising edge before its monitor runs.
+  always @(negedge clk) begin
+    longint bound;
+    bound = last_issue + last_slot - 5;
+    if (geom_valid !== 1'b1 || rst_n !== 1'b1 || core_awake_cycles <= RESET_SETTLE) begin
+      geom_waiting = 1'b0;
+    end else begin
+      if (!geom_waiting)
+        geom_since = cycle;
+      geom_waiting = geom_ready !== 1'b1;
+      if (geom_waiting && issue_known && geom_since <= bound && cycle >= bound)
+        credit_stalls.push_back(cycle);
+    end
+  end
+
   function automatic void link_step(int n, longint now);
     if (rast_valid[n] === 1'b1) begin
       if (!word_pending[n]) begin
@@ -1344,9 +1414,9 @@
 
   task automatic report_idle();
     for (int n = 0; n < 8; n++)
-      if (idle_within[n] + idle_boundary[n] + idle_short[n] + idle_excused[n] > 0)
-        $display("link %0d idle: %0d in batches, %0d after early closes, %0d after closes under %0d ahead, %0d after late",
-                 n, idle_within[n], idle_boundary[n], idle_short[n], STATED_TURNAROUND, idle_excused[n]);
+      if (idle_within[n] + idle_boundary[n] + idle_held[n] + idle_short[n] + idle_excused[n] > 0)
+        $display("link %0d idle: %0d in batches, %0d after early closes, %0d held back, %0d under %0d ahead, %0d after late",
+                 n, idle_within[n], idle_boundary[n], idle_held[n], idle_short[n], STATED_TURNAROUND, idle_excused[n]);
   endtask
 
   // runs
