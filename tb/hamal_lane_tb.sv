`timescale 1ns/1ps

// LANE PORT CHECKS
// The testbench fills in the model's transfer maps of the case, keyed by the
// byte count and CRC-32 of a fragment, and the port checker counts what it
// compared and every error it found.
package hamal_lane_check_pkg;
  logic [207:0] expected_map [logic [47:0]];
  int maps_seen = 0;
  int maps_compared = 0;
  int port_errors = 0;
  int error_prints = 0;
endpackage

module hamal_lane_port_check (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         frag_valid,
  input logic         frag_ready,
  input logic [7:0]   frag_byte,
  input logic         frag_first,
  input logic         frag_last,
  input logic [55:0]  frag_desc,
  input logic         map_valid,
  input logic         map_ready,
  input logic [207:0] map_data,
  input logic [55:0]  map_desc
);

  localparam int MAP_STAGES = 4;   // last byte taken to map register loaded
  localparam int DESC_LENGTH_LSB = 40;
  localparam int DESC_MISMATCH_BIT = 54;

  typedef struct {
    int          count;
    logic [31:0] crc;
    logic [55:0] desc;
    longint      finish;
  } fragment_t;

  fragment_t    finished [$];
  fragment_t    offered;
  bit           offered_valid = 1'b0;
  bit           reset_seen = 1'b0;
  int           low_edges = 0;
  int           high_edges = 0;
  longint       edge_count = 0;
  bit           open = 1'b0;
  int           count = 0;
  logic [31:0]  crc = '1;
  logic         expected_valid = 1'b0;
  logic         last_valid = 1'b0;
  logic         last_ready = 1'b0;
  logic [207:0] last_data = '0;
  logic [55:0]  last_desc = '0;

  function automatic logic [31:0] crc_step(input logic [31:0] value, input logic [7:0] data);
    value = value ^ {24'd0, data};
    for (int b = 0; b < 8; b++)
      value = value[0] ? ((value >> 1) ^ 32'hedb8_8320) : (value >> 1);
    return value;
  endfunction

  task automatic fail(input string message);
    hamal_lane_check_pkg::port_errors++;
    if (hamal_lane_check_pkg::error_prints < 40) begin
      hamal_lane_check_pkg::error_prints++;
      $display("[%0t] ERROR lane port: %s", $time, message);
    end
  endtask

  task automatic check_map(input fragment_t fragment);
    logic [47:0] key;
    hamal_lane_check_pkg::maps_seen++;
    if (map_desc !== fragment.desc)
      fail($sformatf("map_desc %014h, the fragment's frag_desc was %014h", map_desc, fragment.desc));

    // accept and offset are zero in a column without a match
    for (int i = 0; i < 8; i++) begin
      logic [25:0] column;
      column = map_data[26 * i +: 26];
      if (!column[7] && column[25:8] != '0)
        fail($sformatf("column %0d has no match but accept %0d offset %0d", i, column[14:8], column[25:15]));
      if (column[7] && int'(column[25:15]) >= fragment.count)
        fail($sformatf("column %0d match offset %0d in a fragment of %0d bytes", i, column[25:15], fragment.count));
    end

    key = {16'(fragment.count), fragment.crc};
    if (hamal_lane_check_pkg::expected_map.exists(key)) begin
      hamal_lane_check_pkg::maps_compared++;
      if (map_data !== hamal_lane_check_pkg::expected_map[key])
        fail($sformatf("fragment of %0d bytes, flow %0d offset %0d: map_data %052h, model %052h", fragment.count,
                       fragment.desc[7:0], fragment.desc[39:8], map_data, hamal_lane_check_pkg::expected_map[key]));
    end
  endtask

  always @(posedge core_clk) begin
    edge_count++;
    if (core_rst_n !== 1'b1) begin
      low_edges++;
      high_edges = 0;
      reset_seen = 1'b1;
    end else begin
      high_edges++;
      if (high_edges == 1)
        low_edges = 0;
    end

    // ports at rest in reset and just after it
    if (reset_seen && (low_edges >= 4 || (core_rst_n === 1'b1 && high_edges <= 3)) && frag_ready !== 1'b0)
      fail($sformatf("frag_ready is %b %0d cycles into core reset, %0d after it", frag_ready, low_edges, high_edges));
    if (reset_seen && (low_edges >= 4 || (core_rst_n === 1'b1 && high_edges <= 4)) && map_valid !== 1'b0)
      fail($sformatf("map_valid is %b %0d cycles into core reset, %0d after it", map_valid, low_edges, high_edges));

    // the lane's own reset clears every fragment and map
    if (!reset_seen || low_edges >= 3 || (core_rst_n === 1'b1 && high_edges <= 2)) begin
      finished.delete();
      offered_valid = 1'b0;
      open = 1'b0;
      expected_valid = 1'b0;
    end else begin
      if ($isunknown(frag_ready) || $isunknown(map_valid))
        fail($sformatf("unknown handshake output: frag_ready %b map_valid %b", frag_ready, map_valid));

      // fragment bytes
      if (frag_valid === 1'b1 && frag_ready === 1'b1) begin
        if (frag_first === 1'b1) begin
          if (open)
            fail($sformatf("first byte inside a fragment of %0d bytes", count));
          count = 0;
          crc = '1;
        end else if (!open) begin
          fail("byte without a first byte");
          count = 0;
          crc = '1;
        end
        crc = crc_step(crc, frag_byte);
        count++;
        open = 1'b1;
        if (frag_last === 1'b1) begin
          fragment_t fragment;
          fragment.count = count;
          fragment.crc = ~crc;
          fragment.desc = frag_desc;
          fragment.finish = edge_count + MAP_STAGES;
          if (count != int'(frag_desc[DESC_LENGTH_LSB +: 12]) && !frag_desc[DESC_MISMATCH_BIT])
            fail($sformatf("fragment of %0d bytes with length %0d carries no mismatch mark", count,
                           frag_desc[DESC_LENGTH_LSB +: 12]));
          finished.push_back(fragment);
          open = 1'b0;
        end
      end

      // map register: held until taken, and loaded whenever a map waits and it is free
      if (map_valid !== expected_valid)
        fail($sformatf("map_valid is %b where %b is due (%0d maps finished)", map_valid, expected_valid,
                       finished.size()));
      if (map_valid === 1'b1 && last_valid === 1'b1 && last_ready !== 1'b1
          && (map_data !== last_data || map_desc !== last_desc))
        fail("map_data or map_desc changed before map_ready");
      if (map_valid === 1'b1 && map_ready === 1'b1) begin
        if (offered_valid)
          check_map(offered);
        else
          fail("map taken where no fragment has ended");
        offered_valid = 1'b0;
      end
      if (map_valid === 1'b1 && map_ready !== 1'b1) begin
        expected_valid = 1'b1;
      end else if (finished.size() > 0 && finished[0].finish <= edge_count) begin
        offered = finished.pop_front();
        offered_valid = 1'b1;
        expected_valid = 1'b1;
      end else begin
        expected_valid = 1'b0;
      end
    end

    last_valid = map_valid;
    last_ready = map_ready;
    last_data = map_data;
    last_desc = map_desc;
  end

endmodule

module hamal_lane_tb;

  // SIZES
  localparam int MAX_BEATS = 32768;
  localparam int MAX_PACKETS = 16384;
  localparam int MAX_FRAGMENTS = 8192;
  localparam int MAX_BYTES = 131072;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_READY_DELAY = 6;   // two synchronizer flops, then four cycles
  localparam int LANE_CHAINS = 8;

  // RING CODES
  localparam logic [3:0] STATION_LANE0 = 4'd1;
  localparam logic [3:0] STATION_ALL_LANES = 4'd14;
  localparam logic [1:0] STATUS_BUSY = 2'd2;

  // PORTS
  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         frag_valid;
  wire          frag_ready;
  logic [7:0]   frag_byte;
  logic         frag_first;
  logic         frag_last;
  logic [55:0]  frag_desc;
  wire          map_valid;
  logic         map_ready;
  wire [207:0]  map_data;
  wire [55:0]   map_desc;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  wire          ring_out_valid;
  wire [15:0]   ring_out_data;
  logic         quiesced;
  wire          idle;
  logic [1:0]   lane_id;
  logic         scan_en;
  logic [LANE_CHAINS-1:0] scan_in;
  wire [LANE_CHAINS-1:0]  scan_out;

  hamal_lane dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .frag_valid(frag_valid),
    .frag_ready(frag_ready),
    .frag_byte(frag_byte),
    .frag_first(frag_first),
    .frag_last(frag_last),
    .frag_desc(frag_desc),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .map_data(map_data),
    .map_desc(map_desc),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .quiesced(quiesced),
    .idle(idle),
    .lane_id(lane_id),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  hamal_lane_port_check u_check (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .frag_valid(frag_valid),
    .frag_ready(frag_ready),
    .frag_byte(frag_byte),
    .frag_first(frag_first),
    .frag_last(frag_last),
    .frag_desc(frag_desc),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .map_data(map_data),
    .map_desc(map_desc)
  );

  // RUN SETTINGS
  string case_name;
  string case_root;
  string ready_mode;
  real core_period_ns;
  real ring_period_ns;
  int gap_percent;
  int reset_at;
  int watchdog_us;
  int errors = 0;
  logic [31:0] random_state;

  // CASE CONTENTS
  logic [159:0] beat_mem [0:MAX_BEATS-1];
  logic [63:0] ring_mem [0:MAX_PACKETS-1];
  logic [63:0] ring_expect_mem [0:MAX_PACKETS-1];
  logic [255:0] map_mem [0:MAX_FRAGMENTS-1];
  logic [7:0] fragment_bytes [0:MAX_BYTES-1];
  int fragment_start [0:MAX_FRAGMENTS-1];
  int fragment_count [0:MAX_FRAGMENTS-1];
  logic [55:0] fragment_desc [0:MAX_FRAGMENTS-1];
  int fragments;
  int fragments_sent = 0;
  int fragments_after_reset = 0;
  int ring_retries = 0;

  // HELPERS
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors < 40)
      $display("[%0t] ERROR %s", $time, message);
  endtask

  task automatic finish_bench();
    errors += hamal_lane_check_pkg::port_errors;
    $display("[%0t] lane %0d, case %s: %0d fragments sent, %0d maps taken, %0d of them compared with the model, ring retries %0d, errors %0d",
             $time, lane_id, case_name, fragments_sent, hamal_lane_check_pkg::maps_seen,
             hamal_lane_check_pkg::maps_compared, ring_retries, errors);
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
      #(core_period_ns / 2.0) core_clk = 1'b1;
      #(core_period_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(0.3);
    forever begin
      #(ring_period_ns / 2.0) ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
    end
  end

  // WATCHDOG
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
    finish_bench();
  end

  // MAP SINK
  always @(negedge core_clk) begin
    if (ready_mode == "random")
      map_ready = next_random() % 100 < 50;
    else
      map_ready = 1'b1;
  end

  // CASE LOADING
  // The fragments are rebuilt from the case's beats as the dispatcher passes
  // them on: the bytes that tkeep marks, counted from byte 0 and at least one,
  // and the mismatch mark in descriptor bit 54.
  task automatic load_case();
    string folder;
    int beats;
    int tid_fragment [4];
    bit tid_open [4];
    folder = {case_root, "/", case_name, "/"};
    if (!file_exists({folder, "ring.hex"}) || !file_exists({folder, "ring_expect.hex"})
        || !file_exists({folder, "ingress.hex"}) || !file_exists({folder, "maps.hex"})) begin
      fail($sformatf("case %s is incomplete or missing in %s", case_name, folder));
      finish_bench();
    end
    $readmemh({folder, "ring.hex"}, ring_mem);
    $readmemh({folder, "ring_expect.hex"}, ring_expect_mem);
    $readmemh({folder, "ingress.hex"}, beat_mem);
    $readmemh({folder, "maps.hex"}, map_mem);
    for (int i = 1; i <= int'(map_mem[0]) && i < MAX_FRAGMENTS; i++)
      hamal_lane_check_pkg::expected_map[map_mem[i][255:208]] = map_mem[i][207:0];

    // fragments in the order of their first beats, with their byte counts
    beats = int'(beat_mem[0]);
    fragments = 0;
    foreach (tid_open[t])
      tid_open[t] = 1'b0;
    for (int i = 1; i <= beats; i++) begin
      logic [159:0] beat;
      int tid;
      int count;
      beat = beat_mem[i];
      tid = beat[130:129];
      if (!tid_open[tid]) begin
        if (fragments >= MAX_FRAGMENTS) begin
          fail($sformatf("case %s has more fragments than the bench holds", case_name));
          finish_bench();
        end
        tid_fragment[tid] = fragments;
        fragment_desc[fragments] = beat[119:64];
        fragment_count[fragments] = 0;
        fragments++;
      end
      count = $countones(beat[127:120]);
      fragment_count[tid_fragment[tid]] += (count == 0) ? 1 : count;
      tid_open[tid] = !beat[128];
    end
    $display("[%0t] case %s: %0d ring packets, %0d fragments, %0d maps in the model", $time, case_name,
             int'(ring_mem[0]), fragments, int'(map_mem[0]));
  endtask

  // A second pass puts each fragment's bytes in one block, since beats of
  // different TIDs interleave in the case.
  task automatic gather_bytes();
    int beats;
    int tid_fragment [4];
    bit tid_open [4];
    int fill [0:MAX_FRAGMENTS-1];
    int next_start;
    int fragment;
    beats = int'(beat_mem[0]);
    next_start = 0;
    for (int f = 0; f < fragments; f++) begin
      fragment_start[f] = next_start;
      fill[f] = 0;
      next_start += fragment_count[f];
    end
    if (next_start > MAX_BYTES) begin
      fail($sformatf("case %s has %0d bytes, more than the bench holds", case_name, next_start));
      finish_bench();
    end
    fragment = 0;
    foreach (tid_open[t])
      tid_open[t] = 1'b0;
    for (int i = 1; i <= beats; i++) begin
      logic [159:0] beat;
      int tid;
      int count;
      beat = beat_mem[i];
      tid = beat[130:129];
      if (!tid_open[tid]) begin
        tid_fragment[tid] = fragment;
        fragment++;
      end
      count = $countones(beat[127:120]);
      if (count == 0)
        count = 1;
      for (int b = 0; b < count; b++) begin
        fragment_bytes[fragment_start[tid_fragment[tid]] + fill[tid_fragment[tid]]] = beat[8*b +: 8];
        fill[tid_fragment[tid]]++;
      end
      tid_open[tid] = !beat[128];
    end
  endtask

  task automatic mark_mismatches();
    int beats;
    int tid_fragment [4];
    bit tid_open [4];
    bit malformed [0:MAX_FRAGMENTS-1];
    int fragment;
    beats = int'(beat_mem[0]);
    fragment = 0;
    foreach (tid_open[t])
      tid_open[t] = 1'b0;
    for (int i = 1; i <= beats; i++) begin
      logic [159:0] beat;
      logic [7:0] keep;
      int tid;
      int count;
      beat = beat_mem[i];
      tid = beat[130:129];
      keep = beat[127:120];
      if (!tid_open[tid]) begin
        tid_fragment[tid] = fragment;
        malformed[fragment] = 1'b0;
        fragment++;
      end
      count = $countones(keep);
      if (keep == 8'd0 || keep != 8'((9'd1 << count) - 9'd1))
        malformed[tid_fragment[tid]] = 1'b1;
      tid_open[tid] = !beat[128];
    end
    for (int f = 0; f < fragments; f++) begin
      int length;
      length = fragment_desc[f][51:40];
      fragment_desc[f][55:54] = 2'b00;
      if (malformed[f] || fragment_count[f] != length || length == 0 || length > 2048)
        fragment_desc[f][54] = 1'b1;
    end
  endtask

  // RING HOST
  // Only the packets for this lane or for all lanes are sent, one at a time,
  // and sent again after a busy answer.
  task automatic ring_exchange(input logic [63:0] packet, output logic [63:0] returned);
    int word;
    returned = '1;
    @(negedge ring_clk);
    while (ring_in_ready_model() !== 1'b1)
      @(negedge ring_clk);
    for (int w = 0; w < 4; w++) begin
      ring_in_valid = 1'b1;
      ring_in_data = packet[16*w +: 16];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    word = 0;
    for (int wait_cycles = 0; wait_cycles < 40 && word < 4; wait_cycles++) begin
      @(posedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        returned[16*word +: 16] = ring_out_data;
        word++;
      end
    end
    if (word < 4)
      fail($sformatf("ring packet %016h never came back", packet));
  endtask

  // The lane has no ready on its ring input: after a ring reset the host
  // waits as the top's ring_in_ready would make it.
  int ring_high_edges = 0;
  always @(posedge ring_clk)
    ring_high_edges = (ring_rst_n === 1'b1) ? ring_high_edges + 1 : 0;

  function automatic logic ring_in_ready_model();
    return ring_high_edges > RING_READY_DELAY;
  endfunction

  task automatic configure();
    int packets;
    int sent;
    packets = int'(ring_mem[0]);
    sent = 0;
    quiesced = 1'b1;
    repeat (4) @(negedge ring_clk);
    for (int i = 1; i <= packets; i++) begin
      logic [63:0] packet;
      logic [63:0] returned;
      logic [3:0] station;
      packet = ring_mem[i];
      station = packet[15:12];
      if (station != STATION_LANE0 + {2'b00, lane_id} && station != STATION_ALL_LANES)
        continue;
      for (int attempt = 0; attempt < 100; attempt++) begin
        ring_exchange(packet, returned);
        if (returned[9:8] != STATUS_BUSY)
          break;
        ring_retries++;
        repeat (4) @(negedge ring_clk);
      end
      if (returned !== ring_expect_mem[i])
        fail($sformatf("ring packet %0d returned %016h, expected %016h", i, returned, ring_expect_mem[i]));
      sent++;
    end
    repeat (4) @(negedge ring_clk);
    quiesced = 1'b0;
    $display("[%0t] configured with %0d packets", $time, sent);
  endtask

  // FRAGMENT DRIVER
  task automatic send_fragment(input int fragment, input bit cut);
    int count;
    count = fragment_count[fragment];
    for (int b = 0; b < count; b++) begin
      while (gap_percent > 0 && next_random() % 100 < gap_percent) begin
        frag_valid = 1'b0;
        @(negedge core_clk);
      end
      frag_valid = 1'b1;
      frag_byte = fragment_bytes[fragment_start[fragment] + b];
      frag_first = (b == 0);
      frag_last = (b == count - 1);
      frag_desc = fragment_desc[fragment];
      @(posedge core_clk);
      while (frag_ready !== 1'b1)
        @(posedge core_clk);
      @(negedge core_clk);

      // a core reset in the middle of this fragment
      if (cut && b == count / 2) begin
        frag_valid = 1'b0;
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        return;
      end
    end
    frag_valid = 1'b0;
  endtask

  // MAIN
  initial begin
    case_name = "stall";
    void'($value$plusargs("case=%s", case_name));
    case_root = "tests/cases";
    void'($value$plusargs("cases=%s", case_root));
    ready_mode = "always";
    void'($value$plusargs("ready=%s", ready_mode));
    lane_id = 2'd0;
    begin
      int lane;
      if ($value$plusargs("lane=%d", lane))
        lane_id = 2'(lane);
    end
    core_period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    ring_period_ns = 2.0;
    void'($value$plusargs("ring_ns=%f", ring_period_ns));
    gap_percent = 0;
    void'($value$plusargs("gaps=%d", gap_percent));
    reset_at = -1;
    void'($value$plusargs("reset_at=%d", reset_at));
    watchdog_us = 100;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    random_state = 32'h2468_ace1 ^ {30'd0, lane_id};
    $display("[0] lane %0d, case %s, map_ready %s, byte gaps %0d%%, core reset after fragment %0d", lane_id,
             case_name, ready_mode, gap_percent, reset_at);

    // idle inputs and both resets
    frag_valid = 1'b0;
    frag_byte = '0;
    frag_first = 1'b0;
    frag_last = 1'b0;
    frag_desc = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    quiesced = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    load_case();
    gather_bytes();
    mark_mismatches();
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
    configure();

    // every fragment of the case, in the order of their first beats
    @(negedge core_clk);
    for (int f = 0; f < fragments; f++) begin
      send_fragment(f, f == reset_at);
      fragments_sent++;
      if (reset_at >= 0 && f > reset_at)
        fragments_after_reset++;
    end
    frag_valid = 1'b0;

    // the last maps leave
    for (int wait_cycles = 0; wait_cycles < 5000 && !(idle === 1'b1 && map_valid === 1'b0); wait_cycles++)
      @(negedge core_clk);
    repeat (20) @(negedge core_clk);
    if (idle !== 1'b1 || map_valid !== 1'b0)
      fail("the lane did not become idle after the last fragment");
    if (hamal_lane_check_pkg::maps_compared != hamal_lane_check_pkg::maps_seen)
      fail($sformatf("%0d maps are not in the model's list", hamal_lane_check_pkg::maps_seen
                     - hamal_lane_check_pkg::maps_compared));
    if (reset_at < 0 && hamal_lane_check_pkg::maps_seen != fragments_sent)
      fail($sformatf("%0d fragments sent, %0d maps taken", fragments_sent, hamal_lane_check_pkg::maps_seen));
    if (reset_at >= 0 && (hamal_lane_check_pkg::maps_seen < fragments_after_reset || fragments_after_reset == 0))
      fail($sformatf("%0d fragments sent after the core reset, %0d maps taken in all", fragments_after_reset,
                     hamal_lane_check_pkg::maps_seen));
    finish_bench();
  end

endmodule
