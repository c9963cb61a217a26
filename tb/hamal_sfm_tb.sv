`timescale 1ns/1ps

module hamal_sfm_tb;

  // SIZES
  localparam int MAX_BEATS = 32768;
  localparam int MAX_PACKETS = 16384;
  localparam int MAX_RECORDS = 16384;
  localparam int SLOTS = 256;
  localparam int SCAN_CHAINS = 72;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_READY_DELAY = 6;   // two synchronizer flops, then four cycles
  localparam int IDLE_GAP = 64;
  localparam int RESET_POINTS = 20;
  localparam int TABLE_CUT_FIRST = 6;     // core cycles from the packet's header to the first cut
  localparam int TABLE_CUT_POINTS = 16;
  localparam int ACCESS_CUT_POINTS = 24;
  localparam int ACCESS_CUT_STEP = 4;      // core cycles between the cut points
  localparam int ACCESS_CUT_LEAD = 16;     // core cycles by which the first read cut leads the packet

  // RING CODES
  localparam logic [3:0] STATION_TOP = 4'd0;
  localparam logic [3:0] STATION_LANE0 = 4'd1;
  localparam logic [3:0] STATION_COMPOSER = 4'd5;
  localparam logic [3:0] STATION_UNUSED = 4'd9;
  localparam logic [3:0] STATION_ALL_LANES = 4'd14;
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_BAD = 2'd2;
  localparam logic [1:0] STATUS_SENT = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // REGISTER ADDRESSES
  localparam logic [15:0] TOP_CONTROL = 16'h0000;
  localparam logic [15:0] TOP_STATUS = 16'h0001;
  localparam logic [15:0] LANE_STATUS = 16'h0000;
  localparam logic [31:0] LANE_STATUS_FIXED = 32'h0000_f300;   // NUM_WALKERS and lane_id
  localparam logic [15:0] LANE_START = 16'h0010;
  localparam logic [15:0] LANE_TABLE_WRITE = 16'h0024;
  localparam logic [15:0] LANE_DELIMITER = 16'h0030;
  localparam logic [15:0] LANE_CLASS = 16'h0040;
  localparam logic [15:0] UNMAPPED_ADDRESS = 16'h00f0;
  localparam logic [15:0] COMPOSER_STATUS = 16'h0000;
  localparam logic [15:0] COMPOSER_START = 16'h0010;

  // RECORD CODES
  localparam logic [1:0] MATCH_KIND_MATCH = 2'd0;
  localparam logic [1:0] MATCH_KIND_CLOSE = 2'd1;
  localparam logic [1:0] RESCAN_KIND_MISS = 2'd0;
  localparam logic [1:0] RESCAN_KIND_ABANDONED = 2'd1;
  localparam logic [1:0] RESCAN_KIND_CLOSE = 2'd2;

  // PORTS
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic ingress_tvalid;
  wire ingress_tready;
  logic [63:0] ingress_tdata;
  logic [7:0] ingress_tkeep;
  logic ingress_tlast;
  logic [1:0] ingress_tid;
  logic [55:0] ingress_tuser;
  wire match_valid;
  logic match_ready = 1'b1;
  wire [63:0] match_data;
  wire rescan_valid;
  logic rescan_ready = 1'b1;
  wire [55:0] rescan_data;
  logic ring_in_valid;
  wire ring_in_ready;
  logic [15:0] ring_in_data;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

  hamal_sfm dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .ingress_tvalid(ingress_tvalid),
    .ingress_tready(ingress_tready),
    .ingress_tdata(ingress_tdata),
    .ingress_tkeep(ingress_tkeep),
    .ingress_tlast(ingress_tlast),
    .ingress_tid(ingress_tid),
    .ingress_tuser(ingress_tuser),
    .match_valid(match_valid),
    .match_ready(match_ready),
    .match_data(match_data),
    .rescan_valid(rescan_valid),
    .rescan_ready(rescan_ready),
    .rescan_data(rescan_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name;
  string case_root;
  real core_period_ns;
  real ring_period_ns;
  real core_high_ns;
  real ring_high_ns;
  int fixed_stages;
  int ring_gap;
  int watchdog_us;
  int errors = 0;
  int error_prints = 0;
  logic [31:0] random_state;

  // CASE CONTENTS
  logic [159:0] beat_mem [0:MAX_BEATS-1];
  logic [63:0] ring_mem [0:MAX_PACKETS-1];
  logic [63:0] ring_expect_mem [0:MAX_PACKETS-1];
  logic [71:0] expect_mem [0:MAX_RECORDS-1];
  int beat_count;
  int packet_count;
  int record_count;

  // RING SEQUENCE BUFFERS
  logic [63:0] sequence_packet [0:MAX_PACKETS-1];
  logic [63:0] sequence_expect [0:MAX_PACKETS-1];

  // SCOREBOARD
  logic [64:0] expected_queue [SLOTS][$];
  bit wildcard_slot [SLOTS] = '{default: 1'b0};
  bit rescan_sent [SLOTS] = '{default: 1'b0};
  bit miss_sent [SLOTS] = '{default: 1'b0};
  int records_seen = 0;
  int records_checked = 0;

  // MONITOR STATE
  int core_cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit core_reset_seen = 1'b0;
  bit ring_reset_seen = 1'b0;
  logic last_match_valid = 1'b0;
  logic last_match_ready = 1'b0;
  logic [63:0] last_match_data = '0;
  logic last_rescan_valid = 1'b0;
  logic last_rescan_ready = 1'b0;
  logic [55:0] last_rescan_data = '0;
  int ingress_beats_taken = 0;
  longint ingress_bytes_taken = 0;
  int last_ingress_cycle = -1000;
  int last_record_cycle = -1000;
  int handshake_cycle [0:MAX_BEATS-1];
  longint handshake_bytes [0:MAX_BEATS-1];
  int offered_index = 0;

  // RING HOST STATE
  logic [63:0] ring_returned [$];
  logic [63:0] ring_assembly = '0;
  int ring_word_count = 0;
  int ring_retries = 0;
  bit ring_trace = 1'b0;
  bit reads_pipelined = 1'b0;   // only where no write precedes the reads

  // INGRESS CONTROL
  bit ingress_abort = 1'b0;
  bit ingress_busy = 1'b0;
  bit tid_open [4];
  bit final_sent [SLOTS] = '{default: 1'b0};
  int final_closes [SLOTS] = '{default: 0};
  int closes_seen [SLOTS] = '{default: 0};

  // SINK PATTERNS
  int match_ready_mode = 0;   // 0 always, 1 random, 2 random with long low stretches
  int rescan_ready_mode = 0;
  int ready_percent = 100;
  bit hold_match_reports = 1'b0;
  int match_hold_count = 0;
  logic [63:0] match_held_record = '1;
  int cross_port_waits = 0;
  int stretch_period = 1000;
  int stretch_length = 0;

  // MEASUREMENTS
  int latency_start [SLOTS] = '{default: 0};
  bit latency_armed [SLOTS] = '{default: 1'b0};
  int latency_samples = 0;
  int latency_worst = 0;
  int latency_best = 1000000;
  int chain_slot = -1;
  int chain_release_beat = -1;
  int chain_release_first = -1;
  int chain_maps = 0;
  int chain_last_cycle = 0;
  int chain_close_cycle = 0;
  int reference_slot = -1;
  int reference_last_beat = -1;
  int reference_last_cycle = 0;
  int reference_close_cycle = 0;

  // HELPERS
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic [7:0] record_flow(input logic port, input logic [63:0] data);
    return port ? data[7:0] : data[9:2];
  endfunction

  function automatic bit record_is_close(input logic port, input logic [63:0] data);
    return port ? (data[48:47] == RESCAN_KIND_CLOSE) : (data[1:0] == MATCH_KIND_CLOSE);
  endfunction

  function automatic string record_text(input logic port, input logic [63:0] data);
    if (port)
      return $sformatf("rescan{flow %0d kind %0d state %0d offset %0d raw %014h}",
                       data[7:0], data[48:47], data[46:40], data[39:8], data[55:0]);
    return $sformatf("match{flow %0d kind %0d state %0d offset %0d raw %016h}",
                     data[9:2], data[1:0], data[16:10], data[48:17], data);
  endfunction

  function automatic logic [63:0] make_packet(input logic [3:0] station, input logic [1:0] op,
                                              input logic [7:0] tag, input logic [15:0] address,
                                              input logic [31:0] data);
    return {data, address, station, op, STATUS_SENT, tag};
  endfunction

  function automatic logic [63:0] make_rescan_record(input logic [1:0] kind, input logic [7:0] flow,
                                                     input logic [6:0] state, input logic [31:0] offset);
    return {15'd0, kind, state, offset, flow};
  endfunction

  task automatic fail(input string message);
    errors++;
    if (error_prints < 60) begin
      error_prints++;
      $display("[%0t] ERROR %s", $time, message);
    end
  endtask

  task automatic finish_bench();
    $display("[%0t] core cycles %0d, records seen %0d, checked %0d, ring retries %0d, errors %0d",
             $time, core_cycle, records_seen, records_checked, ring_retries, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    #(0.05);
    forever begin
      #(core_high_ns) core_clk = 1'b1;
      #(core_period_ns - core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(0.3);
    forever begin
      #(ring_high_ns) ring_clk = 1'b1;
      #(ring_period_ns - ring_high_ns) ring_clk = 1'b0;
    end
  end

  // WATCHDOG
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
    finish_bench();
  end

  // CORE MONITOR
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;

    if (core_rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
      core_reset_seen = 1'b1;
    end else begin
      core_high_edges++;
      if (core_high_edges == 1)
        core_low_edges = 0;
    end

    // no transfer once the synchronized reset has acted, or right after it
    if (core_reset_seen && (core_low_edges >= 4 || (core_rst_n === 1'b1 && core_high_edges <= 3))) begin
      if (ingress_tready !== 1'b0)
        fail($sformatf("ingress_tready is %b %0d cycles into core reset, %0d after it", ingress_tready,
                       core_low_edges, core_high_edges));
    end
    if (core_reset_seen && (core_low_edges >= 4 || (core_rst_n === 1'b1 && core_high_edges <= 4))) begin
      if (match_valid !== 1'b0)
        fail($sformatf("match_valid is %b %0d cycles into core reset, %0d after it", match_valid,
                       core_low_edges, core_high_edges));
      if (rescan_valid !== 1'b0)
        fail($sformatf("rescan_valid is %b %0d cycles into core reset, %0d after it", rescan_valid,
                       core_low_edges, core_high_edges));
    end

    if (core_reset_seen && core_rst_n === 1'b1) begin
      // known outputs
      if ($isunknown(match_valid) || $isunknown(rescan_valid) || $isunknown(ingress_tready))
        fail($sformatf("unknown handshake output: match_valid %b rescan_valid %b ingress_tready %b",
                       match_valid, rescan_valid, ingress_tready));
      if (match_valid === 1'b1 && $isunknown(match_data))
        fail($sformatf("match_data unknown while valid: %h", match_data));
      if (rescan_valid === 1'b1 && $isunknown(rescan_data))
        fail($sformatf("rescan_data unknown while valid: %h", rescan_data));

      // held while not ready
      if (core_high_edges > 1 && last_match_valid === 1'b1 && last_match_ready !== 1'b1) begin
        if (match_valid !== 1'b1)
          fail($sformatf("match_valid dropped before ready, record %s", record_text(1'b0, last_match_data)));
        else if (match_data !== last_match_data)
          fail($sformatf("match_data changed before ready: %s became %s",
                         record_text(1'b0, last_match_data), record_text(1'b0, match_data)));
      end
      if (core_high_edges > 1 && last_rescan_valid === 1'b1 && last_rescan_ready !== 1'b1) begin
        if (rescan_valid !== 1'b1)
          fail($sformatf("rescan_valid dropped before ready, record %s",
                         record_text(1'b1, {8'd0, last_rescan_data})));
        else if (rescan_data !== last_rescan_data)
          fail($sformatf("rescan_data changed before ready: %s became %s",
                         record_text(1'b1, {8'd0, last_rescan_data}), record_text(1'b1, {8'd0, rescan_data})));
      end

      // close only after the flow's records on the other port
      if (match_valid === 1'b1 && match_data[1:0] == MATCH_KIND_CLOSE && rescan_valid === 1'b1
          && rescan_data[7:0] == match_data[9:2])
        fail($sformatf("flow %0d: close offered on the match port while %s waits", match_data[9:2],
                       record_text(1'b1, {8'd0, rescan_data})));
      if (rescan_valid === 1'b1 && rescan_data[48:47] == RESCAN_KIND_CLOSE && match_valid === 1'b1
          && match_data[9:2] == rescan_data[7:0])
        fail($sformatf("flow %0d: close offered on the rescan port while %s waits", rescan_data[7:0],
                       record_text(1'b0, match_data)));

      // handshakes
      if (ingress_tvalid === 1'b1 && ingress_tready === 1'b1)
        ingress_handshake();
      if (rescan_valid === 1'b1 && rescan_ready === 1'b1 && match_valid === 1'b1 && match_ready !== 1'b1
          && match_data[9:2] == rescan_data[7:0])
        cross_port_waits++;
      if (match_valid === 1'b1 && match_ready === 1'b1 && rescan_valid === 1'b1 && rescan_ready !== 1'b1
          && match_data[9:2] == rescan_data[7:0])
        cross_port_waits++;
      if (match_valid === 1'b1 && match_ready === 1'b1)
        record_handshake(1'b0, match_data);
      if (rescan_valid === 1'b1 && rescan_ready === 1'b1)
        record_handshake(1'b1, {8'd0, rescan_data});
    end

    last_match_valid = match_valid;
    last_match_ready = match_ready;
    last_match_data = match_data;
    last_rescan_valid = rescan_valid;
    last_rescan_ready = rescan_ready;
    last_rescan_data = rescan_data;
  end

  task automatic ingress_handshake();
    logic [159:0] beat;
    logic [55:0] descriptor;
    int slot;
    bit idle_block;
    idle_block = (core_cycle - last_ingress_cycle > IDLE_GAP) && (core_cycle - last_record_cycle > IDLE_GAP);
    ingress_bytes_taken += $countones(ingress_tkeep);
    if (ingress_beats_taken < MAX_BEATS) begin
      handshake_cycle[ingress_beats_taken] = core_cycle;
      handshake_bytes[ingress_beats_taken] = ingress_bytes_taken;
    end
    ingress_beats_taken++;
    last_ingress_cycle = core_cycle;

    if (offered_index > 0 && offered_index < MAX_BEATS) begin
      beat = beat_mem[offered_index];
      descriptor = beat[119:64];
      slot = descriptor[7:0];

      // single-byte flows into an idle block
      if (idle_block && beat[128] && descriptor[51:40] == 12'd1 && descriptor[39:8] == 32'd0 && descriptor[52]
          && $countones(ingress_tkeep) == 1) begin
        latency_start[slot] = core_cycle;
        latency_armed[slot] = 1'b1;
      end

      if (offered_index == chain_release_beat)
        chain_last_cycle = core_cycle;
      if (offered_index == reference_last_beat)
        reference_last_cycle = core_cycle;
    end
  endtask

  task automatic record_handshake(input logic port, input logic [63:0] data);
    int slot;
    int position;
    bit close;
    logic [64:0] entry;
    slot = record_flow(port, data);
    close = record_is_close(port, data);
    records_seen++;
    last_record_cycle = core_cycle;

    // latency and chain marks
    if (latency_armed[slot]) begin
      int latency;
      latency = core_cycle - latency_start[slot];
      latency_armed[slot] = 1'b0;
      latency_samples++;
      if (latency > latency_worst)
        latency_worst = latency;
      if (latency < latency_best)
        latency_best = latency;
    end
    if (close && slot == chain_slot && chain_last_cycle > 0 && chain_close_cycle == 0)
      chain_close_cycle = core_cycle;
    if (close && slot == reference_slot && reference_last_cycle > 0 && reference_close_cycle == 0)
      reference_close_cycle = core_cycle;

    // reserved bits
    if (port == 1'b0 && data[63:49] != 15'd0)
      fail($sformatf("flow %0d: reserved match bits set in %s", slot, record_text(port, data)));
    if (port == 1'b1 && data[63:49] != 15'd0)
      fail($sformatf("flow %0d: reserved rescan bits set in %s", slot, record_text(port, data)));
    if (close && (port ? (data[46:8] != 39'd0) : (data[48:10] != 39'd0)))
      fail($sformatf("flow %0d: close with nonzero state or offset %s", slot, record_text(port, data)));

    // one port per flow after a rescan record
    if (port == 1'b0 && close && rescan_sent[slot])
      fail($sformatf("flow %0d: close on the match port after a rescan record", slot));
    if (port == 1'b0 && !close && miss_sent[slot])
      fail($sformatf("flow %0d: match record after a start-set miss record", slot));

    if (port == 1'b1) begin
      rescan_sent[slot] = 1'b1;
      if (data[48:47] == RESCAN_KIND_MISS)
        miss_sent[slot] = 1'b1;
    end
    if (close) begin
      closes_seen[slot]++;
      rescan_sent[slot] = 1'b0;
      miss_sent[slot] = 1'b0;
    end

    // expected sequence
    if (wildcard_slot[slot]) begin
      if (close)
        wildcard_slot[slot] = 1'b0;
      return;
    end
    position = -1;
    for (int i = 0; i < expected_queue[slot].size() && position < 0; i++)
      if (expected_queue[slot][i][64] == port)
        position = i;
    if (position < 0) begin
      fail($sformatf("flow %0d: unexpected record %s", slot, record_text(port, data)));
      return;
    end
    for (int i = 0; i < position; i++) begin
      entry = expected_queue[slot][i];
      if (record_is_close(entry[64], entry[63:0]))
        fail($sformatf("flow %0d: %s seen before the expected %s", slot, record_text(port, data),
                       record_text(entry[64], entry[63:0])));
      else if (close)
        fail($sformatf("flow %0d: close %s before the earlier %s", slot, record_text(port, data),
                       record_text(entry[64], entry[63:0])));
    end
    entry = expected_queue[slot][position];
    expected_queue[slot].delete(position);
    records_checked++;
    if (entry[63:0] !== data)
      fail($sformatf("flow %0d: expected %s, seen %s", slot, record_text(entry[64], entry[63:0]),
                     record_text(port, data)));
  endtask

  // RING MONITOR
  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_low_edges++;
      ring_high_edges = 0;
      ring_reset_seen = 1'b1;
      ring_word_count = 0;
    end else begin
      ring_high_edges++;
      if (ring_high_edges == 1)
        ring_low_edges = 0;
    end

    if (ring_reset_seen && (ring_low_edges >= 4 || (ring_rst_n === 1'b1 && ring_high_edges <= RING_READY_DELAY))) begin
      if (ring_in_ready !== 1'b0)
        fail($sformatf("ring_in_ready is %b %0d cycles into ring reset, %0d after it", ring_in_ready,
                       ring_low_edges, ring_high_edges));
    end
    if (ring_reset_seen && ring_low_edges >= 4 && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid is %b in ring reset", ring_out_valid));

    if (ring_reset_seen && ring_rst_n === 1'b1) begin
      if ($isunknown(ring_out_valid) || $isunknown(ring_in_ready))
        fail($sformatf("unknown ring output: ring_out_valid %b ring_in_ready %b", ring_out_valid, ring_in_ready));
      if (ring_trace && (ring_out_valid === 1'b1 || ring_in_valid === 1'b1))
        $display("[%0t] ring in %b %04h ready %b, out %b %04h", $time, ring_in_valid, ring_in_data, ring_in_ready,
                 ring_out_valid, ring_out_data);
      if (ring_out_valid === 1'b1) begin
        ring_assembly[16*ring_word_count +: 16] = ring_out_data;
        ring_word_count++;
        if (ring_word_count == 4) begin
          if (ring_trace)
            $display("[%0t] ring returned %016h", $time, ring_assembly);
          ring_returned.push_back(ring_assembly);
          ring_word_count = 0;
        end
      end
    end
  end

  // SINKS
  int match_stretch_count = 0;
  int rescan_stretch_count = 0;

  function automatic logic sink_ready(input int mode, input int stretch_count);
    if (mode == 0)
      return 1'b1;
    if (mode == 2 && (stretch_count % stretch_period) < stretch_length)
      return 1'b0;
    return random_below(100) < ready_percent;
  endfunction

  always @(negedge core_clk) begin
    match_stretch_count++;
    rescan_stretch_count++;
    rescan_ready = sink_ready(rescan_ready_mode, rescan_stretch_count);
    match_ready = sink_ready(match_ready_mode, match_stretch_count);

    // hold each match report until its flow's rescan record has gone
    if (hold_match_reports) begin
      if (match_valid === 1'b1 && match_data[1:0] == MATCH_KIND_MATCH && match_data !== match_held_record) begin
        match_held_record = match_data;
        match_hold_count = 3000;
      end
      if (match_hold_count > 60 && rescan_valid === 1'b1 && rescan_ready && rescan_data[7:0] == match_held_record[9:2])
        match_hold_count = 60;
      if (match_hold_count > 0) begin
        match_hold_count--;
        match_ready = 1'b0;
      end
    end
  end

  // CASE LOADING
  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    beat_count = 0;
    packet_count = 0;
    record_count = 0;
    foreach (beat_mem[i])
      beat_mem[i] = '0;
    if (!file_exists({folder, "ring.hex"}) || !file_exists({folder, "ring_expect.hex"})
        || !file_exists({folder, "ingress.hex"}) || !file_exists({folder, "expect.hex"})) begin
      fail($sformatf("case %s is incomplete or missing in %s", name, folder));
      finish_bench();
    end
    $readmemh({folder, "ring.hex"}, ring_mem);
    $readmemh({folder, "ring_expect.hex"}, ring_expect_mem);
    $readmemh({folder, "ingress.hex"}, beat_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    packet_count = int'(ring_mem[0]);
    beat_count = int'(beat_mem[0]);
    record_count = int'(expect_mem[0]);
    if (int'(ring_expect_mem[0]) != packet_count)
      fail($sformatf("case %s: ring.hex has %0d packets and ring_expect.hex %0d", name, packet_count,
                     int'(ring_expect_mem[0])));
    if (packet_count >= MAX_PACKETS || beat_count >= MAX_BEATS - 4096 || record_count >= MAX_RECORDS) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      finish_bench();
    end
    $display("[%0t] case %s: %0d ring packets, %0d beats, %0d records", $time, name, packet_count,
             beat_count, record_count);
  endtask

  task automatic load_expectations();
    for (int i = 0; i < SLOTS; i++) begin
      expected_queue[i].delete();
      wildcard_slot[i] = 1'b0;
    end
    for (int i = 1; i <= record_count; i++) begin
      logic [71:0] line;
      logic [7:0] slot;
      line = expect_mem[i];
      if (line[71:65] != 7'd0)
        fail($sformatf("expect.hex line %0d has nonzero bits 71:65", i));
      slot = record_flow(line[64], line[63:0]);
      expected_queue[slot].push_back(line[64:0]);
    end
  endtask

  function automatic int expected_left();
    int count;
    count = 0;
    for (int i = 0; i < SLOTS; i++)
      count += expected_queue[i].size();
    return count;
  endfunction

  function automatic bit wildcards_open();
    for (int i = 0; i < SLOTS; i++)
      if (wildcard_slot[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // CLEAR STATE FOR A CORE RESET
  task automatic clear_flow_state();
    for (int i = 0; i < SLOTS; i++) begin
      expected_queue[i].delete();
      wildcard_slot[i] = 1'b0;
      rescan_sent[i] = 1'b0;
      miss_sent[i] = 1'b0;
      latency_armed[i] = 1'b0;
      final_sent[i] = 1'b0;
    end
  endtask

  task automatic wait_records(input int timeout_cycles, input string phase);
    int start;
    start = core_cycle;
    while ((expected_left() > 0 || wildcards_open()) && core_cycle - start < timeout_cycles)
      @(negedge core_clk);
    if (expected_left() > 0 || wildcards_open()) begin
      int shown;
      shown = 0;
      fail($sformatf("%s: %0d expected records never seen", phase, expected_left()));
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = 0; j < expected_queue[i].size(); j++) begin
          if (shown < 20)
            fail($sformatf("flow %0d: missing %s", i, record_text(expected_queue[i][j][64], expected_queue[i][j][63:0])));
          shown++;
        end
        if (wildcard_slot[i])
          fail($sformatf("flow %0d: no close", i));
      end
    end

    // a quiet tail catches extra records
    repeat (100) @(negedge core_clk);
  endtask

  // INGRESS DRIVER
  task automatic drive_beats(input int first, input int last, input bit first_now);
    logic [159:0] beat;
    logic [1:0] tid;
    int idle;
    ingress_busy = 1'b1;
    for (int t = 0; t < 4; t++)
      tid_open[t] = 1'b0;
    if (!first_now)
      @(negedge core_clk);
    for (int i = first; i <= last && !ingress_abort; i++) begin
      beat = beat_mem[i];
      tid = beat[130:129];

      // a slot is reused only after its close
      if (!tid_open[tid] && final_sent[beat[71:64]]) begin
        int slot;
        int start;
        slot = beat[71:64];
        start = core_cycle;
        ingress_tvalid = 1'b0;
        while (closes_seen[slot] == final_closes[slot] && core_cycle - start < 20000 && !ingress_abort)
          @(negedge core_clk);
        if (closes_seen[slot] == final_closes[slot] && !ingress_abort)
          fail($sformatf("flow %0d: no close before the slot is used again", slot));
        final_sent[slot] = 1'b0;
      end

      idle = (i == first && first_now) ? 0 : int'(beat[159:144]);
      if (idle > 0) begin
        ingress_tvalid = 1'b0;
        for (int cycle = 0; cycle < idle && !ingress_abort; cycle++)
          @(negedge core_clk);
      end
      if (ingress_abort)
        break;

      ingress_tvalid = 1'b1;
      ingress_tdata = beat[63:0];
      ingress_tuser = beat[119:64];
      ingress_tkeep = beat[127:120];
      ingress_tlast = beat[128];
      ingress_tid = tid;
      offered_index = i;
      while (ingress_tready !== 1'b1 && !ingress_abort)
        @(negedge core_clk);
      if (ingress_abort)
        break;
      @(negedge core_clk);
      tid_open[tid] = !beat[128];
      if (!tid_open[tid] && beat[117]) begin
        final_sent[beat[71:64]] = 1'b1;
        final_closes[beat[71:64]] = closes_seen[beat[71:64]];
      end
    end
    ingress_tvalid = 1'b0;
    offered_index = 0;
    ingress_busy = 1'b0;
  endtask

  // RING HOST
  function automatic bit packet_is_barrier(input logic [63:0] packet);
    if (packet[11:10] == OP_READ && packet[15:12] != STATION_TOP && reads_pipelined)
      return 1'b0;
    return packet[15:12] == STATION_TOP || packet[11:10] != OP_WRITE;
  endfunction

  // Runs sequence_packet[0..count-1] in order with a pipeline of packets on the
  // ring. A packet that returns busy is sent again, with every later one, so
  // that staging and table writes land in their order. The resend waits until
  // the dropped packets are back, because their writes keep stations busy.
  task automatic ring_sequence(input int count, input bit compare, input string phase);
    int next_send;
    int confirmed;
    int generation;
    int outstanding_index [$];
    int outstanding_generation [$];
    int word;
    int since_start;
    int quiet;
    int gap;
    logic [63:0] current;
    logic [63:0] returned;
    gap = ring_gap;
    next_send = 0;
    confirmed = 0;
    generation = 0;
    word = 4;
    since_start = 1000;
    quiet = 0;
    current = '0;
    while (confirmed < count) begin
      @(negedge ring_clk);
      since_start++;
      quiet++;

      // returns
      while (ring_returned.size() > 0) begin
        int index;
        int index_generation;
        returned = ring_returned.pop_front();
        quiet = 0;
        if (outstanding_index.size() == 0) begin
          fail($sformatf("%s: ring returned a packet that was not sent: %016h", phase, returned));
          continue;
        end
        index = outstanding_index.pop_front();
        index_generation = outstanding_generation.pop_front();
        if (index_generation != generation)
          continue;
        if (returned[7:0] != sequence_packet[index][7:0] || returned[15:12] != sequence_packet[index][15:12])
          fail($sformatf("%s: packet %0d came back as %016h, sent %016h", phase, index, returned,
                         sequence_packet[index]));
        if (returned[9:8] == STATUS_BUSY && !(compare && sequence_expect[index][9:8] == STATUS_BUSY)) begin
          ring_retries++;
          generation++;
          next_send = index;
          since_start = 0;
          if (ring_trace)
            $display("[%0t] %s: packet %0d busy at gap %0d, %016h", $time, phase, index, gap, sequence_packet[index]);
          if (gap < 32)
            gap += 2;
          continue;
        end
        if (compare && returned !== sequence_expect[index])
          fail($sformatf("%s: ring packet %0d returned %016h, expected %016h", phase, index + 1, returned,
                         sequence_expect[index]));
        confirmed = index + 1;
      end

      // words
      if (word < 4) begin
        if (ring_in_ready !== 1'b1)
          fail($sformatf("%s: ring_in_ready fell inside a packet", phase));
        ring_in_valid = 1'b1;
        ring_in_data = current[16*word +: 16];
        word++;
      end else begin
        bit barrier_out;
        barrier_out = 1'b0;
        foreach (outstanding_index[k])
          if (outstanding_generation[k] != generation || packet_is_barrier(sequence_packet[outstanding_index[k]]))
            barrier_out = 1'b1;
        ring_in_valid = 1'b0;
        if (ring_in_ready === 1'b1 && next_send < count && since_start >= gap && !barrier_out
            && !(packet_is_barrier(sequence_packet[next_send]) && outstanding_index.size() > 0)) begin
          current = sequence_packet[next_send];
          outstanding_index.push_back(next_send);
          outstanding_generation.push_back(generation);
          next_send++;
          since_start = 0;
          ring_in_valid = 1'b1;
          ring_in_data = current[15:0];
          word = 1;
        end
      end

      if (quiet > 1000) begin
        fail($sformatf("%s: ring silent for 1000 cycles with %0d of %0d packets confirmed", phase, confirmed, count));
        break;
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_exchange(input logic [63:0] packet, output logic [63:0] returned);
    returned = '1;
    @(negedge ring_clk);
    while (ring_in_ready !== 1'b1)
      @(negedge ring_clk);
    for (int w = 0; w < 4; w++) begin
      ring_in_valid = 1'b1;
      ring_in_data = packet[16*w +: 16];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 400 && ring_returned.size() == 0; wait_cycles++)
      @(negedge ring_clk);
    if (ring_returned.size() == 0) begin
      fail($sformatf("ring packet %016h never came back", packet));
      return;
    end
    returned = ring_returned.pop_front();
    if (returned[7:0] != packet[7:0])
      fail($sformatf("ring packet %016h came back with tag %02h", packet, returned[7:0]));
  endtask

  task automatic ring_write(input logic [3:0] station, input logic [15:0] address, input logic [31:0] data);
    logic [63:0] returned;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      ring_exchange(make_packet(station, OP_WRITE, 8'h5a, address, data), returned);
      if (returned[9:8] != STATUS_BUSY)
        break;
      ring_retries++;
      repeat (4) @(negedge ring_clk);
    end
    if (returned[9:8] != STATUS_DONE)
      fail($sformatf("ring write station %0d address %02h returned status %0d", station, address, returned[9:8]));
  endtask

  task automatic ring_read(input logic [3:0] station, input logic [15:0] address, output logic [31:0] data);
    logic [63:0] returned;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_exchange(make_packet(station, OP_READ, 8'ha5, address, 32'd0), returned);
      if (returned[9:8] != STATUS_BUSY)
        break;
      ring_retries++;
    end
    data = returned[63:32];
    if (returned[9:8] != STATUS_DONE)
      fail($sformatf("ring read station %0d address %02h returned status %0d", station, address, returned[9:8]));
  endtask

  task automatic wait_status(input int bit_index, input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 500; attempt++) begin
      ring_read(STATION_TOP, TOP_STATUS, status);
      if (status[bit_index])
        return;
    end
    fail($sformatf("top STATUS never showed %s", what));
  endtask

  task automatic wait_ring_ready();
    for (int wait_cycles = 0; wait_cycles < 200 && ring_in_ready !== 1'b1; wait_cycles++)
      @(negedge ring_clk);
    if (ring_in_ready !== 1'b1)
      fail("ring_in_ready never rose after ring reset");
  endtask

  // RESETS
  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES + 8) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES + 2) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    wait_ring_ready();
  endtask

  // CASE STEPS
  task automatic configure(input string phase);
    for (int i = 0; i < packet_count; i++) begin
      sequence_packet[i] = ring_mem[i + 1];
      sequence_expect[i] = ring_expect_mem[i + 1];
    end
    ring_sequence(packet_count, 1'b1, phase);
  endtask

  task automatic run_traffic(input string phase);
    load_expectations();
    drive_beats(1, beat_count, 1'b0);
    wait_records(20000, phase);

    // every flow has closed, so no slot is open and no map pending
    expect_read(STATION_COMPOSER, COMPOSER_STATUS, 32'h0001_007f, 32'h0, {phase, ": composer STATUS"});
  endtask

  task automatic run_case(input string name);
    load_case(name);
    power_on_reset();
    configure({name, " configuration"});
    run_traffic({name, " traffic"});
  endtask

  // a further case on the running block, configured again only if it differs
  task automatic run_next_case_configured(input string name);
    logic [63:0] previous [$];
    bit same;
    for (int i = 0; i <= packet_count; i++)
      previous.push_back(ring_mem[i]);
    load_case(name);
    same = (previous.size() == packet_count + 1);
    for (int i = 0; i <= packet_count && same; i++)
      if (previous[i] !== ring_mem[i])
        same = 1'b0;
    if (!same)
      configure({name, " configuration"});
  endtask

  task automatic run_next_case(input string name);
    run_next_case_configured(name);
    run_traffic({name, " traffic"});
  endtask

  // WORKLOAD
  task automatic run_workload();
    int first;
    int last;
    longint total;
    real rate;
    run_case("workload");
    total = ingress_bytes_taken;
    first = -1;
    last = -1;
    for (int i = 0; i < ingress_beats_taken && i < MAX_BEATS; i++) begin
      if (first < 0 && handshake_bytes[i] * 4 >= total)
        first = i;
      if (last < 0 && handshake_bytes[i] * 4 >= total * 3)
        last = i;
    end
    if (first < 0 || last <= first || handshake_cycle[last] <= handshake_cycle[first]) begin
      fail("workload: no steady window to measure");
      return;
    end
    rate = real'(handshake_bytes[last] - handshake_bytes[first]) / real'(handshake_cycle[last] - handshake_cycle[first]);
    $display("[%0t] workload window: beats %0d to %0d, cycles %0d to %0d, %0d bytes", $time, first, last,
             handshake_cycle[first], handshake_cycle[last], handshake_bytes[last] - handshake_bytes[first]);
    $display("FIGURE bytes_per_cycle %0.3f", rate);
    $display("FIGURE lane_cycles_1500 %0.1f", 4.0 * 1500.0 / rate);
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  // LATENCY
  task automatic run_latency();
    run_case("latency");
    if (latency_samples == 0) begin
      fail("latency: no single-byte flow entered an idle block");
      return;
    end
    $display("[%0t] latency: %0d flows, %0d to %0d cycles from ingress handshake to first record, %0d fixed stages",
             $time, latency_samples, latency_best, latency_worst, fixed_stages);
    $display("FIGURE compose_latency_cycles %0d", latency_worst - fixed_stages);
  endtask

  // CHAIN
  // Follows the run model on offsets alone and counts the pending maps that
  // the flow's last fragment releases.
  function automatic int released_maps(input int slot);
    longint starts [$];
    longint ends [$];
    longint base;
    longint next_offset;
    bit open;
    bit tid_busy [4];
    int released;
    open = 1'b0;
    base = 0;
    next_offset = 0;
    released = 0;
    foreach (tid_busy[t])
      tid_busy[t] = 1'b0;
    for (int i = 1; i <= beat_count; i++) begin
      logic [159:0] beat;
      int tid;
      tid = beat_mem[i][130:129];
      beat = beat_mem[i];
      if (!tid_busy[tid] && beat[71:64] == slot) begin
        longint first_byte;
        longint end_byte;
        bit joined;
        first_byte = beat[103:72];
        end_byte = first_byte + beat[115:104];
        joined = 1'b0;
        released = 0;
        if (!open) begin
          open = 1'b1;
          base = first_byte;
          next_offset = end_byte;
          joined = 1'b1;
        end else if (first_byte == next_offset) begin
          next_offset = end_byte;
          joined = 1'b1;
        end else if (end_byte == base) begin
          base = first_byte;
          joined = 1'b1;
        end else begin
          starts.push_back(first_byte);
          ends.push_back(end_byte);
        end
        while (joined) begin
          joined = 1'b0;
          for (int k = 0; k < starts.size() && !joined; k++) begin
            if (starts[k] == next_offset) begin
              next_offset = ends[k];
              joined = 1'b1;
            end else if (ends[k] == base) begin
              base = starts[k];
              joined = 1'b1;
            end
            if (joined) begin
              starts.delete(k);
              ends.delete(k);
              released++;
            end
          end
        end
      end
      tid_busy[tid] = !beat[128];
    end
    return released;
  endfunction

  task automatic find_chain();
    int fragments [SLOTS];
    int last_first [SLOTS];
    int last_end [SLOTS];
    int fragment_first [4];
    int fragment_slot [4];
    bit open [4];
    int best;
    foreach (fragments[i]) begin
      fragments[i] = 0;
      last_first[i] = 0;
      last_end[i] = 0;
    end
    foreach (open[t])
      open[t] = 1'b0;
    for (int i = 1; i <= beat_count; i++) begin
      logic [159:0] beat;
      int slot;
      int tid;
      beat = beat_mem[i];
      tid = beat[130:129];
      if (!open[tid]) begin
        slot = beat[71:64];
        fragments[slot]++;
        last_first[slot] = i;
        fragment_first[tid] = i;
        fragment_slot[tid] = slot;
      end
      open[tid] = !beat[128];
      if (beat[128] && last_first[fragment_slot[tid]] == fragment_first[tid])
        last_end[fragment_slot[tid]] = i;
    end
    best = 0;
    for (int i = 0; i < SLOTS; i++)
      if (fragments[i] > fragments[best])
        best = i;
    chain_slot = best;
    chain_maps = released_maps(best);
    chain_release_first = last_first[best];
    chain_release_beat = last_end[best];
    reference_slot = -1;
    for (int i = SLOTS - 1; i >= 0 && reference_slot < 0; i--)
      if (fragments[i] == 0) begin
        bit used;
        used = 1'b0;
        for (int r = 1; r <= record_count; r++)
          if (record_flow(expect_mem[r][64], expect_mem[r][63:0]) == i)
            used = 1'b1;
        if (!used)
          reference_slot = i;
      end
  endtask

  task automatic run_chain();
    int reference_first;
    int reference_count;
    load_case("chain");
    find_chain();
    if (chain_maps < 16 || chain_release_beat <= 0 || reference_slot < 0) begin
      fail($sformatf("chain: case has no chain of 16 or more maps (flow %0d, %0d maps)", chain_slot, chain_maps));
      return;
    end
    $display("[%0t] chain: flow %0d, release at beats %0d to %0d, %0d maps released, reference flow %0d",
             $time, chain_slot, chain_release_first, chain_release_beat, chain_maps, reference_slot);
    power_on_reset();
    configure("chain configuration");
    run_traffic("chain traffic");

    // the releasing fragment again, alone, as a whole flow
    reference_first = beat_count + 1;
    reference_count = 0;
    for (int i = chain_release_first; i <= chain_release_beat; i++) begin
      logic [159:0] beat;
      beat = beat_mem[i];
      if (beat[130:129] == beat_mem[chain_release_first][130:129]) begin
        beat[71:64] = reference_slot[7:0];
        beat[103:72] = 32'd0;
        beat[116] = 1'b1;
        beat[117] = 1'b1;
        beat[159:144] = 16'd0;
        beat_mem[reference_first + reference_count] = beat;
        reference_count++;
      end
    end
    reference_last_beat = reference_first + reference_count - 1;
    repeat (IDLE_GAP) @(negedge core_clk);
    wildcard_slot[reference_slot] = 1'b1;
    drive_beats(reference_first, reference_last_beat, 1'b0);
    wait_records(5000, "chain reference");
    if (chain_close_cycle == 0 || reference_close_cycle == 0) begin
      fail("chain: close of the chain or of the reference flow not seen");
      return;
    end
    $display("[%0t] chain: release to close %0d cycles, reference %0d cycles", $time,
             chain_close_cycle - chain_last_cycle, reference_close_cycle - reference_last_cycle);
    $display("FIGURE chain_cycles_per_map %0.3f",
             real'((chain_close_cycle - chain_last_cycle) - (reference_close_cycle - reference_last_cycle)) / real'(chain_maps));
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    match_ready_mode = 2;
    rescan_ready_mode = 2;
    ready_percent = 60;
    stretch_period = 700;
    stretch_length = 300;
    rescan_stretch_count = 350;
    hold_match_reports = 1'b1;
    run_case("abandon");

    // the composer stalls every lane behind a long chain
    hold_match_reports = 1'b0;
    run_next_case("stall");
    $display("[%0t] backpressure: %0d records taken while the flow's record on the other port waited",
             $time, cross_port_waits);
    if (cross_port_waits == 0)
      fail("backpressure: no flow had a record waiting on the other port, so close order was not tested");
  endtask

  // RING
  function automatic logic [31:0] configured_value(input logic [3:0] station, input logic [15:0] address);
    logic [31:0] value;
    value = '0;
    for (int i = 1; i <= packet_count; i++)
      if (ring_mem[i][11:10] == OP_WRITE && ring_mem[i][31:16] == address
          && (ring_mem[i][15:12] == station || (station >= 1 && station <= 4 && ring_mem[i][15:12] == STATION_ALL_LANES)))
        value = ring_mem[i][63:32];
    return value;
  endfunction

  task automatic expect_read(input logic [3:0] station, input logic [15:0] address, input logic [31:0] mask,
                             input logic [31:0] value, input string what);
    logic [31:0] data;
    ring_read(station, address, data);
    if ((data & mask) !== value)
      fail($sformatf("%s: station %0d address %02h reads %08h, expected %08h under mask %08h", what, station,
                     address, data, value, mask));
  endtask

  task automatic expect_status(input logic [63:0] packet, input logic [1:0] status, input string what);
    logic [63:0] returned;
    ring_exchange(packet, returned);
    if (returned[9:8] != status)
      fail($sformatf("%s: packet %016h returned status %0d, expected %0d", what, packet, returned[9:8], status));
  endtask

  // Four fragments of 1024 bytes, one per TID, that open runs away from offset 0.
  // Their beats come slower than the lanes scan, so each lane waits inside its fragment.
  task automatic build_open_fragments(input int first, input int first_slot);
    for (int beat_number = 0; beat_number < 128; beat_number++)
      for (int tid = 0; tid < 4; tid++) begin
        logic [159:0] beat;
        logic [55:0] descriptor;
        descriptor = '0;
        descriptor[7:0] = first_slot + tid;
        descriptor[39:8] = 32'd8192;
        descriptor[51:40] = 12'd1024;
        beat = '0;
        beat[63:0] = {next_random(), next_random()};
        beat[119:64] = descriptor;
        beat[127:120] = 8'hff;
        beat[128] = (beat_number == 127);
        beat[130:129] = tid;
        beat[159:144] = (tid == 0 && beat_number > 0) ? 16'd16 : 16'd0;
        beat_mem[first + beat_number * 4 + tid] = beat;
      end
  endtask

  task automatic add_read(inout int count, input logic [3:0] station, input logic [15:0] address,
                          input logic [31:0] value);
    logic [63:0] packet;
    packet = make_packet(station, OP_READ, 8'h80 + count[7:0], address, 32'd0);
    sequence_packet[count] = packet;
    sequence_expect[count] = {value, address, station, OP_READ, STATUS_DONE, packet[7:0]};
    count++;
  endtask

  task automatic add_write(inout int count, input logic [3:0] station, input logic [15:0] address,
                           input logic [31:0] value);
    logic [63:0] packet;
    packet = make_packet(station, OP_WRITE, 8'h80 + count[7:0], address, value);
    sequence_packet[count] = packet;
    sequence_expect[count] = {value, address, station, OP_WRITE, STATUS_DONE, packet[7:0]};
    count++;
  endtask

  task automatic ring_exchange_pair(input logic [63:0] first_packet, input logic [63:0] second_packet,
                                    output logic [63:0] first_returned, output logic [63:0] second_returned);
    first_returned = '1;
    second_returned = '1;
    @(negedge ring_clk);
    while (ring_in_ready !== 1'b1)
      @(negedge ring_clk);
    for (int w = 0; w < 8; w++) begin
      ring_in_valid = 1'b1;
      ring_in_data = (w < 4) ? first_packet[16*w +: 16] : second_packet[16*(w-4) +: 16];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 400 && ring_returned.size() < 2; wait_cycles++)
      @(negedge ring_clk);
    if (ring_returned.size() < 2) begin
      fail("two ring packets sent back to back did not both come back");
      return;
    end
    first_returned = ring_returned.pop_front();
    second_returned = ring_returned.pop_front();
  endtask

  task automatic run_ring();
    int open_first;
    int open_slot;
    logic [31:0] start_value;
    logic [63:0] first_returned;
    logic [63:0] second_returned;
    bit refused;

    load_case("rescan");
    power_on_reset();
    configure("ring configuration");

    // reads of an idle block
    expect_read(STATION_TOP, TOP_STATUS, 32'h0000_000f, 32'h0, "top STATUS after configuration");
    expect_read(STATION_TOP, TOP_CONTROL, 32'h0000_0003, 32'h0, "top CONTROL after configuration");
    expect_read(STATION_TOP, UNMAPPED_ADDRESS, '1, 32'h0, "unmapped top address");
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] data;
      ring_read(STATION_LANE0 + lane, LANE_STATUS, data);
      if (data[0] !== 1'b1 || data[9:8] != lane || data[15:12] < 6 || data[15:12] > 8)
        fail($sformatf("lane %0d STATUS reads %08h: idle, lane number or walker count wrong", lane, data));
    end
    begin
      int count;
      count = 0;
      for (int lane = 0; lane < 4; lane++) begin
        add_read(count, STATION_LANE0 + lane, LANE_DELIMITER, 32'h0);
        add_read(count, STATION_LANE0 + lane, LANE_START + 7, configured_value(STATION_LANE0 + lane, LANE_START + 7));
      end
      add_read(count, STATION_LANE0 + 1, UNMAPPED_ADDRESS, 32'h0);
      add_read(count, STATION_LANE0 + 3, LANE_CLASS + 5, configured_value(STATION_LANE0 + 3, LANE_CLASS + 5));
      for (int i = 0; i < 8; i++)
        add_read(count, STATION_COMPOSER, COMPOSER_START + i, configured_value(STATION_COMPOSER, COMPOSER_START + i));
      reads_pipelined = 1'b1;
      ring_sequence(count, 1'b1, "register reads");
      reads_pipelined = 1'b0;
    end
    expect_read(STATION_COMPOSER, COMPOSER_STATUS, 32'h0001_007f, 32'h0, "composer STATUS when idle");
    expect_status(make_packet(STATION_ALL_LANES, OP_READ, 8'h31, LANE_STATUS, 32'd0), STATUS_ERROR, "broadcast read");
    expect_status(make_packet(STATION_UNUSED, OP_READ, 8'h32, 16'h0000, 32'd0), STATUS_ERROR, "unknown station");
    expect_status(make_packet(STATION_TOP, OP_BAD, 8'h33, TOP_STATUS, 32'd0), STATUS_ERROR, "unknown op");

    // writes under load are refused
    open_first = beat_count + 1;
    open_slot = 100;
    build_open_fragments(open_first, open_slot);
    fork
      drive_beats(open_first, open_first + 511, 1'b0);
    join_none
    while (ingress_beats_taken < 32)
      @(negedge core_clk);

    // lanes inside a fragment are not idle, even while they wait for a byte
    for (int read = 0; read < 6; read++)
      expect_read(STATION_LANE0 + 4'(read % 4), LANE_STATUS, 32'h0000_0301, {22'd0, 2'(read % 4), 8'd0},
                  "lane STATUS while scanning");
    start_value = configured_value(STATION_LANE0, LANE_START);
    expect_status(make_packet(STATION_ALL_LANES, OP_WRITE, 8'h41, LANE_START, start_value), STATUS_BUSY,
                  "start-state write while scanning");
    expect_status(make_packet(STATION_TOP, OP_WRITE, 8'h42, TOP_CONTROL, 32'h3), STATUS_BUSY,
                  "flush without hold");
    while (ingress_busy)
      @(negedge core_clk);

    // hold, drain, flush
    ring_write(STATION_TOP, TOP_CONTROL, 32'h1);
    wait_status(1, "drained");
    expect_read(STATION_TOP, TOP_STATUS, 32'h0000_000f, 32'h0000_000b, "top STATUS with open flows");
    expect_read(STATION_COMPOSER, COMPOSER_STATUS, 32'h0001_0000, 32'h0001_0000, "composer STATUS with open flows");
    expect_status(make_packet(STATION_ALL_LANES, OP_WRITE, 8'h43, LANE_START, start_value), STATUS_BUSY,
                  "start-state write while flows are open");
    expect_status(make_packet(STATION_COMPOSER, OP_WRITE, 8'h44, COMPOSER_START, start_value), STATUS_BUSY,
                  "composer write while flows are open");
    for (int tid = 0; tid < 4; tid++) begin
      expected_queue[open_slot + tid].push_back({1'b1, make_rescan_record(RESCAN_KIND_ABANDONED, open_slot + tid, 7'd0, 32'd0)});
      expected_queue[open_slot + tid].push_back({1'b1, make_rescan_record(RESCAN_KIND_CLOSE, open_slot + tid, 7'd0, 32'd0)});
    end
    ring_write(STATION_TOP, TOP_CONTROL, 32'h3);
    wait_status(2, "quiesced");
    wait_records(2000, "flush");
    expect_read(STATION_TOP, TOP_STATUS, 32'h0000_000f, 32'h0000_0007, "top STATUS when quiesced");
    expect_read(STATION_TOP, TOP_CONTROL, 32'h0000_0003, 32'h0000_0001, "top CONTROL after flush");
    expect_read(STATION_COMPOSER, COMPOSER_STATUS, 32'h0001_007f, 32'h0, "composer STATUS after flush");

    // a broadcast right behind a write to lane 1 finds lane 1 busy
    start_value = configured_value(STATION_LANE0 + 1, LANE_START + 7);
    ring_exchange_pair(make_packet(STATION_LANE0 + 1, OP_WRITE, 8'h51, LANE_START + 7, start_value ^ 32'h1),
                       make_packet(STATION_ALL_LANES, OP_WRITE, 8'h52, LANE_START + 7, start_value),
                       first_returned, second_returned);
    if (first_returned[9:8] != STATUS_DONE)
      fail($sformatf("lane write before the broadcast returned %016h", first_returned));
    refused = (second_returned[9:8] == STATUS_BUSY);
    if (!refused)
      fail($sformatf("broadcast behind a lane write returned %016h, not busy", second_returned));
    ring_write(STATION_ALL_LANES, LANE_START + 7, start_value);
    for (int lane = 0; lane < 4; lane++)
      expect_read(STATION_LANE0 + lane, LANE_START + 7, '1, start_value, "START after the broadcast retry");

    // the reserved address ignores writes
    ring_write(STATION_LANE0, LANE_DELIMITER, 32'h23);
    expect_read(STATION_LANE0, LANE_DELIMITER, '1, 32'h0, "reserved DELIMITER after a write");

    // reload the start states, clear hold and run
    begin
      int count;
      count = 0;
      for (int i = 1; i <= packet_count; i++)
        if ((ring_mem[i][31:16] & 16'hfff8) == LANE_START || i == packet_count) begin
          sequence_packet[count] = ring_mem[i];
          sequence_expect[count] = ring_expect_mem[i];
          count++;
        end
      ring_sequence(count, 1'b1, "ring reload");
    end
    expect_read(STATION_TOP, TOP_STATUS, 32'h0000_0001, 32'h0, "hold after reload");
    run_traffic("traffic after reload");
    run_access_cuts();
  endtask

  // CLASS MAP READBACK
  // Every CLASS word of every lane reads back as configured and then
  // complemented. The reads alternate between the lanes, so that no station
  // is asked again while its previous handshake is open.
  task automatic check_class_map();
    logic [31:0] word [64];
    int count;
    for (int k = 0; k < 64; k++)
      word[k] = configured_value(STATION_LANE0, LANE_CLASS + 16'(k));
    ring_write(STATION_TOP, TOP_CONTROL, 32'h1);
    wait_status(2, "quiesced");
    for (int pass = 0; pass < 3; pass++) begin
      logic [31:0] flip;
      flip = (pass == 1) ? 32'h1f1f_1f1f : 32'h0;
      if (pass > 0) begin
        count = 0;
        for (int k = 0; k < 64; k++)
          add_write(count, STATION_ALL_LANES, LANE_CLASS + 16'(k), word[k] ^ flip);
        ring_sequence(count, 1'b1, "class map writes");
      end
      if (pass < 2) begin
        int saved_gap;
        count = 0;
        for (int k = 0; k < 64; k++)
          for (int lane = 0; lane < 4; lane++)
            add_read(count, STATION_LANE0 + 4'(lane), LANE_CLASS + 16'(k), word[k] ^ flip);
        saved_gap = ring_gap;
        ring_gap = 4;
        reads_pipelined = 1'b1;
        ring_sequence(count, 1'b1, "class map reads");
        reads_pipelined = 1'b0;
        ring_gap = saved_gap;
      end
    end
    ring_write(STATION_TOP, TOP_CONTROL, 32'h0);
  endtask

  // FLUSH WHILE DRAINING
  // Flush requests are sent back to back until one is taken. Requests still
  // on the ring behind it find the block quiesced, which is harmless.
  task automatic flush_until_taken(input string phase);
    int sent;
    int returned_count;
    int word;
    int waited;
    bit taken;
    logic [63:0] packet;
    logic [63:0] returned;
    sent = 0;
    returned_count = 0;
    word = 4;
    taken = 1'b0;
    packet = '0;
    for (waited = 0; waited < 4000 && !(taken && word == 4 && returned_count == sent); waited++) begin
      @(negedge ring_clk);
      while (ring_returned.size() > 0) begin
        returned = ring_returned.pop_front();
        returned_count++;
        if (returned[15:12] != STATION_TOP || returned[11:10] != OP_WRITE)
          fail($sformatf("%s: flush request came back as %016h", phase, returned));
        else if (returned[9:8] == STATUS_DONE)
          taken = 1'b1;
        else if (returned[9:8] != STATUS_BUSY)
          fail($sformatf("%s: flush request returned %016h", phase, returned));
      end
      if (word < 4) begin
        ring_in_valid = 1'b1;
        ring_in_data = packet[16*word +: 16];
        word++;
      end else if (!taken && ring_in_ready === 1'b1) begin
        packet = make_packet(STATION_TOP, OP_WRITE, 8'(sent), TOP_CONTROL, 32'h3);
        sent++;
        ring_in_valid = 1'b1;
        ring_in_data = packet[15:0];
        word = 1;
      end else begin
        ring_in_valid = 1'b0;
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    if (!taken)
      fail($sformatf("%s: no flush was taken after %0d requests", phase, sent));
  endtask

  // Each trial binds its last fragments, sets hold, and sends the remaining
  // beats while flush requests keep arriving. A flush may be taken only
  // once every lane and composer input is empty, so every flow of the case
  // still closes as the case expects and the flush finds nothing open.
  task automatic run_drain();
    bit first_beat [0:MAX_BEATS-1];
    bit tid_busy [4];
    int start;
    int pause;
    int next_start;
    int trials;
    run_next_case_configured("drain");
    foreach (tid_busy[t])
      tid_busy[t] = 1'b0;
    for (int i = 1; i <= beat_count; i++) begin
      int tid;
      tid = beat_mem[i][130:129];
      first_beat[i] = !tid_busy[tid];
      tid_busy[tid] = !beat_mem[i][128];
    end
    load_expectations();
    trials = 0;
    start = 1;
    while (start <= beat_count) begin
      pause = start;
      while (pause <= beat_count && first_beat[pause])
        pause++;
      next_start = pause;
      while (next_start <= beat_count && !(first_beat[next_start] && !first_beat[next_start - 1]))
        next_start++;
      drive_beats(start, pause - 1, 1'b0);
      ring_write(STATION_TOP, TOP_CONTROL, 32'h1);
      fork
        drive_beats(pause, next_start - 1, 1'b0);
      join_none
      flush_until_taken($sformatf("drain trial %0d", trials));
      while (ingress_busy)
        @(negedge core_clk);
      wait_status(2, "quiesced after a flush");
      ring_write(STATION_TOP, TOP_CONTROL, 32'h0);
      trials++;
      start = next_start;
    end
    $display("[%0t] drain: %0d trials", $time, trials);
    wait_records(20000, "drain traffic");
  endtask

  // CORE RESET
  task automatic run_reset_core();
    load_case("rescan");
    power_on_reset();
    configure("reset_core configuration");
    load_expectations();
    fork
      drive_beats(1, beat_count, 1'b0);
    join_none
    while (records_checked < 4 && ingress_beats_taken < beat_count)
      @(negedge core_clk);
    $display("[%0t] core reset after %0d beats and %0d records", $time, ingress_beats_taken, records_checked);

    // reset at its minimum length, then a beat in the first cycle
    core_rst_n = 1'b0;
    ingress_abort = 1'b1;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    clear_flow_state();
    load_expectations();
    ingress_abort = 1'b0;
    if (ingress_busy)
      fail("ingress driver still running after the reset");
    core_rst_n = 1'b1;
    drive_beats(1, beat_count, 1'b1);
    wait_records(20000, "traffic after core reset");

    // a core reset clears hold and keeps the configuration
    ring_write(STATION_TOP, TOP_CONTROL, 32'h1);
    expect_read(STATION_TOP, TOP_STATUS, 32'h0000_0001, 32'h1, "hold before core reset");
    pulse_core_reset(CORE_RESET_CYCLES);
    expect_read(STATION_TOP, TOP_STATUS, 32'h0000_0001, 32'h0, "hold after core reset");
    expect_read(STATION_LANE0 + 1, LANE_START + 3, '1, configured_value(STATION_LANE0 + 1, LANE_START + 3),
                "lane START after core reset");

    // stations answer busy while their core side is in reset, once the reset has crossed
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    expect_status(make_packet(STATION_TOP, OP_READ, 8'h61, TOP_STATUS, 32'd0), STATUS_BUSY, "top read in core reset");
    expect_status(make_packet(STATION_LANE0, OP_READ, 8'h62, LANE_START + 3, 32'd0), STATUS_BUSY,
                  "lane read in core reset");
    expect_status(make_packet(STATION_COMPOSER, OP_READ, 8'h63, COMPOSER_START + 3, 32'd0), STATUS_BUSY,
                  "composer read in core reset");
    expect_status(make_packet(STATION_ALL_LANES, OP_WRITE, 8'h64, LANE_START + 3,
                              configured_value(STATION_LANE0, LANE_START + 3) ^ 32'h7f), STATUS_BUSY,
                  "lane write in core reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    expect_read(STATION_LANE0, LANE_START + 3, '1, configured_value(STATION_LANE0, LANE_START + 3),
                "lane START after a write refused in core reset");
    expect_read(STATION_COMPOSER, COMPOSER_START + 3, '1, configured_value(STATION_COMPOSER, COMPOSER_START + 3),
                "composer START after core reset");

    run_table_cut();
  endtask

  // TABLE WRITE CUT BY A CORE RESET
  // A table write to lane 0 rewrites the last configured word, which the
  // staging words still hold, and a core reset of the minimum length starts
  // at each core cycle of a window that covers the station's handshake, from
  // cuts that come before it starts to cuts after it ends. A one-beat flow
  // is offered in the first cycle after the reset, so that the walkers read
  // their SRAMs as early as they can beside the repeated write.
  task automatic run_table_cut();
    logic [31:0] table_address;
    logic [63:0] packet;
    logic [63:0] returned;
    int done_count;
    int busy_count;
    run_next_case_configured("table_cut");
    table_address = configured_value(STATION_LANE0, LANE_TABLE_WRITE);
    done_count = 0;
    busy_count = 0;
    for (int point = 0; point < TABLE_CUT_POINTS; point++) begin
      int beat;
      int slot;
      beat = 1 + point % beat_count;
      slot = beat_mem[beat][71:64];
      ring_write(STATION_TOP, TOP_CONTROL, 32'h1);
      wait_status(2, "quiesced before a table write");
      packet = make_packet(STATION_LANE0, OP_WRITE, 8'(point), LANE_TABLE_WRITE, table_address);
      @(negedge ring_clk);
      while (ring_in_ready !== 1'b1)
        @(negedge ring_clk);
      fork
        begin
          for (int w = 0; w < 4; w++) begin
            ring_in_valid = 1'b1;
            ring_in_data = packet[16*w +: 16];
            @(negedge ring_clk);
          end
          ring_in_valid = 1'b0;
        end
        begin
          repeat (TABLE_CUT_FIRST + point) @(negedge core_clk);
          core_rst_n = 1'b0;
          repeat (CORE_RESET_CYCLES) @(negedge core_clk);
          clear_flow_state();
          for (int i = 1; i <= record_count; i++)
            if (record_flow(expect_mem[i][64], expect_mem[i][63:0]) == slot)
              expected_queue[slot].push_back(expect_mem[i][64:0]);
          core_rst_n = 1'b1;
        end
      join
      drive_beats(beat, beat, 1'b1);
      for (int wait_cycles = 0; wait_cycles < 400 && ring_returned.size() == 0; wait_cycles++)
        @(negedge ring_clk);
      if (ring_returned.size() == 0) begin
        fail($sformatf("table write cut at point %0d never came back", point));
        return;
      end
      returned = ring_returned.pop_front();
      if (returned[9:8] == STATUS_DONE)
        done_count++;
      else if (returned[9:8] == STATUS_BUSY)
        busy_count++;
      else
        fail($sformatf("table write cut at point %0d returned %016h", point, returned));

      // the next point's ring accesses give the quiet tail
      for (int wait_cycles = 0; wait_cycles < 2000 && expected_left() > 0; wait_cycles++)
        @(negedge core_clk);
      if (expected_left() > 0)
        fail($sformatf("flow %0d after the table write cut at point %0d: %0d records never seen", slot, point,
                       expected_left()));
    end
    repeat (100) @(negedge core_clk);
    $display("[%0t] table write cut by a core reset at %0d points: %0d done, %0d busy", $time, TABLE_CUT_POINTS,
             done_count, busy_count);
    if (done_count == 0 || busy_count == 0)
      fail("table write cuts never split between a taken and a refused write");
  endtask

  // ACCESSES CUT BY A CORE RESET
  // A lane 0 STATUS read and a top CONTROL write meet a core reset of the
  // minimum length that starts at each of a row of core cycles across the
  // station's handshake, the read cuts from before the packet. A read that
  // returns done must carry the register. Hold must be clear after the
  // reset, which clears it, so a write that meets the reset must not be made
  // after it. The ring run gives the crossing its specified ring_clk.
  task automatic cut_access(input logic [63:0] packet, input int lead, input int offset, output logic [63:0] returned);
    returned = '1;
    @(negedge ring_clk);
    while (ring_in_ready !== 1'b1)
      @(negedge ring_clk);
    fork
      begin
        repeat (lead) @(negedge core_clk);
        @(negedge ring_clk);
        for (int w = 0; w < 4; w++) begin
          ring_in_valid = 1'b1;
          ring_in_data = packet[16*w +: 16];
          @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
      end
      begin
        repeat (lead + offset) @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    for (int wait_cycles = 0; wait_cycles < 400 && ring_returned.size() == 0; wait_cycles++)
      @(negedge ring_clk);
    if (ring_returned.size() == 0) begin
      fail($sformatf("ring packet %016h cut by a core reset never came back", packet));
      return;
    end
    returned = ring_returned.pop_front();
  endtask

  task automatic run_access_cuts();
    logic [63:0] returned;
    logic [31:0] status_value;
    logic [31:0] data;
    int read_done;
    int read_busy;
    int write_done;
    int write_busy;
    ring_read(STATION_LANE0, LANE_STATUS, status_value);
    status_value = status_value & LANE_STATUS_FIXED;
    read_done = 0;
    read_busy = 0;
    write_done = 0;
    write_busy = 0;
    for (int point = 0; point < ACCESS_CUT_POINTS; point++) begin
      int offset;

      // lane STATUS read
      offset = ACCESS_CUT_STEP * point - ACCESS_CUT_LEAD;
      cut_access(make_packet(STATION_LANE0, OP_READ, 8'(point), LANE_STATUS, 32'd0), ACCESS_CUT_LEAD, offset,
                 returned);
      if (returned[9:8] == STATUS_DONE) begin
        read_done++;
        if ((returned[63:32] & LANE_STATUS_FIXED) !== status_value)
          fail($sformatf("lane STATUS read with a core reset %0d core cycles after its first word returned done with %08h, expected %08h under mask %08h",
                         offset, returned[63:32], status_value, LANE_STATUS_FIXED));
      end else if (returned[9:8] == STATUS_BUSY) begin
        read_busy++;
      end else begin
        fail($sformatf("lane STATUS read with a core reset %0d core cycles after its first word returned %016h",
                       offset, returned));
      end

      // top CONTROL write that sets hold
      offset = ACCESS_CUT_STEP * point;
      cut_access(make_packet(STATION_TOP, OP_WRITE, 8'(point), TOP_CONTROL, 32'h1), 0, offset, returned);
      if (returned[9:8] == STATUS_DONE)
        write_done++;
      else if (returned[9:8] == STATUS_BUSY)
        write_busy++;
      else
        fail($sformatf("CONTROL write with a core reset %0d core cycles after its first word returned %016h",
                       offset, returned));
      repeat (16) @(negedge ring_clk);
      ring_read(STATION_TOP, TOP_STATUS, data);
      if (data[0] !== 1'b0) begin
        fail($sformatf("hold is set after a CONTROL write with a core reset %0d core cycles after its first word (reply status %0d)",
                       offset, returned[9:8]));
        ring_write(STATION_TOP, TOP_CONTROL, 32'h0);
      end
    end
    $display("[%0t] accesses cut by a core reset at %0d points: reads %0d done, %0d busy; writes %0d done, %0d busy",
             $time, ACCESS_CUT_POINTS, read_done, read_busy, write_done, write_busy);
    if (read_done == 0 || read_busy == 0 || write_done == 0 || write_busy == 0)
      fail("access cuts never split between a taken and a refused access");
  endtask

  // RING RESET
  task automatic run_reset_ring();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [63:0] packet;
    logic [63:0] returned;
    int cut_new;

    load_case("rescan");
    power_on_reset();
    configure("reset_ring configuration");
    ring_write(STATION_TOP, TOP_CONTROL, 32'h1);
    wait_status(2, "quiesced");
    ring_read(STATION_LANE0 + 2, LANE_CLASS, old_value);
    new_value = old_value ^ 32'h0101_0101;
    cut_new = 0;

    // ring reset at every point of a class-map write
    for (int point = 0; point < RESET_POINTS; point++) begin
      packet = make_packet(STATION_LANE0 + 2, OP_WRITE, point[7:0], LANE_CLASS, new_value);
      @(negedge ring_clk);
      while (ring_in_ready !== 1'b1)
        @(negedge ring_clk);
      for (int cycle = 0; cycle <= point; cycle++) begin
        ring_in_valid = (cycle < 4);
        ring_in_data = packet[16*(cycle % 4) +: 16];
        if (cycle < point)
          @(negedge ring_clk);
      end
      ring_rst_n = 1'b0;
      ring_in_valid = 1'b0;
      repeat (RING_RESET_CYCLES) @(negedge ring_clk);
      ring_returned.delete();
      ring_rst_n = 1'b1;

      // a read in the first cycle that ring_in_ready allows
      ring_exchange(make_packet(STATION_LANE0 + 2, OP_READ, 8'hc0, LANE_CLASS, 32'd0), returned);
      if (returned[9:8] != STATUS_DONE || (returned[63:32] !== old_value && returned[63:32] !== new_value))
        fail($sformatf("ring reset %0d cycles into a write: CLASS read returned %016h, expected %08h or %08h",
                       point, returned, old_value, new_value));
      if (ring_trace)
        $display("[%0t] ring reset %0d cycles into the write: CLASS reads %08h", $time, point, returned[63:32]);
      if (returned[63:32] === new_value) begin
        cut_new++;
        ring_write(STATION_LANE0 + 2, LANE_CLASS, old_value);
      end
    end
    $display("[%0t] ring reset: the write landed in %0d of %0d cut points", $time, cut_new, RESET_POINTS);
    if (cut_new == 0 || cut_new == RESET_POINTS)
      fail("ring reset points never split between a lost and a landed write");

    // core state stays
    expect_read(STATION_LANE0 + 2, LANE_CLASS, '1, old_value, "CLASS after the reset loop");
    expect_read(STATION_TOP, TOP_STATUS, 32'h0000_0007, 32'h7, "hold kept through ring resets");
    ring_write(STATION_TOP, TOP_CONTROL, 32'h0);
    run_traffic("traffic after ring resets");
  endtask

  // BOTH RESETS
  task automatic run_reset_both();
    int start_delay;
    int cut_delay;
    load_case("latency");
    start_delay = 3 + random_below(40);
    cut_delay = 2 + random_below(12);
    $display("[%0t] both resets: traffic from core cycle %0d, resets %0d cycles later", $time, start_delay, cut_delay);

    // traffic into a block that has never been reset
    repeat (start_delay) @(negedge core_clk);
    fork
      drive_beats(1, 64, 1'b1);
      begin
        for (int w = 0; w < 4; w++) begin
          @(negedge ring_clk);
          ring_in_valid = 1'b1;
          ring_in_data = ring_mem[1][16*w +: 16];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
    join_none
    repeat (cut_delay) @(negedge core_clk);

    // both resets at their minimum length
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ingress_abort = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_returned.delete();
        ring_rst_n = 1'b1;
      end
    join
    while (ingress_busy)
      @(negedge core_clk);
    ingress_abort = 1'b0;
    clear_flow_state();
    for (int t = 0; t < 4; t++)
      tid_open[t] = 1'b0;
    wait_ring_ready();
    configure("configuration after both resets");
    run_traffic("traffic after both resets");
  endtask

  // MAIN
  initial begin
    // plusargs
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_root = "tests/cases";
    void'($value$plusargs("cases=%s", case_root));
    core_period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    ring_period_ns = (test_name == "ring") ? 8.0 : 2.0;
    void'($value$plusargs("ring_ns=%f", ring_period_ns));
    fixed_stages = 5;
    void'($value$plusargs("fixed_stages=%d", fixed_stages));
    ring_trace = $test$plusargs("ring_trace");
    void'($value$plusargs("match_ready=%d", match_ready_mode));
    void'($value$plusargs("rescan_ready=%d", rescan_ready_mode));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    ring_gap = 6;
    void'($value$plusargs("ring_gap=%d", ring_gap));
    case (test_name)
      "ring": watchdog_us = 120;
      "config": watchdog_us = 120;
      "abandon": watchdog_us = 80;
      default: watchdog_us = 60;
    endcase
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    random_state = 32'h1234_5678;
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        random_state = 32'h1234_5678 ^ seed;
    end
    core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    ring_high_ns = $floor(ring_period_ns * 500.0 + 0.5) / 1000.0;
    $display("[%0t] test %s, core period %0.3f ns, ring period %0.3f ns", $time, test_name, core_period_ns, ring_period_ns);

    // idle inputs
    ingress_tvalid = 1'b0;
    ingress_tdata = '0;
    ingress_tkeep = '0;
    ingress_tlast = 1'b0;
    ingress_tid = '0;
    ingress_tuser = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    if (test_name == "reset_both") begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "chain": run_chain();
      "rescan": begin
        run_case("rescan");
        run_next_case("walkers");
      end
      "abandon": begin
        run_case("abandon");
        run_next_case("abandon_64k");
        run_next_case("overlap");
        run_next_case("wide");
      end
      "backpressure": run_backpressure();
      "ring": run_ring();
      "slots": begin
        run_case("slots");
        run_next_case("every_slot");
      end
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "config": begin
        run_case("config");
        check_class_map();
        run_traffic("config traffic after the class map readback");
        run_drain();
      end
      "case": begin
        string name;
        name = "workload";
        void'($value$plusargs("case=%s", name));
        run_case(name);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
