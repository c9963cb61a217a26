--- a/rtl/lane/hamal_lane.sv
+++ b/rtl/lane/hamal_lane.sv
@@ -65,6 +65,8 @@
   logic [5:0]   class_index;
   logic [19:0]  class_write_data;
   logic [19:0]  class_read_data;
+  logic [4:0]   delimiter_class;
+  logic         delimiter_enable;
 
   hamal_lane_registers #(
     .NUM_WALKERS(NUM_WALKERS)
@@ -88,7 +90,9 @@
     .class_write(class_write),
     .class_index(class_index),
     .class_write_data(class_write_data),
-    .class_read_data(class_read_data)
+    .class_read_data(class_read_data),
+    .delimiter_class(delimiter_class),
+    .delimiter_enable(delimiter_enable)
   );
 
   // BYTE STAGE
@@ -123,6 +127,7 @@
   logic [3:0]           select_class [NUM_PAIRS];
   logic [10:0]          select_offset;
   logic                 track_last;
+  logic [NUM_PAIRS-1:0] delimiter_hit;
 
   hamal_lane_class_stage #(
     .NUM_PAIRS(NUM_PAIRS)
@@ -134,6 +139,8 @@
     .class_index(class_index),
     .class_write_data(class_write_data),
     .class_read_data(class_read_data),
+    .delimiter_class(delimiter_class),
+    .delimiter_enable(delimiter_enable),
     .byte_valid(byte_valid),
     .byte_first(byte_first),
     .byte_last(byte_last),
@@ -145,7 +152,8 @@
     .select_first(select_first),
     .select_class(select_class),
     .select_offset(select_offset),
-    .track_last(track_last)
+    .track_last(track_last),
+    .delimiter_hit(delimiter_hit)
   );
 
   // WALKERS
@@ -162,6 +170,7 @@
       .select_class(select_class[w / 2]),
       .select_offset(select_offset),
       .start_state(start_state[w]),
+      .delimiter_hit(delimiter_hit[w / 2]),
       .table_write(table_write),
       .table_address(table_address),
       .table_data(table_data),
--- a/rtl/lane/hamal_lane_class_stage.sv
+++ b/rtl/lane/hamal_lane_class_stage.sv
@@ -11,6 +11,9 @@
   input  logic [19:0] class_write_data,  // four 5-bit entries, 4k first
   output logic [19:0] class_read_data,
 
+  input  logic [4:0]  delimiter_class,
+  input  logic        delimiter_enable,
+
   input  logic        byte_valid,
   input  logic        byte_first,
   input  logic        byte_last,
@@ -23,6 +26,7 @@
   (* keep *) output logic [NUM_PAIRS-1:0] select_valid,
   (* keep *) output logic [NUM_PAIRS-1:0] select_first,
   (* keep *) output logic [3:0]           select_class [NUM_PAIRS],
+  (* keep *) output logic [NUM_PAIRS-1:0] delimiter_hit,
   output logic [10:0]          select_offset,
   output logic                 track_last
 );
@@ -110,6 +114,15 @@
     end
   end
 
+  // DELIMITER HIT
+  // Compared from each pair's own address-stage copy, so the hit lines up
+  // with select_class in every cycle, bubbles included.
+  always_ff @(posedge clk) begin
+    for (int p = 0; p < NUM_PAIRS; p++) begin
+      delimiter_hit[p] <= delimiter_enable && (address_class[p] == delimiter_class);
+    end
+  end
+
   // Offset of the byte in the select stage within its fragment
   always_ff @(posedge clk) begin
     if (address_valid_shared) begin
--- a/rtl/lane/hamal_lane_registers.sv
+++ b/rtl/lane/hamal_lane_registers.sv
@@ -25,13 +25,17 @@
   output logic         class_write,
   output logic [5:0]   class_index,
   output logic [19:0]  class_write_data,
-  input  logic [19:0]  class_read_data
+  input  logic [19:0]  class_read_data,
+
+  output logic [4:0]   delimiter_class,
+  output logic         delimiter_enable
 );
 
   localparam logic [15:0] ADDRESS_STATUS = 16'h0000;
   localparam logic [15:0] ADDRESS_START = 16'h0010;
   localparam logic [15:0] ADDRESS_TABLE_DATA = 16'h0020;
   localparam logic [15:0] ADDRESS_TABLE_WRITE = 16'h0024;
+  localparam logic [15:0] ADDRESS_DELIMITER = 16'h0030;
   localparam logic [15:0] ADDRESS_CLASS = 16'h0040;
 
   logic        reg_write;
@@ -75,6 +79,7 @@
   logic       hit_table_data;
   logic       hit_table_write;
   logic       hit_class;
+  logic       hit_delimiter;
   logic [2:0] start_index;
   logic [1:0] table_index;
 
@@ -83,6 +88,7 @@
   assign hit_table_data = reg_address[15:2] == ADDRESS_TABLE_DATA[15:2];
   assign hit_table_write = reg_address == ADDRESS_TABLE_WRITE;
   assign hit_class = reg_address[15:6] == ADDRESS_CLASS[15:6];
+  assign hit_delimiter = reg_address == ADDRESS_DELIMITER;
   assign start_index = reg_address[2:0];
   assign table_index = reg_address[1:0];
 
@@ -146,8 +152,25 @@
   assign class_index = reg_address[5:0];
   assign class_write_data = {reg_write_data[28:24], reg_write_data[20:16], reg_write_data[12:8], reg_write_data[4:0]};
 
+  // DELIMITER
+  // Plain enables rather than a clock gate, so the register adds no cell to
+  // the clock tree. A core reset clears the enable and keeps the class.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      delimiter_enable <= 1'b0;
+    end else if (reg_write && hit_delimiter) begin
+      delimiter_enable <= reg_write_data[8];
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (reg_write && hit_delimiter) begin
+      delimiter_class <= reg_write_data[4:0];
+    end
+  end
+
   // READ
-  // DELIMITER (0x30) and every unmapped address read as zero.
+  // Every unmapped address reads as zero.
   always_comb begin
     reg_read_data = 32'd0;
     if (hit_status) begin
@@ -158,6 +181,9 @@
       reg_read_data[6:0] = start_state[start_index];
     end else if (hit_table_data) begin
       reg_read_data = table_data[32 * table_index +: 32];
+    end else if (hit_delimiter) begin
+      reg_read_data[4:0] = delimiter_class;
+      reg_read_data[8] = delimiter_enable;
     end else if (hit_class) begin
       reg_read_data[4:0] = class_read_data[4:0];
       reg_read_data[12:8] = class_read_data[9:5];
--- a/rtl/lane/hamal_lane_walker.sv
+++ b/rtl/lane/hamal_lane_walker.sv
@@ -12,6 +12,7 @@
   input  logic [10:0]  select_offset,
 
   input  logic [6:0]   start_state,
+  input  logic         delimiter_hit,       // byte in the select stage is a delimiter
 
   input  logic         table_write,
   input  logic [7:0]   table_address,
@@ -37,8 +38,9 @@
     assign entry[b] = table_word[16 * b + select_class];
   end
 
-  assign next_state = entry[6:0];
-  assign accept = entry[7];
+  // A delimiter byte sends the walker to state 0 and raises no match.
+  assign next_state = entry[6:0] & {7{!delimiter_hit}};
+  assign accept = entry[7] && !delimiter_hit;
 
   // ADDRESS
   // The walk data enter at the last mux, after the start state, the held
