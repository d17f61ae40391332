--- a/tb/lamu_isp_tb.sv
+++ b/tb/lamu_isp_tb.sv
@@ -48,16 +48,18 @@
   localparam logic [15:0] ADDRESS_DESTINATION_STRIDE = 16'h030;
   localparam logic [15:0] ADDRESS_THRESHOLD = 16'h034;
   localparam logic [15:0] ADDRESS_COEFFICIENT = 16'h040;
-  localparam logic [31:0] IDENTIFIER = 32'h4C4D0101;
+  localparam logic [31:0] IDENTIFIER = 32'h4C4D0102;
   localparam logic [31:0] THRESHOLD_BYPASS = 32'h100;
 
   localparam logic [31:0] CONTROL_START = 32'h1;
   localparam logic [31:0] CONTROL_IRQ_ENABLE = 32'h2;
+  localparam logic [31:0] CONTROL_CLEAR_ON_START = 32'h4;
   localparam logic [31:0] STATUS_BUSY = 32'h1;
   localparam logic [31:0] STATUS_DONE = 32'h2;
   localparam logic [31:0] STATUS_READ_ERROR = 32'h4;
   localparam logic [31:0] STATUS_WRITE_ERROR = 32'h8;
   localparam logic [31:0] STATUS_START_IGNORED = 32'h10;
+  localparam logic [31:0] STATUS_CLEARED_BY_START = 32'hE;
 
   // clocks and resets
   logic clk = 1'b0;
@@ -1570,7 +1572,7 @@
       register_check(addresses[index], 32'h0, "all zeros");
     end
     register_write(ADDRESS_CONTROL, 32'hFFFFFFFE);
-    register_check(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE, "CONTROL without START");
+    register_check(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START, "CONTROL without START");
     register_write(ADDRESS_CONTROL, 32'h0);
     register_check(ADDRESS_CONTROL, 32'h0, "CONTROL cleared");
     register_write(ADDRESS_ID, 32'h0);
@@ -2489,6 +2491,358 @@
     finish_frame(1, 32'h0);
   endtask
 
+  // clear on start
+  // delays in clk cycles from releasing the held write responses to the racing write. The first
+  // puts the done event two reg_clk edges after the write and the last two edges before it.
+  localparam int DONE_RACE_FIRST_DELAY = 10;
+  localparam int DONE_RACE_TRIALS = 22;
+
+  int irq_rise_edge = 0;
+
+  always @(posedge reg_clk)
+    if (irq && !irq_sampled)
+      irq_rise_edge <= register_edges + 1;
+
+  task automatic clear_on_start_read_back();
+    register_write(ADDRESS_CONTROL, CONTROL_CLEAR_ON_START);
+    register_check(ADDRESS_CONTROL, CONTROL_CLEAR_ON_START, "CLEAR_ON_START alone");
+    register_write(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE);
+    register_check(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE, "IRQ_ENABLE alone");
+    register_write(ADDRESS_CONTROL, 32'hFFFFFFFE);
+    register_check(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START, "CTRL after a write of ones without START");
+    register_check(ADDRESS_ID, IDENTIFIER, "ID with CLEAR_ON_START set");
+    register_check(ADDRESS_STATUS, 32'h0, "STATUS after CTRL writes without START");
+    register_write(ADDRESS_CONTROL, 32'h0);
+    register_check(ADDRESS_CONTROL, 32'h0, "CTRL cleared");
+    register_write(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START);
+  endtask
+
+  // frame results kept by a START with the bit clear and cleared by a START with it set
+  task automatic results_kept_then_cleared(int slot);
+    logic [31:0] status;
+
+    // frame with a read and a write error
+    read_error_beats = '{read_beats_returned + 3};
+    write_error_responses = '{responses_returned + 2};
+    start_checked(slot, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START);
+    wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE, FRAME_TIMEOUT, "frame with errors", status);
+    register_check(ADDRESS_STATUS, STATUS_CLEARED_BY_START, "frame with errors");
+    register_check(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START, "CTRL after an accepted START with CLEAR_ON_START");
+    wait_irq(1'b1, 10, "frame with errors");
+    compare_destination(slot);
+
+    // bit clear in the START write, then an ignored START with it set in the capture wait
+    fill_destination(slot);
+    register_write(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_START);
+    register_write(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START | CONTROL_START);
+    register_read(ADDRESS_STATUS, status);
+    if (status != (STATUS_BUSY | STATUS_CLEARED_BY_START | STATUS_START_IGNORED))
+      fail($sformatf("START with CLEAR_ON_START clear, then an ignored START with it set: STATUS %h, expected %h",
+                     status, STATUS_BUSY | STATUS_CLEARED_BY_START | STATUS_START_IGNORED));
+    register_check(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START, "CTRL after an ignored START with CLEAR_ON_START");
+    if (!irq)
+      fail("irq fell at a START with CLEAR_ON_START clear");
+    wait_status(STATUS_BUSY, 32'h0, FRAME_TIMEOUT, "frame started with CLEAR_ON_START clear", status);
+    wait_register_cycles(20);
+    register_check(ADDRESS_STATUS, STATUS_CLEARED_BY_START | STATUS_START_IGNORED, "results kept through a frame started with CLEAR_ON_START clear");
+    if (slot_responses[slot] != int'(field(slot, FIELD_BURSTS)))
+      fail($sformatf("frame started with CLEAR_ON_START clear: %0d of %0d write responses", slot_responses[slot], field(slot, FIELD_BURSTS)));
+    compare_destination(slot);
+
+    // bit set by the START write alone, and a read error in the new frame
+    register_write(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE);
+    read_error_beats = '{read_beats_returned + 3};
+    fill_destination(slot);
+    register_write(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START | CONTROL_START);
+    register_read(ADDRESS_STATUS, status);
+    if (status != (STATUS_BUSY | STATUS_START_IGNORED))
+      fail($sformatf("START with CLEAR_ON_START over DONE, both errors and START_IGNORED: STATUS %h, expected %h",
+                     status, STATUS_BUSY | STATUS_START_IGNORED));
+    if (irq)
+      fail("irq high two reg_clk edges after a START that cleared DONE");
+    register_check(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START, "CTRL after a clearing START");
+    wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE, FRAME_TIMEOUT, "frame after a clearing START", status);
+    register_check(ADDRESS_STATUS, STATUS_DONE | STATUS_READ_ERROR | STATUS_START_IGNORED, "events of the frame after a clearing START");
+    wait_irq(1'b1, 10, "frame after a clearing START");
+    compare_destination(slot);
+  endtask
+
+  // W1C back to back with a clearing START, just before it and just after it
+  task automatic clear_beside_status_write(int slot);
+    logic [31:0] results [4];
+    realtime first_ack;
+    logic [31:0] status;
+    int low_edges;
+
+    // W1C of START_IGNORED, START, STATUS
+    fill_destination(slot);
+    write_error_responses = '{responses_returned + 4};
+    register_write(ADDRESS_STATUS, STATUS_START_IGNORED);
+    first_ack = last_ack_time;
+    low_edges = request_low_edges;
+    register_write(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START | CONTROL_START);
+    register_read(ADDRESS_STATUS, results[2]);
+    if (request_low_edges != low_edges || register_cycles(last_ack_time, first_ack) != 4)
+      fail("W1C before a clearing START: the accesses were not back to back");
+    if (results[2] != STATUS_BUSY)
+      fail($sformatf("W1C of START_IGNORED, then a clearing START: STATUS %h, expected BUSY alone", results[2]));
+    if (irq)
+      fail("irq high two reg_clk edges after a W1C and a clearing START");
+
+    // an ignored START, so the frame ends with DONE, WRITE_ERROR and START_IGNORED
+    register_write(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START | CONTROL_START);
+    wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE, FRAME_TIMEOUT, "frame after a W1C and a clearing START", status);
+    register_check(ADDRESS_STATUS, STATUS_DONE | STATUS_WRITE_ERROR | STATUS_START_IGNORED, "frame after a W1C and a clearing START");
+    compare_destination(slot);
+
+    // START, STATUS, W1C of START_IGNORED, STATUS
+    fill_destination(slot);
+    register_write(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START | CONTROL_START);
+    first_ack = last_ack_time;
+    low_edges = request_low_edges;
+    register_read(ADDRESS_STATUS, results[1]);
+    register_write(ADDRESS_STATUS, STATUS_START_IGNORED);
+    register_read(ADDRESS_STATUS, results[3]);
+    if (request_low_edges != low_edges || register_cycles(last_ack_time, first_ack) != 6)
+      fail("W1C after a clearing START: the accesses were not back to back");
+    if (results[1] != (STATUS_BUSY | STATUS_START_IGNORED))
+      fail($sformatf("clearing START over DONE, WRITE_ERROR and START_IGNORED: STATUS %h, expected BUSY and START_IGNORED", results[1]));
+    if (results[3] != STATUS_BUSY)
+      fail($sformatf("W1C of START_IGNORED after a clearing START: STATUS %h, expected BUSY alone", results[3]));
+    finish_frame(slot, 32'h0);
+    wait_irq(1'b0, 6, "W1C of DONE after the frames beside W1C writes");
+  endtask
+
+  // START written while the previous frame's done event crosses, swept over the reg_clk edge of
+  // that event. DONE is set two reg_clk edges before irq is first seen high, which places the
+  // event, and a clearing START accepted in the done cycle leaves irq low throughout.
+  task automatic start_at_done(int slot, logic clear);
+    logic [31:0] control;
+    logic [31:0] kept;
+    logic [31:0] early;
+    logic [31:0] late;
+    logic ignored;
+    logic placed;
+    int bursts;
+    int rises;
+    int start_edge;
+    int offset;
+    int outcomes [3];
+    string what;
+    control = CONTROL_IRQ_ENABLE | (clear ? CONTROL_CLEAR_ON_START : 32'h0);
+    kept = clear ? 32'h0 : STATUS_CLEARED_BY_START;
+    bursts = int'(field(slot, FIELD_BURSTS));
+    outcomes = '{0, 0, 0};
+    for (int trial = 0; trial < DONE_RACE_TRIALS; trial++) begin
+      what = $sformatf("START at done with CLEAR_ON_START %0d, delay %0d", clear, DONE_RACE_FIRST_DELAY + trial);
+
+      // read error, error on the last write response, responses held at the end
+      read_error_beats = '{read_beats_returned + 3};
+      write_error_responses = '{responses_returned + bursts - 1};
+      fill_destination(slot);
+      response_gate = 1'b0;
+      start_checked(slot, control);
+      while (slot_bursts[slot] < bursts)
+        @(posedge clk);
+      repeat (20) @(posedge clk);
+      compare_destination(slot);
+      rises = irq_rises;
+
+      @(negedge clk);
+      response_gate = 1'b1;
+      repeat (DONE_RACE_FIRST_DELAY + trial) @(negedge clk);
+      register_write(ADDRESS_CONTROL, control | CONTROL_START);
+      start_edge = last_ack_edge;
+      register_read(ADDRESS_STATUS, early);
+      wait_register_cycles(16);
+      register_read(ADDRESS_STATUS, late);
+      ignored = (early & STATUS_START_IGNORED) != 0;
+      placed = irq_rises != rises;
+      offset = irq_rise_edge - 2 - start_edge;
+      if (irq_rises - rises > 1)
+        fail($sformatf("%s: irq rose %0d times", what, irq_rises - rises));
+      if (placed)
+        $display("%s: STATUS %h then %h, done event at edge %0d from the START", what, early, late, offset);
+      else
+        $display("%s: STATUS %h then %h, irq stayed low", what, early, late);
+
+      if (ignored) begin
+        outcomes[2]++;
+        if (placed && offset < 0)
+          $display("%s: START ignored with the done event before it", what);
+        if (late != (STATUS_CLEARED_BY_START | STATUS_START_IGNORED) || !irq)
+          fail($sformatf("%s: ignored START, then STATUS %h and irq %0d, expected DONE, both errors and START_IGNORED with irq high",
+                         what, late, irq));
+        register_write(ADDRESS_STATUS, STATUS_CLEARED_BY_START | STATUS_START_IGNORED);
+        wait_irq(1'b0, 6, what);
+      end else begin
+        if (placed && offset > 0)
+          fail($sformatf("%s: START accepted %0d reg_clk edges before the done event of the running frame", what, offset));
+        else if (placed && offset == 0 && clear)
+          fail($sformatf("%s: irq rose for a done event in the cycle of a clearing START, STATUS %h", what, early));
+        else if (!placed && !clear)
+          fail($sformatf("%s: START accepted and irq stayed low, STATUS %h", what, early));
+        outcomes[!placed || offset == 0 ? 1 : 0]++;
+        if (early != (STATUS_BUSY | kept) || late != (STATUS_BUSY | kept))
+          fail($sformatf("%s: STATUS %h then %h after an accepted START, expected %h", what, early, late, STATUS_BUSY | kept));
+        if (irq != !clear)
+          fail($sformatf("%s: irq %0d after an accepted START", what, irq));
+
+        // the new frame runs to its end
+        fill_destination(slot);
+        wait_status(STATUS_BUSY, 32'h0, FRAME_TIMEOUT, what, late);
+        finish_frame(slot, kept & (STATUS_READ_ERROR | STATUS_WRITE_ERROR));
+        wait_irq(1'b0, 6, what);
+      end
+    end
+    $display("START at done with CLEAR_ON_START %0d: after the done event %0d, in the done cycle %0d, ignored %0d",
+             clear, outcomes[0], outcomes[1], outcomes[2]);
+    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0)
+      fail($sformatf("START at done with CLEAR_ON_START %0d: the sweep did not place the START after, in and before the done cycle", clear));
+  endtask
+
+  // W1C of DONE swept over the done event with CLEAR_ON_START set, where the event still wins
+  task automatic status_write_at_done(int slot);
+    logic [31:0] status;
+    int bursts;
+    int rises;
+    int write_edge;
+    int offset;
+    int outcomes [3];
+    string what;
+    bursts = int'(field(slot, FIELD_BURSTS));
+    outcomes = '{0, 0, 0};
+    for (int trial = 0; trial < DONE_RACE_TRIALS; trial++) begin
+      what = $sformatf("W1C at done with CLEAR_ON_START set, delay %0d", DONE_RACE_FIRST_DELAY + trial);
+      fill_destination(slot);
+      response_gate = 1'b0;
+      start_checked(slot, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START);
+      while (slot_bursts[slot] < bursts)
+        @(posedge clk);
+      repeat (20) @(posedge clk);
+      rises = irq_rises;
+
+      @(negedge clk);
+      response_gate = 1'b1;
+      repeat (DONE_RACE_FIRST_DELAY + trial) @(negedge clk);
+      register_write(ADDRESS_STATUS, STATUS_DONE);
+      write_edge = last_ack_edge;
+      wait_register_cycles(16);
+      register_read(ADDRESS_STATUS, status);
+      offset = irq_rise_edge - 2 - write_edge;
+      $display("%s: done event at edge %0d from the W1C, STATUS %h", what, offset, status);
+      if (irq_rises != rises + 1)
+        fail($sformatf("%s: irq rose %0d times for one done event", what, irq_rises - rises));
+      else if (status != (offset >= 0 ? STATUS_DONE : 32'h0))
+        fail($sformatf("%s: STATUS %h with the done event at edge %0d from the W1C", what, status, offset));
+      outcomes[offset < 0 ? 0 : offset == 0 ? 1 : 2]++;
+      compare_destination(slot);
+      if (status & STATUS_DONE)
+        register_write(ADDRESS_STATUS, STATUS_DONE);
+      wait_irq(1'b0, 6, what);
+    end
+    $display("W1C at done with CLEAR_ON_START set: after the done event %0d, in the done cycle %0d, before it %0d",
+             outcomes[0], outcomes[1], outcomes[2]);
+    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0)
+      fail("W1C at done: the sweep did not place the W1C after, in and before the done cycle");
+  endtask
+
+  task automatic test_clear_on_start();
+    power_on();
+    register_check(ADDRESS_CONTROL, 32'h0, "CTRL reset value");
+    load_case(0, "interrupt");
+    configure(0, 1'b1);
+    start_at_done(0, 1'b1);
+    start_at_done(0, 1'b0);
+    status_write_at_done(0);
+    clear_on_start_read_back();
+    results_kept_then_cleared(0);
+    clear_beside_status_write(0);
+  endtask
+
+  // reset of either domain alone with CLEAR_ON_START set
+  task automatic test_clear_on_start_resets();
+    logic [31:0] status;
+    power_on();
+    load_case(0, "interrupt");
+    configure(0, 1'b1);
+
+    // reg_clk reset while idle, with DONE and irq set
+    start_checked(0, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START);
+    wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE, FRAME_TIMEOUT, "frame before an idle reg_clk reset", status);
+    compare_destination(0);
+    wait_irq(1'b1, 10, "frame before an idle reg_clk reset");
+    register_reset_pulse(6);
+    register_check(ADDRESS_CONTROL, 32'h0, "CTRL in the first access after an idle reg_clk reset");
+    register_check(ADDRESS_STATUS, 32'h0, "STATUS after an idle reg_clk reset");
+    if (irq)
+      fail("irq high after an idle reg_clk reset");
+    configure(0, 1'b1);
+
+    // reg_clk reset mid-frame, then a START with the bit clear keeps the frame's DONE
+    start_checked(0, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START);
+    wait_responses(0, 2);
+    register_reset_pulse(6);
+    register_check(ADDRESS_CONTROL, 32'h0, "CTRL in the first access after a reg_clk reset mid-frame");
+    configure(0, 1'b1);
+    wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE, FRAME_TIMEOUT, "frame through a reg_clk reset", status);
+    compare_destination(0);
+    fill_destination(0);
+    register_write(ADDRESS_CONTROL, CONTROL_START);
+    register_check(ADDRESS_STATUS, STATUS_BUSY | STATUS_DONE, "START with CLEAR_ON_START clear after a reg_clk reset");
+    wait_status(STATUS_BUSY, 32'h0, FRAME_TIMEOUT, "frame after a reg_clk reset", status);
+    compare_destination(0);
+    fill_destination(0);
+    register_write(ADDRESS_CONTROL, CONTROL_CLEAR_ON_START | CONTROL_START);
+    register_check(ADDRESS_STATUS, STATUS_BUSY, "START with CLEAR_ON_START after a reg_clk reset");
+    register_check(ADDRESS_CONTROL, CONTROL_CLEAR_ON_START, "CTRL after a START with CLEAR_ON_START alone");
+    finish_frame(0, 32'h0);
+
+    // clk reset while idle keeps the bit, and a refused START clears nothing
+    start_checked(0, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START);
+    wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE, FRAME_TIMEOUT, "frame before an idle clk reset", status);
+    compare_destination(0);
+    wait_irq(1'b1, 10, "frame before an idle clk reset");
+    @(posedge reg_clk);
+    drive_core_reset(1'b0);
+    wait_register_cycles(CAPTURE_RELEASE_LIMIT);
+    register_check(ADDRESS_STATUS, STATUS_DONE, "STATUS during an idle clk reset");
+    register_check(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START, "CTRL during an idle clk reset");
+    register_write(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START | CONTROL_START);
+    register_check(ADDRESS_STATUS, STATUS_DONE | STATUS_START_IGNORED, "START with CLEAR_ON_START during a clk reset");
+    release_core_reset();
+    register_write(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START | CONTROL_START);
+    register_check(ADDRESS_STATUS, STATUS_DONE | STATUS_START_IGNORED, "START with CLEAR_ON_START in the first cycle after rst_n rose");
+    register_check(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START, "CTRL after an idle clk reset");
+    wait_irq(1'b1, 20, "DONE kept through an idle clk reset");
+    register_write(ADDRESS_STATUS, STATUS_START_IGNORED);
+    fill_destination(0);
+    start_when_allowed(0, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START, "first START with CLEAR_ON_START after an idle clk reset");
+    register_check(ADDRESS_STATUS, STATUS_BUSY, "first accepted START with CLEAR_ON_START after an idle clk reset");
+    wait_irq(1'b0, 6, "first accepted START with CLEAR_ON_START after an idle clk reset");
+    finish_frame(0, 32'h0);
+
+    // clk reset mid-frame keeps the read error until a clearing START
+    read_error_beats = '{read_beats_returned + 3};
+    start_checked(0, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START);
+    wait_status(STATUS_READ_ERROR, STATUS_READ_ERROR, FRAME_TIMEOUT, "read error before a clk reset mid-frame", status);
+    wait_responses(0, 2);
+    @(posedge reg_clk);
+    drive_core_reset(1'b0);
+    wait_register_cycles(CAPTURE_RELEASE_LIMIT);
+    fill_destination(0);
+    register_check(ADDRESS_STATUS, STATUS_READ_ERROR, "STATUS during a clk reset mid-frame");
+    release_core_reset();
+    register_check(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START, "CTRL in the first access after a clk reset mid-frame");
+    expect_no_traffic(300, "clk reset mid-frame with CLEAR_ON_START");
+    register_check(ADDRESS_STATUS, STATUS_READ_ERROR, "STATUS after a clk reset mid-frame");
+    clear_slot_counters(0);
+    start_when_allowed(0, CONTROL_IRQ_ENABLE | CONTROL_CLEAR_ON_START, "first START with CLEAR_ON_START after a clk reset mid-frame");
+    register_check(ADDRESS_STATUS, STATUS_BUSY, "first accepted START with CLEAR_ON_START after a clk reset mid-frame");
+    finish_frame(0, 32'h0);
+    wait_irq(1'b0, 6, "W1C after a clk reset mid-frame");
+  endtask
+
   // run selection
   function automatic logic selected(string name);
     string chosen;
@@ -2517,7 +2871,8 @@
     $display("test %s", test_name);
     if (!(selected("workload") || selected("edges") || selected("arithmetic") || selected("backpressure")
           || selected("registers") || selected("resets") || selected("interrupt") || selected("stalls")
-          || selected("bypass") || selected("bypass_resets"))) begin
+          || selected("bypass") || selected("bypass_resets") || selected("clear_on_start")
+          || selected("clear_on_start_resets"))) begin
       fail({"unknown test ", test_name});
       finish_bench();
     end
@@ -2573,4 +2928,14 @@
     end_of_test();
   end
 
+  initial if (selected("clear_on_start")) begin
+    test_clear_on_start();
+    end_of_test();
+  end
+
+  initial if (selected("clear_on_start_resets")) begin
+    test_clear_on_start_resets();
+    end_of_test();
+  end
+
 endmodule
