// Pending map tags: 64 entries of flow, start and end, searched for chains in compose and for overlaps in decide.
module hamal_composer_tags (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // the map in compose: its flow, its run and its own range
  input  logic [7:0]  compose_flow,
  input  logic [31:0] compose_next,
  input  logic [31:0] compose_base,
  input  logic [31:0] compose_start,
  input  logic [31:0] compose_end,

  // the map in decide
  input  logic [7:0]  decide_flow,
  input  logic [31:0] decide_start,
  input  logic [31:0] decide_end,

  // chain search on the run
  output logic        chain_found,
  output logic        chain_append,     // 1: successor, 0: predecessor
  output logic [5:0]  chain_entry,
  output logic [31:0] chain_key,        // end of a successor, start of a predecessor
  input  logic        chain_take,

  // overlap of the map in decide with the pending maps of its flow
  output logic        overlap,

  // allocation for the map in decide
  input  logic        reserve,          // compose holds a map bound for reserve_entry
  input  logic [5:0]  reserve_entry,
  output logic        free_found,
  output logic [5:0]  free_entry,

  // updates from compose
  input  logic        store,            // reserve_entry becomes valid
  input  logic        release_flow,     // free every entry of compose_flow

  output logic [6:0]  used_count,
  output logic        any_used
);

  logic [63:0] valid;
  logic [7:0]  tag_flow [64];
  logic [31:0] tag_start [64];
  logic [31:0] tag_end [64];

  // SEARCH
  logic [63:0] flow_hit;
  logic [63:0] successor_hit;
  logic [63:0] predecessor_hit;
  logic [63:0] chain_hit;
  logic [63:0] overlap_hit;

  for (genvar k = 0; k < 64; k++) begin : g_search
    assign flow_hit[k] = valid[k] && (tag_flow[k] == compose_flow);
    assign successor_hit[k] = flow_hit[k] && (tag_start[k] == compose_next);
    assign predecessor_hit[k] = flow_hit[k] && (tag_end[k] == compose_base);
    assign overlap_hit[k] = valid[k] && (tag_flow[k] == decide_flow)
                         && (tag_start[k] < decide_end) && (decide_start < tag_end[k]);
  end

  assign overlap = |overlap_hit;

  // At most one entry hits. The pending maps of a flow are disjoint, and a
  // map that touches the run joins it on arrival, so after a join only one
  // end of the run can have a new neighbour. The chain loop therefore needs
  // no priority encoder.
  assign chain_hit = successor_hit | predecessor_hit;
  assign chain_found = |chain_hit;
  assign chain_append = |successor_hit;

`ifndef SYNTHESIS
  // The check starts once the synchronized reset has been low, because a
  // run that starts from all ones has every tag valid and equal before it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  chain_single : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(chain_hit));
`endif

  always_comb begin
    chain_entry = 6'd0;
    chain_key = 32'd0;
    for (int k = 0; k < 64; k++) begin
      chain_entry = chain_entry | ({6{chain_hit[k]}} & 6'(k));
      chain_key = chain_key | ({32{successor_hit[k]}} & tag_end[k]) | ({32{predecessor_hit[k]}} & tag_start[k]);
    end
  end

  // ALLOCATION
  logic [63:0] free;
  logic [63:0] free_first;

  for (genvar k = 0; k < 64; k++) begin : g_free
    assign free[k] = !valid[k] && !(reserve && (reserve_entry == 6'(k)));
  end

  hamal_composer_first #(.WIDTH(64)) u_free_first (
    .request(free),
    .grant(free_first)
  );

  assign free_found = |free;

  always_comb begin
    free_entry = 6'd0;
    for (int k = 0; k < 64; k++) begin
      free_entry = free_entry | ({6{free_first[k]}} & 6'(k));
    end
  end

  // ENTRIES
  // The reserved entry takes the tag whenever compose holds its map, and
  // only its valid bit waits for the store, so the gate enables come from
  // flops alone. A tag written without the store stays free.
  for (genvar k = 0; k < 64; k++) begin : g_entry
    logic        entry_clock;
    logic        reserved;
    logic        write;
    logic [7:0]  flow;
    logic [31:0] start;
    logic [31:0] finish;

    assign reserved = reserve && (reserve_entry == 6'(k));
    assign write = store && (reserve_entry == 6'(k));

    hamal_clock_gate u_gate (
      .clk(clk),
      .enable(reserved),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      flow <= compose_flow;
      start <= compose_start;
      finish <= compose_end;
    end

    assign tag_flow[k] = flow;
    assign tag_start[k] = start;
    assign tag_end[k] = finish;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[k] <= 1'b0;
      end else if (write) begin
        valid[k] <= 1'b1;
      end else if ((chain_take && chain_hit[k]) || (release_flow && flow_hit[k])) begin
        valid[k] <= 1'b0;
      end
    end
  end

  // OCCUPANCY
  // The count is summed over two cycles, in quarters first.
  logic [4:0] quarter_count [4];

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [4:0] count;

    always_comb begin
      count = 5'd0;
      for (int k = 16 * q; k < 16 * q + 16; k++) begin
        count = count + 5'(valid[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        quarter_count[q] <= 5'd0;
      end else begin
        quarter_count[q] <= count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_count <= 7'd0;
      any_used <= 1'b0;
    end else begin
      used_count <= 7'(quarter_count[0]) + 7'(quarter_count[1]) + 7'(quarter_count[2]) + 7'(quarter_count[3]);
      any_used <= |valid;
    end
  end

endmodule
