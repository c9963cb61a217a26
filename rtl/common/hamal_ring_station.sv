// Ring station: a four-word hop that serves one register block through a four-phase crossing into core_clk.
module hamal_ring_station #(
  parameter bit ANSWER_BROADCAST = 1'b0,
  parameter bit WRITE_NEEDS_QUIESCED = 1'b1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [3:0]  station,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic [15:0] check_address,   // ring domain, the write being decided
  output logic [31:0] check_data,
  input  logic        write_refuse,    // ring domain, busy for that write

  input  logic        quiesced,        // core domain
  output logic        reg_write,       // one core_clk cycle
  output logic        reg_read,        // one core_clk cycle
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,   // decoded from reg_address
  output logic        access_rst_n     // core domain, the reset of the crossing's core side
);

  // HOP REGISTERS
  // Every word is held for four cycles, so the header is rewritten while the
  // address and data words are still in the station.
  logic [15:0] stage_data [4];
  logic [3:0]  stage_valid;
  logic [1:0]  stage_index [3];
  logic [1:0]  input_index;

  logic        header_ready;
  logic [15:0] header_word;
  logic [15:0] header_out;
  logic        reply_low;
  logic        reply_high;
  logic        reply_ready;
  logic [15:0] reply_word;
  logic [15:0] stage3_next;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      input_index <= 2'd0;
    end else if (ring_in_valid) begin
      input_index <= input_index + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stage_valid <= 4'b0;
      for (int i = 0; i < 4; i++) begin
        stage_data[i] <= 16'd0;
      end
      for (int i = 0; i < 3; i++) begin
        stage_index[i] <= 2'd0;
      end
    end else begin
      stage_valid <= {stage_valid[2:0], ring_in_valid};
      stage_data[0] <= ring_in_data;
      stage_data[1] <= stage_data[0];
      stage_data[2] <= stage_data[1];
      stage_data[3] <= stage3_next;
      stage_index[0] <= input_index;
      stage_index[1] <= stage_index[0];
      stage_index[2] <= stage_index[1];
    end
  end

  assign ring_out_valid = stage_valid[3];
  assign ring_out_data = stage_data[3];

  // HEADER DECODE
  // A read is launched with the header in stage 0 and the address on the
  // input, so that its data are back before the data words leave. A write is
  // launched with the header in stage 2, when all four words are present.
  logic [3:0]  early_station;
  logic [1:0]  early_op;
  logic        early_ours;
  logic        read_launch;

  logic [3:0]  header_station;
  logic [1:0]  header_op;
  logic [1:0]  header_status;
  logic        header_ours;
  logic        header_broadcast;
  logic        write_launch;
  logic [1:0]  decided_status;

  logic        request;
  logic        request_write;
  logic        acknowledge_ring;
  logic        core_alive_ring;
  logic        quiesced_ring;
  logic        read_launched;
  logic        reply_active;
  logic        read_done;
  logic        crossing_free;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [31:0] read_hold;
  logic        request_core;
  logic        taken;
  logic        acknowledge;
  logic        core_alive;
  logic        action;

  assign crossing_free = !request && !acknowledge_ring && core_alive_ring;

  assign early_station = stage_data[0][15:12];
  assign early_op = stage_data[0][11:10];
  assign early_ours = stage_valid[0] && (stage_index[0] == 2'd0) && (early_station == station);
  assign read_launch = early_ours && (early_op == hamal_pkg::OP_READ) && crossing_free;

  assign header_ready = stage_valid[2] && (stage_index[2] == 2'd0);
  assign header_word = stage_data[2];
  assign header_station = header_word[15:12];
  assign header_op = header_word[11:10];
  assign header_status = header_word[9:8];
  assign header_broadcast = ANSWER_BROADCAST && (header_station == hamal_pkg::STATION_ALL_LANES);
  assign header_ours = header_ready && ((header_station == station) || header_broadcast);

  assign check_address = stage_data[1];
  assign check_data = {ring_in_data, stage_data[0]};

  assign write_launch = header_ours
                     && (header_op == hamal_pkg::OP_WRITE)
                     && crossing_free
                     && (quiesced_ring || !WRITE_NEEDS_QUIESCED)
                     && !write_refuse;

  // STATUS
  always_comb begin
    decided_status = hamal_pkg::STATUS_SENT;
    if (header_op == hamal_pkg::OP_WRITE) begin
      decided_status = write_launch ? hamal_pkg::STATUS_DONE : hamal_pkg::STATUS_BUSY;
    end else if (header_op == hamal_pkg::OP_READ && !header_broadcast) begin
      decided_status = read_launched ? hamal_pkg::STATUS_DONE : hamal_pkg::STATUS_BUSY;
    end else begin
      decided_status = hamal_pkg::STATUS_ERROR;
    end
  end

  // A station only raises the status, so a refusal by one lane of a
  // broadcast survives the lanes after it.
  always_comb begin
    header_out = header_word;
    if (header_ours && decided_status > header_status) begin
      header_out[9:8] = decided_status;
    end
  end

  // READ REPLY
  assign reply_low = reply_active && stage_valid[2] && (stage_index[2] == 2'd2);
  assign reply_high = reply_active && stage_valid[2] && (stage_index[2] == 2'd3);
  assign reply_ready = read_done || (request && !request_write && acknowledge_ring);
  assign reply_word = !reply_ready ? 16'd0 : (reply_high ? read_hold[31:16] : read_hold[15:0]);

  always_comb begin
    stage3_next = stage_data[2];
    if (header_ours) begin
      stage3_next = header_out;
    end else if (reply_low || reply_high) begin
      stage3_next = reply_word;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      read_launched <= 1'b0;
      reply_active <= 1'b0;
    end else begin
      if (read_launch) begin
        read_launched <= 1'b1;
      end else if (header_ready) begin
        read_launched <= 1'b0;
      end

      if (header_ready) begin
        reply_active <= read_launched;
      end else if (reply_high) begin
        reply_active <= 1'b0;
      end
    end
  end

  // RING SIDE OF THE CROSSING
  // The held operation, address and data are not reset, so a request cut by
  // a ring reset is either seen whole by the core side or not at all.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      read_done <= 1'b0;
    end else if (read_launch || write_launch) begin
      request <= 1'b1;
      read_done <= 1'b0;
    end else if (request && acknowledge_ring) begin
      request <= 1'b0;
      read_done <= !request_write;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (read_launch) begin
      request_write <= 1'b0;
      request_address <= ring_in_data;
    end else if (write_launch) begin
      request_write <= 1'b1;
      request_address <= check_address;
      request_data <= check_data;
    end
  end

  hamal_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge),
    .q(acknowledge_ring)
  );

  hamal_sync u_alive_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_alive),
    .q(core_alive_ring)
  );

  hamal_sync u_quiesced_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(quiesced),
    .q(quiesced_ring)
  );

  // CORE SIDE OF THE CROSSING
  // The held request is copied into core_clk flops when the synchronized
  // request rises, and acted on one cycle later, so the register blocks see
  // core_clk signals only. The core side is reset by the ring reset, brought
  // to core_clk, and not by the core reset: an access that the ring side has
  // launched completes through a core reset, once, and the ring side launches
  // none while it sees the core side in reset. A read then returns the
  // register, and a write lands before the core reset ends.
  hamal_reset_sync u_access_reset_sync (
    .clk(core_clk),
    .rst_n_in(ring_rst_n),
    .rst_n_out(access_rst_n)
  );

  hamal_sync u_request_sync (
    .clk(core_clk),
    .rst_n(access_rst_n),
    .d(request),
    .q(request_core)
  );

  assign action = request_core && !taken;

  always_ff @(posedge core_clk) begin
    if (!access_rst_n) begin
      taken <= 1'b0;
      acknowledge <= 1'b0;
      reg_write <= 1'b0;
      reg_read <= 1'b0;
    end else begin
      taken <= request_core;
      acknowledge <= request_core && taken;
      reg_write <= action && request_write;
      reg_read <= action && !request_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (action) begin
      reg_address <= request_address;
      reg_write_data <= request_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_read) begin
      read_hold <= reg_read_data;
    end
  end

endmodule
