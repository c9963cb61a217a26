// Composer registers: the ring station, the composer's copy of the start states and STATUS.
module hamal_composer_registers (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        quiesced,
  input  logic        open_flows,
  input  logic [6:0]  pending_count,

  output logic [6:0]  start_state [8]
);

  localparam logic [15:0] ADDRESS_STATUS = 16'h0000;
  localparam logic [15:0] ADDRESS_START = 16'h0010;

  logic        reg_write;
  logic [15:0] reg_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] reg_write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] reg_read_data;
  logic        open_flows_ring;

  // STATION
  // Writes are refused while any flow is open, on top of the quiesced rule.
  hamal_sync u_open_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(open_flows),
    .q(open_flows_ring)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  hamal_ring_station #(
    .ANSWER_BROADCAST(1'b0),
    .WRITE_NEEDS_QUIESCED(1'b1)
  ) u_station (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .station(hamal_pkg::STATION_COMPOSER),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .check_address(),
    .check_data(),
    .write_refuse(open_flows_ring),
    .quiesced(quiesced),
    .reg_write(reg_write),
    .reg_read(),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .access_rst_n()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // DECODE
  logic       hit_status;
  logic       hit_start;
  logic [2:0] start_index;

  assign hit_status = reg_address == ADDRESS_STATUS;
  assign hit_start = reg_address[15:3] == ADDRESS_START[15:3];
  assign start_index = reg_address[2:0];

  // START STATES
  // Kept through a core reset, like all configuration.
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

  // READ
  always_comb begin
    reg_read_data = 32'd0;
    if (hit_status) begin
      reg_read_data[6:0] = pending_count;
      reg_read_data[16] = open_flows;
    end else if (hit_start) begin
      reg_read_data[6:0] = start_state[start_index];
    end
  end

endmodule
