--- a/tb/hamal_sfm_tb.sv
+++ b/tb/hamal_sfm_tb.sv
@@ -1328,7 +1328,7 @@
       int count;
       count = 0;
       for (int lane = 0; lane < 4; lane++) begin
-        add_read(count, STATION_LANE0 + lane, LANE_DELIMITER, 32'h0);
+        expect_read(STATION_LANE0 + lane, LANE_DELIMITER, 32'hffff_ffe0, 32'h0, "DELIMITER enable after reset");
         add_read(count, STATION_LANE0 + lane, LANE_START + 7, configured_value(STATION_LANE0 + lane, LANE_START + 7));
       end
       add_read(count, STATION_LANE0 + 1, UNMAPPED_ADDRESS, 32'h0);
@@ -1400,9 +1400,9 @@
     for (int lane = 0; lane < 4; lane++)
       expect_read(STATION_LANE0 + lane, LANE_START + 7, '1, start_value, "START after the broadcast retry");
 
-    // the reserved address ignores writes
+    // DELIMITER keeps the class field of a write
     ring_write(STATION_LANE0, LANE_DELIMITER, 32'h23);
-    expect_read(STATION_LANE0, LANE_DELIMITER, '1, 32'h0, "reserved DELIMITER after a write");
+    expect_read(STATION_LANE0, LANE_DELIMITER, '1, 32'h3, "DELIMITER after a write");
 
     // reload the start states, clear hold and run
     begin
@@ -1898,7 +1898,8 @@
     // plusargs
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
-    case_root = "tests/cases";
+    // the revision's cases are generated in its patched copy of the sources
+    case_root = "build/eco/src/tests/cases";
     void'($value$plusargs("cases=%s", case_root));
     core_period_ns = 0.943;
     void'($value$plusargs("period_ns=%f", core_period_ns));
@@ -1949,6 +1950,7 @@
     end
 
     case (test_name)
+      "delimiter": run_delimiter();
       "workload": run_workload();
       "latency": run_latency();
       "chain": run_chain();
@@ -1985,7 +1987,10 @@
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
@@ -0,0 +1,237 @@
+  // DELIMITER REVISION
+  localparam logic [31:0] DELIMITER_ENABLE = 32'h0000_0100;
+  localparam logic [31:0] DELIMITER_CLASS_BITS = 32'h0000_001f;
+  localparam int CUT_POINTS = 24;
+  localparam int DELIMITER_WRITE_CUT_FIRST = 4;   // core cycles from the packet to the first cut
+  localparam int DELIMITER_READ_CUT_FIRST = -4;
+  localparam int COMPOSER_READ_CUT_FIRST = 36;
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
+
+    // accesses cut by a core reset
+    cut_delimiter_writes();
+    cut_delimiter_reads();
+    cut_composer_reads();
+  endtask
+
+  // DELIMITER AND START ACCESSES CUT BY A CORE RESET
+  // Each sweep starts a core reset of the minimum length at each of a row of
+  // core cycles, from cuts that the station sees before it launches the
+  // access to cuts after its handshake has closed.
+  task automatic count_reply(input logic [63:0] returned, input string what, input int offset,
+                             inout int done_count, inout int busy_count);
+    if (returned[9:8] == STATUS_DONE)
+      done_count++;
+    else if (returned[9:8] == STATUS_BUSY)
+      busy_count++;
+    else
+      fail($sformatf("%s with a core reset %0d core cycles after its first word returned %016h", what, offset,
+                     returned));
+  endtask
+
+  task automatic check_sweep(input string what, input int done_count, input int busy_count);
+    $display("[%0t] %s cut by a core reset at %0d points: %0d done, %0d busy", $time, what, CUT_POINTS, done_count,
+             busy_count);
+    if (done_count == 0 || busy_count == 0)
+      fail($sformatf("%s cuts never split between a taken and a refused access", what));
+  endtask
+
+  // A read answered done must carry the register, under a mask of the fields
+  // that the reset may clear.
+  task automatic cut_read(input logic [3:0] station, input logic [15:0] address, input int lead, input int offset,
+                          input logic [31:0] mask, input logic [31:0] value, input string what,
+                          inout int done_count, inout int busy_count);
+    logic [63:0] returned;
+    cut_access(make_packet(station, OP_READ, 8'(offset), address, 32'd0), lead, offset, returned);
+    count_reply(returned, what, offset, done_count, busy_count);
+    if (returned[9:8] == STATUS_DONE && (returned[63:32] & mask) !== value)
+      fail($sformatf("%s with a core reset %0d core cycles after its first word returned done with %08h, expected %08h under mask %08h",
+                     what, offset, returned[63:32], value, mask));
+  endtask
+
+  // The reset clears the enable, so it must be clear after every cut. The
+  // class is the written one or the one before.
+  task automatic cut_delimiter_writes();
+    logic [63:0] returned;
+    logic [31:0] data;
+    logic [31:0] class_before;
+    logic [31:0] class_written;
+    int done_count;
+    int busy_count;
+    ring_read(STATION_LANE0, LANE_DELIMITER, data);
+    class_before = data & DELIMITER_CLASS_BITS;
+    done_count = 0;
+    busy_count = 0;
+    for (int point = 0; point < CUT_POINTS; point++) begin
+      int offset;
+      offset = DELIMITER_WRITE_CUT_FIRST + point;
+      class_written = ~class_before & DELIMITER_CLASS_BITS;
+      ring_write(STATION_TOP, TOP_CONTROL, 32'h1);
+      wait_status(2, "quiesced before a DELIMITER write");
+      cut_access(make_packet(STATION_LANE0, OP_WRITE, 8'(point), LANE_DELIMITER, class_written | DELIMITER_ENABLE), 0,
+                 offset, returned);
+      count_reply(returned, "lane 0 DELIMITER write", offset, done_count, busy_count);
+
+      // time for a repeated write to land
+      repeat (16) @(negedge ring_clk);
+      ring_read(STATION_LANE0, LANE_DELIMITER, data);
+      if (data[8] !== 1'b0) begin
+        fail($sformatf("DELIMITER enable is set after a write with a core reset %0d core cycles after its first word (reply status %0d, DELIMITER %08h)",
+                       offset, returned[9:8], data));
+        write_quiesced(STATION_LANE0, data & DELIMITER_CLASS_BITS);
+      end
+      if ((data & ~DELIMITER_ENABLE) !== class_before && (data & ~DELIMITER_ENABLE) !== class_written)
+        fail($sformatf("DELIMITER reads %08h after a write of %08h over class %02h with a core reset %0d core cycles after its first word",
+                       data, class_written | DELIMITER_ENABLE, class_before, offset));
+      class_before = data & DELIMITER_CLASS_BITS;
+    end
+    check_sweep("lane 0 DELIMITER writes", done_count, busy_count);
+  endtask
+
+  // Each read finds the enable set, and may return it set or cleared.
+  task automatic cut_delimiter_reads();
+    int done_count;
+    int busy_count;
+    done_count = 0;
+    busy_count = 0;
+    for (int point = 0; point < CUT_POINTS; point++) begin
+      write_quiesced(STATION_LANE0, delimiter_value);
+      cut_read(STATION_LANE0, LANE_DELIMITER, -DELIMITER_READ_CUT_FIRST, DELIMITER_READ_CUT_FIRST + point,
+               ~DELIMITER_ENABLE, delimiter_value & ~DELIMITER_ENABLE, "lane 0 DELIMITER read", done_count,
+               busy_count);
+    end
+    check_sweep("lane 0 DELIMITER reads", done_count, busy_count);
+  endtask
+
+  task automatic cut_composer_reads();
+    logic [31:0] start_value;
+    int done_count;
+    int busy_count;
+    start_value = configured_value(STATION_COMPOSER, COMPOSER_START + 3);
+    done_count = 0;
+    busy_count = 0;
+    for (int point = 0; point < CUT_POINTS; point++)
+      cut_read(STATION_COMPOSER, COMPOSER_START + 3, 0, COMPOSER_READ_CUT_FIRST + point, '1, start_value,
+               "composer START read", done_count, busy_count);
+    check_sweep("composer START reads", done_count, busy_count);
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
