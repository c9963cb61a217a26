`timescale 1ns/1ps

module chain_single_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [7:0]  compose_flow = 8'd5;
  logic [31:0] compose_next = 32'd0;
  logic [31:0] compose_base = 32'd0;
  logic [31:0] compose_start = 32'd0;
  logic [31:0] compose_end = 32'd0;
  logic        reserve = 1'b0;
  logic [5:0]  reserve_entry = 6'd0;
  logic        store = 1'b0;
  logic        release_flow = 1'b0;
  logic        chain_take = 1'b0;
  logic        chain_found;
  logic        chain_append;
  logic [5:0]  chain_entry;
  logic [31:0] chain_key;
  logic        overlap;
  logic        free_found;
  logic [5:0]  free_entry;
  logic [6:0]  used_count;
  logic        any_used;
  int          double_hit = 0;

  hamal_composer_tags dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .compose_flow(compose_flow),
    .compose_next(compose_next),
    .compose_base(compose_base),
    .compose_start(compose_start),
    .compose_end(compose_end),
    .decide_flow(8'd0),
    .decide_start(32'd0),
    .decide_end(32'd0),
    .chain_found(chain_found),
    .chain_append(chain_append),
    .chain_entry(chain_entry),
    .chain_key(chain_key),
    .chain_take(chain_take),
    .overlap(overlap),
    .reserve(reserve),
    .reserve_entry(reserve_entry),
    .free_found(free_found),
    .free_entry(free_entry),
    .store(store),
    .release_flow(release_flow),
    .used_count(used_count),
    .any_used(any_used)
  );

  always #0.5 clk = ~clk;

  task automatic store_tag(input int entry, input int start, input int finish);
    @(negedge clk);
    reserve = 1'b1;
    store = 1'b1;
    reserve_entry = 6'(entry);
    compose_start = 32'(start);
    compose_end = 32'(finish);
    @(negedge clk);
    reserve = 1'b0;
    store = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("double_hit=%d", double_hit));

    // two equal tags before any reset, which the assertion must ignore
    store_tag(0, 100, 200);
    store_tag(1, 100, 200);
    compose_next = 32'd100;
    repeat (3) @(negedge clk);
    if (chain_found !== 1'b1)
      $display("TAGS note: no chain hit before reset");

    // reset, then one successor, or two where double_hit is set
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    compose_next = 32'd0;
    store_tag(0, 100, 200);
    store_tag(1, double_hit ? 100 : 300, 400);
    compose_next = 32'd100;
    @(negedge clk);
    if (chain_found !== 1'b1 || (chain_entry !== 6'd0 && !double_hit))
      $error("TAGS chain search found %b entry %0d", chain_found, chain_entry);
    compose_next = 32'd0;
    repeat (3) @(negedge clk);
    $display("TAGS done, double_hit %0d", double_hit);
    $finish;
  end

endmodule
