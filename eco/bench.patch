--- a/tb/lamu_isp_tb.sv
+++ b/tb/lamu_isp_tb.sv
@@ -48,7 +48,8 @@
   localparam logic [15:0] ADDRESS_DESTINATION_STRIDE = 16'h030;
   localparam logic [15:0] ADDRESS_THRESHOLD = 16'h034;
   localparam logic [15:0] ADDRESS_COEFFICIENT = 16'h040;
-  localparam logic [31:0] IDENTIFIER = 32'h4C4D0100;
+  localparam logic [31:0] IDENTIFIER = 32'h4C4D0101;
+  localparam logic [31:0] THRESHOLD_BYPASS = 32'h100;
 
   localparam logic [31:0] CONTROL_START = 32'h1;
   localparam logic [31:0] CONTROL_IRQ_ENABLE = 32'h2;
@@ -1551,7 +1552,7 @@
                   ADDRESS_DESTINATION_LOW, ADDRESS_DESTINATION_HIGH, ADDRESS_DESTINATION_STRIDE, ADDRESS_THRESHOLD,
                   16'h040, 16'h044, 16'h048, 16'h04C, 16'h05C};
     masks = '{32'h0000FFFF, 32'h0000FFFF, 32'hFFFFFFC0, 32'h000000FF, 32'h00FFFFC0,
-              32'hFFFFFFC0, 32'h000000FF, 32'h00FFFFC0, 32'h000000FF,
+              32'hFFFFFFC0, 32'h000000FF, 32'h00FFFFC0, 32'h000001FF,
               32'hFFFFFFFF, 32'h0000FFFF, 32'hFFFFFFFF, 32'h0000FFFF, 32'h0000FFFF};
     unmapped = '{16'h00C, 16'h024, 16'h038, 16'h03C, 16'h060, 16'h064, 16'h0FC, 16'h100, 16'h404, 16'h1004, 16'h8008, 16'hFFFC};
 
@@ -2319,6 +2320,175 @@
     write_error_responses.delete();
   endtask
 
+  // replacement bypass
+  // slot 0 holds the frame with BYPASS clear and slot 1 the same frame with BYPASS set, at the
+  // same addresses, so only the slot of the expected output is active during a frame
+  task automatic load_bypass_cases();
+    int differing;
+    int source_differing;
+    load_case(0, "bypass_off");
+    load_case(1, "bypass_on");
+    slot_active[0] = 1'b0;
+    slot_active[1] = 1'b0;
+    for (int index = 0; index < CONFIG_FIELDS; index++) begin
+      if (index == FIELD_THRESHOLD) begin
+        if (field(1, index) != (field(0, index) | THRESHOLD_BYPASS) || (field(0, index) & THRESHOLD_BYPASS) != 0)
+          fail($sformatf("bypass cases: THRESHOLD %h and %h are not one value with BYPASS clear and set", field(0, index), field(1, index)));
+      end else if (field(0, index) != field(1, index)) begin
+        fail($sformatf("bypass cases differ in configuration field %0d", index));
+      end
+    end
+    differing = 0;
+    source_differing = 0;
+    for (int word = 0; word < SLOT_WORDS; word++) begin
+      if (source_memory[word] != source_memory[SLOT_WORDS + word])
+        source_differing++;
+      if (expected_memory[word] != expected_memory[SLOT_WORDS + word])
+        differing++;
+    end
+    $display("bypass cases: %0d destination words differ between BYPASS clear and set", differing);
+    if (source_differing != 0)
+      fail($sformatf("bypass cases: %0d source words differ", source_differing));
+    if (differing == 0)
+      fail("bypass cases: the expected output is the same with BYPASS clear and set");
+  endtask
+
+  function automatic logic [31:0] bypass_threshold(logic bypass);
+    return 32'(field(bypass ? 1 : 0, FIELD_THRESHOLD));
+  endfunction
+
+  task automatic configure_except_threshold(int slot);
+    for (int index = 0; index < 17; index++)
+      if (index != 8)
+        register_write(configuration_address(index), configuration_value(slot, index));
+  endtask
+
+  // a START with the registers as they stand, compared with the output of the expected BYPASS
+  task automatic bypass_frame(logic bypass, string what);
+    $display("%s: START, output expected with BYPASS %0d", what, bypass);
+    start_checked(bypass ? 1 : 0, 32'h0);
+    finish_frame(bypass ? 1 : 0, 32'h0);
+  endtask
+
+  task automatic bypass_read_back();
+    register_check(ADDRESS_THRESHOLD, 32'h20, "THRESHOLD reset value");
+    register_write(ADDRESS_THRESHOLD, 32'hFFFFFFFF);
+    register_check(ADDRESS_THRESHOLD, 32'h1FF, "THRESHOLD after a write of ones");
+    register_write(ADDRESS_THRESHOLD, 32'hFFFFFE5A);
+    register_check(ADDRESS_THRESHOLD, 32'h05A, "THRESHOLD with bit 8 clear and bits 31:9 set");
+    register_write(ADDRESS_THRESHOLD, 32'h00000100);
+    register_check(ADDRESS_THRESHOLD, 32'h100, "BYPASS alone");
+    register_write(ADDRESS_WIDTH, 32'h0000FFFF);
+    register_write(ADDRESS_COEFFICIENT + 16'h1C, 32'h0000FFFF);
+    register_check(ADDRESS_THRESHOLD, 32'h100, "BYPASS after writes to other registers");
+    register_check(16'h038, 32'h0, "offset 0x038 with BYPASS set");
+    register_check(ADDRESS_ID, IDENTIFIER, "ID with BYPASS set");
+    register_write(ADDRESS_THRESHOLD, 32'h00000020);
+    register_check(ADDRESS_THRESHOLD, 32'h020, "BYPASS cleared");
+  endtask
+
+  // written once write-back has begun, so the running frame keeps the BYPASS it captured
+  task automatic bypass_write_in_frame(logic running, logic written);
+    logic [31:0] status;
+    int slot;
+    slot = running ? 1 : 0;
+    $display("BYPASS %0d written during a frame started with %0d", written, running);
+    start_checked(slot, 32'h0);
+    wait_responses(slot, 6);
+    register_write(ADDRESS_THRESHOLD, bypass_threshold(written));
+    register_read(ADDRESS_STATUS, status);
+    if ((status & (STATUS_BUSY | STATUS_DONE)) != STATUS_BUSY)
+      fail($sformatf("BYPASS written during a frame: STATUS %h after the write, the frame is not running", status));
+    register_check(ADDRESS_THRESHOLD, bypass_threshold(written), "BYPASS written during a frame");
+    finish_frame(slot, 32'h0);
+  endtask
+
+  // written in the access right after the START, which the capture wait holds
+  task automatic bypass_write_in_capture(logic running, logic written);
+    logic [31:0] status;
+    realtime start_ack;
+    int held;
+    int slot;
+    slot = running ? 1 : 0;
+    fill_destination(slot);
+    register_write(ADDRESS_CONTROL, CONTROL_START);
+    start_ack = last_ack_time;
+    register_write(ADDRESS_THRESHOLD, bypass_threshold(written));
+    held = register_cycles(last_ack_time, start_ack);
+    $display("BYPASS %0d written in the capture wait of a frame started with %0d: acknowledged %0d reg_clk cycles after the START",
+             written, running, held);
+    if (held <= 2)
+      fail($sformatf("BYPASS written right after START: acknowledged %0d reg_clk cycles after the START, not held by the capture wait", held));
+    register_read(ADDRESS_STATUS, status);
+    if ((status & (STATUS_BUSY | STATUS_DONE | STATUS_START_IGNORED)) != STATUS_BUSY)
+      fail($sformatf("BYPASS written in the capture wait: STATUS %h, expected BUSY alone", status));
+    register_check(ADDRESS_THRESHOLD, bypass_threshold(written), "BYPASS written in the capture wait");
+    finish_frame(slot, 32'h0);
+  endtask
+
+  task automatic test_bypass();
+    power_on();
+    bypass_read_back();
+    load_bypass_cases();
+
+    // outliers kept and filtered with BYPASS set, replaced with it clear
+    configure(1, 1'b1);
+    register_check(ADDRESS_THRESHOLD, bypass_threshold(1'b1), "THRESHOLD with BYPASS set");
+    bypass_frame(1'b1, "BYPASS set");
+    register_write(ADDRESS_THRESHOLD, bypass_threshold(1'b0));
+    bypass_frame(1'b0, "BYPASS clear");
+
+    // a write during a frame applies to the next START
+    bypass_write_in_frame(1'b0, 1'b1);
+    bypass_write_in_frame(1'b1, 1'b0);
+    bypass_frame(1'b0, "BYPASS cleared during the frame before");
+
+    // a write held in the capture wait applies to the next START
+    bypass_write_in_capture(1'b0, 1'b1);
+    bypass_write_in_capture(1'b1, 1'b0);
+    bypass_frame(1'b0, "BYPASS cleared in the capture wait before");
+  endtask
+
+  task automatic test_bypass_resets();
+    power_on();
+    load_bypass_cases();
+
+    // reg_clk reset while idle clears BYPASS, so the next frame replaces
+    configure(1, 1'b1);
+    register_check(ADDRESS_THRESHOLD, bypass_threshold(1'b1), "THRESHOLD before a reg_clk reset");
+    register_reset_pulse(6);
+    register_check(ADDRESS_THRESHOLD, 32'h20, "THRESHOLD in the first access after a reg_clk reset");
+    configure_except_threshold(0);
+    bypass_frame(1'b0, "frame after a reg_clk reset with BYPASS set before it");
+
+    // reg_clk reset mid-frame: the frame keeps the BYPASS it captured
+    register_write(ADDRESS_THRESHOLD, bypass_threshold(1'b1));
+    start_checked(1, 32'h0);
+    wait_responses(1, 6);
+    register_reset_pulse(6);
+    register_check(ADDRESS_THRESHOLD, 32'h20, "THRESHOLD in the first access after a reg_clk reset mid-frame");
+    finish_frame(1, 32'h0);
+
+    // clk reset while idle keeps BYPASS, and the next START captures it
+    configure(0, 1'b1);
+    bypass_frame(1'b0, "frame before an idle clk reset");
+    register_write(ADDRESS_THRESHOLD, bypass_threshold(1'b1));
+    hold_core_reset(1);
+    release_core_reset();
+    register_check(ADDRESS_THRESHOLD, bypass_threshold(1'b1), "THRESHOLD in the first access after an idle clk reset");
+    start_when_allowed(1, 32'h0, "first START after an idle clk reset with BYPASS set");
+    finish_frame(1, 32'h0);
+
+    // clk reset mid-frame abandons the frame and keeps BYPASS
+    start_checked(1, 32'h0);
+    wait_responses(1, 6);
+    hold_core_reset(1);
+    release_core_reset();
+    register_check(ADDRESS_THRESHOLD, bypass_threshold(1'b1), "THRESHOLD in the first access after a clk reset mid-frame");
+    start_when_allowed(1, 32'h0, "first START after a clk reset mid-frame with BYPASS set");
+    finish_frame(1, 32'h0);
+  endtask
+
   // run selection
   function automatic logic selected(string name);
     string chosen;
@@ -2346,7 +2516,8 @@
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
     $display("test %s", test_name);
     if (!(selected("workload") || selected("edges") || selected("arithmetic") || selected("backpressure")
-          || selected("registers") || selected("resets") || selected("interrupt") || selected("stalls"))) begin
+          || selected("registers") || selected("resets") || selected("interrupt") || selected("stalls")
+          || selected("bypass") || selected("bypass_resets"))) begin
       fail({"unknown test ", test_name});
       finish_bench();
     end
@@ -2392,4 +2563,14 @@
     end_of_test();
   end
 
+  initial if (selected("bypass")) begin
+    test_bypass();
+    end_of_test();
+  end
+
+  initial if (selected("bypass_resets")) begin
+    test_bypass_resets();
+    end_of_test();
+  end
+
 endmodule
