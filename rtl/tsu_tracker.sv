`default_nettype none

module tsu_tracker (
    input  wire logic        clk_half_root,
    input  wire logic        rst_half,
    input  wire logic        scan_enable,
    input  wire logic        track_enable,
    input  wire logic [11:0] integ_len,
    input  wire logic [3:0]  kp_shift,
    input  wire logic [3:0]  ki_shift,
    input  wire logic        ki_enable,
    input  wire logic [4:0]  disc_shift,
    input  wire logic [31:0] occasion_at,
    input  wire logic [31:0] occasion_period,
    input  wire logic [3:0]  quant_shift,
    input  wire logic [8:0]  peak_lag,
    input  wire logic        peak_valid,
    input  wire logic        replica_select,
    input  wire logic [7:0]  replica_base,
    input  wire logic [1:0]  track_beam,
    input  wire logic [31:0] track_sample,
    input  wire logic        track_sample_valid,
    input  wire logic [31:0] track_sample_count,
    input  wire logic        track_toggle,
    output logic             replica_read_request,
    output logic [7:0]       replica_read_word,
    output logic             replica_read_select,
    input  wire logic [63:0] replica_read_data,
    input  wire logic        replica_read_valid,
    output logic [9:0]       delay_int,
    output logic [39:0]      delay_frac,
    output logic [39:0]      rate,
    output logic [31:0]      disc,
    output logic [31:0]      prompt_power,
    output logic             tracking,
    output logic             half_in_reset,
    output logic             occasion_done,
    output logic [17:0]      occasion_delay,
    output logic [1:0]       occasion_beam
);

  localparam int FARROW_LATENCY = 4;
  localparam int FILTER_STAGES = 4;

  logic clk_gated;

  logic        reset_q;
  logic        track_enable_q;
  logic        peak_valid_q;
  logic [8:0]  peak_lag_q;
  logic        response_valid_q;

  logic [3:0]  kp_shift_q;
  logic [3:0]  ki_shift_q;
  logic        ki_enable_q;
  logic [4:0]  disc_shift_q;
  logic [3:0]  quant_shift_q;
  logic [31:0] sample_q;
  logic        sample_valid_q;
  logic [31:0] sample_count_q;
  logic        toggle_q;
  logic [63:0] response_data_q;

  logic tracking_q;
  logic starting_q;
  logic finished_q;
  logic stopping_q;
  logic pending_q;
  logic request_q;
  logic done_q;
  logic start;
  logic active;
  logic finishing;
  logic stop;
  logic load;
  logic occasion_end;
  logic next_occasion;
  logic single_end;

  logic [11:0] chips;
  logic [10:0] last_chip_next;
  logic [6:0]  words_next;
  logic [10:0] last_chip_q;
  logic [6:0]  words_q;
  logic        replica_select_q;
  logic [7:0]  replica_base_q;

  logic [49:0] delay_q;
  logic [9:0]  delay_int_q;
  logic [39:0] delay_frac_q;
  logic [39:0] rate_q;
  logic [39:0] integ_q;

  logic        chips_active_q;
  logic [10:0] chip_index_q;
  logic [31:0] origin_q;
  logic [31:0] base_q;
  logic [31:0] origin_next;
  logic [31:0] newest_count;
  logic        have_sample;
  logic [31:0] margin;
  logic        chip_ready;
  logic        issue;
  logic        chip_late;
  logic        drop_q;
  logic        skip;
  logic        fresh_q;
  logic        last_chip;
  logic [1:0]  chip;

  logic [6:0]  fetch_index_q;
  logic [7:0]  replica_word_q;
  logic [1:0]  fifo_count_q;
  logic [63:0] slot0_q;
  logic [63:0] slot1_q;
  logic        want_request;
  logic        push;
  logic        pop;

  logic        issue_valid_q;
  logic        second_q;
  logic [3:0]  window_q;
  logic [9:0]  mu_issue_q;
  logic [1:0]  chip_issue_q;
  logic        first_issue_q;
  logic        last_issue_q;

  logic        read_valid_q;
  logic        read_part_q;
  logic [9:0]  mu_read_q;
  logic [1:0]  chip_read_q;
  logic        first_read_q;
  logic        last_read_q;
  logic [4:0][7:0] taps;

  logic [9:0]  mu_shifted;
  logic [3:0][7:0] prompt_taps;
  logic signed [10:0] early;
  logic signed [10:0] prompt;
  logic signed [10:0] late;

  logic [FARROW_LATENCY-1:0]      farrow_valid_q;
  logic [FARROW_LATENCY-1:0]      farrow_part_q;
  logic [FARROW_LATENCY-1:0]      farrow_first_q;
  logic [FARROW_LATENCY-1:0]      farrow_last_q;
  logic [FARROW_LATENCY-1:0][1:0] farrow_chip_q;
  logic y_valid;
  logic y_part;
  logic y_first;
  logic y_last;
  logic [1:0] y_chip;

  logic signed [22:0] early_sum_i;
  logic signed [22:0] early_sum_q;
  logic signed [22:0] prompt_sum_i;
  logic signed [22:0] prompt_sum_q;
  logic signed [22:0] late_sum_i;
  logic signed [22:0] late_sum_q;

  logic [2:0]         post_step_q;
  logic [2:0]         operand_step_q;
  logic signed [22:0] operand_q;
  logic [1:0][2:0]    square_step_q;
  logic [44:0]        square;
  logic signed [46:0] disc_sum_q;
  logic [45:0]        power_sum_q;
  logic [FILTER_STAGES-1:0] filter_valid_q;
  logic signed [46:0] disc_shifted;
  logic [45:0]        power_shifted;
  logic [31:0]        disc_q;
  logic [31:0]        prompt_power_q;
  logic [3:0]         term_shift;
  logic signed [46:0] term_q;
  logic signed [47:0] filter_sum;
  logic [39:0]        filter_result;
  logic [17:0]        occasion_delay_q;
  logic [1:0]         beam_q;

  function automatic logic [31:0] saturate32(input logic signed [46:0] value);
    if (value > 47'sh0000_7FFF_FFFF) begin
      return 32'h7FFF_FFFF;
    end
    if (value < -47'sh0000_8000_0000) begin
      return 32'h8000_0000;
    end
    return value[31:0];
  endfunction

  // RATE and INTEG are held to 31 bits, 1/512 sample a clk_qtr cycle, so that the delay falls by at most 4 samples
  // over 2,048 chips taken one a cycle and no chip is late for lack of pace
  function automatic logic [39:0] saturate31(input logic signed [47:0] value);
    if (value > 48'sh0000_3FFF_FFFF) begin
      return 40'h00_3FFF_FFFF;
    end
    if (value < -48'sh0000_4000_0000) begin
      return 40'hFF_C000_0000;
    end
    return value[39:0];
  endfunction

  // reset fan-out
  always_ff @(posedge clk_half_root) begin
    reset_q <= rst_half;
  end

  // The values that the load edge uses stay on the free-running clock, because the gated registers hold stale
  // values until the gate has passed one edge.
  always_ff @(posedge clk_half_root) begin
    track_enable_q <= track_enable;
    peak_valid_q <= peak_valid;
    peak_lag_q <= peak_lag;
    response_valid_q <= replica_read_valid;
  end

  always_ff @(posedge clk_gated) begin
    kp_shift_q <= kp_shift;
    ki_shift_q <= ki_shift;
    ki_enable_q <= ki_enable;
    disc_shift_q <= disc_shift;
    quant_shift_q <= quant_shift;
    sample_q <= track_sample;
    sample_valid_q <= track_sample_valid;
    sample_count_q <= track_sample_count;
    toggle_q <= track_toggle;
    response_data_q <= replica_read_data;
  end

  // Run control. A stop that comes after an occasion's last chip waits for that occasion's end, so that its D,
  // RATE and tag are all updated or, for a stop before the last chip, none of them.
  assign start = track_enable_q & peak_valid_q & ~tracking_q & ~finished_q & ~pending_q;
  assign active = tracking_q & ~starting_q;
  assign load = reset_q | starting_q;
  assign finishing = active & ~chips_active_q & ~drop_q & ~occasion_end;
  assign stop = (~track_enable_q | stopping_q) & ~finishing;
  assign single_end = active & next_occasion & (occasion_period == 32'd0);

  always_ff @(posedge clk_half_root) begin
    if (reset_q) begin
      tracking_q <= 1'b0;
      starting_q <= 1'b0;
      finished_q <= 1'b0;
      stopping_q <= 1'b0;
    end else begin
      starting_q <= start;
      if (start) begin
        tracking_q <= 1'b1;
      end else if (stop | single_end) begin
        tracking_q <= 1'b0;
      end
      stopping_q <= tracking_q & finishing & (stopping_q | ~track_enable_q);
      if (~track_enable_q) begin
        finished_q <= 1'b0;
      end else if (single_end) begin
        finished_q <= 1'b1;
      end
    end
  end

  // The gate opens on the edge after tracking_q rises. Its first edge loads the datapath (starting_q), and every
  // decision that crosses back to the free-running registers is qualified by active.
  tsu_clock_gate u_clock_gate (
    .clk         (clk_half_root),
    .enable      (tracking_q),
    .reset       (reset_q),
    .test_enable (scan_enable),
    .clk_gated   (clk_gated)
  );

  // Registers of the next occasion, read at the start and at each occasion end. Every value that a point reads
  // comes straight from the configuration on the same edge, so the point sees each write whole.
  assign chips = (integ_len < 12'd16) ? 12'd16 : ((integ_len > 12'd2048) ? 12'd2048 : integ_len);
  assign last_chip_next = 11'(chips - 12'd1);
  assign words_next = 7'((chips + 12'd31) >> 5);

  always_ff @(posedge clk_gated) begin
    if (load | next_occasion) begin
      last_chip_q <= last_chip_next;
      words_q <= words_next;
      replica_select_q <= replica_select;
      replica_base_q <= replica_base;
    end
  end

  // delay nco
  assign delay_int_q = delay_q[49:40];
  assign delay_frac_q = delay_q[39:0];

  always_ff @(posedge clk_gated) begin
    if (reset_q) begin
      delay_q <= '0;
    end else if (starting_q) begin
      delay_q <= {1'b0, peak_lag_q, 40'd0};
    end else begin
      delay_q <= delay_q + {{10{rate_q[39]}}, rate_q};
    end
  end

  // Chip issue. A chip is issued while margin is 0 to 9, so that its window, which starts 5 samples below base +
  // delay, is still in the buffer. A chip that passes margin 9 unissued, because its replica word has not come (a
  // read that a clk_core reset holds), is late (chip_late), and its occasion is dropped whole: it issues no more chips and, once
  // no read is outstanding, skips to the next occasion without the squares, the filter or the tag, so that the tag,
  // TRACK_DISC, TRACK_RATE and INTEG keep the last completed occasion's values. The skip reads the next occasion's
  // registers as an occasion end does. On the edge after it (fresh_q), the next occasion is late as well unless its
  // first window lies more than 4 samples above the newest sample, since the samples up to there were taken before
  // the skip set its beam.
  assign origin_next = origin_q + occasion_period;
  assign margin = newest_count - base_q - {22'd0, delay_int_q};
  assign chip_ready = chips_active_q & have_sample & (fifo_count_q != 2'd0) & (margin <= 32'd9);
  assign issue = active & chip_ready & ~issue_valid_q;
  assign chip_late = active & chips_active_q & have_sample
                & ((~margin[31] & (margin > 32'd9)) | (fresh_q & (~margin[31] | (margin >= 32'hFFFF_FFF7))));
  assign skip = active & drop_q & ~pending_q;
  assign next_occasion = occasion_end | skip;
  assign last_chip = chip_index_q == last_chip_q;
  assign chip = slot0_q[{chip_index_q[4:0], 1'b0} +: 2];

  always_ff @(posedge clk_gated) begin
    if (load) begin
      chips_active_q <= ~reset_q;
      chip_index_q <= '0;
      origin_q <= occasion_at + 32'd3;
      base_q <= occasion_at + 32'd3;
    end else if (issue) begin
      chips_active_q <= ~last_chip;
      chip_index_q <= chip_index_q + 11'd1;
      base_q <= base_q + 32'd1;
    end else if (chip_late) begin
      chips_active_q <= 1'b0;
    end else if (next_occasion) begin
      chips_active_q <= occasion_period != 32'd0;
      chip_index_q <= '0;
      origin_q <= origin_next;
      base_q <= origin_next;
    end
  end

  // Replica words, fetched in order into a two-word queue. The next occasion's words are fetched from its end on,
  // after the point that reads REPLICA_SELECT and REPLICA_BASE.
  assign want_request = active & ~pending_q & ~drop_q & (fetch_index_q != words_q) & (fifo_count_q != 2'd2);
  assign push = active & response_valid_q;
  assign pop = issue & ((chip_index_q[4:0] == 5'd31) | last_chip);

  always_ff @(posedge clk_half_root) begin
    if (reset_q) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      if (want_request) begin
        pending_q <= 1'b1;
      end else if (response_valid_q) begin
        pending_q <= 1'b0;
      end
      request_q <= want_request;
      done_q <= active & filter_valid_q[FILTER_STAGES-3];
    end
  end

  always_ff @(posedge clk_gated) begin
    if (load) begin
      fetch_index_q <= '0;
      replica_word_q <= '0;
    end else if (next_occasion) begin
      fetch_index_q <= '0;
    end else if (want_request) begin
      fetch_index_q <= fetch_index_q + 7'd1;
      replica_word_q <= replica_base_q + {2'd0, fetch_index_q[5:0]};
    end
  end

  // A dropped occasion's words are discarded when it skips, after its last read has come.
  always_ff @(posedge clk_gated) begin
    if (load | skip) begin
      fifo_count_q <= '0;
    end else begin
      fifo_count_q <= fifo_count_q + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk_gated) begin
    if (load | skip) begin
      drop_q <= 1'b0;
    end else if (chip_late) begin
      drop_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (load) begin
      fresh_q <= 1'b0;
    end else begin
      fresh_q <= skip;
    end
  end

  // A response never meets a full queue, since a request waits for a free word. Loading a slot that the count
  // does not cover is harmless.
  always_ff @(posedge clk_gated) begin
    if (pop | (fifo_count_q == 2'd0)) begin
      slot0_q <= (fifo_count_q == 2'd2) ? slot1_q : response_data_q;
    end
    if ((fifo_count_q == 2'd1) & ~pop) begin
      slot1_q <= response_data_q;
    end
  end

  // Issue stage. A chip goes through the interpolators as its in-phase part and then its quadrature part, so a
  // chip is issued at most every second cycle. The window starts at p - 2 when mu is below 512, else at p - 1.
  always_ff @(posedge clk_gated) begin
    if (load) begin
      issue_valid_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      issue_valid_q <= issue;
      second_q <= issue_valid_q;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (issue) begin
      window_q <= base_q[3:0] + delay_int_q[3:0] + {3'd0, delay_frac_q[39]} + 4'd11;
      mu_issue_q <= delay_frac_q[39:30];
      chip_issue_q <= chip;
      first_issue_q <= chip_index_q == 11'd0;
      last_issue_q <= last_chip;
    end
  end

  // sample buffer, read in the two cycles after the issue
  tsu_track_buffer u_buffer (
    .clk          (clk_gated),
    .clear        (load),
    .sample       (sample_q),
    .sample_valid (sample_valid_q),
    .sample_count (sample_count_q),
    .toggle       (toggle_q),
    .quant_shift  (quant_shift_q),
    .window       (window_q),
    .part         (second_q),
    .taps         (taps),
    .newest_count (newest_count),
    .have_sample  (have_sample)
  );

  always_ff @(posedge clk_gated) begin
    if (load) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue_valid_q | second_q;
    end
  end

  always_ff @(posedge clk_gated) begin
    read_part_q <= second_q;
    mu_read_q <= mu_issue_q;
    chip_read_q <= chip_issue_q;
    first_read_q <= first_issue_q & ~second_q;
    last_read_q <= last_issue_q & second_q;
  end

  // Early and late both use mu + 512 or mu - 512, which is mu with bit 9 inverted. Early takes taps 0 to 3 and
  // late taps 1 to 4 in either case, and prompt takes the four taps that start at p - 1.
  assign mu_shifted = mu_read_q ^ 10'h200;
  assign prompt_taps = mu_read_q[9] ? taps[3:0] : taps[4:1];

  tsu_farrow u_early (
    .clk (clk_gated),
    .a   (taps[0]),
    .b   (taps[1]),
    .c   (taps[2]),
    .d   (taps[3]),
    .mu  (mu_shifted),
    .y   (early)
  );

  tsu_farrow u_prompt (
    .clk (clk_gated),
    .a   (prompt_taps[0]),
    .b   (prompt_taps[1]),
    .c   (prompt_taps[2]),
    .d   (prompt_taps[3]),
    .mu  (mu_read_q),
    .y   (prompt)
  );

  tsu_farrow u_late (
    .clk (clk_gated),
    .a   (taps[1]),
    .b   (taps[2]),
    .c   (taps[3]),
    .d   (taps[4]),
    .mu  (mu_shifted),
    .y   (late)
  );

  // chip flags alongside the interpolators
  always_ff @(posedge clk_gated) begin
    if (load) begin
      farrow_valid_q <= '0;
    end else begin
      farrow_valid_q <= {farrow_valid_q[FARROW_LATENCY-2:0], read_valid_q};
    end
  end

  always_ff @(posedge clk_gated) begin
    farrow_part_q <= {farrow_part_q[FARROW_LATENCY-2:0], read_part_q};
    farrow_first_q <= {farrow_first_q[FARROW_LATENCY-2:0], first_read_q};
    farrow_last_q <= {farrow_last_q[FARROW_LATENCY-2:0], last_read_q};
    farrow_chip_q <= {farrow_chip_q[FARROW_LATENCY-2:0], chip_read_q};
  end

  assign y_valid = farrow_valid_q[FARROW_LATENCY-1];
  assign y_part = farrow_part_q[FARROW_LATENCY-1];
  assign y_first = farrow_first_q[FARROW_LATENCY-1];
  assign y_last = farrow_last_q[FARROW_LATENCY-1];
  assign y_chip = farrow_chip_q[FARROW_LATENCY-1];

  // early, prompt and late sums
  tsu_track_correlator u_early_sum (
    .clk    (clk_gated),
    .enable (y_valid),
    .part   (y_part),
    .first  (y_first),
    .chip   (y_chip),
    .value  (early),
    .sum_i  (early_sum_i),
    .sum_q  (early_sum_q)
  );

  tsu_track_correlator u_prompt_sum (
    .clk    (clk_gated),
    .enable (y_valid),
    .part   (y_part),
    .first  (y_first),
    .chip   (y_chip),
    .value  (prompt),
    .sum_i  (prompt_sum_i),
    .sum_q  (prompt_sum_q)
  );

  tsu_track_correlator u_late_sum (
    .clk    (clk_gated),
    .enable (y_valid),
    .part   (y_part),
    .first  (y_first),
    .chip   (y_chip),
    .value  (late),
    .sum_i  (late_sum_i),
    .sum_q  (late_sum_q)
  );

  // Powers after the last chip, through one shared squarer. Steps 1 to 6 square late I and Q, early I and Q, then
  // prompt I and Q. The next occasion issues no chip before the rate update, so the sums stay put meanwhile.
  always_ff @(posedge clk_gated) begin
    if (load) begin
      post_step_q <= '0;
    end else if (y_valid & y_last) begin
      post_step_q <= 3'd1;
    end else if (post_step_q == 3'd6) begin
      post_step_q <= '0;
    end else if (post_step_q != 3'd0) begin
      post_step_q <= post_step_q + 3'd1;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (load) begin
      operand_step_q <= '0;
      square_step_q <= '0;
    end else begin
      operand_step_q <= post_step_q;
      square_step_q <= {square_step_q[0], operand_step_q};
    end
  end

  always_ff @(posedge clk_gated) begin
    case (post_step_q)
      3'd1: operand_q <= late_sum_i;
      3'd2: operand_q <= late_sum_q;
      3'd3: operand_q <= early_sum_i;
      3'd4: operand_q <= early_sum_q;
      3'd5: operand_q <= prompt_sum_i;
      default: operand_q <= prompt_sum_q;
    endcase
  end

  tsu_track_squarer u_squarer (
    .clk     (clk_gated),
    .operand (operand_q),
    .square  (square)
  );

  always_ff @(posedge clk_gated) begin
    case (square_step_q[1])
      3'd1: disc_sum_q <= 47'(square);
      3'd2: disc_sum_q <= disc_sum_q + 47'(square);
      3'd3: disc_sum_q <= disc_sum_q - 47'(square);
      3'd4: disc_sum_q <= disc_sum_q - 47'(square);
      3'd5: power_sum_q <= 46'(square);
      3'd6: power_sum_q <= power_sum_q + 46'(square);
      default: ;
    endcase
  end

  // discriminator and loop filter
  always_ff @(posedge clk_gated) begin
    if (load) begin
      filter_valid_q <= '0;
    end else begin
      filter_valid_q <= {filter_valid_q[FILTER_STAGES-2:0], square_step_q[1] == 3'd6};
    end
  end

  assign occasion_end = filter_valid_q[FILTER_STAGES-1];
  assign disc_shifted = disc_sum_q >>> disc_shift_q;
  assign power_shifted = power_sum_q >> disc_shift_q;

  always_ff @(posedge clk_gated) begin
    if (reset_q) begin
      disc_q <= '0;
      prompt_power_q <= '0;
    end else if (filter_valid_q[0]) begin
      disc_q <= saturate32(disc_shifted);
      prompt_power_q <= (power_shifted > 46'h0000_FFFF_FFFF) ? 32'hFFFF_FFFF : power_shifted[31:0];
    end
  end

  // One shift and add serves both updates, with the integral term first.
  assign term_shift = filter_valid_q[1] ? ki_shift_q : kp_shift_q;
  assign filter_sum = 48'(signed'(integ_q)) + 48'(term_q);
  assign filter_result = saturate31(filter_sum);

  always_ff @(posedge clk_gated) begin
    if (filter_valid_q[1] | filter_valid_q[2]) begin
      term_q <= 47'(signed'(disc_q)) <<< term_shift;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (starting_q) begin
      integ_q <= '0;
    end else if (filter_valid_q[2] & ki_enable_q) begin
      integ_q <= filter_result;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (load) begin
      rate_q <= '0;
    end else if (filter_valid_q[3]) begin
      rate_q <= filter_result;
    end
  end

  // Delay for the tag, taken with the last chip. The tag is started two edges ahead of the rate update, which is
  // the tagger's latency, so that it takes effect together with the occasion's readback values.
  always_ff @(posedge clk_gated) begin
    if (issue & last_chip) begin
      occasion_delay_q <= {delay_int_q, delay_frac_q[39:32]};
    end
  end

  // Beam of the next occasion, taken at the start and at each occasion end. The ingress select follows it, so an
  // occasion never changes beam partway through its samples.
  always_ff @(posedge clk_gated) begin
    if (load | next_occasion) begin
      beam_q <= track_beam;
    end
  end

  // The read stage sees one more write after the issue, which lands on the entry 15 samples below the newest one.
  a_window_in_buffer: assert property (@(posedge clk_half_root) reset_q | ~issue | (margin <= 32'd9));
  a_queue_room: assert property (@(posedge clk_half_root) reset_q | ~push | (fifo_count_q != 2'd2));
  a_response_expected: assert property (@(posedge clk_half_root) reset_q | ~response_valid_q | pending_q);

  assign replica_read_request = request_q;
  assign replica_read_word = replica_word_q;
  assign replica_read_select = replica_select_q;
  assign delay_int = delay_int_q;
  assign delay_frac = delay_frac_q;
  assign rate = rate_q;
  assign disc = disc_q;
  assign prompt_power = prompt_power_q;
  assign tracking = tracking_q;
  assign half_in_reset = reset_q;
  assign occasion_done = done_q;
  assign occasion_delay = occasion_delay_q;
  assign occasion_beam = beam_q;

endmodule
