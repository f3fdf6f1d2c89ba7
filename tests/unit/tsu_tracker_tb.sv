`timescale 1ns / 1ps

module tsu_tracker_tb;

  localparam int PERIOD = 4096;
  localparam int KP_SHIFT = 5;
  localparam int KI_SHIFT = 0;
  localparam int DISC_SHIFT = 16;
  localparam int QSHIFT = 8;
  localparam int PEAK_LAG = 100;
  localparam int REPLICA_BASE = 16;
  localparam int OTHER_BASE = 100;
  localparam int AMPLITUDE = 40 * 256;
  localparam int NOISE = 2000;
  localparam int OCCASIONS = 8;
  localparam int STREAM = 1 << 17;

  // clocks as the hub makes them: clk_qtr is count bit 1 and clk_half the inverse of bit 0
  logic [1:0] count = 2'd0;
  logic       clk_half = 1'b1;
  logic       clk_qtr = 1'b0;

  always #1 begin
    count = count + 2'd1;
    clk_half = ~count[0];
    clk_qtr = count[1];
  end

  logic        rst_half = 1'b1;
  logic        track_enable = 1'b0;
  logic        ki_enable = 1'b0;
  int          integ_len = 1024;
  logic        rate_forced = 1'b0;
  logic [31:0] occasion_at = '0;
  logic [31:0] track_sample = '0;
  logic        track_sample_valid = 1'b0;
  logic [31:0] track_sample_count = '0;
  logic        track_toggle = 1'b0;
  logic        replica_read_request;
  logic [7:0]  replica_read_word;
  logic        replica_read_select;
  logic        replica_select = 1'b0;
  logic [7:0]  replica_base = 8'(REPLICA_BASE);
  logic [63:0] replica_read_data = '0;
  logic        replica_read_valid = 1'b0;
  logic [9:0]  delay_int;
  logic [39:0] delay_frac;
  logic [39:0] rate;
  logic [31:0] disc;
  logic [31:0] prompt_power;
  logic        tracking;
  logic        half_in_reset;
  logic        occasion_done;
  logic [17:0] occasion_delay;
  logic [63:0] tag;
  logic        tag_valid;
  logic [1:0]  track_beam = '0;
  logic [1:0]  occasion_beam;

  tsu_tracker u_dut (
    .clk_half_root        (clk_half),
    .rst_half             (rst_half),
    .scan_enable          (1'b0),
    .track_enable         (track_enable),
    .integ_len            (12'(integ_len)),
    .kp_shift             (4'(KP_SHIFT)),
    .ki_shift             (4'(KI_SHIFT)),
    .ki_enable            (ki_enable),
    .disc_shift           (5'(DISC_SHIFT)),
    .occasion_at          (occasion_at),
    .occasion_period      (32'(PERIOD)),
    .quant_shift          (4'(QSHIFT)),
    .peak_lag             (9'(PEAK_LAG)),
    .peak_valid           (1'b1),
    .replica_select       (replica_select),
    .replica_base         (replica_base),
    .track_beam           (track_beam),
    .track_sample         (track_sample),
    .track_sample_valid   (track_sample_valid),
    .track_sample_count   (track_sample_count),
    .track_toggle         (track_toggle),
    .replica_read_request (replica_read_request),
    .replica_read_word    (replica_read_word),
    .replica_read_select  (replica_read_select),
    .replica_read_data    (replica_read_data),
    .replica_read_valid   (replica_read_valid),
    .delay_int            (delay_int),
    .delay_frac           (delay_frac),
    .rate                 (rate),
    .disc                 (disc),
    .prompt_power         (prompt_power),
    .tracking             (tracking),
    .half_in_reset        (half_in_reset),
    .occasion_done        (occasion_done),
    .occasion_delay       (occasion_delay),
    .occasion_beam        (occasion_beam)
  );

  tsu_range_tagger u_tagger (
    .clk_half_root  (clk_half),
    .rst_half       (rst_half),
    .tracking       (tracking),
    .occasion_done  (occasion_done),
    .occasion_delay (occasion_delay),
    .occasion_beam  (occasion_beam),
    .baseline       (32'd25600),
    .range_scale    (16'h1384),
    .tag            (tag),
    .tag_valid      (tag_valid)
  );

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors < 20) begin
      $display("FAIL tracker: %s", text);
    end
  endtask

  // transmitted chips, periodic in PERIOD: the replica first, then filler
  logic [1:0]  chips [PERIOD];
  logic [63:0] replica [256];

  initial begin
    for (int j = 0; j < PERIOD; j++) begin
      chips[j] = 2'($urandom());
    end
    for (int w = 0; w < 256; w++) begin
      replica[w] = {$urandom(), $urandom()};
    end
    for (int j = 0; j < 2048; j++) begin
      replica[REPLICA_BASE + j / 32][2 * (j % 32) +: 2] = chips[j];
      replica[OTHER_BASE + j / 32][2 * (j % 32) +: 2] = chips[j];
    end
  end

  function automatic int chip_value(logic [1:0] chip, int part);
    return chip[part] ? -1 : 1;
  endfunction

  function automatic int quantize(int value);
    int shifted;
    shifted = value >>> QSHIFT;
    return shifted > 127 ? 127 : (shifted < -127 ? -127 : shifted);
  endfunction

  // The stream is the chip sequence delayed by tau (in 1/1024 samples) and linearly interpolated between chips.
  int tau = PEAK_LAG * 1024 + 512;
  int stream_at = 0;
  int stream_i [STREAM];
  int stream_q [STREAM];

  function automatic int wrap_chip(longint position);
    longint wrapped;
    wrapped = position % PERIOD;
    return int'(wrapped < 0 ? wrapped + PERIOD : wrapped);
  endfunction

  function automatic logic [31:0] make_sample(int m);
    longint position;
    longint whole;
    int weight;
    int first;
    int second;
    int parts [2];
    position = longint'(m - stream_at) * 1024 - longint'(tau);
    whole = position >>> 10;
    weight = int'(position - whole * 1024);
    first = wrap_chip(whole);
    second = wrap_chip(whole + 1);
    for (int part = 0; part < 2; part++) begin
      parts[part] = (AMPLITUDE * ((1024 - weight) * chip_value(chips[first], part) +
                     weight * chip_value(chips[second], part))) / 1024;
      parts[part] = parts[part] + int'($urandom_range(2 * NOISE)) - NOISE;
    end
    stream_i[m % STREAM] = quantize(parts[0]);
    stream_q[m % STREAM] = quantize(parts[1]);
    return {16'(parts[1]), 16'(parts[0])};
  endfunction

  // TRACK_BEAM from clk_qtr, written at random about every 150 cycles
  always @(posedge clk_qtr) begin
    if ($urandom_range(150) == 0) begin
      track_beam <= 2'($urandom());
    end
  end

  // REPLICA_SELECT and REPLICA_BASE from clk_qtr, written at random about every 40 cycles. Both bases hold the
  // same chips, so only the words that the tracker asks for tell which values it read.
  always @(posedge clk_qtr) begin
    if ($urandom_range(40) == 0) begin
      replica_select <= 1'($urandom());
      replica_base <= $urandom_range(1) ? 8'(OTHER_BASE) : 8'(REPLICA_BASE);
    end
  end

  // occasion_beam takes track_beam when tracking starts and at each occasion end, and holds otherwise
  logic [1:0] beam_before = '0;
  logic [1:0] track_beam_before = '0;
  logic       beam_loads = 1'b0;
  logic       beam_may_load = 1'b0;
  int         beam_loads_seen = 0;
  int         beam_changes = 0;

  always @(posedge clk_half) begin
    track_beam_before <= track_beam;
    beam_before <= occasion_beam;
    beam_loads <= u_dut.starting_q | (u_dut.occasion_end & u_dut.active);
    beam_may_load <= u_dut.load | u_dut.occasion_end;
    if (beam_loads) begin
      beam_loads_seen++;
      if (occasion_beam != beam_before) begin
        beam_changes++;
      end
      if (occasion_beam != track_beam_before) begin
        fail($sformatf("occasion_beam %0d after a load, track_beam was %0d", occasion_beam, track_beam_before));
      end
    end else if (!beam_may_load && occasion_beam != beam_before) begin
      fail($sformatf("occasion_beam changed from %0d to %0d between loads", beam_before, occasion_beam));
    end
  end

  // middle pass-through stage: one word per clk_qtr cycle, valid on 61 of every 62
  int qtr_cycle = 0;
  int next_count = 0;

  always @(posedge clk_qtr) begin
    qtr_cycle <= qtr_cycle + 1;
    track_toggle <= ~track_toggle;
    track_sample_valid <= (qtr_cycle % 62) != 61;
    if ((qtr_cycle % 62) != 61) begin
      track_sample <= make_sample(next_count);
      track_sample_count <= 32'(next_count);
      next_count <= next_count + 1;
    end
  end

  // replica read port of the correlator, answering after 2 to 8 clk_half cycles
  // Every word of an occasion comes from the REPLICA_SELECT and REPLICA_BASE of the point before it.
  int pending_wait = -1;
  logic [7:0] pending_word;
  int requests = 0;
  int point_requests = 0;
  int point_changes = 0;
  logic point_select = 1'b0;
  logic [7:0] point_base = '0;

  always @(posedge clk_half) begin
    if (u_dut.load | (u_dut.occasion_end & u_dut.active)) begin
      if (replica_select != point_select || replica_base != point_base) begin
        point_changes++;
      end
      point_select <= replica_select;
      point_base <= replica_base;
      point_requests <= 0;
    end else if (u_dut.want_request) begin
      point_requests <= point_requests + 1;
    end
    if (replica_read_request && (replica_read_select != point_select
                                 || replica_read_word != point_base + 8'(point_requests - 1))) begin
      fail($sformatf("replica request of word %0d in replica %0d, the point read base %0d in replica %0d",
                     replica_read_word, replica_read_select, point_base, point_select));
    end
  end

  always @(posedge clk_half) begin
    replica_read_valid <= 1'b0;
    if (pending_wait == 0) begin
      replica_read_valid <= 1'b1;
      replica_read_data <= replica[pending_word];
    end
    if (pending_wait >= 0) begin
      pending_wait <= pending_wait - 1;
    end
    if (replica_read_request) begin
      requests++;
      if (pending_wait >= 0 || replica_read_valid) begin
        fail("replica request while one is outstanding");
      end
      pending_word <= replica_read_word;
      pending_wait <= int'($urandom_range(6)) + 1;
    end
  end

  // reference of the interpolation, correlation and loop filter
  function automatic int farrow(int a, int b, int c, int d, int mu);
    int k3;
    int k2;
    int k1;
    int k0;
    int h2;
    int h1;
    k3 = -a + 3 * b - 3 * c + d;
    k2 = 3 * a - 6 * b + 3 * c;
    k1 = -2 * a - 3 * b + 6 * c - d;
    k0 = 6 * b;
    h2 = ((k3 * mu) >>> 10) + k2;
    h1 = ((h2 * mu) >>> 10) + k1;
    return ((h1 * mu) >>> 10) + k0;
  endfunction

  function automatic int interpolate(int p, int mu, int part);
    int x [4];
    for (int i = 0; i < 4; i++) begin
      x[i] = part == 0 ? stream_i[(p - 1 + i) % STREAM] : stream_q[(p - 1 + i) % STREAM];
    end
    return farrow(x[0], x[1], x[2], x[3], mu);
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    return value > high ? high : (value < -high - 1 ? -high - 1 : value);
  endfunction

  longint sums [3][2];
  longint expect_disc;
  longint expect_power;
  longint expect_integ;
  longint expect_rate;
  logic [63:0] expect_tag;
  int chip_number = 0;
  int occasion_number = 0;
  int run_occasions = 0;
  logic check_due = 1'b0;
  real errors_in_samples [$];

  always @(posedge clk_half) begin
    int p;
    int mu;
    int values [3][2];
    int position [3];
    int fraction [3];
    logic [1:0] chip;
    longint late_power;
    longint early_power;
    longint prompt_total;
    longint origin;
    longint t;

    if (u_dut.starting_q) begin
      chip_number = 0;
      occasion_number = 0;
      expect_integ = 0;
      expect_rate = 0;
    end

    if (u_dut.issue) begin
      origin = longint'(occasion_at) + longint'(occasion_number) * PERIOD;
      p = int'(origin) + int'(delay_int) + chip_number;
      mu = int'(delay_frac[39:30]);
      position[1] = p;
      fraction[1] = mu;
      if (mu >= 512) begin
        position[0] = p;
        fraction[0] = mu - 512;
        position[2] = p + 1;
        fraction[2] = mu - 512;
      end else begin
        position[0] = p - 1;
        fraction[0] = mu + 512;
        position[2] = p;
        fraction[2] = mu + 512;
      end
      chip = chips[chip_number];
      for (int e = 0; e < 3; e++) begin
        values[e][0] = interpolate(position[e], fraction[e], 0);
        values[e][1] = interpolate(position[e], fraction[e], 1);
        if (chip_number == 0) begin
          sums[e][0] = 0;
          sums[e][1] = 0;
        end
        sums[e][0] += values[e][0] * chip_value(chip, 0) + values[e][1] * chip_value(chip, 1);
        sums[e][1] += values[e][1] * chip_value(chip, 0) - values[e][0] * chip_value(chip, 1);
      end

      if (chip_number == integ_len - 1) begin
        late_power = sums[2][0] * sums[2][0] + sums[2][1] * sums[2][1];
        early_power = sums[0][0] * sums[0][0] + sums[0][1] * sums[0][1];
        prompt_total = sums[1][0] * sums[1][0] + sums[1][1] * sums[1][1];
        expect_disc = saturate((late_power - early_power) >>> DISC_SHIFT, 32);
        expect_power = prompt_total >> DISC_SHIFT;
        expect_power = expect_power > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : expect_power;
        if (ki_enable) begin
          expect_integ = saturate(expect_integ + (expect_disc <<< KI_SHIFT), 31);
        end
        expect_rate = saturate(expect_integ + (expect_disc <<< KP_SHIFT), 31);
        t = {delay_int, delay_frac[39:32]};
        expect_tag = {8'(occasion_number + 1), 1'b1, 23'(saturate(t - 25600, 23)), 4'd0, occasion_beam,
                      26'((t * 64'h1384) >> 8)};
        chip_number = 0;
      end else begin
        chip_number++;
      end
    end

    // the results are in place on the edge after the rate update
    check_due <= u_dut.occasion_end & u_dut.active;
    if (check_due) begin
      if (longint'(signed'(disc)) != expect_disc) begin
        fail($sformatf("occasion %0d disc %0d, expected %0d", occasion_number, signed'(disc), expect_disc));
      end
      if (longint'(prompt_power) != expect_power) begin
        fail($sformatf("occasion %0d prompt power %0d, expected %0d", occasion_number, prompt_power, expect_power));
      end
      if (!rate_forced && longint'(signed'(rate)) != expect_rate) begin
        fail($sformatf("occasion %0d rate %0d, expected %0d", occasion_number, signed'(rate), expect_rate));
      end
      if (tag !== expect_tag) begin
        fail($sformatf("occasion %0d tag %h, expected %h", occasion_number, tag, expect_tag));
      end
      errors_in_samples.push_back((real'(delay_int) + real'(delay_frac) / 1099511627776.0) - real'(tau) / 1024.0);
      $display("occasion %0d: delay %0d + %f, error %f samples, disc %0d, rate %0d", occasion_number, delay_int,
               real'(delay_frac) / 1099511627776.0, errors_in_samples[$], signed'(disc), signed'(rate));
      occasion_number++;
      run_occasions++;
    end
  end

  // a new tag appears on the edge that updates the occasion's rate, never before
  logic [63:0] tag_before = '0;

  always @(posedge clk_half) begin
    tag_before <= tag;
    if (tag != tag_before && tag != 64'd0 && !check_due) begin
      fail($sformatf("tag %h in force before the results of its occasion", tag));
    end
  end

  // the nco adds the rate on every clk_half edge while tracking
  logic [49:0] previous_delay;
  logic [39:0] previous_rate;
  logic        previous_active = 1'b0;

  always @(posedge clk_half) begin
    previous_delay <= {delay_int, delay_frac};
    previous_rate <= rate;
    previous_active <= u_dut.active & ~u_dut.reset_q;
    if (previous_active && {delay_int, delay_frac} != previous_delay + {{10{previous_rate[39]}}, previous_rate}) begin
      fail("nco step");
    end
  end

  task automatic start_run();
    errors_in_samples.delete();
    run_occasions = 0;
    stream_at = next_count + 700;
    occasion_at <= 32'(stream_at);
    repeat (4) @(posedge clk_half);
    track_enable <= 1'b1;
  endtask

  task automatic stop_run(int occasions);
    wait (run_occasions == occasions);
    track_enable <= 1'b0;
    repeat (20) @(posedge clk_half);
    if (tracking) begin
      fail("tracking did not stop");
    end
  endtask

  task automatic track_run(string name, real tolerance);
    real first_error;
    start_run();
    stop_run(OCCASIONS);
    first_error = errors_in_samples[0] < 0.0 ? -errors_in_samples[0] : errors_in_samples[0];
    for (int i = OCCASIONS - 3; i < OCCASIONS; i++) begin
      if (errors_in_samples[i] > tolerance || errors_in_samples[i] < -tolerance) begin
        fail($sformatf("%s: occasion %0d error %f samples", name, i, errors_in_samples[i]));
      end
    end
    if (first_error < 0.1) begin
      fail($sformatf("%s: starting error %f is too small to show convergence", name, first_error));
    end
    $display("%s: error %f at the first occasion, %f at the last", name, errors_in_samples[0],
             errors_in_samples[OCCASIONS - 1]);
  endtask

  // clk_half cycles, numbered as the edge that ends them samples the counter, and the cycles of the last chip's
  // issue and of the occasion end. Between edges the counter holds the number of the cycle in progress.
  int half_cycle = 0;
  int last_chip_cycle = -1;
  int end_cycle = -1;

  always @(posedge clk_half) begin
    half_cycle <= half_cycle + 1;
    if (u_dut.active && u_dut.issue && u_dut.last_chip) begin
      last_chip_cycle <= half_cycle;
    end
    if (u_dut.active && u_dut.occasion_end) begin
      end_cycle <= half_cycle;
    end
  end

  // A stop that the tracker first sees in the cycle of an occasion's last chip or earlier drops the occasion, and
  // one seen later completes it with its D, prompt power, RATE and tag. Each trial stops the second occasion of a
  // run, so that the rate from the first one is not zero, 0 to 31 cycles after the issue of its fourth chip from
  // the end.
  task automatic check_stop_window();
    logic [31:0] disc_before;
    logic [31:0] power_before;
    logic [39:0] rate_before;
    logic [63:0] tag_before_stop;
    int anchor;
    int seen;
    int offset;
    int dropped_early;
    int dropped_last;
    int completed_next;
    int completed_end;
    int completed_after;
    bit drop;
    string what;
    string values;
    dropped_early = 0;
    dropped_last = 0;
    completed_next = 0;
    completed_end = 0;
    completed_after = 0;
    integ_len = 128;
    for (int delay = 0; delay < 32; delay++) begin
      start_run();
      wait (run_occasions == 1);
      disc_before = disc;
      power_before = prompt_power;
      rate_before = rate;
      tag_before_stop = tag;
      if (rate_before == '0) begin
        fail("stop window: the first occasion left the rate at zero");
      end

      // driven and looked at on falling edges, clear of the edges that the tracker samples on
      do @(negedge clk_half);
      while (!(u_dut.active && u_dut.issue && u_dut.chip_index_q == u_dut.last_chip_q - 11'd3));
      anchor = half_cycle;
      repeat (delay) @(negedge clk_half);
      track_enable = 1'b0;
      seen = half_cycle + 1;
      repeat (48) @(posedge clk_half);

      // judged by the cycle in which the tracker first sees the stop
      offset = seen - last_chip_cycle;
      drop = last_chip_cycle < anchor || offset <= 0;
      if (last_chip_cycle < anchor) begin
        what = "stop seen before the last chip";
      end else if (offset == 0) begin
        what = "stop seen in the cycle of the last chip";
      end else if (offset == 1) begin
        what = "stop seen 1 cycle after the last chip";
      end else begin
        what = $sformatf("stop seen %0d cycles after the last chip", offset);
      end
      if (last_chip_cycle >= anchor && end_cycle > last_chip_cycle) begin
        if (seen < end_cycle) begin
          what = $sformatf("%s and %0d before the occasion end", what, end_cycle - seen);
        end else if (seen == end_cycle) begin
          what = {what, " and in the cycle of the occasion end"};
        end else begin
          what = $sformatf("%s and %0d after the occasion end", what, seen - end_cycle);
        end
      end

      if (drop) begin
        if (run_occasions != 1 || disc != disc_before || prompt_power != power_before || rate != rate_before
            || tag != tag_before_stop) begin
          values = $sformatf("%0d completed, disc %0d (was %0d), prompt power %0d (was %0d)", run_occasions,
                             signed'(disc), signed'(disc_before), prompt_power, power_before);
          values = $sformatf("%s, rate %0d (was %0d), tag %h (was %h)", values, signed'(rate), signed'(rate_before),
                             tag, tag_before_stop);
          fail($sformatf("%s: occasion not dropped whole, %s", what, values));
        end
        if (offset == 0) dropped_last++;
        else dropped_early++;
      end else begin
        if (run_occasions != 2 || longint'(signed'(disc)) != expect_disc || longint'(prompt_power) != expect_power
            || longint'(signed'(rate)) != expect_rate || tag !== expect_tag) begin
          values = $sformatf("%0d completed, disc %0d (expected %0d), prompt power %0d (expected %0d)",
                             run_occasions, signed'(disc), expect_disc, prompt_power, expect_power);
          values = $sformatf("%s, rate %0d (expected %0d), tag %h (expected %h)", values, signed'(rate), expect_rate,
                             tag, expect_tag);
          fail($sformatf("%s: occasion not completed whole, %s", what, values));
        end
        if (offset == 1) completed_next++;
        if (end_cycle > last_chip_cycle && seen == end_cycle) completed_end++;
        if (end_cycle > last_chip_cycle && seen > end_cycle) completed_after++;
      end
      if (tracking) begin
        fail($sformatf("%s: tracking did not stop", what));
      end
      if (run_occasions == 1) begin
        $display("stop window: %s, dropped", what);
      end else begin
        $display("stop window: %s, completed", what);
      end
    end

    // the trials must reach both sides of the last chip and of the occasion end
    if (dropped_early == 0 || dropped_last == 0 || completed_next == 0 || completed_end == 0 || completed_after == 0)
    begin
      values = $sformatf("%0d stops before the last chip, %0d in its cycle, %0d in the next", dropped_early,
                         dropped_last, completed_next);
      fail($sformatf("stop window: %s, %0d in the cycle of the occasion end and %0d after it", values, completed_end,
                     completed_after));
    end

    // A stop that is seen for one cycle after the last chip and then withdrawn still ends the occasion whole, and
    // tracking then starts again from the peak lag with a zero rate. The new start reads an OCCASION_AT ahead of the
    // stream, since the old one has passed.
    for (int delay = 3; delay <= 15; delay += 12) begin
      start_run();
      wait (run_occasions == 1);
      do @(negedge clk_half);
      while (!(u_dut.active && u_dut.issue && u_dut.last_chip));
      repeat (delay) @(negedge clk_half);
      track_enable = 1'b0;
      seen = half_cycle + 1;
      stream_at = next_count + 700;
      occasion_at = 32'(stream_at);
      @(negedge clk_half);
      track_enable = 1'b1;
      repeat (48) @(posedge clk_half);
      what = $sformatf("stop seen for one cycle, %0d cycles after the last chip", seen - last_chip_cycle);
      if (run_occasions != 2 || longint'(signed'(disc)) != expect_disc || longint'(prompt_power) != expect_power
          || tag !== expect_tag) begin
        fail($sformatf("%s: occasion not completed, %0d completed, disc %0d (expected %0d), tag %h (expected %h)",
                       what, run_occasions, signed'(disc), expect_disc, tag, expect_tag));
      end
      if (!tracking || rate != '0 || {delay_int, delay_frac} != {10'(PEAK_LAG), 40'd0}) begin
        fail($sformatf("%s: tracking %0d, rate %0d and delay %0d + %0d after it, where a start from lag %0d was due",
                       what, tracking, signed'(rate), delay_int, delay_frac, PEAK_LAG));
      end
      if (run_occasions == 2 && tracking && rate == '0) begin
        $display("stop window: %s, completed and started again", what);
      end else begin
        $display("stop window: %s, not completed and started again", what);
      end
      track_enable = 1'b0;
      repeat (20) @(posedge clk_half);
    end
    integ_len = 1024;
  endtask

  // count chips that are ready in the cycle after an issue, which only a falling delay brings about
  int close_issues = 0;
  logic issued_before = 1'b0;

  always @(posedge clk_half) begin
    issued_before <= u_dut.issue;
    if (u_dut.issue && issued_before) begin
      fail("chips issued in successive cycles");
    end
    if (u_dut.active && u_dut.chip_ready && u_dut.issue_valid_q) begin
      close_issues++;
    end
  end

  initial begin
    repeat (10) @(posedge clk_half);
    if (!half_in_reset || tracking || replica_read_request || tag !== 64'd0) begin
      fail("outputs in reset");
    end
    rst_half <= 1'b0;
    repeat (10) @(posedge clk_half);

    // path half a sample later than the search lag, proportional loop
    track_run("proportional", 0.02);

    // A waveform of one chip per sample is not band-limited, so the cubic interpolator moves the discriminator's
    // zero by up to 0.14 samples for delay fractions between 0 and 0.5, and the loop settles there.
    tau = PEAK_LAG * 1024 - 307;
    ki_enable <= 1'b1;
    track_run("integral", 0.16);

    // A held rate of -2^30, the lowest the loop filter gives, makes DELAY_INT fall about four times while the chips
    // of an occasion are taken, and each time a chip becomes ready in the cycle after an issue. The length is not a
    // multiple of 32, so the last replica word is used in part.
    integ_len = 2000;
    ki_enable <= 1'b0;
    rate_forced = 1'b1;
    start_run();
    wait (u_dut.starting_q);
    @(posedge clk_half);
    force u_dut.rate_q = 40'hFF_C000_0000;
    stop_run(3);
    release u_dut.rate_q;
    rate_forced = 1'b0;
    if (close_issues < 6) begin
      fail($sformatf("only %0d chips ready right after an issue", close_issues));
    end

    // reset in the middle of an occasion, then a new run from the first cycle after it
    integ_len = 1024;
    start_run();
    wait (run_occasions == 1 && chip_number == 300);
    rst_half <= 1'b1;
    track_enable <= 1'b0;
    repeat (8) @(posedge clk_half);
    if (!half_in_reset || tracking || replica_read_request || tag !== 64'd0 || {delay_int, delay_frac} != '0 ||
        rate != '0 || disc != '0 || prompt_power != '0) begin
      fail("outputs after a reset in mid-occasion");
    end
    rst_half <= 1'b0;
    start_run();
    stop_run(2);

    check_stop_window();

    if (point_changes < 4) begin
      fail($sformatf("only %0d points read a new replica select or base", point_changes));
    end
    if (beam_changes < 4) begin
      fail($sformatf("only %0d of %0d beam loads changed the beam", beam_changes, beam_loads_seen));
    end
    $display("tracker: %0d replica requests, %0d chips ready right after an issue, %0d beam loads, %0d errors",
             requests, close_issues, beam_loads_seen, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL tracker");
    end
    $finish;
  end

endmodule
