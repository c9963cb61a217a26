// Scan lane: walks each fragment from its start states at once and emits its transfer map.
module hamal_lane #(
  parameter int NUM_WALKERS = hamal_pkg::LANE_WALKERS
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [7:0]   frag_byte,
  input  logic         frag_first,
  input  logic         frag_last,
  input  logic [55:0]  frag_desc,

  output logic         map_valid,
  input  logic         map_ready,
  output logic [207:0] map_data,
  output logic [55:0]  map_desc,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         quiesced,
  output logic         idle,
  input  logic [1:0]   lane_id,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [hamal_pkg::LANE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [hamal_pkg::LANE_SCAN_CHAINS-1:0] scan_out
);

  localparam int NUM_PAIRS = (NUM_WALKERS + 1) / 2;

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  hamal_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(core_reset_n)
  );

  hamal_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .rst_n_out(ring_reset_n)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // REGISTERS
  logic [6:0]   start_state [8];
  logic [127:0] table_data;
  logic         table_write;
  logic [7:0]   table_address;
  logic         class_write;
  logic [5:0]   class_index;
  logic [19:0]  class_write_data;
  logic [19:0]  class_read_data;

  hamal_lane_registers #(
    .NUM_WALKERS(NUM_WALKERS)
  ) u_registers (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .lane_id(lane_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .quiesced(quiesced),
    .idle(idle),
    .start_state(start_state),
    .table_data(table_data),
    .table_write(table_write),
    .table_address(table_address),
    .class_write(class_write),
    .class_index(class_index),
    .class_write_data(class_write_data),
    .class_read_data(class_read_data)
  );

  // BYTE STAGE
  logic       byte_valid;
  logic       byte_first;
  logic       byte_last;
  logic [7:0] byte_value;
  logic [55:0] byte_desc;

  hamal_lane_byte_stage u_byte_stage (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .frag_valid(frag_valid),
    .frag_ready(frag_ready),
    .frag_byte(frag_byte),
    .frag_first(frag_first),
    .frag_last(frag_last),
    .frag_desc(frag_desc),
    .byte_valid(byte_valid),
    .byte_first(byte_first),
    .byte_last(byte_last),
    .byte_value(byte_value),
    .byte_desc(byte_desc)
  );

  // CLASS STAGE
  logic [NUM_PAIRS-1:0] address_valid;
  logic [NUM_PAIRS-1:0] address_first;
  logic [4:0]           address_class [NUM_PAIRS];
  logic [NUM_PAIRS-1:0] select_valid;
  logic [NUM_PAIRS-1:0] select_first;
  logic [3:0]           select_class [NUM_PAIRS];
  logic [10:0]          select_offset;
  logic                 track_last;

  hamal_lane_class_stage #(
    .NUM_PAIRS(NUM_PAIRS)
  ) u_class_stage (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .class_write(class_write),
    .class_index(class_index),
    .class_write_data(class_write_data),
    .class_read_data(class_read_data),
    .byte_valid(byte_valid),
    .byte_first(byte_first),
    .byte_last(byte_last),
    .byte_value(byte_value),
    .address_valid(address_valid),
    .address_first(address_first),
    .address_class(address_class),
    .select_valid(select_valid),
    .select_first(select_first),
    .select_class(select_class),
    .select_offset(select_offset),
    .track_last(track_last)
  );

  // WALKERS
  logic [25:0] column [NUM_WALKERS];

  for (genvar w = 0; w < NUM_WALKERS; w++) begin : g_walker
    hamal_lane_walker u_walker (
      .clk(core_clk),
      .address_valid(address_valid[w / 2]),
      .address_first(address_first[w / 2]),
      .address_class_high(address_class[w / 2][4]),
      .select_valid(select_valid[w / 2]),
      .select_first(select_first[w / 2]),
      .select_class(select_class[w / 2]),
      .select_offset(select_offset),
      .start_state(start_state[w]),
      .table_write(table_write),
      .table_address(table_address),
      .table_data(table_data),
      .column(column[w])
    );
  end

`ifndef SYNTHESIS
  // A table write that the station took just before a core reset lands during
  // the reset. It must still never meet a walker read of the SRAMs it writes.
  // The check starts once the synchronized reset has been low.
  logic reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  table_write_alone : assert property (@(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
                                       table_write |-> address_valid == '0);
`endif

  // MAP BUILDER
  hamal_lane_map_builder #(
    .NUM_WALKERS(NUM_WALKERS)
  ) u_map_builder (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .byte_valid(byte_valid),
    .byte_last(byte_last),
    .byte_desc(byte_desc),
    .frag_ready(frag_ready),
    .track_last(track_last),
    .column(column),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .map_data(map_data),
    .map_desc(map_desc),
    .idle(idle)
  );

endmodule
