module tsu_window_writer (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_enable,
  input  logic [3:0]       quant_shift,
  input  logic [31:0]      capture_at,
  input  logic             capture_go,
  input  logic [127:0]     word_q,
  input  logic             valid_q,
  input  logic [31:0]      count_q,
  output logic             capture_armed,
  output logic             capturing,
  output logic             window_valid,
  output logic             capture_done,
  output logic [15:0]      window_write_enable,
  output logic [6:0]       window_write_address,
  output logic [63:0]      window_write_mask,
  output logic [3:0][63:0] window_write_data
);

  logic             reset_q;
  logic             clk_write;
  logic [3:0]       shift;
  logic             start;
  logic             take;
  logic [10:0]      index;
  logic             write_in_flight;
  logic [10:0]      index_q;
  logic [3:0]       write_part_q;
  logic             write_last_q;
  logic [6:0]       write_address_q;
  logic [3:0]       write_field_q;
  logic [3:0][15:0] write_sample_q;

  function automatic logic [7:0] quantize(input logic [15:0] part, input logic [3:0] amount);
    logic signed [15:0] shifted;
    shifted = $signed(part) >>> amount;
    if (shifted > 16'sd127)
      return 8'h7f;
    else if (shifted < -16'sd127)
      return 8'h81;
    else
      return shifted[7:0];
  endfunction

  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // capture control
  // capture_go comes in the cycle of the first sample after the arm packet, which may already be the one at
  // capture_at. It also ends a capture in progress before that sample, so the old capture never completes.
  assign start = (capture_armed | capture_go) & valid_q & count_q == capture_at;
  assign take = valid_q & (start | (capturing & ~capture_go));
  assign index = capture_go ? 11'd0 : index_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      capture_armed <= 1'b0;
      capturing <= 1'b0;
      window_valid <= 1'b0;
      capture_done <= 1'b0;
      index_q <= 11'd0;
    end else if (capture_go) begin
      capture_armed <= ~start;
      capturing <= start;
      window_valid <= 1'b0;
      capture_done <= 1'b0;
      index_q <= {10'd0, start};
    end else begin
      if (start)
        capture_armed <= 1'b0;
      if (start)
        capturing <= 1'b1;
      else if (take && index_q == 11'd2047)
        capturing <= 1'b0;
      if (write_last_q)
        window_valid <= 1'b1;
      capture_done <= write_last_q;
      if (take)
        index_q <= index_q + 11'd1;
    end
  end

  // write stage, clocked only while samples are taken or a write is pending
  assign write_in_flight = |write_part_q;

  tsu_clock_gate u_gate (
    .clk         (clk),
    .enable      (take | write_in_flight),
    .reset       (reset_q),
    .test_enable (scan_enable),
    .clk_gated   (clk_write)
  );

  assign shift = quant_shift > 4'd8 ? 4'd8 : quant_shift;

  always_ff @(posedge clk_write) begin
    if (reset_q) begin
      write_part_q <= 4'd0;
      write_last_q <= 1'b0;
    end else begin
      write_part_q <= take ? 4'd1 << index[10:9] : 4'd0;
      write_last_q <= take & index == 11'd2047;
    end
    write_address_q <= index[8:2];
    write_field_q <= 4'd1 << index[1:0];
    for (int b = 0; b < 4; b++)
      write_sample_q[b] <= {quantize(word_q[32*b+16 +: 16], shift), quantize(word_q[32*b +: 16], shift)};
  end

  // macro pins
  always_comb begin
    for (int i = 0; i < 16; i++)
      window_write_enable[i] = write_part_q[i % 4];
    for (int f = 0; f < 4; f++)
      window_write_mask[16*f +: 16] = {16{write_field_q[f]}};
    for (int b = 0; b < 4; b++)
      window_write_data[b] = {4{write_sample_q[b]}};
  end

  assign window_write_address = write_address_q;

endmodule
