// Top ring station with the CONTROL and STATUS registers and the ring's return hop.
module hamal_top_registers
  import hamal_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // RING FROM AND TO THE HOST
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // RING THROUGH THE PARTITIONS
  output logic        station_out_valid,
  output logic [15:0] station_out_data,
  input  logic        return_valid,
  input  logic [15:0] return_data,

  // BLOCK STATE
  input  logic        block_empty,   // no TID bound, dispatcher empty, lanes idle, composer inputs empty
  input  logic        open_flows,
  output logic        hold,
  output logic        flush,
  output logic        quiesced
);

  localparam logic [15:0] ADDRESS_CONTROL = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;

  // RING READY
  logic [1:0] ready_count;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ready_count <= 2'd0;
      ring_in_ready <= 1'b0;
    end else if (!ring_in_ready) begin
      ready_count <= ready_count + 2'd1;
      ring_in_ready <= ready_count == 2'd3;
    end
  end

  // STATION
  logic [15:0] check_address;
  logic [31:0] check_data;
  logic        flush_refused;
  logic        drained;
  logic        drained_ring;
  logic        reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;

  /* verilator lint_off PINCONNECTEMPTY */
  hamal_ring_station #(
    .ANSWER_BROADCAST(1'b0),
    .WRITE_NEEDS_QUIESCED(1'b0)
  ) u_station (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .station(STATION_TOP),
    .ring_in_valid(ring_in_valid && ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(station_out_valid),
    .ring_out_data(station_out_data),
    .check_address(check_address),
    .check_data(check_data),
    .write_refuse(flush_refused),
    .quiesced(quiesced),
    .reg_write(reg_write),
    .reg_read(),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .access_rst_n()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  hamal_sync u_drained_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(drained),
    .q(drained_ring)
  );

  assign flush_refused = check_address == ADDRESS_CONTROL && check_data[1] && !drained_ring;

  // CONTROL
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold <= 1'b0;
      flush <= 1'b0;
    end else begin
      if (reg_write && reg_address == ADDRESS_CONTROL) begin
        hold <= reg_write_data[0];
      end
      flush <= reg_write && reg_address == ADDRESS_CONTROL && reg_write_data[1];
    end
  end

  // DRAINED AND QUIESCED
  // A byte or map handed to a partition shows in its idle flag only a few
  // cycles later, so the block counts as drained after four empty cycles.
  logic [1:0] empty_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      empty_count <= 2'd0;
      drained <= 1'b0;
      quiesced <= 1'b0;
    end else begin
      if (!hold || !block_empty) begin
        empty_count <= 2'd0;
      end else if (empty_count != 2'd3) begin
        empty_count <= empty_count + 2'd1;
      end
      drained <= hold && block_empty && empty_count == 2'd3;
      quiesced <= drained && !open_flows;
    end
  end

  // STATUS
  always_comb begin
    reg_read_data = 32'd0;
    if (reg_address == ADDRESS_CONTROL) begin
      reg_read_data[0] = hold;
    end else if (reg_address == ADDRESS_STATUS) begin
      reg_read_data[3:0] = {open_flows, quiesced, drained, hold};
    end
  end

  // RETURN HOP
  // A header that comes back with status 0 was answered by no station.
  logic [1:0] return_index;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      return_index <= 2'd0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= return_valid;
      if (return_valid) begin
        return_index <= return_index + 2'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= return_data;
    if (return_valid && return_index == 2'd0 && return_data[9:8] == STATUS_SENT) begin
      ring_out_data[9:8] <= STATUS_ERROR;
    end
  end

endmodule
