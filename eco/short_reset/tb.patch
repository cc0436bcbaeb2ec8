--- a/tb/binner_tb.sv
+++ b/tb/binner_tb.sv
@@ -270,6 +270,16 @@
   bit core_reset_seen = 1'b0;
   bit axi_reset_seen = 1'b0;
 
+  // Edges since a reset was first sampled low, until the bench clears its view of that domain. A pulse of one
+  // or two cycles still resets the logic three edges after its first low sample, so the count runs on after the
+  // input is released.
+  int core_reset_edges = 0;
+  int axi_reset_edges = 0;
+
+  // geometry words taken with rst_n high while the model waits for the reset to reach the logic
+  logic [127:0] reset_held_word [$];
+  longint reset_held_cycle [$];
+
   logic [11:0] unmapped_offsets [6] = '{12'h024, 12'h03C, 12'h060, 12'h100, 12'h800, 12'hFFC};
 
   // model vectors
@@ -639,14 +649,27 @@
     if (rst_n !== 1'b1) begin
       core_reset_cycles++;
       core_awake_cycles = 0;
-      if (core_reset_cycles == RESET_SETTLE) begin
-        clear_core_model();
-        core_reset_seen = 1'b1;
-      end
     end else begin
       core_reset_cycles = 0;
       core_awake_cycles++;
     end
+    if (core_reset_cycles == 1)
+      core_reset_edges = 1;
+    else if (core_reset_edges > 0)
+      core_reset_edges++;
+
+    // The model restarts once the reset has reached the logic, whatever the pulse width. Words taken after
+    // the release and before then are held back and binned into the new model, so a port that takes a word
+    // and lets the reset drop it fails the scoreboard.
+    if (core_reset_edges == RESET_SETTLE) begin
+      core_reset_edges = 0;
+      clear_core_model();
+      core_reset_seen = 1'b1;
+      foreach (reset_held_word[i])
+        model_accept(reset_held_word[i], reset_held_cycle[i]);
+      reset_held_word.delete();
+      reset_held_cycle.delete();
+    end
 
     // ports held quiet in reset
     if (core_reset_cycles >= RESET_SETTLE) begin
@@ -666,7 +689,13 @@
     if (geom_valid && geom_ready === 1'b0 && core_reset_cycles == 0)
       geom_stalls++;
     if (geom_valid && geom_ready === 1'b1) begin
-      model_accept(geom_data, now);
+      // a word taken while rst_n is sampled low goes with the reset
+      if (rst_n === 1'b1 && core_reset_edges > 0) begin
+        reset_held_word.push_back(geom_data);
+        reset_held_cycle.push_back(now);
+      end else if (rst_n === 1'b1) begin
+        model_accept(geom_data, now);
+      end
       if (stimulus_word.size() > 0) begin
         void'(stimulus_word.pop_front());
         void'(stimulus_gap.pop_front());
@@ -729,6 +758,17 @@
       axi_reset_cycles = 0;
       axi_awake_cycles++;
     end
+    if (axi_reset_cycles == 1)
+      axi_reset_edges = 1;
+    else if (axi_reset_edges > 0)
+      axi_reset_edges++;
+
+    // a reset of any width drops the response in flight once it reaches the logic
+    if (axi_reset_edges == RESET_SETTLE) begin
+      axi_reset_edges = 0;
+      bvalid_held = 1'b0;
+      rvalid_held = 1'b0;
+    end
 
     if (axi_reset_cycles >= RESET_SETTLE) begin
       if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
@@ -1023,7 +1063,7 @@
     forever begin
       wait (drain_issued > drain_completed);
       waited = 0;
-      while ((stimulus_word.size() > 0 || geom_valid) && waited < 40000) begin
+      while ((stimulus_word.size() > 0 || geom_valid || reset_held_word.size() > 0) && waited < 40000) begin
         @(posedge clk);
         waited++;
       end
@@ -1794,6 +1834,163 @@
     check_counters();
   endtask
 
+  // short resets
+
+  // A one-cycle core reset while row-wide triangles go out on the spine every cycle, with batches stored and
+  // replaying. A spine word from before the reset that reached a partition would show on its link and leave the
+  // partition one credit over its FIFO, which the held link below would then overrun.
+  task automatic run_short_core_reset();
+    logic [31:0] data;
+    logic [1:0] response;
+    longint accepted;
+    longint taken;
+    int streak;
+    int waited;
+    int held;
+    close_and_drain();
+    if (budget_mirror != 0)
+      write_budget(0);
+
+    // one-bin batches replaying, then a burst over every partition
+    for (int i = 0; i < 96; i++)
+      push_triangle(stimulus::random_bin_triangle(1'b0, i % 8 == 7), 0);
+    for (int i = 0; i < 200; i++)
+      push_triangle(row_of_eight(i == 11), 0);
+    while (stimulus_word.size() > 180)
+      @(posedge clk);
+    streak = 0;
+    waited = 0;
+    while (streak < 8 && waited < 1000) begin
+      @(posedge clk);
+      waited++;
+      streak = geom_valid && geom_ready === 1'b1 ? streak + 1 : 0;
+    end
+    if (streak < 8)
+      fail("the geometry stream did not run unbroken before the short core reset");
+    taken = words_taken();
+    $display("short core reset at cycle %0d: %0d batches closed, %0d words taken, %0d words in flight", cycle,
+             batches_closed, taken, words_outstanding());
+    if (taken == 0 || words_outstanding() == 0)
+      fail("no batch was replaying at the short core reset");
+
+    // rst_n sampled low at one edge only
+    @(negedge clk);
+    rst_n <= 1'b0;
+    stimulus_enable = 1'b0;
+    geom_valid <= 1'b0;
+    stimulus_word.delete();
+    stimulus_gap.delete();
+    @(negedge clk);
+    rst_n <= 1'b1;
+    core_cycles(8);
+    stimulus_enable = 1'b1;
+
+    // Batches A and B fill both buffers behind the held link, and C has more words for that partition than its
+    // FIFO holds, so the FIFO fills and the credits stop the top.
+    held = stimulus::random_range(0, 7);
+    hold_link_ready[held] = 1'b1;
+    for (int i = 0; i < 6; i++)
+      push_triangle(row_of_eight(i == 5), 0);
+    for (int i = 0; i < 6; i++)
+      push_triangle(stimulus::partition_bin_triangle(held, 1'b0, i == 5), 0);
+    for (int i = 0; i < 24; i++)
+      push_triangle(i % 2 == 0 ? stimulus::partition_bin_triangle(held, 1'b0, 1'b0) : row_of_eight(1'b0), 0);
+    push_triangle(stimulus::partition_bin_triangle(held, 1'b0, 1'b1), 0);
+    core_cycles(300);
+    $display("link %0d held: %0d triangles wait at the geometry port", held, stimulus_word.size());
+    if (stimulus_word.size() == 0)
+      fail($sformatf("the held link %0d never stopped the top", held));
+    hold_link_ready[held] = 1'b0;
+    wait_drained();
+    check_counters();
+
+    // idle again
+    axi_read(REG_STATUS, 1'b1, data, response, accepted);
+    if (response !== RESP_OKAY || data[0] !== 1'b1)
+      fail($sformatf("STATUS.idle reads 0 after the drain (STATUS %08h, response %b)", data, response));
+    read_expect(REG_STATUS, 32'h0000_FF01, RESP_OKAY);
+  endtask
+
+  // Core resets of one to three cycles on a quiet design, each followed by a one-bin flush triangle in the first
+  // or the second cycle with rst_n high. The port may hold the word off or take it, and either way it is binned.
+  // The reset and the word change on falling edges, so that every simulator samples them at the same rising edge.
+  task automatic run_short_reset_ready();
+    logic [127:0] word;
+    longint released;
+    close_and_drain();
+    for (int width = 1; width <= 3; width++)
+      for (int delay = 0; delay < 2; delay++) begin
+        quiet(8);
+        word = stimulus::random_bin_triangle(1'b0, 1'b1);
+        @(negedge clk);
+        rst_n <= 1'b0;
+        repeat (width) @(negedge clk);
+        rst_n <= 1'b1;
+        released = cycle;
+        repeat (delay) @(negedge clk);
+        push_triangle(word, 0);
+        geom_valid <= 1'b1;
+        geom_data <= word;
+        wait_drained();
+        $display("core reset of %0d cycles, word in cycle %0d: taken %0d edges after the release, %0d raster words",
+                 width, delay + 1, last_accepted - released, words_taken());
+        if (triangles_accepted != 1 || words_taken() != 1)
+          fail($sformatf("core reset of %0d cycles: %0d triangles and %0d raster words after it, expected 1 and 1",
+                         width, triangles_accepted, words_taken()));
+        check_counters();
+      end
+  endtask
+
+  function automatic longint words_taken();
+    longint total;
+    total = 0;
+    for (int n = 0; n < 8; n++)
+      total += primitives_taken[n];
+    return total;
+  endfunction
+
+  // AXI resets of one to four cycles, each with a read left waiting for its response, and a write raised after the
+  // first edge that samples axi_rst_n high. The reset and the valids change at falling edges of clk.
+  task automatic run_short_axi_reset();
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [1:0] response;
+    longint accepted;
+    longint released;
+    for (int width = 1; width <= 4; width++) begin
+      // the read back of the round before has left the response channel after one edge
+      hold_read_ready = 1'b1;
+      @(posedge axi_clk);
+      fork
+        axi_read(REG_INFO, 1'b1, data, response, accepted);
+      join_none
+      do
+        @(posedge axi_clk);
+      while (s_axi_rvalid !== 1'b1);
+      @(posedge axi_clk);
+      @(negedge clk);
+      axi_rst_n <= 1'b0;
+      budget_mirror = 0;
+      repeat (width) @(posedge axi_clk);
+      @(negedge clk);
+      axi_rst_n <= 1'b1;
+      @(posedge axi_clk);
+      @(negedge clk);
+      released = cycle;
+      value = 32'(stimulus::random_range(1, 32'h1_FFFF));
+      axi_write(REG_BIN_BUDGET, value, 4'hF, 1'b0, response, accepted);
+      $display("AXI reset of %0d cycles: write raised at cycle %0d, taken %0d core cycles later, response %b", width,
+               released, accepted - released, response);
+      if (response !== RESP_OKAY)
+        fail($sformatf("write after an AXI reset of %0d cycles answered %b", width, response));
+      if (!read_dropped || read_completed != read_issued)
+        fail($sformatf("the read in flight was not dropped by an AXI reset of %0d cycles", width));
+      hold_read_ready = 1'b0;
+      read_expect(REG_BIN_BUDGET, value, RESP_OKAY);
+    end
+    write_budget(0);
+  endtask
+
   task automatic run_registers();
     logic [31:0] data;
     logic [31:0] read_data;
@@ -3586,7 +3783,10 @@
     RUN_RESET_FIRST_ACCESS,
     RUN_CLEAR_READ,
     RUN_CORE_RESET_COUNTS,
-    RUN_STALE_COUNT_RESET
+    RUN_STALE_COUNT_RESET,
+    RUN_SHORT_CORE_RESET,
+    RUN_SHORT_RESET_READY,
+    RUN_SHORT_AXI_RESET
   } run_t;
 
   run_t run_request = RUN_NONE;
@@ -3758,6 +3958,24 @@
     run_request = RUN_NONE;
   end
 
+  initial forever begin
+    wait (run_request == RUN_SHORT_CORE_RESET);
+    run_short_core_reset();
+    run_request = RUN_NONE;
+  end
+
+  initial forever begin
+    wait (run_request == RUN_SHORT_RESET_READY);
+    run_short_reset_ready();
+    run_request = RUN_NONE;
+  end
+
+  initial forever begin
+    wait (run_request == RUN_SHORT_AXI_RESET);
+    run_short_axi_reset();
+    run_request = RUN_NONE;
+  end
+
   initial begin
     string names [$];
     int start;
@@ -3806,6 +4024,9 @@
         "clear_read": run_in_process(RUN_CLEAR_READ);
         "core_reset_counts": run_in_process(RUN_CORE_RESET_COUNTS);
         "stale_count_reset": run_in_process(RUN_STALE_COUNT_RESET);
+        "short_core_reset": run_in_process(RUN_SHORT_CORE_RESET);
+        "short_reset_ready": run_in_process(RUN_SHORT_RESET_READY);
+        "short_axi_reset": run_in_process(RUN_SHORT_AXI_RESET);
         default: fail($sformatf("unknown test %s", names[i]));
       endcase
       wait_drained();
