// Lane registers: the ring station, start states, table staging and the class map port.
module hamal_lane_registers #(
  parameter int NUM_WALKERS = 8
) (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic [1:0]   lane_id,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         quiesced,
  input  logic         idle,

  output logic [6:0]   start_state [8],
  output logic [127:0] table_data,
  output logic         table_write,
  output logic [7:0]   table_address,

  output logic         class_write,
  output logic [5:0]   class_index,
  output logic [19:0]  class_write_data,
  input  logic [19:0]  class_read_data
);

  localparam logic [15:0] ADDRESS_STATUS = 16'h0000;
  localparam logic [15:0] ADDRESS_START = 16'h0010;
  localparam logic [15:0] ADDRESS_TABLE_DATA = 16'h0020;
  localparam logic [15:0] ADDRESS_TABLE_WRITE = 16'h0024;
  localparam logic [15:0] ADDRESS_CLASS = 16'h0040;

  logic        reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        access_rst_n;

  // STATION
  // The lane needs no read strobe and refuses no write of its own.
  /* verilator lint_off PINCONNECTEMPTY */
  hamal_ring_station #(
    .ANSWER_BROADCAST(1'b1),
    .WRITE_NEEDS_QUIESCED(1'b1)
  ) u_station (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .station(hamal_pkg::STATION_LANE0 + {2'b00, lane_id}),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .check_address(),
    .check_data(),
    .write_refuse(1'b0),
    .quiesced(quiesced),
    .reg_write(reg_write),
    .reg_read(),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .access_rst_n(access_rst_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // DECODE
  logic       hit_status;
  logic       hit_start;
  logic       hit_table_data;
  logic       hit_table_write;
  logic       hit_class;
  logic [2:0] start_index;
  logic [1:0] table_index;

  assign hit_status = reg_address == ADDRESS_STATUS;
  assign hit_start = reg_address[15:3] == ADDRESS_START[15:3];
  assign hit_table_data = reg_address[15:2] == ADDRESS_TABLE_DATA[15:2];
  assign hit_table_write = reg_address == ADDRESS_TABLE_WRITE;
  assign hit_class = reg_address[15:6] == ADDRESS_CLASS[15:6];
  assign start_index = reg_address[2:0];
  assign table_index = reg_address[1:0];

  // START STATES
  for (genvar i = 0; i < 8; i++) begin : g_start
    logic       start_clock;
    logic [6:0] start;

    hamal_clock_gate u_gate (
      .clk(core_clk),
      .enable(reg_write && hit_start && (start_index == 3'(i))),
      .scan_en(scan_en),
      .gated_clk(start_clock)
    );

    always_ff @(posedge start_clock) begin
      start <= reg_write_data[6:0];
    end

    assign start_state[i] = start;
  end

  // TABLE STAGING AND WRITE
  for (genvar j = 0; j < 4; j++) begin : g_table_data
    logic        table_data_clock;
    logic [31:0] staging;

    hamal_clock_gate u_gate (
      .clk(core_clk),
      .enable(reg_write && hit_table_data && (table_index == 2'(j))),
      .scan_en(scan_en),
      .gated_clk(table_data_clock)
    );

    always_ff @(posedge table_data_clock) begin
      staging <= reg_write_data;
    end

    assign table_data[32 * j +: 32] = staging;
  end

  // The write address is registered beside the strobe, so the SRAM inputs
  // come from core_clk flops only. The strobe has the station's reset, so a
  // table write that the station makes during a core reset is made in full.
  always_ff @(posedge core_clk) begin
    if (!access_rst_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= reg_write && hit_table_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_write && hit_table_write) begin
      table_address <= reg_write_data[7:0];
    end
  end

  // CLASS MAP PORT
  assign class_write = reg_write && hit_class;
  assign class_index = reg_address[5:0];
  assign class_write_data = {reg_write_data[28:24], reg_write_data[20:16], reg_write_data[12:8], reg_write_data[4:0]};

  // READ
  // DELIMITER (0x30) and every unmapped address read as zero.
  always_comb begin
    reg_read_data = 32'd0;
    if (hit_status) begin
      reg_read_data[0] = idle;
      reg_read_data[9:8] = lane_id;
      reg_read_data[15:12] = 4'(NUM_WALKERS);
    end else if (hit_start) begin
      reg_read_data[6:0] = start_state[start_index];
    end else if (hit_table_data) begin
      reg_read_data = table_data[32 * table_index +: 32];
    end else if (hit_class) begin
      reg_read_data[4:0] = class_read_data[4:0];
      reg_read_data[12:8] = class_read_data[9:5];
      reg_read_data[20:16] = class_read_data[14:10];
      reg_read_data[28:24] = class_read_data[19:15];
    end
  end

endmodule
