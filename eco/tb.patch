--- a/tb/hamal_sfm_tb.sv
+++ b/tb/hamal_sfm_tb.sv
@@ -1324,7 +1324,7 @@
       int count;
       count = 0;
       for (int lane = 0; lane < 4; lane++) begin
-        add_read(count, STATION_LANE0 + lane, LANE_DELIMITER, 32'h0);
+        expect_read(STATION_LANE0 + lane, LANE_DELIMITER, 32'hffff_ffe0, 32'h0, "DELIMITER enable after reset");
         add_read(count, STATION_LANE0 + lane, LANE_START + 7, configured_value(STATION_LANE0 + lane, LANE_START + 7));
       end
       add_read(count, STATION_LANE0 + 1, UNMAPPED_ADDRESS, 32'h0);
@@ -1396,9 +1396,9 @@
     for (int lane = 0; lane < 4; lane++)
       expect_read(STATION_LANE0 + lane, LANE_START + 7, '1, start_value, "START after the broadcast retry");
 
-    // the reserved address ignores writes
+    // DELIMITER keeps the class field of a write
     ring_write(STATION_LANE0, LANE_DELIMITER, 32'h23);
-    expect_read(STATION_LANE0, LANE_DELIMITER, '1, 32'h0, "reserved DELIMITER after a write");
+    expect_read(STATION_LANE0, LANE_DELIMITER, '1, 32'h3, "DELIMITER after a write");
 
     // reload the start states, clear hold and run
     begin
@@ -1797,7 +1797,8 @@
     // plusargs
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
-    case_root = "tests/cases";
+    // the revision's cases are generated in its patched copy of the sources
+    case_root = "build/eco/src/tests/cases";
     void'($value$plusargs("cases=%s", case_root));
     core_period_ns = 0.943;
     void'($value$plusargs("period_ns=%f", core_period_ns));
@@ -1848,6 +1849,7 @@
     end
 
     case (test_name)
+      "delimiter": run_delimiter();
       "workload": run_workload();
       "latency": run_latency();
       "chain": run_chain();
@@ -1884,7 +1886,10 @@
       end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    run_second_test();
     finish_bench();
   end
 
+  `include "hamal_sfm_tb_delimiter.svh"
+
 endmodule
--- /dev/null
+++ b/tb/hamal_sfm_tb_delimiter.svh
@@ -0,0 +1,126 @@
+  // DELIMITER REVISION
+  localparam logic [31:0] DELIMITER_ENABLE = 32'h0000_0100;
+  localparam logic [31:0] DELIMITER_CLASS_BITS = 32'h0000_001f;
+
+  logic [31:0] delimiter_value;   // DELIMITER as the delimiter case writes it
+
+  task automatic expect_delimiter(input logic [31:0] mask, input logic [31:0] value, input string what);
+    for (int lane = 0; lane < 4; lane++)
+      expect_read(STATION_LANE0 + 4'(lane), LANE_DELIMITER, mask, value, what);
+  endtask
+
+  task automatic write_quiesced(input logic [3:0] station, input logic [31:0] value);
+    ring_write(STATION_TOP, TOP_CONTROL, 32'h1);
+    wait_status(2, "quiesced");
+    ring_write(station, LANE_DELIMITER, value);
+    ring_write(STATION_TOP, TOP_CONTROL, 32'h0);
+  endtask
+
+  task automatic wait_beats(input int count);
+    int start;
+    start = core_cycle;
+    @(negedge core_clk);
+    while (ingress_beats_taken < count && ingress_busy && core_cycle - start < 20000)
+      @(negedge core_clk);
+  endtask
+
+  // Traffic of the loaded case with DELIMITER writes sent halfway through it.
+  // Both must come back busy, and the records show that neither landed.
+  task automatic traffic_with_refused_writes(input string phase);
+    int halfway;
+    load_expectations();
+    halfway = ingress_beats_taken + beat_count / 2;
+    fork
+      drive_beats(1, beat_count, 1'b0);
+    join_none
+    wait_beats(halfway);
+    if (!ingress_busy)
+      fail($sformatf("%s: traffic ended before the writes", phase));
+    expect_status(make_packet(STATION_ALL_LANES, OP_WRITE, 8'h71, LANE_DELIMITER, delimiter_value ^ DELIMITER_ENABLE),
+                  STATUS_BUSY, {phase, ": broadcast DELIMITER write in mid-fragment"});
+    expect_status(make_packet(STATION_LANE0 + 3, OP_WRITE, 8'h72, LANE_DELIMITER, delimiter_value ^ DELIMITER_ENABLE),
+                  STATUS_BUSY, {phase, ": lane 3 DELIMITER write in mid-fragment"});
+    while (ingress_busy)
+      @(negedge core_clk);
+    wait_records(20000, phase);
+    expect_read(STATION_COMPOSER, COMPOSER_STATUS, 32'h0001_007f, 32'h0, {phase, ": composer STATUS"});
+  endtask
+
+  task automatic run_delimiter();
+    logic [31:0] class_only;
+    clear_flow_state();
+    load_case("delimiter");
+    delimiter_value = configured_value(STATION_LANE0, LANE_DELIMITER);
+    class_only = delimiter_value & ~DELIMITER_ENABLE;
+    if ((delimiter_value & ~(DELIMITER_ENABLE | DELIMITER_CLASS_BITS)) != 0 || !delimiter_value[8])
+      fail($sformatf("delimiter case writes DELIMITER as %08h, not a class with the enable", delimiter_value));
+
+    // power-on reset clears the enable, and the class is not reset
+    power_on_reset();
+    expect_delimiter(~DELIMITER_CLASS_BITS, 32'h0, "DELIMITER after power-on reset");
+
+    // enabled on every lane, with refused writes
+    configure("delimiter configuration");
+    traffic_with_refused_writes("delimiter traffic");
+    expect_status(make_packet(STATION_ALL_LANES, OP_WRITE, 8'h73, LANE_DELIMITER, class_only), STATUS_BUSY,
+                  "DELIMITER write to idle lanes without hold");
+    expect_delimiter('1, delimiter_value, "DELIMITER after refused writes");
+
+    // fields and read-back, one lane and all
+    ring_write(STATION_TOP, TOP_CONTROL, 32'h1);
+    wait_status(2, "quiesced");
+    ring_write(STATION_LANE0 + 2, LANE_DELIMITER, 32'hffff_ffff);
+    for (int lane = 0; lane < 4; lane++)
+      expect_read(STATION_LANE0 + 4'(lane), LANE_DELIMITER, '1, (lane == 2) ? 32'h0000_011f : delimiter_value,
+                  "DELIMITER after a write of ones to lane 2");
+    ring_write(STATION_ALL_LANES, LANE_DELIMITER, 32'hffff_fe00);
+    expect_delimiter('1, 32'h0000_0000, "DELIMITER after a broadcast without class or enable");
+    ring_write(STATION_ALL_LANES, LANE_DELIMITER, class_only);
+    expect_delimiter('1, class_only, "DELIMITER with the enable off");
+    ring_write(STATION_TOP, TOP_CONTROL, 32'h0);
+
+    // class programmed, enable off
+    load_case("delimiter_off");
+    if (configured_value(STATION_LANE0, LANE_DELIMITER) !== class_only)
+      fail("delimiter_off case does not write the same class with the enable off");
+    run_traffic("delimiter traffic with the enable off");
+
+    // core reset in mid-fragment
+    write_quiesced(STATION_ALL_LANES, delimiter_value);
+    load_case("delimiter");
+    load_expectations();
+    fork
+      drive_beats(1, beat_count, 1'b0);
+    join_none
+    wait_beats(ingress_beats_taken + beat_count / 2);
+    $display("[%0t] core reset after %0d beats and %0d records", $time, ingress_beats_taken, records_checked);
+    core_rst_n = 1'b0;
+    ingress_abort = 1'b1;
+    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
+    clear_flow_state();
+    ingress_abort = 1'b0;
+    if (ingress_busy)
+      fail("ingress driver still running after the reset");
+    core_rst_n = 1'b1;
+    expect_delimiter('1, class_only, "DELIMITER after a core reset in mid-fragment");
+    load_case("delimiter_off");
+    run_traffic("delimiter traffic after a core reset");
+
+    // core reset while idle
+    write_quiesced(STATION_ALL_LANES, delimiter_value);
+    expect_delimiter('1, delimiter_value, "DELIMITER before an idle core reset");
+    pulse_core_reset(CORE_RESET_CYCLES);
+    expect_delimiter('1, class_only, "DELIMITER after an idle core reset");
+  endtask
+
+  // A second test in the same run, because the bench is held to twelve runs.
+  task automatic run_second_test();
+    string name;
+    if (!$value$plusargs("then=%s", name))
+      return;
+    $display("[%0t] then test %s", $time, name);
+    case (name)
+      "delimiter": run_delimiter();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
