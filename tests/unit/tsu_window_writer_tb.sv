`timescale 1ns/1ps

module tsu_window_writer_tb;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [3:0]       quant_shift = 4'd8;
  logic [31:0]      capture_at = 32'd0;
  logic             capture_go = 1'b0;
  logic [127:0]     word_q = '0;
  logic             valid_q = 1'b0;
  logic [31:0]      count_q = 32'd0;
  logic             capture_armed;
  logic             capturing;
  logic             window_valid;
  logic             capture_done;
  logic [15:0]      window_write_enable;
  logic [6:0]       window_write_address;
  logic [63:0]      window_write_mask;
  logic [3:0][63:0] window_write_data;

  tsu_window_writer dut (
    .clk                  (clk),
    .rst                  (rst),
    .scan_enable          (1'b0),
    .quant_shift          (quant_shift),
    .capture_at           (capture_at),
    .capture_go           (capture_go),
    .word_q               (word_q),
    .valid_q              (valid_q),
    .count_q              (count_q),
    .capture_armed        (capture_armed),
    .capturing            (capturing),
    .window_valid         (window_valid),
    .capture_done         (capture_done),
    .window_write_enable  (window_write_enable),
    .window_write_address (window_write_address),
    .window_write_mask    (window_write_mask),
    .window_write_data    (window_write_data)
  );

  for (genvar i = 0; i < 16; i++) begin : g_window
    logic [63:0] unused_read;
    tsu_window_ram u_window (
      .read_clock    (1'b0),
      .read_enable   (1'b0),
      .read_address  (7'd0),
      .read_data     (unused_read),
      .write_clock   (clk),
      .write_enable  (window_write_enable[i]),
      .write_address (window_write_address),
      .write_data    (window_write_data[i / 4]),
      .write_mask    (window_write_mask)
    );
  end

  always #2 clk = ~clk;

  int errors = 0;
  int done_pulses = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("FAIL at %0t: %s", $time, message);
  endtask

  always @(posedge clk) begin
    done_pulses <= done_pulses + int'(capture_done);
  end

  function automatic logic [7:0] quantized(input logic [15:0] part, input int shift);
    int value;
    value = int'($signed(part)) >>> (shift > 8 ? 8 : shift);
    if (value > 127)
      value = 127;
    if (value < -127)
      value = -127;
    return 8'(value);
  endfunction

  // the stream: sample count n carries a word derived from n
  function automatic logic [127:0] sample(input int n);
    logic [127:0] word;
    for (int i = 0; i < 8; i++)
      word[16*i +: 16] = 16'(n * 2654435761 >> (i * 3));
    if (n % 7 == 0)
      word[15:0] = 16'h8000;
    if (n % 11 == 0)
      word[111:96] = 16'h7fff;
    return word;
  endfunction

  task automatic stream(input int cycles, input int gap);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      #1;
      if (valid_q)
        count_q = count_q + 1;
      valid_q = (i % gap) != gap - 1;
      word_q = valid_q ? sample(int'(count_q)) : {4{$urandom}};
    end
  endtask

  // every word a sample, with capture_go in the cycle of the sample counted go_count
  task automatic stream_go(input int cycles, input int go_count);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      #1;
      if (valid_q)
        count_q = count_q + 1;
      valid_q = 1'b1;
      word_q = sample(int'(count_q));
      capture_go = count_q == go_count;
    end
    capture_go = 1'b0;
  endtask

  task automatic check_window(input int first, input int shift);
    logic [63:0] stored;
    logic [15:0] expected;
    int          n;
    int          misses;
    misses = 0;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 2048; k++) begin
        n = first + k;
        case (b * 4 + k / 512)
          0: stored = g_window[0].u_window.u_macro.memory[(k / 4) % 128];
          1: stored = g_window[1].u_window.u_macro.memory[(k / 4) % 128];
          2: stored = g_window[2].u_window.u_macro.memory[(k / 4) % 128];
          3: stored = g_window[3].u_window.u_macro.memory[(k / 4) % 128];
          4: stored = g_window[4].u_window.u_macro.memory[(k / 4) % 128];
          5: stored = g_window[5].u_window.u_macro.memory[(k / 4) % 128];
          6: stored = g_window[6].u_window.u_macro.memory[(k / 4) % 128];
          7: stored = g_window[7].u_window.u_macro.memory[(k / 4) % 128];
          8: stored = g_window[8].u_window.u_macro.memory[(k / 4) % 128];
          9: stored = g_window[9].u_window.u_macro.memory[(k / 4) % 128];
          10: stored = g_window[10].u_window.u_macro.memory[(k / 4) % 128];
          11: stored = g_window[11].u_window.u_macro.memory[(k / 4) % 128];
          12: stored = g_window[12].u_window.u_macro.memory[(k / 4) % 128];
          13: stored = g_window[13].u_window.u_macro.memory[(k / 4) % 128];
          14: stored = g_window[14].u_window.u_macro.memory[(k / 4) % 128];
          default: stored = g_window[15].u_window.u_macro.memory[(k / 4) % 128];
        endcase
        expected = {quantized(sample(n)[32*b+16 +: 16], shift), quantized(sample(n)[32*b +: 16], shift)};
        if (stored[16*(k%4) +: 16] != expected) begin
          misses++;
          if (misses < 5)
            fail($sformatf("beam %0d sample %0d: %h, expected %h", b, k, stored[16*(k%4) +: 16], expected));
        end
      end
    end
    if (misses != 0)
      fail($sformatf("%0d window entries wrong", misses));
  endtask

  task automatic go();
    @(negedge clk);
    capture_go = 1'b1;
    @(negedge clk);
    capture_go = 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    stream(10, 9);

    // capture at 300 with a shift of 3
    quant_shift = 4'd3;
    capture_at = 32'd300;
    go();
    if (!capture_armed || capturing || window_valid)
      fail("status after arm");
    stream(200, 13);
    if (!capture_armed)
      fail("not armed while waiting");
    stream(120, 13);
    if (!capturing || capture_armed)
      fail("not capturing");
    stream(2300, 13);
    if (!window_valid || capturing || done_pulses != 1)
      fail($sformatf("end of capture: valid %b capturing %b done pulses %0d", window_valid, capturing, done_pulses));
    check_window(300, 3);

    // a second arm restarts the capture; a shift of 12 acts as 8
    quant_shift = 4'd12;
    capture_at = count_q + 40;
    go();
    if (window_valid)
      fail("window still valid after arm");
    stream(500, 17);
    capture_at = count_q + 30;
    go();
    stream(2400, 17);
    if (!window_valid || done_pulses != 2)
      fail("end of restarted capture");
    check_window(int'(capture_at), 8);

    // capture_go in the cycle of the sample at capture_at, and 1 to 3 samples before it
    quant_shift = 4'd5;
    for (int d = 0; d < 4; d++) begin
      int first;
      int pulses;
      first = int'(count_q) + 10 + d;
      capture_at = first;
      pulses = done_pulses;
      stream_go(2070, first - d);
      if (!window_valid || capturing || capture_armed || done_pulses != pulses + 1)
        fail($sformatf("capture_go %0d samples ahead: valid %b capturing %b armed %b done pulses %0d", d,
                       window_valid, capturing, capture_armed, done_pulses - pulses));
      check_window(first, 5);
    end

    // capture_go in the cycle of the old capture's last sample or 1 to 4 samples before it, the new capture at 30
    // samples ahead, and once at the sample of capture_go itself
    for (int k = 0; k < 6; k++) begin
      int first;
      int again;
      int pulses;
      first = int'(count_q) + 6;
      capture_at = first;
      stream_go(k < 5 ? 2000 : 1000, first - 1);
      pulses = done_pulses;
      again = k < 5 ? first + 2047 - k + 30 : first + 1000;
      capture_at = again;
      stream_go(62, k < 5 ? first + 2047 - k : again);
      if (window_valid || done_pulses != pulses || capturing != (k == 5) || capture_armed != (k < 5))
        fail($sformatf("capture_go %0d samples before the end: valid %b capturing %b armed %b done pulses %0d", k,
                       window_valid, capturing, capture_armed, done_pulses - pulses));
      stream(2100, 100000);
      if (!window_valid || capturing || capture_armed || done_pulses != pulses + 1)
        fail($sformatf("capture restarted %0d samples before the end: valid %b done pulses %0d", k, window_valid,
                       done_pulses - pulses));
      check_window(again, 5);
    end

    // reset in mid-capture
    capture_at = count_q + 5;
    go();
    stream(100, 5);
    @(negedge clk);
    rst = 1'b1;
    stream(3, 5);
    if (capturing || capture_armed || window_valid)
      fail("capture state after reset");
    rst = 1'b0;

    $display("errors %0d", errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
