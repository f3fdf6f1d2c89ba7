`default_nettype none

module tsu_range_tagger (
    input  wire logic        clk_half_root,
    input  wire logic        rst_half,
    input  wire logic        tracking,
    input  wire logic        occasion_done,
    input  wire logic [17:0] occasion_delay,
    input  wire logic [1:0]  occasion_beam,
    input  wire logic [31:0] baseline,
    input  wire logic [15:0] range_scale,
    output logic      [63:0] tag,
    output logic             tag_valid
);

  logic               reset_q;
  logic signed [31:0] baseline_q;
  logic [15:0]        range_scale_q;
  logic [7:0]         sequence_q;
  logic               fields_valid_q;
  logic signed [32:0] difference;
  logic signed [32:0] difference_q;
  logic [33:0]        range_product;
  logic [25:0]        range_q;
  logic [22:0]        correction;
  logic               saturated;
  logic [63:0]        tag_q;

  // reset fan-out and configuration from clk_qtr
  always_ff @(posedge clk_half_root) begin
    reset_q <= rst_half;
    baseline_q <= baseline;
    range_scale_q <= range_scale;
  end

  // occasions completed since tracking started
  always_ff @(posedge clk_half_root) begin
    if (reset_q) begin
      sequence_q <= '0;
    end else if (occasion_done) begin
      sequence_q <= sequence_q + 8'd1;
    end else if (~tracking) begin
      sequence_q <= '0;
    end
  end

  // correction and range
  assign difference = $signed({15'd0, occasion_delay}) - 33'(baseline_q);
  assign range_product = occasion_delay * range_scale_q;

  always_ff @(posedge clk_half_root) begin
    if (reset_q) begin
      fields_valid_q <= 1'b0;
    end else begin
      fields_valid_q <= occasion_done;
    end
  end

  always_ff @(posedge clk_half_root) begin
    if (occasion_done) begin
      difference_q <= difference;
      range_q <= range_product[33:8];
    end
  end

  always_comb begin
    if (difference_q > 33'sh0_003F_FFFF) begin
      correction = 23'h3F_FFFF;
      saturated = 1'b1;
    end else if (difference_q < -33'sh0_0040_0000) begin
      correction = 23'h40_0000;
      saturated = 1'b1;
    end else begin
      correction = difference_q[22:0];
      saturated = 1'b0;
    end
  end

  // The tag loads on the edge after occasion_done, the one on which the tracker's occasion end loads the beam
  // of the next occasion, so occasion_beam still holds the beam of the occasion that has just ended.
  always_ff @(posedge clk_half_root) begin
    if (reset_q) begin
      tag_q <= '0;
    end else if (fields_valid_q) begin
      tag_q <= {sequence_q, 1'b1, correction, 3'd0, saturated, occasion_beam, range_q};
    end
  end

  assign tag = tag_q;
  assign tag_valid = tag_q[55];

endmodule
