`timescale 1ns / 1ps

module tsu_range_tagger_tb;

  logic        clk = 1'b0;
  logic        rst_half = 1'b1;
  logic        tracking = 1'b0;
  logic        occasion_done = 1'b0;
  logic [17:0] occasion_delay = '0;
  logic [1:0]  occasion_beam = '0;
  logic [31:0] baseline = '0;
  logic [15:0] range_scale = 16'h1384;
  logic [63:0] tag;
  logic        tag_valid;

  int errors = 0;
  int checked = 0;
  int sequence_count = 0;
  int saturated_changes = 0;
  logic [63:0] tag_previous = '0;

  tsu_range_tagger u_dut (
    .clk_half_root  (clk),
    .rst_half       (rst_half),
    .tracking       (tracking),
    .occasion_done  (occasion_done),
    .occasion_delay (occasion_delay),
    .occasion_beam  (occasion_beam),
    .baseline       (baseline),
    .range_scale    (range_scale),
    .tag            (tag),
    .tag_valid      (tag_valid)
  );

  always #1 clk = ~clk;

  function automatic logic [63:0] expected_tag(longint t, longint base, longint scale, int count, logic [1:0] beam);
    longint difference;
    longint correction;
    longint distance;
    difference = t - base;
    correction = difference > 64'sd4194303 ? 64'sd4194303 : (difference < -64'sd4194304 ? -64'sd4194304 : difference);
    distance = (t * scale) >>> 8;
    return {8'(count), 1'b1, 23'(correction), 3'd0, correction != difference, beam, 26'(distance)};
  endfunction

  // SATURATED changes only on an edge at which the rest of the tag changes too
  always @(negedge clk) begin
    if (tag[28] !== tag_previous[28]) begin
      saturated_changes++;
      if ({tag[63:29], tag[27:0]} === {tag_previous[63:29], tag_previous[27:0]}) begin
        errors++;
        $display("FAIL tagger: SATURATED changed alone, tag %h after %h", tag, tag_previous);
      end
    end
    tag_previous = tag;
  end

  task automatic check(string what, logic [63:0] value);
    checked++;
    if (tag !== value || tag_valid !== value[55]) begin
      errors++;
      $display("FAIL tagger %s: tag %h, expected %h", what, tag, value);
    end
  endtask

  // One occasion end with the configuration already in place. The beam changes on the edge after occasion_done,
  // as the tracker's beam register does when it loads the next occasion's beam.
  task automatic occasion(logic [17:0] t);
    logic [63:0] value;
    @(posedge clk);
    occasion_delay <= t;
    occasion_done <= 1'b1;
    @(posedge clk);
    occasion_done <= 1'b0;
    occasion_delay <= 18'($urandom());
    sequence_count = (sequence_count + 1) % 256;
    value = expected_tag(longint'(t), longint'(signed'(baseline)), longint'(range_scale), sequence_count,
                         occasion_beam);
    @(posedge clk);
    occasion_beam <= 2'($urandom());
    repeat (2) @(posedge clk);
    check("occasion", value);
  endtask

  initial begin
    logic [63:0] held;
    longint rail_differences [6];
    rail_differences = '{64'sh3F_FFFF, 64'sh40_0000, 64'sh3F_FFFE, -64'sh40_0000, -64'sh40_0001, -64'sh3F_FFFF};

    repeat (8) @(posedge clk);
    rst_half <= 1'b0;
    repeat (4) @(posedge clk);
    check("after reset", 64'd0);

    tracking <= 1'b1;
    repeat (2) @(posedge clk);

    // plain cases and saturation at both ends
    occasion(18'd0);
    occasion(18'h3FFFF);
    baseline <= 32'd12800;
    occasion(18'd12928);
    baseline <= 32'h7FFF_FFFF;
    occasion(18'd5);
    baseline <= 32'h8000_0000;
    occasion(18'd5);
    baseline <= 32'hFFC0_0001;
    occasion(18'd0);
    baseline <= 32'hFFC0_0000;
    occasion(18'd0);
    range_scale <= 16'hFFFF;
    baseline <= 32'h0004_0000;
    occasion(18'h3FFFF);

    // each rail of CORRECTION and one step either side of it
    range_scale <= 16'h1384;
    foreach (rail_differences[i]) begin
      baseline <= 32'(64'sd70000 - rail_differences[i]);
      occasion(18'd70000);
    end

    for (int i = 0; i < 300; i++) begin
      baseline <= (i % 3 == 0) ? $urandom() : 32'($urandom_range(300000)) - 32'd20000;
      range_scale <= 16'($urandom());
      occasion(18'($urandom()));
    end

    // the tag holds while nothing completes, and a new run counts from one again
    held = tag;
    tracking <= 1'b0;
    repeat (6) @(posedge clk);
    check("held", held);
    tracking <= 1'b1;
    sequence_count = 0;
    occasion(18'd777);

    // a saturated tag holds while nothing completes, and the reset clears it with the rest
    baseline <= 32'hFF00_0000;
    occasion(18'd777);
    held = tag;
    tracking <= 1'b0;
    repeat (6) @(posedge clk);
    check("held saturated", held);
    if (!held[28]) begin
      errors++;
      $display("FAIL tagger: SATURATED clear after a difference of 0x%h", 64'sd777 + 64'sh100_0000);
    end

    rst_half <= 1'b1;
    repeat (6) @(posedge clk);
    check("reset", 64'd0);
    if (saturated_changes < 8) begin
      errors++;
      $display("FAIL tagger: SATURATED changed %0d times", saturated_changes);
    end

    $display("tagger: %0d checks, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL tagger");
    end
    $finish;
  end

endmodule
