`timescale 1ns/1ps

// The model's vectors are read from the project's root. A copy of the sources with vectors of its own names its
// folder here.
`ifndef BENCH_CASES
`define BENCH_CASES "tests/cases"
`endif

module akialoa_tsu_tb;

  import akialoa_tsu_bench_pkg::*;

  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int HISTORY = 16384;
  localparam int EDGE_HISTORY = 65536;
  localparam int PASS_CYCLES = 512;
  localparam int READBACK_LATENCY = 5;
  localparam int PASS_LATENCY = 3;
  localparam int SEARCH_TAIL = 64;
  localparam int RATE_STAGE = 21;
  localparam int HELD_CORE_RESET = 64;
  localparam longint RAIL_DIFFERENCES [6] = '{64'sh3F_FFFF, 64'sh40_0000, 64'sh3F_FFFE, -64'sh40_0000, -64'sh40_0001,
                                              -64'sh3F_FFFF};

  // ports
  logic clk_core = 1'b0;
  logic div_sync = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_half_n = 1'b0;
  logic rst_qtr_n = 1'b0;
  logic [127:0] ingress_data = '0;
  logic ingress_valid = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [7:0] scan_in = '0;
  wire [127:0] egress_data;
  wire egress_valid;
  wire [63:0] egress_tag;
  wire [63:0] egress_rdata;
  wire egress_rvalid;
  wire [7:0] scan_out;

  akialoa_tsu dut (
    .clk_core(clk_core),
    .div_sync(div_sync),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .rst_qtr_n(rst_qtr_n),
    .ingress_data(ingress_data),
    .ingress_valid(ingress_valid),
    .egress_data(egress_data),
    .egress_valid(egress_valid),
    .egress_tag(egress_tag),
    .egress_rdata(egress_rdata),
    .egress_rvalid(egress_rvalid),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  real period_ns = 1.0;
  int error_count = 0;
  int max_errors = 50;
  longint watchdog_edges = 64'd2_000_000;
  int figure_pass_cycles = -1;

  bit run_finished = 1'b0;

  function automatic void finish_run();
    if (run_finished) begin
      return;
    end
    run_finished = 1'b1;
    if (latency_max >= 0) begin
      $display("FIGURE latency_qtr_cycles %0d", latency_max);
    end
    if (figure_pass_cycles >= 0) begin
      $display("FIGURE pass_cycles %0d", figure_pass_cycles);
    end
    $display("run %s: %0d core cycles, %0d clk_qtr edges, %0d errors", test_name, core_edge, qtr_edge, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (run_finished) begin
      return;
    end
    error_count++;
    $display("%0.1f ns ERROR %s", $realtime, message);
    if (error_count >= max_errors) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    if (run_finished) begin
      return;
    end
    $display("%0.1f ns %s", $realtime, message);
  endfunction

  // scan shift runs in a module process, because the clock muxes did not see scan pins written from the
  // bench class in Verilator
  event scan_start;
  event scan_end;
  int scan_cycles = 0;

  always @(scan_start) begin
    scan_mode = 1'b1;
    scan_enable = 1'b1;
    repeat (scan_cycles) begin
      #5.0 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
    end
    @(posedge clk_core);
    #(period_ns * 0.7);
    scan_enable = 1'b0;
    scan_mode = 1'b0;
    -> scan_end;
  end

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  // bench model of the divider, as the divider table states it
  logic [1:0] phase_count = 2'd0;
  logic sync_sampled = 1'b0;
  int sync_high_edges = 0;
  bit phase_known = 1'b0;
  longint core_edge = 0;
  int qtr_edge = 0;
  int qtr_offset = 0;
  bit qtr_rose_last = 1'b0;
  longint qtr_edge_core [EDGE_HISTORY];
  event core_tick;
  event qtr_tick;

  // reset models, one per domain
  int core_low_edges = 0;
  int half_low_edges = 0;
  int qtr_low_edges = 0;
  bit core_in_reset = 1'b1;
  longint core_accept_from = 64'h7FFF_FFFF_FFFF;
  bit half_in_reset = 1'b1;
  int half_reset_qtr = 0;
  longint half_release_core = 0;
  longint sync_fall_edge = -1;
  bit qtr_in_reset = 1'b1;
  int qtr_reset_edge = 0;
  bit qtr_reset_from_running = 1'b0;
  int qtr_accept_from = NEVER;
  int zero_from = NEVER;
  int zero_until = NEVER;
  int reads_at_qtr_reset = 0;
  bit judging = 1'b0;

  // ingress traffic
  typedef enum int {WORD_IDLE, WORD_SAMPLE, WORD_WRITE, WORD_READ, WORD_BAD} word_kind_t;
  typedef struct {
    logic [127:0] word;
    bit valid;
    word_kind_t kind;
    int id;
  } ingress_t;
  typedef enum int {PACKET_PENDING, PACKET_ACCEPTED, PACKET_OPTIONAL, PACKET_DROPPED, PACKET_ANSWERED} packet_state_t;

  ingress_t packet_queue [$];
  ingress_t force_queue [$];
  ingress_t pins = '{word: '0, valid: 1'b0, kind: WORD_IDLE, id: -1};
  bit stream_on = 1'b0;
  bit stream_gapless = 1'b0;
  int slot = 0;
  int next_id = 0;
  packet_state_t packet_state [int];
  int packet_edge [int];
  longint packet_count [int];
  logic [63:0] read_data [int];

  // sample stream
  logic [127:0] stream_samples [2048];
  bit stream_from_array = 1'b0;
  bit stream_periodic = 1'b0;
  longint stream_base = 0;
  int stream_period = 2048;
  longint sample_count = 0;
  logic [127:0] history [HISTORY];
  int history_edge [HISTORY];

  // scoreboards
  typedef struct {
    logic [127:0] data;
    int edge_in;
    bit optional;
  } sample_expect_t;
  typedef struct {
    int id;
    int edge_in;
    bit optional;
  } read_expect_t;
  sample_expect_t sample_expect [$];
  read_expect_t read_expect [$];
  int latency_max = -1;
  longint samples_checked = 0;

  // tag monitor
  logic [63:0] last_tag = '0;
  bit tag_restart_allowed = 1'b0;
  bit tag_change_in_qtr_reset = 1'b0;
  bit tag_clear_allowed = 1'b0;
  bit half_zero_pending = 1'b0;
  int half_zero_deadline = NEVER;
  int tag_change_edge [$];
  logic [63:0] tag_change_value [$];
  int last_tag_edge = -1;
  int core_release_edge = -1;
  logic [257:0] outputs_last = '0;

  // SATURATED (tag bit 28) at the egress pins, and how often it moved with a new tag
  logic [63:0] tag_previous = '0;
  int saturated_rises = 0;
  int saturated_falls = 0;
  int saturated_clears = 0;

  // TRACK_BEAM writes and TRACK_ENABLE as accepted at the ingress pins, for the BEAM of each tag
  int beam_write_edge [$];
  int beam_write_value [$];
  int beam_before_writes = 0;
  bit enable_written = 1'b0;
  int enable_edge = -1;

  // PEAK_VALID as STATUS reads return it, and the end of the last clk_half reset, for the start of tracking
  bit status_read [int];
  int peak_clear_edge = -1;
  int peak_set_edge = -1;
  int half_release_edge = -1;

  // scan shift leaves every register undefined, the clk_core phase and port registers included, so nothing at
  // egress is judged until the power-up sequence after it has reloaded the divider
  bit scan_undefined = 1'b0;
  bit scan_reloaded = 1'b0;

  function automatic logic [257:0] outputs_now();
    return {egress_data, egress_valid, egress_tag, egress_rdata, egress_rvalid};
  endfunction

  function automatic bit zero_required(int launch);
    return launch >= zero_from && launch <= zero_until;
  endfunction

  // samples
  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] idle_word();
    logic [127:0] word;
    word = random_word();
    if (word[127:112] == SIGNATURE) begin
      word[112] = ~word[112];
    end
    return word;
  endfunction

  function automatic logic [127:0] stream_word(longint count);
    longint position;
    if (!stream_from_array) begin
      return random_word();
    end
    position = count - stream_base;
    if (stream_periodic) begin
      position = ((position % stream_period) + stream_period) % stream_period;
      return stream_samples[position];
    end
    if (position >= 0 && position < 2048) begin
      return stream_samples[position];
    end
    return random_word();
  endfunction

  // word driven one clk_core edge after a clk_qtr rising edge
  function automatic void drive_word();
    ingress_t next;
    next = '{word: '0, valid: 1'b0, kind: WORD_IDLE, id: -1};
    if (force_queue.size() > 0) begin
      next = force_queue.pop_front();
    end else begin
      slot++;
      if (packet_queue.size() > 0) begin
        next = packet_queue.pop_front();
      end else if (stream_on && (stream_gapless || slot % 59 != 0)) begin
        // the sample count stands still through a clk_qtr reset, so a stream word there would repeat the first
        // accepted one and could be matched to it. Slots that cannot be accepted carry random data instead.
        next.word = qtr_edge + 1 < qtr_accept_from ? random_word() : stream_word(sample_count);
        next.valid = 1'b1;
        next.kind = WORD_SAMPLE;
      end else if (stream_on) begin
        next.word = idle_word();
      end
    end
    pins = next;
    ingress_data <= next.word;
    ingress_valid <= next.valid;
  endfunction

  function automatic void note_beam(int n, int beam);
    beam_write_edge.push_back(n);
    beam_write_value.push_back(beam);
    if (beam_write_edge.size() > 64) begin
      void'(beam_write_edge.pop_front());
      beam_before_writes = beam_write_value.pop_front();
    end
  endfunction

  function automatic void note_write(int n, logic [15:0] address, logic [63:0] data);
    if (address == REG_TRACK_CONFIG) begin
      note_beam(n, int'(data[31:30]));
    end
    if (address == REG_CONTROL) begin
      if (data[3] && !enable_written) begin
        enable_edge = n;
      end
      enable_written = data[3];
    end
  endfunction

  // TRACK_BEAM values that a point between edges first and last may read: the one in force before first, and every
  // one written from first to last
  function automatic logic [3:0] beam_choices(int first, int last);
    logic [3:0] choices;
    int value;
    choices = '0;
    value = beam_before_writes;
    for (int i = 0; i < beam_write_edge.size(); i++) begin
      if (beam_write_edge[i] < first) begin
        value = beam_write_value[i];
      end else if (beam_write_edge[i] <= last) begin
        choices[beam_write_value[i]] = 1'b1;
      end
    end
    choices[value] = 1'b1;
    return choices;
  endfunction

  // Tracking starts after the last of three events: the TRACK_ENABLE write, PEAK_VALID rising (after the last STATUS
  // read that returned it clear, at or before the first that returned it set) and the end of a clk_half reset. The
  // start reads TRACK_BEAM as it was before that event or as written up to 4 cycles after it.
  function automatic logic [3:0] start_choices(int m);
    int first;
    int last;
    first = enable_edge;
    last = enable_edge;
    if (peak_clear_edge + 1 > first) first = peak_clear_edge + 1;
    if (peak_set_edge < 0) last = m;
    else if (peak_set_edge > last) last = peak_set_edge;
    if (half_release_edge > first) first = half_release_edge;
    if (half_release_edge > last) last = half_release_edge;
    return beam_choices(first, last + 4);
  endfunction

  function automatic void note_status(int id, int n, logic [63:0] data);
    if (!status_read.exists(id)) return;
    status_read.delete(id);
    if (!data[PEAK_VALID]) begin
      peak_clear_edge = n;
      peak_set_edge = -1;
    end else if (peak_set_edge < 0) begin
      peak_set_edge = n;
    end
  endfunction

  // word sampled at clk_qtr edge n
  function automatic void sample_ingress(int n);
    bit accept;
    bit optional;
    optional = qtr_in_reset && qtr_reset_from_running && n < qtr_reset_edge + 4;
    accept = !qtr_in_reset && n >= qtr_accept_from;
    if (pins.kind == WORD_SAMPLE) begin
      if (accept || optional) begin
        sample_expect.push_back('{data: pins.word, edge_in: n, optional: optional});
      end
      if (accept) begin
        history[sample_count % HISTORY] = pins.word;
        history_edge[sample_count % HISTORY] = n;
        sample_count++;
      end
    end else if (pins.kind == WORD_WRITE || pins.kind == WORD_READ || pins.kind == WORD_BAD) begin
      if (pins.kind == WORD_WRITE && accept) begin
        note_write(n, pins.word[79:64], pins.word[63:0]);
      end
      packet_edge[pins.id] = n;
      packet_count[pins.id] = sample_count;
      packet_state[pins.id] = accept ? PACKET_ACCEPTED : optional ? PACKET_OPTIONAL : PACKET_DROPPED;
      if (pins.kind == WORD_READ && (accept || optional)) begin
        read_expect.push_back('{id: pins.id, edge_in: n, optional: optional});
        if (pins.word[79:64] == REG_STATUS) status_read[pins.id] = 1'b1;
      end
      if (pins.kind == WORD_READ && optional && n == qtr_reset_edge) begin
        reads_at_qtr_reset++;
      end
    end
    pins.kind = WORD_IDLE;
  endfunction

  // clk_qtr reset as sampled at edge n
  function automatic void sample_qtr_reset(int n);
    if (zero_from == NEVER) begin
      qtr_reset_edge = n;
      zero_from = n + 4;
    end
    if (!rst_qtr_n) begin
      if (!sync_sampled && !div_sync) begin
        qtr_low_edges++;
      end
      if (!qtr_in_reset) begin
        qtr_in_reset = 1'b1;
        qtr_reset_edge = n;
        qtr_reset_from_running = n >= qtr_accept_from;
        qtr_accept_from = NEVER;
        zero_from = n + 4;
        zero_until = NEVER;
        sample_count = 0;
        note_beam(n, 0);
        enable_written = 1'b0;
        peak_clear_edge = n;
        peak_set_edge = -1;
        note($sformatf("rst_qtr_n first sampled low at clk_qtr edge %0d", n));
      end
    end else begin
      qtr_low_edges = 0;
      if (qtr_in_reset) begin
        qtr_in_reset = 1'b0;
        qtr_accept_from = n + 4;
        zero_until = n + 3;
        sample_count = 0;
        note($sformatf("rst_qtr_n first sampled high at clk_qtr edge %0d", n));
      end
    end
  endfunction

  function automatic void sample_half_reset();
    if (!rst_half_n) begin
      if (!sync_sampled && !div_sync) begin
        half_low_edges++;
      end
      if (!half_in_reset) begin
        half_in_reset = 1'b1;
        half_reset_qtr = qtr_edge;
        tag_clear_allowed = 1'b1;
        half_zero_pending = 1'b1;
        half_zero_deadline = qtr_edge + 10;
      end
    end else begin
      half_low_edges = 0;
      if (half_in_reset) begin
        half_in_reset = 1'b0;
        half_release_core = core_edge;
        half_release_edge = qtr_edge;
      end
    end
  endfunction

  // egress as launched at clk_qtr edge m, sampled two clk_core edges later
  function automatic void check_egress(int m);
    int latency;
    if (scan_undefined) begin
      return;
    end
    if (!judging) begin
      if (m < zero_from) begin
        return;
      end
      judging = 1'b1;
      last_tag = '0;
      tag_previous = '0;
    end
    if (zero_required(m)) begin
      if (egress_valid || egress_data != 0 || egress_rvalid || egress_rdata != 0 || egress_tag != 0) begin
        fail($sformatf("egress outputs not zero during the clk_qtr reset (launch edge %0d)", m));
      end
      if (half_zero_pending) begin
        half_zero_pending = 1'b0;
      end
      return;
    end

    // data and readback rules
    if (!egress_valid && egress_data != 0) begin
      fail($sformatf("egress_data %h while egress_valid is low", egress_data));
    end
    if (!egress_rvalid && egress_rdata != 0) begin
      fail($sformatf("egress_rdata %h while egress_rvalid is low", egress_rdata));
    end

    // pass-through, with late optional words taken as dropped
    for (int i = sample_expect.size() - 1; i >= 0; i--) begin
      if (sample_expect[i].optional && sample_expect[i].edge_in + PASS_LATENCY < m + 1) begin
        sample_expect.delete(i);
      end
    end
    if (egress_valid) begin
      while (sample_expect.size() > 0 && sample_expect[0].optional && sample_expect[0].data != egress_data) begin
        void'(sample_expect.pop_front());
      end
      if (sample_expect.size() > 0 && sample_expect[0].data != egress_data) begin
        int found;
        found = -1;
        for (int i = 1; i < sample_expect.size() && i < 16 && found < 0; i++) begin
          if (sample_expect[i].data == egress_data) found = i;
        end
        if (found < 0) begin
          fail($sformatf("egress word %h, expected %h (sampled at edge %0d)", egress_data, sample_expect[0].data,
                         sample_expect[0].edge_in));
          void'(sample_expect.pop_front());
        end else begin
          for (int i = 0; i < found; i++) begin
            if (!sample_expect[0].optional) begin
              fail($sformatf("sample %h sampled at edge %0d lost", sample_expect[0].data, sample_expect[0].edge_in));
            end
            void'(sample_expect.pop_front());
          end
        end
      end
      if (sample_expect.size() == 0) begin
        fail($sformatf("egress word %h with no sample owed", egress_data));
      end else if (sample_expect[0].data == egress_data) begin
        latency = m + 1 - sample_expect[0].edge_in;
        if (latency != PASS_LATENCY) begin
          fail($sformatf("pass-through latency %0d clk_qtr cycles (sampled at edge %0d)", latency,
                         sample_expect[0].edge_in));
        end
        if (latency > latency_max) latency_max = latency;
        samples_checked++;
        void'(sample_expect.pop_front());
      end
    end
    while (sample_expect.size() > 0 && sample_expect[0].edge_in + PASS_LATENCY + 8 < m + 1) begin
      if (!sample_expect[0].optional) begin
        fail($sformatf("sample %h sampled at edge %0d never left", sample_expect[0].data, sample_expect[0].edge_in));
      end
      void'(sample_expect.pop_front());
    end

    // readback
    while (read_expect.size() > 0 && read_expect[0].optional
           && read_expect[0].edge_in + READBACK_LATENCY < m + 1) begin
      packet_state[read_expect[0].id] = PACKET_DROPPED;
      void'(read_expect.pop_front());
    end
    if (egress_rvalid) begin
      if (read_expect.size() == 0 || read_expect[0].edge_in + READBACK_LATENCY != m + 1) begin
        fail($sformatf("readback word %h at edge %0d with no read owed there", egress_rdata, m + 1));
      end else begin
        read_data[read_expect[0].id] = egress_rdata;
        packet_state[read_expect[0].id] = PACKET_ANSWERED;
        note_status(read_expect[0].id, read_expect[0].edge_in, egress_rdata);
        void'(read_expect.pop_front());
      end
    end else if (read_expect.size() > 0 && read_expect[0].edge_in + READBACK_LATENCY <= m + 1) begin
      if (!read_expect[0].optional) begin
        fail($sformatf("no readback word at edge %0d for the read sampled at edge %0d", m + 1,
                       read_expect[0].edge_in));
      end
      packet_state[read_expect[0].id] = PACKET_DROPPED;
      void'(read_expect.pop_front());
    end

    check_tag(m);
  endfunction

  // BEAM names a TRACK_BEAM value in force at the point before the occasion: the start, or the previous occasion's
  // end, after its last sample and no more than 64 cycles before its tag. After a clk_core reset that ended since the
  // last tag, occasions may have been dropped, and the last one's skip is the point: it comes once the reads that
  // the reset held have been served, taken here as within 64 cycles of the reset's end, which holds for resets of
  // up to two occasion periods, the longest that the bench applies while tracking.
  function automatic void check_beam(int m, logic [63:0] tag, bit restart);
    logic [3:0] choices;
    if (tag[31:29] != 0) begin
      fail($sformatf("egress_tag %h has bits 31:29 set", tag));
    end
    if (restart) begin
      if (enable_edge < 0) begin
        fail($sformatf("bench: egress_tag %h with no TRACK_ENABLE write seen", tag));
        return;
      end
      choices = start_choices(m);
    end else if (core_release_edge > last_tag_edge) begin
      choices = beam_choices(last_tag_edge - 64, core_release_edge + 64);
    end else begin
      choices = beam_choices(last_tag_edge - 64, last_tag_edge);
    end
    if (!choices[tag[27:26]]) begin
      fail($sformatf("egress_tag %h names beam %0d, where TRACK_BEAM allows beams %b (launch edge %0d)", tag,
                     tag[27:26], choices, m));
    end
  endfunction

  // tag rules: zero until an occasion, changes only at an occasion or a reset
  function automatic void check_tag(int m);
    logic [63:0] tag;
    bit restart;
    tag = egress_tag;

    // SATURATED moves only at the edge at which the other fields take a new tag, and is clear until an occasion
    if (tag[28] != tag_previous[28]) begin
      if ({tag[63:29], tag[27:0]} == {tag_previous[63:29], tag_previous[27:0]}) begin
        fail($sformatf("egress_tag bit 28 changed alone, from %h to %h (launch edge %0d)", tag_previous, tag, m));
      end else if (tag[28]) begin
        saturated_rises++;
      end else if (tag == 0) begin
        saturated_clears++;
      end else begin
        saturated_falls++;
      end
    end
    if (tag[28] && !tag[55]) begin
      fail($sformatf("egress_tag %h has bit 28 set before an occasion", tag));
    end
    tag_previous = tag;

    if (half_zero_pending && tag == 0) begin
      half_zero_pending = 1'b0;
    end
    if (half_zero_pending && m >= half_zero_deadline) begin
      fail($sformatf("egress_tag still %h %0d clk_qtr cycles after rst_half_n was sampled low", tag,
                     m - half_reset_qtr));
      half_zero_pending = 1'b0;
    end
    if (half_in_reset && m >= half_reset_qtr + 10 && tag != 0) begin
      fail($sformatf("egress_tag %h during the clk_half reset", tag));
    end
    // an occasion that the bench lets complete during the reset gives a new tag there, checked as a change
    if ((m >= qtr_reset_edge && m < zero_from) || (m > zero_until && m <= zero_until + 2)) begin
      if (tag == 0) begin
        return;
      end
      if (tag != last_tag && !tag_change_in_qtr_reset) begin
        fail($sformatf("egress_tag %h around the clk_qtr reset, expected zero or %h", tag, last_tag));
        return;
      end
    end
    if (tag == last_tag) begin
      return;
    end
    if (tag == 0) begin
      if (!tag_clear_allowed) begin
        fail($sformatf("egress_tag cleared from %h with no clk_half reset", last_tag));
      end
    end else begin
      if (!tag[55]) begin
        fail($sformatf("egress_tag %h changed with VALID low", tag));
      end
      restart = tag[63:56] == 8'd1 && (last_tag == 0 || tag_restart_allowed);
      if (restart) begin
        tag_restart_allowed = 1'b0;
      end else if (last_tag == 0 || tag[63:56] != last_tag[63:56] + 8'd1) begin
        fail($sformatf("egress_tag changed from %h to %h, not one occasion later", last_tag, tag));
      end
      check_beam(m, tag, restart);
      tag_clear_allowed = 1'b0;
    end
    tag_change_edge.push_back(m);
    tag_change_value.push_back(tag);
    last_tag = tag;
    last_tag_edge = m;
  endfunction

  // one clk_core rising edge
  always @(posedge clk_core) begin
    bit qtr_rise;
    bit half_rise;
    logic [257:0] outputs;

    core_edge++;
    if (core_edge > watchdog_edges) begin
      fail($sformatf("watchdog: run %s still going after %0d clk_core cycles", test_name, watchdog_edges));
      finish_run();
    end

    // the roots run on scan_clk in scan mode, so the divider, the reset models and the output checks wait
    if (scan_mode) begin
      outputs_last = outputs_now();
      qtr_rose_last = 1'b0;
    end else begin
      // outputs move only at a clk_qtr rising edge
      outputs = outputs_now();
      if (judging && outputs != outputs_last && !qtr_rose_last) begin
        fail($sformatf("egress outputs changed at clk_core edge %0d, which follows no clk_qtr rising edge", core_edge));
      end
      outputs_last = outputs;

      qtr_rise = phase_count == 2'd1 && !sync_sampled;
      half_rise = qtr_rise || phase_count == 2'd3;
      if (phase_known && qtr_rise && sync_fall_edge >= 0) begin
        if (core_edge != sync_fall_edge + 1) begin
          fail($sformatf("bench divider model: clk_qtr rises at edge %0d, not one after edge %0d", core_edge,
                         sync_fall_edge));
        end
        sync_fall_edge = -1;
      end
      if (sync_sampled && !div_sync && sync_high_edges >= 3) begin
        sync_fall_edge = core_edge;
      end
      if (sync_sampled) begin
        sync_high_edges++;
        if (sync_high_edges >= 4) begin
          phase_known = 1'b1;
          if (scan_undefined && !rst_core_n && !rst_half_n && !rst_qtr_n) begin
            scan_reloaded = 1'b1;
          end
        end
        qtr_low_edges = 0;
        half_low_edges = 0;
      end else begin
        sync_high_edges = 0;
      end
      if (sync_sampled && phase_count == 2'd1) begin
        phase_count = 2'd1;
      end else begin
        phase_count = phase_count + 2'd1;
      end
      sync_sampled = div_sync;

      // clk_core reset
      if (!rst_core_n) begin
        core_low_edges++;
        if (!core_in_reset) begin
          core_in_reset = 1'b1;
          core_accept_from = 64'h7FFF_FFFF_FFFF;
        end
      end else begin
        core_low_edges = 0;
        if (core_in_reset) begin
          core_in_reset = 1'b0;
          core_accept_from = core_edge + 4;
          core_release_edge = qtr_edge;
        end
      end

      qtr_rose_last = 1'b0;
      if (phase_known) begin
        if (half_rise) begin
          sample_half_reset();
        end
        if (qtr_rise) begin
          qtr_edge++;
          qtr_offset = 0;
          qtr_rose_last = 1'b1;
          qtr_edge_core[qtr_edge % EDGE_HISTORY] = core_edge;

          // first clk_qtr edge after the power-up pulse, where the hub counter and the model agree again
          if (scan_reloaded) begin
            scan_undefined = 1'b0;
            scan_reloaded = 1'b0;
            judging = 1'b0;
            sample_expect.delete();
            read_expect.delete();
          end
          sample_qtr_reset(qtr_edge);
          sample_ingress(qtr_edge);
          -> qtr_tick;
        end else begin
          qtr_offset++;
        end
        if (qtr_offset == 1) begin
          drive_word();
        end
        if (qtr_offset == 2) begin
          check_egress(qtr_edge);
        end
      end
    end
    -> core_tick;
  end

  // read-write registers as the bench last wrote them
  logic [63:0] image [int];

  function automatic logic [63:0] writable(logic [15:0] address);
    case (address)
      REG_CONTROL: return CONTROL_MASK;
      REG_CAPTURE_AT: return 64'hFFFF_FFFF;
      REG_QUANT: return QUANT_MASK;
      REG_SEARCH_CONFIG: return SEARCH_CONFIG_MASK;
      REG_TRACK_CONFIG: return TRACK_CONFIG_MASK;
      REG_OCCASION: return '1;
      REG_BASELINE: return 64'hFFFF_FFFF;
      REG_RANGE_SCALE: return 64'hFFFF;
      default: return '0;
    endcase
  endfunction

  function automatic void image_reset();
    image[REG_CONTROL] = '0;
    image[REG_CAPTURE_AT] = '0;
    image[REG_QUANT] = QUANT_RESET;
    image[REG_SEARCH_CONFIG] = SEARCH_CONFIG_RESET;
    image[REG_TRACK_CONFIG] = TRACK_CONFIG_RESET;
    image[REG_OCCASION] = '0;
    image[REG_BASELINE] = '0;
    image[REG_RANGE_SCALE] = RANGE_SCALE_RESET;
  endfunction

  // packets
  function automatic int queue_packet(word_kind_t kind, logic [127:0] word, bit urgent);
    int id;
    id = next_id++;
    packet_state[id] = PACKET_PENDING;
    if (urgent) begin
      force_queue.push_back('{word: word, valid: 1'b0, kind: kind, id: id});
    end else begin
      packet_queue.push_back('{word: word, valid: 1'b0, kind: kind, id: id});
    end
    return id;
  endfunction

  function automatic int send_write(logic [15:0] address, logic [63:0] data);
    if (image.exists(address)) begin
      image[address] = data & writable(address);
    end
    return queue_packet(WORD_WRITE, make_packet(TYPE_WRITE, address, data, 16'($urandom)), 1'b0);
  endfunction

  function automatic int send_read(logic [15:0] address);
    return queue_packet(WORD_READ, make_packet(TYPE_READ, address, {$urandom, $urandom}, 16'($urandom)), 1'b0);
  endfunction

  function automatic int low_edges(string domain);
    case (domain)
      "core": return core_low_edges;
      "half": return half_low_edges;
      default: return qtr_low_edges;
    endcase
  endfunction

  // register image kept by the bench
  logic [63:0] control_bits = '0;
  logic [63:0] replica_image [2][256];
  int lanes = 8;
  int qshift = 8;
  int last_lag = 511;
  int power_shift = 8;
  int replica_select = 0;
  int replica_base = 0;
  int expected_header_errors = 0;
  int expected_conflicts = 0;
  int expected_searches = 0;

  // chip n of the replica in force, as +1 or -1 for each part
  function automatic void chip(int n, output int chip_i, output int chip_q);
    logic [63:0] word;
    word = replica_image[replica_select][(replica_base + n / 32) % 256];
    chip_i = word[2 * (n % 32)] ? -1 : 1;
    chip_q = word[2 * (n % 32) + 1] ? -1 : 1;
  endfunction

  // vectors from the reference model
  logic [63:0] case_params [8];
  logic [127:0] case_samples [2048];
  logic [63:0] case_replica [64];
  logic [31:0] case_profile [512];
  string case_name = "";

  function automatic longint elapsed_core(int edge_index);
    return qtr_edge_core[qtr_edge % EDGE_HISTORY] - qtr_edge_core[edge_index % EDGE_HISTORY];
  endfunction

  function automatic int passes(int lag_limit);
    return ((lag_limit + lanes) / lanes) * 4;
  endfunction

  function automatic int search_cycles(int lag_limit);
    return passes(lag_limit) * PASS_CYCLES + SEARCH_TAIL;
  endfunction

  // wait bound for a search in clk_qtr cycles of one STATUS read each, with a quarter of margin and 64 cycles
  // for the packets around it
  function automatic int search_reads(int lag_limit);
    return search_cycles(lag_limit) * 5 / 16 + 64;
  endfunction

  // correlation of the captured window, as the bench computes it
  int window_i [4][2048];
  int window_q [4][2048];

  function automatic void quantize_window(input logic [127:0] samples [2048], int shift);
    for (int k = 0; k < 2048; k++) begin
      for (int b = 0; b < 4; b++) begin
        window_i[b][k] = quantize(samples[k][32 * b +: 16], shift);
        window_q[b][k] = quantize(samples[k][32 * b + 16 +: 16], shift);
      end
    end
  endfunction

  function automatic logic [31:0] profile_entry(int lag, int shift);
    longint total;
    longint power;
    longint sum_i;
    longint sum_q;
    int chip_i;
    int chip_q;
    total = 0;
    for (int b = 0; b < 4; b++) begin
      sum_i = 0;
      sum_q = 0;
      for (int m = lag; m < 2048; m++) begin
        chip(m - lag, chip_i, chip_q);
        sum_i += window_i[b][m] * chip_i + window_q[b][m] * chip_q;
        sum_q += window_q[b][m] * chip_i - window_i[b][m] * chip_q;
      end
      power = (sum_i * sum_i + sum_q * sum_q) >> shift;
      if (power > 64'hFFFF_FFFF) power = 64'hFFFF_FFFF;
      total += power;
    end
    if (total > 64'hFFFF_FFFF) total = 64'hFFFF_FFFF;
    return total[31:0];
  endfunction

  // tracker arithmetic on the samples sent
  int track_beam = 0;
  int integ_len = 1024;
  int kp_shift = 4;
  int ki_shift = 0;
  bit ki_enable = 1'b0;
  int disc_shift = 16;
  longint baseline = 0;
  longint range_scale = 64'h1384;
  longint previous_rate = 0;
  int lag_estimate = 0;

  function automatic void sample_parts(longint count, int beam, output longint part_i, output longint part_q);
    logic [127:0] word;
    word = history[count % HISTORY];
    part_i = quantize(word[32 * beam +: 16], qshift);
    part_q = quantize(word[32 * beam + 16 +: 16], qshift);
  endfunction

  function automatic void interpolate(longint position, int mu, int beam, output longint y_i, output longint y_q);
    longint a_i, b_i, c_i, d_i, a_q, b_q, c_q, d_q;
    sample_parts(position - 1, beam, a_i, a_q);
    sample_parts(position, beam, b_i, b_q);
    sample_parts(position + 1, beam, c_i, c_q);
    sample_parts(position + 2, beam, d_i, d_q);
    y_i = farrow(a_i, b_i, c_i, d_i, mu);
    y_q = farrow(a_q, b_q, c_q, d_q, mu);
  endfunction

  // one occasion at a constant delay: discriminator and prompt power
  function automatic void occasion_at_delay(longint occasion, int delay_int, int mu, int length, int beam,
                                            output longint disc, output longint prompt_power);
    longint early_i, early_q, prompt_i, prompt_q, late_i, late_q;
    longint sum_early_i, sum_early_q, sum_prompt_i, sum_prompt_q, sum_late_i, sum_late_q;
    longint position;
    int chip_i;
    int chip_q;
    sum_early_i = 0;
    sum_early_q = 0;
    sum_prompt_i = 0;
    sum_prompt_q = 0;
    sum_late_i = 0;
    sum_late_q = 0;
    for (int n = 0; n < length; n++) begin
      position = occasion + delay_int + n;
      interpolate(position, mu, beam, prompt_i, prompt_q);
      if (mu >= 512) begin
        interpolate(position, mu - 512, beam, early_i, early_q);
        interpolate(position + 1, mu - 512, beam, late_i, late_q);
      end else begin
        interpolate(position - 1, mu + 512, beam, early_i, early_q);
        interpolate(position, mu + 512, beam, late_i, late_q);
      end
      chip(n, chip_i, chip_q);
      sum_early_i += early_i * chip_i + early_q * chip_q;
      sum_early_q += early_q * chip_i - early_i * chip_q;
      sum_prompt_i += prompt_i * chip_i + prompt_q * chip_q;
      sum_prompt_q += prompt_q * chip_i - prompt_i * chip_q;
      sum_late_i += late_i * chip_i + late_q * chip_q;
      sum_late_q += late_q * chip_i - late_i * chip_q;
    end
    disc = saturate((sum_late_i * sum_late_i + sum_late_q * sum_late_q
                     - sum_early_i * sum_early_i - sum_early_q * sum_early_q) >>> disc_shift, 32);
    prompt_power = (sum_prompt_i * sum_prompt_i + sum_prompt_q * sum_prompt_q) >> disc_shift;
    if (prompt_power > 64'hFFFF_FFFF) prompt_power = 64'hFFFF_FFFF;
  endfunction

  function automatic int effective_integ_len();
    if (integ_len > 2048) return 2048;
    if (integ_len < 16) return 16;
    return integ_len;
  endfunction

  function automatic logic [63:0] track_config_data();
    return {32'h0, 2'(track_beam), 1'b0, 5'(disc_shift), 3'h0, 1'(ki_enable), 4'(ki_shift), 4'(kp_shift),
            12'(integ_len)};
  endfunction

  // bench image of the configuration after a clk_qtr reset
  function automatic void bench_config_reset();
    image_reset();
    control_bits = '0;
    qshift = 8;
    last_lag = 511;
    power_shift = 8;
    replica_select = 0;
    replica_base = 0;
    track_beam = 0;
    integ_len = 1024;
    kp_shift = 4;
    ki_shift = 0;
    ki_enable = 1'b0;
    disc_shift = 16;
    baseline = 0;
    range_scale = 64'h1384;
    expected_header_errors = 0;
    expected_conflicts = 0;
    expected_searches = 0;
  endfunction

  // first occasion aligned with the replayed window, at least the given number of samples ahead
  function automatic longint aligned_occasion(longint capture_at, int ahead, int period);
    return capture_at + ((sample_count + ahead - capture_at) / period + 1) * period;
  endfunction

  // tracking stream: replica chips linearly interpolated at a fractional delay on the tracked beam
  function automatic void synthesize_stream(int lag, int tenths, int amplitude, int period = 1024);
    int chip_i0, chip_q0, chip_i1, chip_q1;
    int value_i, value_q;
    logic [127:0] word;
    for (int s = 0; s < 1024; s++) begin
      word = '0;
      for (int b = 0; b < 4; b++) begin
        value_i = $urandom_range(600) - 300;
        value_q = $urandom_range(600) - 300;
        if (b == track_beam) begin
          chip((s - lag + 1024) % period, chip_i0, chip_q0);
          chip((s - lag - 1 + 1024) % period, chip_i1, chip_q1);
          value_i += ((10 - tenths) * chip_i0 + tenths * chip_i1) * amplitude * 256 / 10;
          value_q += ((10 - tenths) * chip_q0 + tenths * chip_q1) * amplitude * 256 / 10;
        end else if (b == (track_beam + 2) % 4) begin
          chip((s - lag - 9 + 1024) % period, chip_i0, chip_q0);
          value_i += chip_i0 * amplitude * 64;
          value_q += chip_q0 * amplitude * 64;
        end
        word[32 * b +: 16] = 16'(value_i);
        word[32 * b + 16 +: 16] = 16'(value_q);
      end
      stream_samples[s] = word;
      stream_samples[s + 1024] = word;
    end
  endfunction

  // a path on every beam, the replica chips linearly interpolated at lag + path_tenths / 10
  int path_tenths [4];
  int path_amplitude [4];

  function automatic void synthesize_beams(int lag);
    int chip_i0, chip_q0, chip_i1, chip_q1;
    int value_i, value_q;
    logic [127:0] word;
    for (int s = 0; s < 1024; s++) begin
      word = '0;
      chip((s - lag + 1024) % 1024, chip_i0, chip_q0);
      chip((s - lag - 1 + 1024) % 1024, chip_i1, chip_q1);
      for (int b = 0; b < 4; b++) begin
        value_i = $urandom_range(600) - 300;
        value_q = $urandom_range(600) - 300;
        value_i += ((10 - path_tenths[b]) * chip_i0 + path_tenths[b] * chip_i1) * path_amplitude[b] * 256 / 10;
        value_q += ((10 - path_tenths[b]) * chip_q0 + path_tenths[b] * chip_q1) * path_amplitude[b] * 256 / 10;
        word[32 * b +: 16] = 16'(value_i);
        word[32 * b + 16 +: 16] = 16'(value_q);
      end
      stream_samples[s] = word;
      stream_samples[s + 1024] = word;
    end
  endfunction

  // delay at which the discriminator of the specification crosses zero for the samples sent
  function automatic real equilibrium(longint occasion, int lag, int length, int beam);
    longint disc;
    longint power;
    int low;
    int high;
    int middle;
    low = 0;
    high = 1023;
    occasion_at_delay(occasion, lag, low, length, beam, disc, power);
    if (disc <= 0) return real'(lag);
    occasion_at_delay(occasion, lag, high, length, beam, disc, power);
    if (disc > 0) return real'(lag + 1);
    while (high - low > 1) begin
      middle = (low + high) / 2;
      occasion_at_delay(occasion, lag, middle, length, beam, disc, power);
      if (disc > 0) low = middle;
      else high = middle;
    end
    return real'(lag) + real'(high) / 1024.0;
  endfunction

  // the tasks sit in a class because Verilator inlines every call of a module task, which made the bench
  // too large to compile. Static class tasks are compiled once.
  class bench;

    static task automatic abort_run();
      finish_run();
      wait (1'b0);
    endtask

    // waiting
    static task automatic wait_qtr(int cycles);
      repeat (cycles) @(qtr_tick);
    endtask

    static task automatic wait_core(int cycles);
      repeat (cycles) @(core_tick);
    endtask

    static task automatic wait_until_edge(int edge_index);
      while (qtr_edge < edge_index) @(qtr_tick);
    endtask

    static task automatic wait_samples(longint count);
      int guard;
      guard = 0;
      while (sample_count < count) begin
        @(qtr_tick);
        guard++;
        if (guard > 400000) begin
          fail($sformatf("sample count stuck at %0d waiting for %0d", sample_count, count));
          abort_run();
        end
      end
    endtask

    // a fraction of a clk_core period after the next rising edge
    static task automatic after_edge(real fraction);
      @(posedge clk_core);
      #(period_ns * fraction);
    endtask

    static task automatic write_reg(logic [15:0] address, logic [63:0] data);
      void'(send_write(address, data));
    endtask

    static task automatic wait_packet(int id);
      int guard;
      guard = 0;
      while (packet_state[id] == PACKET_PENDING || packet_state[id] == PACKET_ACCEPTED
             || packet_state[id] == PACKET_OPTIONAL) begin
        if (packet_state[id] != PACKET_PENDING && (packet_edge[id] + 12 < qtr_edge)) begin
          break;
        end
        @(qtr_tick);
        guard++;
        if (guard > 20000) begin
          fail($sformatf("packet %0d never sent", id));
          abort_run();
        end
      end
    endtask

    static task automatic wait_read(int id, output logic [63:0] data);
      int guard;
      guard = 0;
      while (packet_state[id] != PACKET_ANSWERED && packet_state[id] != PACKET_DROPPED) begin
        @(qtr_tick);
        guard++;
        if (guard > 20000) begin
          fail($sformatf("read %0d never answered", id));
          abort_run();
        end
      end
      if (packet_state[id] == PACKET_DROPPED) begin
        fail($sformatf("read %0d sampled at edge %0d got no readback word", id, packet_edge[id]));
        data = '0;
      end else begin
        data = read_data[id];
      end
    endtask

    static task automatic read_reg(logic [15:0] address, output logic [63:0] data);
      int id;
      id = send_read(address);
      wait_read(id, data);
    endtask

    static task automatic expect_reg(logic [15:0] address, logic [63:0] expected, logic [63:0] mask, string what);
      logic [63:0] data;
      read_reg(address, data);
      if ((data & mask) != (expected & mask)) begin
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
      end
    endtask

    static task automatic flush_packets();
      while (packet_queue.size() > 0 || force_queue.size() > 0) @(qtr_tick);
      wait_qtr(READBACK_LATENCY + 2);
    endtask

    // divider and resets
    static task automatic pulse_div_sync(int edges);
      after_edge(0.2);
      div_sync = 1'b1;
      repeat (edges) @(posedge clk_core);
      #(period_ns * 0.2);
      div_sync = 1'b0;
    endtask

    // pulse whose first sampling edge lies offset clk_core edges after a clk_qtr rising edge
    static task automatic pulse_div_sync_at(int offset, int edges);
      @(qtr_tick);
      while (qtr_offset != (offset + 3) % 4) @(core_tick);
      #(period_ns * 0.2);
      div_sync = 1'b1;
      repeat (edges) @(posedge clk_core);
      #(period_ns * 0.2);
      div_sync = 1'b0;
    endtask

    // scan shift on scan_clk. Both switches fall where clk_core is low and the count is 1, which leaves both
    // divided clocks low, so the root muxes make no edge.
    static task automatic scan_shift(int cycles);
      stream_on = 1'b0;
      flush_packets();
      wait_qtr(PASS_LATENCY + 2);
      @(core_tick);
      while (phase_count != 2'd1) @(core_tick);
      #(period_ns * 0.7);
      scan_undefined = 1'b1;
      judging = 1'b0;
      scan_cycles = cycles;
      -> scan_start;
      @(scan_end);
    endtask

    static task automatic set_reset(string domain, logic level);
      case (domain)
        "core": rst_core_n = level;
        "half": rst_half_n = level;
        "qtr": rst_qtr_n = level;
        default: fail($sformatf("no reset named %s", domain));
      endcase
    endtask

    // reset held until its own clock has sampled it low the given number of times
    static task automatic reset_pulse(string domain, int edges);
      @(posedge clk_core);
      #(period_ns * (0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0));
      set_reset(domain, 1'b0);
      while (low_edges(domain) < edges) @(core_tick);
      #(period_ns * (0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0));
      set_reset(domain, 1'b1);
    endtask

    static task automatic assert_reset(string domain);
      @(posedge clk_core);
      #(period_ns * (0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0));
      set_reset(domain, 1'b0);
    endtask

    static task automatic release_reset(string domain, int edges);
      while (low_edges(domain) < edges) @(core_tick);
      #(period_ns * (0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0));
      set_reset(domain, 1'b1);
    endtask

    static task automatic power_up();
      int lanes_unused;
      rst_core_n = 1'b0;
      rst_half_n = 1'b0;
      rst_qtr_n = 1'b0;
      div_sync = 1'b0;
      repeat ($urandom_range(10, 3)) @(posedge clk_core);
      pulse_div_sync($urandom_range(12, 4));
      wait (phase_known);
      fork
        release_reset("core", 8 + $urandom_range(4));
        release_reset("half", 8 + $urandom_range(2));
        release_reset("qtr", 8 + $urandom_range(2));
      join
      wait (!qtr_in_reset);
      wait_until_edge(qtr_accept_from);
    endtask

    static task automatic check_counters(string what);
      logic [63:0] expected;
      expected = {16'h0, 16'(expected_searches), 16'(expected_conflicts), 16'(expected_header_errors)};
      expect_reg(REG_COUNTERS, expected, '1, what);
    endtask

    static task automatic read_id();
      logic [63:0] id;
      read_reg(REG_ID, id);
      if (id[63:32] != 32'h54535531 || id[31:16] != ID_VERSION || id[7:0] != 0) begin
        fail($sformatf("ID reads %h", id));
      end
      lanes = id[15:8];
      if (lanes < 8 || lanes > 16) begin
        fail($sformatf("ID gives %0d lanes, outside 8 to 16", lanes));
        lanes = 8;
      end
    endtask

    static task automatic set_control(logic [63:0] bits);
      control_bits = bits & CONTROL_MASK;
      write_reg(REG_CONTROL, bits);
    endtask

    static task automatic set_search_config(int new_qshift, int new_last_lag, int new_power_shift, int select, int base);
      qshift = new_qshift;
      last_lag = new_last_lag;
      power_shift = new_power_shift;
      replica_select = select;
      replica_base = base;
      write_reg(REG_QUANT, 64'(new_qshift));
      write_reg(REG_SEARCH_CONFIG, {24'h0, 8'(base), 7'h0, 1'(select), 4'h0, 4'(new_power_shift), 7'h0,
                                    9'(new_last_lag)});
    endtask

    static task automatic write_replica(int select, int base, input logic [63:0] words [64]);
      for (int w = 0; w < 64; w++) begin
        replica_image[select][base + w] = words[w];
        write_reg((select ? REPLICA1_BASE : REPLICA0_BASE) + 16'(base + w), words[w]);
      end
    endtask

    static task automatic load_case(string name);
      string path;
      int handle;
      foreach (case_profile[i]) case_profile[i] = '0;
      foreach (case_params[i]) case_params[i] = '1;
      path = {`BENCH_CASES, "/", name, "/"};
      handle = $fopen({path, "params.hex"}, "r");
      if (handle == 0) begin
        fail($sformatf("vector file %sparams.hex not found", path));
        abort_run();
      end
      $fclose(handle);
      $readmemh({path, "params.hex"}, case_params);
      $readmemh({path, "replica.hex"}, case_replica);
      $readmemh({path, "samples.hex"}, case_samples);
      $readmemh({path, "profile.hex"}, case_profile, 0, int'(case_params[7]) - 1);
      if (case_params[7] != case_params[1] + 1 || case_params[1] > 511) begin
        fail($sformatf("vectors of %s are malformed", name));
        abort_run();
      end
      case_name = name;
    endtask

    static task automatic configure_case();
      logic [63:0] words [64];
      set_search_config(int'(case_params[0]), int'(case_params[1]), int'(case_params[2]), int'(case_params[3]),
                        int'(case_params[4]));
      foreach (words[w]) words[w] = case_replica[w];
      write_replica(int'(case_params[3]), int'(case_params[4]), words);
    endtask

    // capture of the array stream; the arm packet goes out well before CAPTURE_AT
    static task automatic capture(bit periodic, logic [63:0] flags, output longint capture_at);
      logic [63:0] status;
      int id_arm;
      int id_status;
      flush_packets();
      capture_at = sample_count + 24;
      stream_base = capture_at;
      stream_period = 2048;
      stream_periodic = periodic;
      stream_from_array = 1'b1;
      write_reg(REG_CAPTURE_AT, capture_at);
      id_arm = send_write(REG_CONTROL, CAPTURE_ARM | flags);
      control_bits = flags & CONTROL_MASK;
      id_status = send_read(REG_STATUS);
      wait_read(id_status, status);
      if (!status[CAPTURE_ARMED] || status[WINDOW_VALID]) begin
        fail($sformatf("STATUS %h right after CAPTURE_ARM", status));
      end
      if (packet_count[id_arm] >= capture_at) begin
        fail("bench: arm packet late");
      end
      wait_samples(capture_at + 1024);
      expect_reg(REG_STATUS, 64'h2, 64'h6, "STATUS while capturing");
      wait_samples(capture_at + 2048);
      wait_status(WINDOW_VALID, 1'b1, 64, status);
    endtask

    // polls STATUS once a clk_qtr cycle until the bit has the value
    static task automatic wait_status(int bit_index, bit value, int limit, output logic [63:0] status);
      int ids [$];
      int first_edge;
      bit done;
      done = 1'b0;
      for (int i = 0; i < limit && !done; i++) begin
        ids.push_back(send_read(REG_STATUS));
        @(qtr_tick);
        while (ids.size() > 0 && packet_state[ids[0]] == PACKET_ANSWERED) begin
          status = read_data[ids[0]];
          void'(ids.pop_front());
          if (status[bit_index] == value) begin
            done = 1'b1;
            break;
          end
        end
      end
      while (!done && ids.size() > 0) begin
        wait_read(ids[0], status);
        void'(ids.pop_front());
        done = status[bit_index] == value;
      end
      flush_packets();
      if (!done) begin
        fail($sformatf("STATUS bit %0d did not become %0d within %0d reads", bit_index, value, limit));
      end
    endtask

    // search from SEARCH_START to the first STATUS read that sees it done
    static task automatic run_search(output longint duration, input bit quiet);
      logic [63:0] status;
      logic [63:0] data;
      int id_start;
      int id_status;
      int id_profile;
      int expected;
      int id_poll;
      int ids [$];
      bit done;
      flush_packets();
      expected = passes(last_lag) * PASS_CYCLES;
      id_start = send_write(REG_CONTROL, SEARCH_START | control_bits);
      id_status = send_read(REG_STATUS);
      id_profile = send_read(PROFILE_BASE + 16'($urandom_range(511)));
      wait_read(id_status, status);
      if (!status[SEARCH_BUSY]) begin
        fail($sformatf("STATUS %h right after SEARCH_START shows no search", status));
      end
      wait_read(id_profile, data);
      if (data != 64'h8000_0000_0000_0000) begin
        fail($sformatf("PROFILE read during a search gives %h", data));
      end

      // coarse polling, then one read per clk_qtr cycle near the end
      done = 1'b0;
      while (!done && elapsed_core(packet_edge[id_start]) < expected - 160) begin
        wait_qtr((expected - 96 - int'(elapsed_core(packet_edge[id_start]))) / 4 > 200 ? 200
                 : (expected - 96 - int'(elapsed_core(packet_edge[id_start]))) / 4);
        id_poll = send_read(REG_STATUS);
        wait_read(id_poll, status);
        if (!status[SEARCH_BUSY]) begin
          fail($sformatf("search of %0d passes over after %0d clk_core cycles", passes(last_lag),
                         elapsed_core(packet_edge[id_start])));
          done = 1'b1;
        end
      end
      for (int i = 0; i < search_reads(last_lag) && !done; i++) begin
        ids.push_back(send_read(REG_STATUS));
        @(qtr_tick);
        while (ids.size() > 0 && packet_state[ids[0]] == PACKET_ANSWERED) begin
          status = read_data[ids[0]];
          id_poll = ids.pop_front();
          if (!status[SEARCH_BUSY]) begin
            done = 1'b1;
            break;
          end
        end
      end
      flush_packets();
      if (!done) begin
        fail("search never ended");
        abort_run();
      end
      duration = qtr_edge_core[packet_edge[id_poll] % EDGE_HISTORY] - qtr_edge_core[packet_edge[id_start] % EDGE_HISTORY];
      if (!status[PEAK_VALID]) begin
        fail($sformatf("STATUS %h after a search has PEAK_VALID low", status));
      end
      if (!quiet) begin
        note($sformatf("search over lags 0 to %0d, %0d passes: %0d clk_core cycles from SEARCH_START to STATUS",
                       last_lag, passes(last_lag), duration));
      end
      if (duration < expected || duration > expected + SEARCH_TAIL + 64) begin
        fail($sformatf("search of %0d passes took %0d clk_core cycles, expected %0d plus a tail under 64 and the port latency",
                       passes(last_lag), duration, expected));
      end
      expected_searches++;
    endtask

    static task automatic check_peak(int lag, logic [31:0] power, string what);
      logic [63:0] peak;
      read_reg(REG_PEAK, peak);
      if (peak != {power, 23'h0, 9'(lag)}) begin
        fail($sformatf("%s: PEAK reads %h, expected lag %0d power %h", what, peak, lag, power));
      end
    endtask

    // reads PROFILE entries back to back
    static task automatic read_profile(int first, int last, output logic [31:0] entries [512]);
      int ids [int];
      logic [63:0] data;
      for (int lag = first; lag <= last; lag++) begin
        ids[lag] = send_read(PROFILE_BASE + 16'(lag));
      end
      for (int lag = first; lag <= last; lag++) begin
        wait_read(ids[lag], data);
        if (data[63:32] != 0) begin
          fail($sformatf("PROFILE %0d reads %h after the search", lag, data));
        end
        entries[lag] = data[31:0];
      end
    endtask

    static task automatic check_profile(int first, int last, input logic [31:0] expected [512], string what);
      logic [31:0] entries [512];
      int mismatches;
      read_profile(first, last, entries);
      mismatches = 0;
      for (int lag = first; lag <= last; lag++) begin
        if (entries[lag] != expected[lag]) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("%s: PROFILE %0d reads %h, expected %h", what, lag, entries[lag], expected[lag]));
          end
        end
      end
      if (mismatches > 4) begin
        fail($sformatf("%s: %0d PROFILE entries wrong in all", what, mismatches));
      end
    endtask

    static task automatic set_track_config();
      write_reg(REG_TRACK_CONFIG, {32'h0, 2'(track_beam), 1'b0, 5'(disc_shift), 3'h0, 1'(ki_enable), 4'(ki_shift),
                                   4'(kp_shift), 12'(integ_len)});
      write_reg(REG_BASELINE, 64'(baseline) & 64'hFFFF_FFFF);
      write_reg(REG_RANGE_SCALE, 64'(range_scale));
    endtask

    // waits for the next tag change and returns its launch edge
    static task automatic wait_tag(int limit, output int launch, output logic [63:0] tag);
      int guard;
      guard = 0;
      tag = '0;
      while (tag == 0) begin
        while (tag_change_edge.size() == 0) begin
          @(qtr_tick);
          guard++;
          if (guard > limit) begin
            fail($sformatf("no tag update within %0d clk_qtr cycles", limit));
            abort_run();
          end
        end
        launch = tag_change_edge.pop_front();
        tag = tag_change_value.pop_front();
      end
    endtask

    // first occasion after tracking starts: the delay is PEAK_LAG and the rate zero, so every result is exact
    static task automatic check_first_occasion(longint occasion, int peak_lag, string what);
      int launch;
      int id;
      logic [63:0] tag;
      logic [63:0] expected_tag;
      logic [63:0] data;
      longint disc;
      longint prompt_power;
      longint integ;
      longint rate;
      longint last_sample;
      int length;
      length = effective_integ_len();
      last_sample = occasion + peak_lag + length + 1;
      wait_tag(length * 2 + 8000, launch, tag);
      if (sample_count <= last_sample) begin
        fail($sformatf("%s: tag %h came before sample %0d arrived", what, tag, last_sample));
      end else if (launch > history_edge[last_sample % HISTORY] + 64) begin
        fail($sformatf("%s: tag in force %0d clk_qtr cycles after the occasion's last sample", what,
                       launch - history_edge[last_sample % HISTORY]));
      end
      expected_tag = tag_fields(longint'(peak_lag) * 256, baseline, range_scale, track_beam);
      expected_tag[63:56] = 8'd1;
      expected_tag[55] = 1'b1;
      if (tag != expected_tag) begin
        fail($sformatf("%s: first tag %h, expected %h", what, tag, expected_tag));
      end
      occasion_at_delay(occasion, peak_lag, 0, length, track_beam, disc, prompt_power);
      integ = ki_enable ? saturate(disc <<< ki_shift, 31) : 0;
      rate = saturate(integ + (disc <<< kp_shift), 31);
      read_reg(REG_TRACK_DISC, data);
      if (data != {prompt_power[31:0], disc[31:0]}) begin
        fail($sformatf("%s: TRACK_DISC %h once the tag is in force, expected D %h and prompt power %h", what, data,
                       disc[31:0], prompt_power[31:0]));
        for (int i = 0; i < 100 && data != {prompt_power[31:0], disc[31:0]}; i++) begin
          id = send_read(REG_TRACK_DISC);
          wait_read(id, data);
        end
        note($sformatf("%s: TRACK_DISC reads %h at clk_qtr edge %0d, %0d cycles after the tag", what, data,
                       packet_edge[id], packet_edge[id] - launch));
      end
      read_reg(REG_TRACK_RATE, data);
      if (data != {24'h0, rate[39:0]}) begin
        fail($sformatf("%s: TRACK_RATE %h, expected %h", what, data, rate[39:0]));
      end
      read_reg(REG_TAG, data);
      if (data != tag) begin
        fail($sformatf("%s: TAG reads %h while egress_tag is %h", what, data, tag));
      end
      previous_rate = rate;
      note($sformatf("%s: first occasion D %0d, prompt power %0d, rate %0d, tag %h", what, disc, prompt_power, rate,
                     tag));
    endtask

    // later occasions: sequence, timing and fields against TRACK_DELAY and the registers
    static task automatic check_next_occasion(longint occasion, int occasion_number, int beam, output real delay,
                                              input string what);
      int launch;
      logic [63:0] tag;
      logic [63:0] data;
      logic [63:0] rate_word;
      longint fine;
      longint tracked_fine;
      longint last_sample;
      longint rate;
      longint movement;
      logic [63:0] expected_tag;
      read_reg(REG_TRACK_DELAY, data);
      last_sample = occasion + data[49:40] + 1 + effective_integ_len() + 2;
      wait_tag(effective_integ_len() * 2 + 8000, launch, tag);
      if (tag[63:56] != 8'(occasion_number) || !tag[55]) begin
        fail($sformatf("%s: tag %h, expected SEQUENCE %0d", what, tag, occasion_number));
      end
      wait_samples(last_sample + 1);
      if (launch > history_edge[last_sample % HISTORY] + 64) begin
        fail($sformatf("%s: tag in force %0d clk_qtr cycles after the occasion's last sample", what,
                       launch - history_edge[last_sample % HISTORY]));
      end
      read_reg(REG_TRACK_DELAY, data);
      read_reg(REG_TRACK_RATE, rate_word);
      rate = longint'({{24{rate_word[39]}}, rate_word[39:0]});
      tracked_fine = {data[49:40], data[39:32]};
      fine = longint'($signed(tag[54:32])) + baseline;
      if (fine < 0) fine += 64'd262144;
      expected_tag = tag_fields(fine, baseline, range_scale, beam);
      if (tag[54:0] != expected_tag[54:0]) begin
        fail($sformatf("%s: tag %h has RANGE inconsistent with CORRECTION, or not beam %0d, expected %h", what, tag,
                       beam, expected_tag));
      end
      if (data[63:50] != 0 || rate_word[63:40] != 0) begin
        fail($sformatf("%s: TRACK_DELAY %h or TRACK_RATE %h has unused bits set", what, data, rate_word));
      end
      // From the last chip the delay moves at the previous RATE until the update at stage 21, and then at the new
      // RATE for at most 200 clk_half cycles until the read.
      movement = 2 + ((previous_rate < 0 ? -previous_rate : previous_rate) * RATE_STAGE
                      + (rate < 0 ? -rate : rate) * 200) / (64'd1 << 32);
      if ((tracked_fine - fine) * (tracked_fine - fine) > movement * movement) begin
        fail($sformatf("%s: tag delay %0d/256 against TRACK_DELAY %0d/256, more than %0d/256 apart", what, fine,
                       tracked_fine, movement));
      end
      previous_rate = rate;
      delay = real'(data[49:40]) + real'(data[39:0]) / 1099511627776.0;
      note($sformatf("%s: occasion %0d, tracked delay %0.4f samples, tag %h", what, occasion_number, delay, tag));
    endtask

    // TAG and egress_tag hold one value from one occasion's update until the next occasion's first chip
    static task automatic check_tag_holds(longint next_occasion, int lag, string what, inout int moves);
      logic [63:0] tag;
      logic [63:0] data;
      logic [63:0] delay_first;
      logic [63:0] delay_last;
      int changes;
      tag = last_tag;
      changes = tag_change_edge.size();
      read_reg(REG_TRACK_DELAY, delay_first);
      while (sample_count + 80 < next_occasion + lag) begin
        read_reg(REG_TAG, data);
        if (data != tag) begin
          fail($sformatf("%s: TAG reads %h between occasions, the tag in force is %h", what, data, tag));
        end
        wait_qtr(37);
      end
      read_reg(REG_TRACK_DELAY, delay_last);
      if (tag_change_edge.size() != changes || last_tag != tag) begin
        fail($sformatf("%s: egress_tag changed from %h between occasions", what, tag));
      end
      if (delay_first[49:32] != delay_last[49:32]) begin
        moves++;
      end
    endtask

    static task automatic expect_image(logic [15:0] address, string what);
      expect_reg(address, image[address], '1, what);
    endtask

    static task automatic expect_all_images(string what);
      foreach (image[address]) begin
        expect_reg(16'(address), image[address], '1, what);
      end
    endtask

    // reads back to back, each against the register image
    static task automatic read_burst(int count, bit lossy = 1'b0);
      int ids [$];
      logic [15:0] addresses [$];
      logic [15:0] list [8];
      logic [63:0] data;
      list = '{REG_ID, REG_QUANT, REG_SEARCH_CONFIG, REG_TRACK_CONFIG, REG_BASELINE, REG_RANGE_SCALE, REG_OCCASION,
               REG_CAPTURE_AT};
      for (int i = 0; i < count; i++) begin
        addresses.push_back(list[$urandom_range(7)]);
        ids.push_back(send_read(addresses[i]));
      end
      for (int i = 0; i < count; i++) begin
        if (lossy) begin
          while (packet_state[ids[i]] == PACKET_PENDING || packet_state[ids[i]] == PACKET_ACCEPTED
                 || packet_state[ids[i]] == PACKET_OPTIONAL) @(qtr_tick);
          if (packet_state[ids[i]] == PACKET_DROPPED) continue;
        end
        wait_read(ids[i], data);
        if (addresses[i] == REG_ID) begin
          if (data != {32'h54535531, ID_VERSION, 8'(lanes), 8'h0}) fail($sformatf("burst read of ID gives %h", data));
        end else if (data != image[addresses[i]]) begin
          fail($sformatf("burst read %0d of register %h gives %h, expected %h", i, addresses[i], data,
                         image[addresses[i]]));
        end
      end
    endtask

    static task automatic start_case(string name, bit periodic, logic [63:0] flags, output longint capture_at);
      load_case(name);
      configure_case();
      stream_samples = case_samples;
      capture(periodic, flags, capture_at);
    endtask

    static task automatic check_case_search(string what);
      logic [31:0] expected [512];
      longint duration;
      run_search(duration, 1'b1);
      check_peak(int'(case_params[5]), case_params[6][31:0], what);
      foreach (expected[i]) expected[i] = case_profile[i];
      check_profile(0, last_lag, expected, what);
    endtask

    // peak of the vector profile over lags 0 to the given limit
    static task automatic check_case_peak_to(int limit, string what);
      int best;
      best = 0;
      for (int lag = 1; lag <= limit; lag++) begin
        if (case_profile[lag] > case_profile[best]) best = lag;
      end
      check_peak(best, case_profile[best], what);
    endtask

    static task automatic start_tracking(longint occasion, int period);
      set_track_config();
      write_reg(REG_OCCASION, {32'(period), occasion[31:0]});
      flush_packets();
      tag_change_edge.delete();
      tag_change_value.delete();
      tag_restart_allowed = 1'b1;
      set_control(control_bits | TRACK_ENABLE);
    endtask

    static task automatic stop_tracking();
      set_control(control_bits & ~TRACK_ENABLE);
      flush_packets();
    endtask

    // workload: power-up, configuration, capture, full search, tracking
    static task automatic test_workload();
      longint capture_at;
      longint duration;
      longint occasion;
      logic [31:0] expected [512];
      real delay;
      watchdog_edges = 400000;
      power_up();
      bench_config_reset();
      note($sformatf("out of reset at clk_qtr edge %0d", qtr_edge));
      stream_on = 1'b1;
      read_id();
      expect_all_images("reset values");
      load_case("search_main");
      configure_case();
      stream_samples = case_samples;
      capture(1'b1, 64'h0, capture_at);
      note($sformatf("window captured from sample %0d", capture_at));
      run_search(duration, 1'b0);
      figure_pass_cycles = int'(duration / passes(last_lag));
      check_peak(int'(case_params[5]), case_params[6][31:0], "search_main");
      foreach (expected[i]) expected[i] = case_profile[i];
      check_profile(0, last_lag, expected, "search_main");
      check_counters("after the search");

      // tracking on the replayed window, occasions aligned with the capture
      track_beam = 1;
      integ_len = 1024;
      baseline = case_params[5] * 256 - 77;
      occasion = aligned_occasion(capture_at, 200, 2048);
      start_tracking(occasion, 2048);
      check_first_occasion(occasion, int'(case_params[5]), "workload tracking");
      for (int k = 1; k < 4; k++) begin
        check_next_occasion(occasion + 2048 * k, k + 1, track_beam, delay, "workload tracking");
        if (delay < case_params[5] - 0.5 || delay > case_params[5] + 0.5) begin
          fail($sformatf("tracked delay %0.4f away from the path at lag %0d", delay, case_params[5]));
        end
      end
      expect_reg(REG_STATUS, 64'h74, 64'h37F, "STATUS while tracking");
      flush_packets();
    endtask

    // div_sync at one phase of a running clk_qtr, during idle traffic, readback, a search and an occasion
    static task automatic test_phase(int offset);
      longint capture_at;
      longint occasion;
      longint duration;
      watchdog_edges = 200000;
      power_up();
      bench_config_reset();
      stream_on = 1'b1;
      read_id();
      wait_qtr(30);
      pulse_div_sync_at(offset, 4);
      wait_qtr(30);
      write_reg(REG_BASELINE, 64'h1234_5678);
      write_reg(REG_RANGE_SCALE, 64'hBEEF);
      fork
        read_burst(40);
        begin
          wait_qtr(12);
          pulse_div_sync_at(offset, 4 + $urandom_range(8));
        end
      join
      start_case("search_lag0", 1'b1, 64'h0, capture_at);
      fork
        check_case_search($sformatf("phase%0d search", offset));
        begin
          wait_qtr(700);
          pulse_div_sync_at(offset, 4 + $urandom_range(8));
        end
      join
      check_counters("after the search");

      // first occasion is exact whatever the divider does during it
      track_beam = 3;
      integ_len = 300;
      baseline = -1000;
      range_scale = 64'h0F00;
      occasion = aligned_occasion(capture_at, 120, 2048);
      start_tracking(occasion, 0);
      fork
        check_first_occasion(occasion, int'(case_params[5]), $sformatf("phase%0d tracking", offset));
        begin
          wait_samples(occasion + 100);
          pulse_div_sync_at(offset, 4 + $urandom_range(4));
          wait_samples(occasion + 200);
          pulse_div_sync_at(offset, 4);
        end
      join
      pulse_div_sync_at(offset, 4);
      read_burst(16);
    endtask

    // div_sync pulses at every phase and length in mid-traffic, and long pulses during resets
    static task automatic test_div_sync_traffic();
      logic [63:0] status;
      longint checked;
      longint capture_at;
      longint occasion;
      real delay;
      watchdog_edges = 300000;
      power_up();
      bench_config_reset();
      stream_on = 1'b1;
      read_id();
      for (int offset = 0; offset < 4; offset++) begin
        for (int length = 4; length < 8; length++) begin
          pulse_div_sync_at(offset, length);
          wait_qtr($urandom_range(9, 2));
        end
      end

      // already aligned: first sampled low three edges after a clk_qtr edge and held four edges
      for (int i = 0; i < 4; i++) begin
        pulse_div_sync_at(3, 4);
        wait_qtr(3);
      end

      // during readback, a search and tracking
      write_reg(REG_BASELINE, 64'h0BAD_CAFE);
      fork
        read_burst(60);
        repeat (4) pulse_div_sync_at($urandom_range(3), $urandom_range(12, 4));
      join
      start_case("search_lag0", 1'b1, 64'h0, capture_at);
      fork
        check_case_search("search with pulses");
        repeat (6) begin
          wait_qtr($urandom_range(600, 100));
          pulse_div_sync_at($urandom_range(3), $urandom_range(16, 4));
        end
      join
      track_beam = 0;
      integ_len = 200;
      occasion = aligned_occasion(capture_at, 120, 2048);
      fork
        begin
          start_tracking(occasion, 2048);
          check_first_occasion(occasion, int'(case_params[5]), "tracking with pulses");
          check_next_occasion(occasion + 2048, 2, track_beam, delay, "tracking with pulses");
          check_next_occasion(occasion + 4096, 3, track_beam, delay, "tracking with pulses");
        end
        repeat (12) begin
          wait_qtr($urandom_range(900, 200));
          pulse_div_sync_at($urandom_range(3), $urandom_range(10, 4));
        end
      join
      stop_tracking();

      // a long pulse inside a clk_qtr reset; the reset counts only edges after div_sync falls
      assert_reset("qtr");
      wait_qtr(3);
      pulse_div_sync(40);
      release_reset("qtr", 8);
      wait (!qtr_in_reset);
      wait_until_edge(qtr_accept_from);
      bench_config_reset();
      expect_all_images("after the clk_qtr reset around a long div_sync pulse");
      check_counters("after the clk_qtr reset around a long div_sync pulse");

      // scan shift, traffic into the undefined block, then the power-up sequence with a long pulse
      scan_shift(37);
      stream_on = 1'b1;
      wait_qtr(40);
      fork
        assert_reset("core");
        assert_reset("half");
        assert_reset("qtr");
      join
      wait_qtr(4);
      pulse_div_sync(50);
      fork
        release_reset("core", 8);
        release_reset("half", 8);
        release_reset("qtr", 8);
      join
      wait (!qtr_in_reset);
      wait_until_edge(qtr_accept_from);
      checked = samples_checked;
      wait_qtr(40);
      if (scan_undefined || samples_checked < checked + 30) begin
        fail($sformatf("bench: egress not judged again after the power-up that follows scan shift (%0d samples)",
                       samples_checked - checked));
      end
      bench_config_reset();
      expect_all_images("after a second power-up");
      expect_reg(REG_STATUS, 64'h0, 64'h36F, "STATUS after a second power-up");
      start_case("search_lag0", 1'b0, AUTO_SEARCH, capture_at);
      wait_status(SEARCH_BUSY, 1'b1, 16, status);
      wait_status(SEARCH_BUSY, 1'b0, search_reads(last_lag), status);
      expected_searches++;
      check_case_peak_to(int'(case_params[1]), "automatic search after a second power-up");
      check_counters("after a second power-up");
    endtask

    // configuration: registers, packets, idle words, conflicts
    static task automatic test_config();
      longint capture_at;
      longint duration;
      logic [63:0] data;
      logic [63:0] previous;
      logic [63:0] value;
      logic [127:0] word;
      logic [15:0] readonly [9];
      logic [15:0] unmapped [13];
      logic [31:0] expected [512];
      int id;
      int position;
      watchdog_edges = 400000;
      power_up();
      bench_config_reset();
      stream_on = 1'b1;
      read_id();

      // reset values
      expect_all_images("reset value");
      expect_reg(REG_STATUS, 64'h0, '1, "STATUS reset value");
      expect_reg(REG_PEAK, 64'h0, '1, "PEAK reset value");
      check_counters("reset value");
      expect_reg(REG_TRACK_DELAY, 64'h0, '1, "TRACK_DELAY reset value");
      expect_reg(REG_TRACK_RATE, 64'h0, '1, "TRACK_RATE reset value");
      expect_reg(REG_TRACK_DISC, 64'h0, '1, "TRACK_DISC reset value");
      expect_reg(REG_TAG, 64'h0, '1, "TAG reset value");
      id = send_read(REG_SAMPLE_COUNT);
      wait_read(id, data);
      if (data != packet_count[id]) fail($sformatf("SAMPLE_COUNT reads %0d, expected %0d", data, packet_count[id]));

      // write then read in successive packets
      foreach (image[address]) begin
        if (address == REG_CONTROL) continue;
        write_reg(16'(address), '1);
        expect_image(16'(address), "all ones written");
        write_reg(16'(address), {$urandom, $urandom});
        expect_image(16'(address), "random value written");
      end
      for (int bits = 0; bits < 16; bits += 4) begin
        write_reg(REG_CONTROL, 64'(bits) | 64'hFFFF_FFFF_FFFF_FFF0);
        expect_image(REG_CONTROL, "CONTROL flags");
      end
      write_reg(REG_CONTROL, 64'h0);
      bench_config_reset();
      foreach (image[address]) begin
        write_reg(16'(address), image[address]);
      end
      expect_all_images("registers restored");
      check_counters("after register writes");

      // read-only registers ignore writes
      readonly = '{REG_ID, REG_STATUS, REG_SAMPLE_COUNT, REG_PEAK, REG_COUNTERS, REG_TRACK_DELAY, REG_TRACK_RATE,
                   REG_TRACK_DISC, REG_TAG};
      foreach (readonly[i]) begin
        if (readonly[i] == REG_SAMPLE_COUNT) begin
          write_reg(REG_SAMPLE_COUNT, 64'h0000_0000_7000_0000);
          id = send_read(REG_SAMPLE_COUNT);
          wait_read(id, data);
          if (data != packet_count[id]) fail($sformatf("SAMPLE_COUNT reads %0d after a write, expected %0d", data,
                                                       packet_count[id]));
          continue;
        end
        read_reg(readonly[i], previous);
        write_reg(readonly[i], {$urandom, $urandom});
        expect_reg(readonly[i], previous, '1, "read-only register written");
      end

      // unmapped and write-only addresses read zero
      unmapped = '{16'h0011, 16'h00FF, 16'h0100, 16'h0FFF, 16'h1200, 16'h1FFF, 16'h2000, 16'h20FF, 16'h2100,
                   16'h21FF, 16'h2200, 16'h8000, 16'hFFFF};
      foreach (unmapped[i]) begin
        write_reg(unmapped[i], {$urandom, $urandom});
        expect_reg(unmapped[i], 64'h0, '1, "unmapped or write-only address");
      end
      expect_all_images("after writes to unmapped addresses");

      // read against read
      read_burst(64);

      // idle words of random data and near-miss signatures are ignored
      for (int i = 0; i < 200; i++) begin
        word = idle_word();
        if (i % 4 == 0) begin
          word = make_packet(i % 8 == 0 ? TYPE_WRITE : TYPE_READ, REG_BASELINE, {$urandom, $urandom}, 16'($urandom));
          position = 112 + $urandom_range(15);
          word[position] = ~word[position];
        end
        void'(queue_packet(WORD_IDLE, word, 1'b0));
      end
      expect_all_images("after idle words");
      check_counters("after idle words");

      // sample words are never decoded
      for (int i = 0; i < 8; i++) begin
        force_queue.push_back('{word: make_packet(i % 2 ? TYPE_READ : TYPE_WRITE, REG_BASELINE, {$urandom, $urandom},
                                                  16'($urandom)), valid: 1'b1, kind: WORD_SAMPLE, id: -1});
      end
      expect_all_images("after sample words that look like packets");

      // corrupted check fields and types are dropped and counted
      for (int i = 0; i < 24; i++) begin
        word = make_packet(i % 2 ? TYPE_WRITE : TYPE_READ, i % 3 ? REG_BASELINE : REG_QUANT, {$urandom, $urandom},
                           16'($urandom));
        if (i < 16) begin
          position = $urandom_range(111);
          word[position] = ~word[position];
        end else begin
          value = 64'($urandom_range(255));
          if (value[7:0] == TYPE_WRITE || value[7:0] == TYPE_READ) value[7:0] = 8'h00;
          word = make_packet(value[7:0], REG_BASELINE, {$urandom, $urandom}, 16'($urandom));
        end
        void'(queue_packet(WORD_BAD, word, 1'b0));
        expected_header_errors++;
      end
      expect_all_images("after corrupted packets");
      check_counters("after corrupted packets");

      // conflicts without a window
      expect_reg(REG_STATUS, 64'h0, 64'h37F, "STATUS before any capture");
      write_reg(REG_CONTROL, SEARCH_START);
      expected_conflicts++;
      expect_reg(REG_STATUS, 64'h0, 64'h18, "STATUS after a refused SEARCH_START");
      check_counters("SEARCH_START without WINDOW_VALID");

      // arming again restarts the capture
      load_case("search_lag0");
      configure_case();
      stream_samples = case_samples;
      flush_packets();
      capture_at = sample_count + 24;
      stream_base = capture_at;
      stream_periodic = 1'b0;
      stream_from_array = 1'b1;
      write_reg(REG_CAPTURE_AT, capture_at);
      write_reg(REG_CONTROL, CAPTURE_ARM);
      wait_samples(capture_at + 600);
      expect_reg(REG_STATUS, 64'h2, 64'h7, "STATUS while capturing");
      flush_packets();
      capture_at = sample_count + 24;
      stream_base = capture_at;
      write_reg(REG_CAPTURE_AT, capture_at);
      write_reg(REG_CONTROL, CAPTURE_ARM);
      expect_reg(REG_STATUS, 64'h1, 64'h7, "STATUS after arming again");
      wait_samples(capture_at + 2048);
      wait_status(WINDOW_VALID, 1'b1, 64, data);

      // requests that meet a running search
      flush_packets();
      id = send_write(REG_CONTROL, SEARCH_START);
      write_reg(REG_CONTROL, CAPTURE_ARM);
      write_reg(REG_CONTROL, SEARCH_START);
      write_reg(REPLICA0_BASE + 16'(replica_base), ~case_replica[0]);
      write_reg(REPLICA1_BASE + 16'(replica_base), ~case_replica[0]);
      expected_conflicts += 4;
      expect_reg(REG_STATUS, 64'hC, 64'hF, "STATUS after refused requests during a search");
      expect_reg(PROFILE_BASE, 64'h8000_0000_0000_0000, '1, "PROFILE read during a search");
      expect_reg(PROFILE_BASE + 16'h01FF, 64'h8000_0000_0000_0000, '1, "PROFILE read during a search");
      write_reg(REG_SEARCH_CONFIG, 64'h0000_0000_0003_0005);
      write_reg(REG_QUANT, 64'h2);
      expect_image(REG_SEARCH_CONFIG, "SEARCH_CONFIG written during a search");
      expect_image(REG_QUANT, "QUANT written during a search");
      check_counters("conflicts during a search");
      wait_status(SEARCH_BUSY, 1'b0, search_reads(last_lag), data);
      expected_searches++;
      check_peak(int'(case_params[5]), case_params[6][31:0], "search that kept its configuration");
      foreach (expected[i]) expected[i] = case_profile[i];
      check_profile(0, int'(case_params[1]), expected, "search that kept its configuration");
      check_counters("after the search");

      // refused capture and replica writes left the window and replica alone
      configure_case();
      check_case_search("second search over the same window");
      check_counters("after the second search");

      // QUANT above 8 acts as 8, LAST_LAG within the first lane group, automatic search
      set_search_config(15, lanes - 1, 3, int'(case_params[3]), int'(case_params[4]));
      capture(1'b0, AUTO_SEARCH, capture_at);
      wait_status(SEARCH_BUSY, 1'b1, 16, data);
      wait_status(SEARCH_BUSY, 1'b0, search_reads(last_lag), data);
      expected_searches++;
      quantize_window(case_samples, 8);
      for (int lag = 0; lag < lanes; lag++) begin
        expected[lag] = profile_entry(lag, 3);
      end
      begin
        int best;
        best = 0;
        for (int lag = 1; lag < lanes; lag++) begin
          if (expected[lag] > expected[best]) best = lag;
        end
        check_peak(best, expected[best], "QSHIFT 15 acting as 8");
      end
      check_profile(0, lanes - 1, expected, "QSHIFT 15 acting as 8");
      check_counters("after the automatic search");
      expect_reg(REG_STATUS, 64'h14, 64'h3F, "STATUS after the automatic search");
      set_search_config(int'(case_params[0]), lanes - 1, int'(case_params[2]), int'(case_params[3]),
                        int'(case_params[4]));
      check_capture_lead();
      check_rearm_at_end();
      check_arm_after_end();
      set_control(64'h0);
      expect_all_images("at the end");
    endtask

    // COUNTERS against the expected counts, which then follow the register, so each case is judged alone
    static task automatic check_counters_each(string what);
      logic [63:0] data;
      read_reg(REG_COUNTERS, data);
      if (data != {16'h0, 16'(expected_searches), 16'(expected_conflicts), 16'(expected_header_errors)}) begin
        fail($sformatf("%s: COUNTERS %h, expected %0d header errors, %0d conflicts, %0d searches", what, data,
                       expected_header_errors, expected_conflicts, expected_searches));
        expected_header_errors = int'(data[15:0]);
        expected_conflicts = int'(data[31:16]);
        expected_searches = int'(data[47:32]);
      end
    endtask

    // words that go out on consecutive edges, ahead of the stream
    static task automatic force_sample(longint count);
      force_queue.push_back('{word: stream_word(count), valid: 1'b1, kind: WORD_SAMPLE, id: -1});
    endtask

    static task automatic force_register(logic [15:0] address, logic [63:0] data);
      image[address] = data & writable(address);
      void'(queue_packet(WORD_WRITE, make_packet(TYPE_WRITE, address, data, 16'($urandom)), 1'b1));
    endtask

    // CAPTURE_AT and the arm on two consecutive edges, then a sample on every edge, the first counted CAPTURE_AT
    // less lead. The last trial arms again in the middle of a capture, with the next sample at CAPTURE_AT.
    static task automatic check_capture_lead();
      logic [63:0] status;
      longint first;
      longint duration;
      string what;
      int lead;
      set_control(64'h0);
      for (int trial = 0; trial < 5; trial++) begin
        lead = trial % 4;
        what = $sformatf("capture whose first sample comes %0d samples after the arm", lead);
        if (trial == 4) begin
          what = {what, " in the middle of another"};
          flush_packets();
          write_reg(REG_CAPTURE_AT, sample_count + 24);
          write_reg(REG_CONTROL, CAPTURE_ARM);
          wait_samples(sample_count + 1000);
        end
        stream_on = 1'b0;
        flush_packets();
        first = sample_count + lead;
        stream_samples = case_samples;
        stream_base = first;
        stream_periodic = 1'b0;
        stream_from_array = 1'b1;
        force_register(REG_CAPTURE_AT, first);
        force_register(REG_CONTROL, CAPTURE_ARM);
        for (int i = 0; i < 8; i++) force_sample(sample_count + i);
        stream_on = 1'b1;
        wait_samples(first + 2048);
        wait_qtr(4);
        read_reg(REG_STATUS, status);
        if ((status & 64'hF) != 64'h4) begin
          fail($sformatf("%s: STATUS %h after its last sample", what, status));
          capture(1'b0, 64'h0, first);
        end
        run_search(duration, 1'b1);
        check_case_peak_to(lanes - 1, what);
      end
      check_counters_each("after captures close behind their arm");
    endtask

    // an arm 1 to 4 edges before the last sample of a capture, with AUTO_SEARCH clear and set. Each restarted
    // capture is the one that the next arm meets.
    static task automatic check_rearm_at_end();
      logic [63:0] status;
      logic [127:0] last_word;
      longint first;
      longint again;
      longint duration;
      int ids [8];
      string mode;
      for (int automatic_search = 0; automatic_search < 2; automatic_search++) begin
        mode = "";
        if (automatic_search) mode = " with AUTO_SEARCH";
        set_control(automatic_search ? AUTO_SEARCH : 64'h0);
        flush_packets();
        first = sample_count + 24;
        stream_samples = case_samples;
        stream_base = first;
        stream_periodic = 1'b0;
        stream_from_array = 1'b1;
        write_reg(REG_CAPTURE_AT, first);
        write_reg(REG_CONTROL, CAPTURE_ARM | control_bits);
        for (int ahead = 1; ahead <= 4; ahead++) begin
          wait_samples(first + 2000);
          stream_on = 1'b0;
          flush_packets();
          for (longint count = sample_count; count < first + 2047; count++) force_sample(count);
          last_word = stream_word(first + 2047);
          again = first + 2047 + 30;
          force_register(REG_CAPTURE_AT, again);
          force_register(REG_CONTROL, CAPTURE_ARM | control_bits);
          for (int i = 1; i < ahead; i++) begin
            force_queue.push_back('{word: idle_word(), valid: 1'b0, kind: WORD_IDLE, id: -1});
          end
          force_queue.push_back('{word: last_word, valid: 1'b1, kind: WORD_SAMPLE, id: -1});
          foreach (ids[i]) begin
            ids[i] = queue_packet(WORD_READ, make_packet(TYPE_READ, REG_STATUS, {$urandom, $urandom}, 16'($urandom)),
                                  1'b1);
          end
          stream_base = again;
          stream_on = 1'b1;
          foreach (ids[i]) begin
            wait_read(ids[i], status);
            if ((status & 64'hF) != 64'h1) begin
              fail($sformatf("arm %0d edges before the last sample of a capture%s: STATUS %h at edge %0d after the arm",
                             ahead, mode, status, ahead + 1 + i));
            end
          end
          check_counters_each($sformatf("arm %0d edges before the last sample of a capture%s", ahead, mode));
          first = again;
        end
        wait_samples(first + 2048);
        wait_status(WINDOW_VALID, 1'b1, 64, status);
        if (automatic_search) begin
          wait_status(SEARCH_BUSY, 1'b1, 16, status);
          wait_status(SEARCH_BUSY, 1'b0, search_reads(last_lag), status);
          expected_searches++;
        end else begin
          run_search(duration, 1'b1);
        end
        check_case_peak_to(lanes - 1, {"capture restarted at the end of another", mode});
        check_counters_each({"captures restarted at the end of another", mode});
      end
      set_control(64'h0);
    endtask

    // An arm 1 to 4 edges after the last sample of a capture with AUTO_SEARCH set is either taken, with the
    // automatic search refused, or refused while the old window is searched. At 5 edges the search runs, so the arm
    // must be refused. The new capture's window is the vectors' window three samples later, so the two windows give
    // different profiles.
    static task automatic check_arm_after_end();
      logic [63:0] status;
      logic [63:0] expected_status;
      logic [127:0] last_word;
      logic [127:0] old_window [2048];
      logic [127:0] new_window [2048];
      logic [31:0] old_profile [512];
      logic [31:0] new_profile [512];
      logic [31:0] expected [512];
      longint first;
      longint again;
      int ids [8];
      int old_peak;
      int new_peak;
      int best;
      bit taken;
      string what;

      // profiles of both windows over the lags of the search
      old_window = case_samples;
      foreach (new_window[k]) new_window[k] = case_samples[(k + 2045) % 2048];
      foreach (old_profile[lag]) old_profile[lag] = '0;
      foreach (new_profile[lag]) new_profile[lag] = '0;
      quantize_window(old_window, qshift > 8 ? 8 : qshift);
      for (int lag = 0; lag <= last_lag; lag++) old_profile[lag] = profile_entry(lag, power_shift);
      quantize_window(new_window, qshift > 8 ? 8 : qshift);
      for (int lag = 0; lag <= last_lag; lag++) new_profile[lag] = profile_entry(lag, power_shift);
      old_peak = 0;
      new_peak = 0;
      for (int lag = 1; lag <= last_lag; lag++) begin
        if (old_profile[lag] > old_profile[old_peak]) old_peak = lag;
        if (new_profile[lag] > new_profile[new_peak]) new_peak = lag;
      end
      if (old_peak == new_peak) begin
        fail($sformatf("bench: both windows peak at lag %0d, so the search cannot tell them apart", old_peak));
      end

      for (int after = 1; after <= 5; after++) begin
        what = $sformatf("arm %0d edges after the last sample of a capture with AUTO_SEARCH", after);
        set_control(AUTO_SEARCH);
        flush_packets();
        first = sample_count + 24;
        stream_samples = old_window;
        stream_base = first;
        stream_periodic = 1'b0;
        stream_from_array = 1'b1;
        write_reg(REG_CAPTURE_AT, first);
        write_reg(REG_CONTROL, CAPTURE_ARM | control_bits);
        wait_samples(first + 2000);

        // last sample, idle words, the arm and a STATUS read on each of the 8 edges after it, on consecutive edges
        stream_on = 1'b0;
        flush_packets();
        for (longint count = sample_count; count < first + 2047; count++) force_sample(count);
        last_word = stream_word(first + 2047);
        again = first + 2047 + 30;
        force_register(REG_CAPTURE_AT, again);
        force_queue.push_back('{word: last_word, valid: 1'b1, kind: WORD_SAMPLE, id: -1});
        for (int i = 1; i < after; i++) begin
          force_queue.push_back('{word: idle_word(), valid: 1'b0, kind: WORD_IDLE, id: -1});
        end
        force_register(REG_CONTROL, CAPTURE_ARM | control_bits);
        foreach (ids[i]) begin
          ids[i] = queue_packet(WORD_READ, make_packet(TYPE_READ, REG_STATUS, {$urandom, $urandom}, 16'($urandom)),
                                1'b1);
        end
        stream_samples = new_window;
        stream_base = again;
        stream_on = 1'b1;

        // the first read decides which outcome the block took, and every read must agree with it
        wait_read(ids[0], status);
        taken = status[CAPTURE_ARMED] && !status[SEARCH_BUSY] && after < 5;
        expected_status = taken ? 64'h1 : 64'hC;
        foreach (ids[i]) begin
          wait_read(ids[i], status);
          if ((status & 64'hF) != expected_status) begin
            fail($sformatf("%s: STATUS %h at edge %0d after the arm, expected %h under mask f", what, status, i + 1,
                           expected_status));
          end
        end
        expected_conflicts++;
        check_counters_each({what, ", one conflict"});

        // either the new capture runs and is searched, or the old window's search runs on and nothing is captured
        if (taken) begin
          note($sformatf("%s: arm taken, automatic search refused", what));
          wait_samples(again + 1024);
          expect_reg(REG_STATUS, 64'h2, 64'hF, {what, ": STATUS during the new capture"});
          wait_samples(again + 2048);
          wait_status(WINDOW_VALID, 1'b1, 64, status);
          wait_status(SEARCH_BUSY, 1'b1, 16, status);
          wait_status(SEARCH_BUSY, 1'b0, search_reads(last_lag), status);
          expected = new_profile;
          best = new_peak;
        end else begin
          note($sformatf("%s: arm refused, old window searched", what));
          wait_samples(again + 64);
          expect_reg(REG_STATUS, 64'hC, 64'hF, {what, ": STATUS after the CAPTURE_AT of the refused arm"});
          wait_status(SEARCH_BUSY, 1'b0, search_reads(last_lag), status);
          expected = old_profile;
          best = old_peak;
        end
        expected_searches++;
        check_peak(best, expected[best], what);
        check_profile(0, last_lag, expected, what);
        expect_reg(REG_STATUS, 64'h14, 64'h1F, {what, ": STATUS after the search"});
        check_counters_each({what, ", after the search"});
      end
      set_control(64'h0);
    endtask

    // search cases from the reference model, in an order that leaves entries above LAST_LAG to check
    static task automatic test_search_edges();
      string name;
      logic [31:0] known [512];
      bit known_valid [512];
      logic [31:0] entries [512];
      longint capture_at;
      longint duration;
      watchdog_edges = 900000;
      power_up();
      bench_config_reset();
      stream_on = 1'b1;
      read_id();
      foreach (known_valid[i]) known_valid[i] = 1'b0;
      // names are picked by index, since an element of a string array passed to a task crashed Verilator
      for (int c = 0; c < 6; c++) begin
        name = c == 0 ? "search_lag511" : c == 1 ? "search_partial" : c == 2 ? "search_lag0"
             : c == 3 ? "search_wrap" : c == 4 ? "search_full" : "search_weak";
        start_case(name, 1'b0, 64'h0, capture_at);
        run_search(duration, 1'b0);
        check_peak(int'(case_params[5]), case_params[6][31:0], name);
        for (int lag = 0; lag <= last_lag; lag++) begin
          known[lag] = case_profile[lag];
          known_valid[lag] = 1'b1;
        end
        read_profile(0, 511, entries);
        for (int lag = 0; lag < 512; lag++) begin
          if (known_valid[lag] && entries[lag] != known[lag]) begin
            fail($sformatf("%s: PROFILE %0d reads %h, expected %h%s", name, lag, entries[lag], known[lag],
                           lag > last_lag ? " kept from an earlier search" : ""));
          end
        end
        note($sformatf("%s: peak at lag %0d, power %h", name, case_params[5], case_params[6][31:0]));
      end
      check_counters("after the searches");
    endtask

    // bench arithmetic against the reference model's unit vectors
    static task automatic check_bench_arithmetic();
      logic [16:0] farrow_rows [6 * 600];
      logic [40:0] loop_rows [6 * 300];
      logic [64:0] tag_rows [5 * 400];
      int rows;
      longint y;
      longint integ;
      longint rate;
      longint disc;
      logic [63:0] tag;
      foreach (farrow_rows[i]) farrow_rows[i] = '1;
      foreach (loop_rows[i]) loop_rows[i] = '1;
      foreach (tag_rows[i]) tag_rows[i] = '1;
      $readmemh({`BENCH_CASES, "/unit/farrow.hex"}, farrow_rows);
      $readmemh({`BENCH_CASES, "/unit/loop.hex"}, loop_rows);
      $readmemh({`BENCH_CASES, "/unit/tag.hex"}, tag_rows);
      rows = 0;
      for (int r = 0; r < 600 && farrow_rows[6 * r][16] == 1'b0; r++) begin
        y = farrow($signed(farrow_rows[6 * r][15:0]), $signed(farrow_rows[6 * r + 1][15:0]),
                   $signed(farrow_rows[6 * r + 2][15:0]), $signed(farrow_rows[6 * r + 3][15:0]),
                   longint'(farrow_rows[6 * r + 4][15:0]));
        if (y[15:0] != farrow_rows[6 * r + 5][15:0]) fail($sformatf("bench Farrow differs from the model in row %0d", r));
        rows++;
      end
      integ = 0;
      for (int r = 0; r < 300 && loop_rows[6 * r][40] == 1'b0; r++) begin
        disc = longint'($signed(loop_rows[6 * r][39:0]));
        if (loop_rows[6 * r + 3][0]) integ = saturate(integ + (disc <<< loop_rows[6 * r + 2][3:0]), 31);
        rate = saturate(integ + (disc <<< loop_rows[6 * r + 1][3:0]), 31);
        if (integ[39:0] != loop_rows[6 * r + 4][39:0] || rate[39:0] != loop_rows[6 * r + 5][39:0]) begin
          fail($sformatf("bench loop filter differs from the model in row %0d", r));
          integ = longint'($signed(loop_rows[6 * r + 4][39:0]));
        end
        rows++;
      end
      for (int r = 0; r < 400 && tag_rows[5 * r][64] == 1'b0; r++) begin
        tag = tag_fields({tag_rows[5 * r][9:0], tag_rows[5 * r + 1][39:32]}, longint'($signed(tag_rows[5 * r + 2][31:0])),
                         tag_rows[5 * r + 3][15:0], 0);
        if (tag != tag_rows[5 * r + 4][63:0]) fail($sformatf("bench tag differs from the model in row %0d", r));
        rows++;
      end
      if (rows < 100) fail($sformatf("only %0d unit vector rows read", rows));
    endtask

    // clk_core reset pin low for the given number of edges, falling the given clk_core cycles after the edge
    // that samples the given sample
    static task automatic core_reset_after(longint sample, int cycles, int edges);
      wait_samples(sample + 1);
      wait_core(cycles);
      #(period_ns * 0.3);
      set_reset("core", 1'b0);
      release_reset("core", edges);
      while (core_in_reset || core_edge < core_accept_from) @(core_tick);
    endtask

    // tags of the occasions up to the given one, each in force at most 64 clk_qtr cycles after its last sample.
    // With blocking clear, only the tags already launched and the deadlines already passed are judged.
    static task automatic check_tags_until(longint first, int period, int number, bit blocking, inout int checked,
                                           input string what);
      int launch;
      logic [63:0] tag;
      longint start;
      longint fine;
      longint last_sample;
      longint due;
      while (checked < number) begin
        start = first + longint'(period) * checked;
        due = start + lag_estimate + effective_integ_len() + 2;
        if (!blocking && tag_change_edge.size() == 0
            && (sample_count <= due || qtr_edge <= history_edge[due % HISTORY] + 64)) begin
          break;
        end
        wait_tag(effective_integ_len() * 2 + 400, launch, tag);
        checked++;
        if (tag[63:56] != 8'(checked)) begin
          fail($sformatf("%s: tag %h, expected SEQUENCE %0d", what, tag, checked));
        end
        fine = longint'($signed(tag[54:32])) + baseline;
        last_sample = start + (fine >> 8) + effective_integ_len() + 1 + fine[7];
        lag_estimate = int'(fine >> 8);
        if (sample_count <= last_sample || launch <= history_edge[last_sample % HISTORY]) begin
          fail($sformatf("%s: tag %h came before sample %0d arrived", what, tag, last_sample));
        end else if (launch > history_edge[last_sample % HISTORY] + 64) begin
          fail($sformatf("%s: tag of occasion %0d in force %0d clk_qtr cycles after its last sample", what, checked,
                         launch - history_edge[last_sample % HISTORY]));
        end
      end
    endtask

    // clk_core resets that meet the tracker's replica reads, with a sample in every cycle. The pin falls 1 to 5
    // samples after the last sample of an occasion, where the tracker fetches the next occasion's first words, or
    // after the sample that issues chip 32 j + 31, where it fetches word j + 2. The resets last the minimum and
    // HELD_CORE_RESET edges, and every occasion must still give its tag in time. Then a reset far longer, in which
    // software stops tracking, and tracking started again after it.
    static task automatic check_core_reset_reads(longint capture_at, int lag);
      int lengths [3] = '{32, 100, 200};
      int periods [3] = '{136, 264, 330};
      longint occasion;
      longint point;
      int number;
      int checked;
      int fetches;
      int offset;
      int edges;
      string what;
      kp_shift = 0;
      disc_shift = 24;
      for (int c = 0; c < 3; c++) begin
        stop_tracking();
        integ_len = lengths[c];
        baseline = lag * 256 + 30 + c;
        occasion = aligned_occasion(capture_at, 150, 1024);
        start_tracking(occasion, periods[c]);
        what = $sformatf("clk_core resets at replica reads, INTEG_LEN %0d", integ_len);
        check_first_occasion(occasion, lag, what);
        flush_packets();
        stream_gapless = 1'b1;
        lag_estimate = lag;
        checked = 1;
        number = 3;
        fetches = (integ_len - 33) / 32;
        for (int round = 0; round < 20; round++) begin
          edges = round < 10 ? 8 : HELD_CORE_RESET;
          offset = 4 * (round % 5) + 4;
          if (fetches > 0 && round % 10 >= 5) begin
            offset = 2 * (round % 5) + 2;
            point = occasion + longint'(periods[c]) * (number - 1) + lag_estimate + 32 * (round % fetches) + 34;
          end else begin
            point = occasion + longint'(periods[c]) * (number - 2) + lag_estimate + integ_len + 1;
          end
          core_reset_after(point, offset, edges);
          check_tags_until(occasion, periods[c], number - 1, 1'b0, checked, what);
          number++;
        end
        check_tags_until(occasion, periods[c], number, 1'b1, checked, what);
        stream_gapless = 1'b0;
      end

      // a reset that holds a read past the time the occasion needs it
      stop_tracking();
      baseline = lag * 256 + 33;
      occasion = aligned_occasion(capture_at, 150, 1024);
      start_tracking(occasion, periods[2]);
      check_first_occasion(occasion, lag, "clk_core reset of 400 edges");
      point = occasion + periods[2] + lag + 32 + 34;
      wait_samples(point + 1);
      wait_core(8);
      #(period_ns * 0.3);
      set_reset("core", 1'b0);
      wait_core(200);
      stop_tracking();
      release_reset("core", 400);
      while (core_in_reset || core_edge < core_accept_from) @(core_tick);
      baseline = lag * 256 + 34;
      occasion = aligned_occasion(capture_at, 150, 1024);
      start_tracking(occasion, 0);
      check_first_occasion(occasion, lag, "tracking started after a clk_core reset of 400 edges");
      stop_tracking();
      baseline = lag * 256;
      kp_shift = 4;
      disc_shift = 16;
      integ_len = 512;
    endtask

    // Loop gains that drive RATE to its bound, with a sample in every cycle and the path on either side of
    // PEAK_LAG. The chips must keep pace with the delay, so every occasion completes with its tag. The loop may
    // swing past the discriminator's reach, so the delay is held only to the bound's pace.
    static task automatic check_rate_bound(longint capture_at, int lag);
      int lengths [3] = '{2048, 512, 512};
      int periods [3] = '{3072, 1024, 1024};
      longint occasion;
      logic [63:0] data;
      real delay;
      real previous_delay;
      string what;
      stream_gapless = 1'b1;
      disc_shift = 0;
      ki_shift = 15;
      for (int c = 0; c < 3; c++) begin
        stop_tracking();
        integ_len = lengths[c];
        kp_shift = c == 0 ? 3 : c == 1 ? 8 : 0;
        ki_enable = c == 2;
        if (c == 1) begin
          synthesize_stream(lag, 4, 40);
        end else begin
          synthesize_stream(lag - 1, 6, 40);
        end
        wait_samples(sample_count + 1100);
        baseline = lag * 256 + 60 + c;
        occasion = aligned_occasion(capture_at, 150, 1024);
        what = $sformatf("RATE at its bound, INTEG_LEN %0d, KP_SHIFT %0d, KI_ENABLE %0d", integ_len, kp_shift,
                         ki_enable);
        start_tracking(occasion, periods[c]);
        check_first_occasion(occasion, lag, what);
        read_reg(REG_TRACK_RATE, data);
        if (data[39:0] != (c == 1 ? 40'h00_3FFF_FFFF : 40'hFF_C000_0000)) begin
          fail($sformatf("%s: TRACK_RATE %h after the first occasion, not at the bound", what, data));
        end
        // from one occasion's tag to the next the delay moves by at most the bound over a period, plus 200 cycles
        for (int k = 1; k < (c == 0 ? 4 : 6); k++) begin
          check_next_occasion(occasion + longint'(periods[c]) * k, k + 1, track_beam, delay, what);
          if (k > 1 && (delay - previous_delay > (periods[c] + 200) / 512.0
                        || previous_delay - delay > (periods[c] + 200) / 512.0)) begin
            fail($sformatf("%s: tracked delay moved from %0.4f to %0.4f in one period", what, previous_delay, delay));
          end
          previous_delay = delay;
        end
        expect_reg(REG_STATUS, 64'h1 << TRACKING, 64'h1 << TRACKING, $sformatf("%s: STATUS", what));
      end
      stop_tracking();
      stream_gapless = 1'b0;
      synthesize_stream(lag, 3, 40);
      wait_samples(sample_count + 1100);
      ki_enable = 1'b0;
      ki_shift = 0;
      kp_shift = 4;
      disc_shift = 16;
      integ_len = 512;
      baseline = lag * 256;
    endtask

    // a loop filter sum just inside the upper rail or just past the lower one
    static function automatic bit near_rail(longint sum);
      return (sum >= 64'sd1073741820 && sum <= 64'sd1073741822) || (sum >= -64'sd1073741828 && sum <= -64'sd1073741825);
    endfunction

    // RATE and INTEG within four steps of either rail. The first occasion saturates INTEG through KI_SHIFT 15,
    // and from the second on DISC_SHIFT 31 gives D of -1 or 0. The stream repeats every 256 samples, the period,
    // and the path lies where the delay has passed it at the second occasion, so that D is -1 there. Each
    // occasion's TRACK_RATE must follow the loop filter on the TRACK_DISC that it reads.
    static task automatic check_rate_rails(longint capture_at, int lag);
      longint occasion;
      longint integ;
      longint rate;
      longint sum;
      longint disc;
      logic [63:0] data;
      real delay;
      int id;
      int near;
      string what;
      integ_len = 16;
      kp_shift = 0;
      ki_enable = 1'b1;
      for (int c = 0; c < 2; c++) begin
        stop_tracking();
        disc_shift = 0;
        ki_shift = 15;
        if (c == 0) begin
          synthesize_stream(lag, 2, 40, 256);
        end else begin
          synthesize_stream(lag - 1, 0, 40, 256);
        end
        stream_period = 256;
        wait_samples(sample_count + 1100);
        baseline = lag * 256 + 70 + c;
        occasion = aligned_occasion(capture_at, 150, 1024);
        what = c == 0 ? "RATE past the upper rail" : "RATE past the lower rail";
        start_tracking(occasion, 256);
        check_first_occasion(occasion, lag, what);
        read_reg(REG_TRACK_DISC, data);
        disc = longint'($signed(data[31:0]));
        integ = saturate(disc <<< ki_shift, 31);
        if (integ != (c == 0 ? 64'sd1073741823 : -64'sd1073741824)) begin
          fail($sformatf("bench: %s: the first occasion's D %0d leaves INTEG off the rail", what, disc));
        end
        disc_shift = 31;
        ki_shift = 0;
        id = send_write(REG_TRACK_CONFIG, track_config_data());
        wait_packet(id);
        if (packet_count[id] >= occasion + 256 + lag - 2) begin
          fail($sformatf("bench: %s: the write of DISC_SHIFT 31 came after the second occasion began", what));
        end
        near = 0;
        for (int k = 1; k < 5; k++) begin
          check_next_occasion(occasion + 256 * k, k + 1, track_beam, delay, what);
          read_reg(REG_TRACK_DISC, data);
          disc = longint'($signed(data[31:0]));
          sum = integ + disc;
          if (near_rail(sum)) near++;
          integ = saturate(sum, 31);
          sum = integ + disc;
          if (near_rail(sum)) near++;
          rate = saturate(sum, 31);
          read_reg(REG_TRACK_RATE, data);
          if (data[39:0] != rate[39:0]) begin
            fail($sformatf("%s: occasion %0d with D %0d gives TRACK_RATE %h, expected %h", what, k + 1, disc,
                           data[39:0], rate[39:0]));
          end
          note($sformatf("%s: occasion %0d, D %0d, INTEG %0d, RATE %0d", what, k + 1, disc, integ, rate));
        end
        if (near == 0) begin
          fail($sformatf("bench: %s: no sum came within 4 of the rail", what));
        end
        note($sformatf("%s: %0d sums within 4 of the rail, INTEG %0d at the end", what, near, integ));
      end
      stop_tracking();
      stream_period = 1024;
      synthesize_stream(lag, 3, 40);
      wait_samples(sample_count + 1100);
      ki_enable = 1'b0;
      ki_shift = 0;
      kp_shift = 4;
      disc_shift = 16;
      integ_len = 512;
      baseline = lag * 256;
    endtask

    static task automatic test_tracking();
      logic [63:0] words [64];
      logic [31:0] expected [512];
      logic [63:0] data;
      longint capture_at;
      longint occasion;
      longint duration;
      real delay;
      real target;
      int lag;
      int best;
      int moves;
      int id_start;
      int completed;
      int dropped;
      longint disc;
      longint prompt_power;
      watchdog_edges = 700000;
      moves = 0;
      check_bench_arithmetic();
      power_up();
      bench_config_reset();
      stream_on = 1'b1;
      read_id();

      // replica of 1,024 chips repeated, so occasions can repeat every 1,024 samples
      for (int w = 0; w < 32; w++) begin
        words[w] = {$urandom, $urandom};
        words[w + 32] = words[w];
      end
      set_search_config(8, 47, 8, 1, 100);
      write_replica(1, 100, words);
      lag = 21;
      track_beam = 2;
      synthesize_stream(lag, 3, 40);
      capture(1'b1, 64'h0, capture_at);
      stream_period = 1024;

      // search against the bench's own correlation
      run_search(duration, 1'b1);
      quantize_window(stream_samples, 8);
      best = 0;
      for (int l = 0; l <= 47; l++) begin
        expected[l] = profile_entry(l, 8);
        if (expected[l] > expected[best]) best = l;
      end
      if (best != lag) fail($sformatf("bench stream peaks at lag %0d, not %0d", best, lag));
      check_peak(lag, expected[lag], "tracking stream search");
      check_profile(0, 47, expected, "tracking stream search");

      // converge from PEAK_LAG to the discriminator's zero
      target = equilibrium(capture_at, lag, 512, track_beam);
      note($sformatf("path at %0d.3 samples; the discriminator of the specification is zero at %0.4f", lag, target));
      integ_len = 512;
      kp_shift = 8;
      disc_shift = 16;
      baseline = lag * 256 + 40;
      range_scale = 64'h2345;
      occasion = aligned_occasion(capture_at, 150, 1024);
      start_tracking(occasion, 1024);
      check_first_occasion(occasion, lag, "tracking");
      for (int k = 1; k < 9; k++) begin
        if (k == 3) begin
          write_replica(1, 100, words);
        end
        if (k == 5) begin
          write_reg(REG_CONTROL, SEARCH_START | control_bits);
          expected_searches++;
        end
        check_next_occasion(occasion + 1024 * k, k + 1, track_beam, delay, "tracking");
        if (k >= 6 && (delay < target - 0.1 || delay > target + 0.1)) begin
          fail($sformatf("tracked delay %0.4f not within 0.1 of %0.4f", delay, target));
        end
        if (k == 2 || k == 6) begin
          range_scale = k == 2 ? 64'hA5C3 : 64'h2345;
          write_reg(REG_RANGE_SCALE, 64'(range_scale));
        end
        if (k < 8) begin
          check_tag_holds(occasion + 1024 * (k + 1), lag, "tracking", moves);
        end
      end
      if (moves == 0) begin
        fail("bench: TRACK_DELAY never moved between two occasions, so the tag hold check saw no change");
      end
      wait_status(SEARCH_BUSY, 1'b0, search_reads(last_lag), data);
      check_counters("after tracking with a search and replica writes");
      check_peak(lag, expected[lag], "search during tracking");
      expect_reg(REG_STATUS, 64'h74, 64'h37F, "STATUS while tracking");

      // restart with a search in flight and the integrator on
      // the search starts before TRACK_ENABLE, and its shortest length outlasts the occasion and its tag
      stop_tracking();
      ki_enable = 1'b1;
      ki_shift = 3;
      occasion = aligned_occasion(capture_at, 250, 1024);
      wait_samples(occasion - 200);
      id_start = send_write(REG_CONTROL, SEARCH_START | control_bits);
      expected_searches++;
      start_tracking(occasion, 0);
      if (packet_count[id_start] + 150 > occasion) begin
        fail("bench: search started too late to cover the occasion");
      end
      check_first_occasion(occasion, lag, "restart during a search");
      if (elapsed_core(packet_edge[id_start]) >= passes(last_lag) * PASS_CYCLES) begin
        fail("bench: occasion during a search outlasted the shortest search");
      end
      expect_reg(REG_STATUS, 64'h8, 64'h8, "STATUS after an occasion inside a search");

      // saturated CORRECTION both ways, INTEG_LEN above and below its range
      ki_enable = 1'b0;
      for (int i = 0; i < 4; i++) begin
        stop_tracking();
        baseline = i == 0 ? -64'sd2147483648 : i == 1 ? 64'sd2147483647 : lag * 256 + i;
        integ_len = i == 2 ? 3000 : i == 3 ? 5 : 512;
        occasion = aligned_occasion(capture_at, 150, 1024);
        start_tracking(occasion, 0);
        check_first_occasion(occasion, lag, $sformatf("restart %0d", i));
      end
      integ_len = 512;

      // CORRECTION at each rail and one step either side of it, where only the steps beyond set SATURATED. A
      // clk_half reset with SATURATED set comes before the last one. RANGE_SCALE steps with each case, since two
      // tags that differ in SATURATED alone would look like a change of bit 28 alone.
      for (int i = 0; i < 6; i++) begin
        stop_tracking();
        if (i == 5) begin
          reset_pulse("half", 8);
          while (half_in_reset || core_edge < half_release_core + 8) @(core_tick);
        end
        baseline = lag * 256 - RAIL_DIFFERENCES[i];
        range_scale = 64'h2345 + 64'(i);
        occasion = aligned_occasion(capture_at, 150, 1024);
        start_tracking(occasion, 0);
        check_first_occasion(occasion, lag, $sformatf("CORRECTION difference %0d", RAIL_DIFFERENCES[i]));
      end
      if (saturated_rises < 2 || saturated_falls < 2 || saturated_clears < 1) begin
        fail($sformatf("egress_tag bit 28 rose %0d, fell %0d and cleared in a reset %0d times with a new tag",
                       saturated_rises, saturated_falls, saturated_clears));
      end
      baseline = lag * 256;
      range_scale = 64'h2345;

      // path at half a sample, where the tracker must settle on the true delay
      stop_tracking();
      synthesize_stream(lag, 5, 40);
      wait_samples(sample_count + 1100);
      occasion = aligned_occasion(capture_at, 150, 1024);
      kp_shift = 9;
      start_tracking(occasion, 1024);
      check_first_occasion(occasion, lag, "half-sample path");
      target = equilibrium(occasion, lag, 512, track_beam);
      note($sformatf("path at %0d.5 samples; the discriminator of the specification is zero at %0.4f", lag, target));
      for (int k = 1; k < 9; k++) begin
        check_next_occasion(occasion + 1024 * k, k + 1, track_beam, delay, "half-sample path");
      end
      if (delay < lag + 0.4 || delay > lag + 0.6) begin
        fail($sformatf("tracked delay %0.4f not within 0.1 of the path at %0d.5", delay, lag));
      end

      // tracked beam clamped to +127 and -127 by the quantizer
      stop_tracking();
      kp_shift = 4;
      qshift = 5;
      write_reg(REG_QUANT, 64'd5);
      synthesize_stream(lag, 3, 40);
      wait_samples(sample_count + 1100);
      occasion = aligned_occasion(capture_at, 150, 1024);
      baseline = lag * 256 + 10;
      start_tracking(occasion, 0);
      wait_samples(occasion + lag + 520);
      check_clamped(occasion + lag - 1, occasion + lag + 515);
      check_first_occasion(occasion, lag, "clamped samples");

      // QSHIFT above 8 acts as 8 in the tracker as well
      stop_tracking();
      qshift = 11;
      write_reg(REG_QUANT, 64'd11);
      occasion = aligned_occasion(capture_at, 150, 1024);
      baseline = lag * 256 + 9;
      start_tracking(occasion, 0);
      check_first_occasion(occasion, lag, "QSHIFT 11 acting as 8");
      qshift = 8;
      write_reg(REG_QUANT, 64'd8);

      // DISC_SHIFT 0 on a weak path and on a strong one, where D and the prompt power saturate, then 3
      for (int i = 0; i < 3; i++) begin
        stop_tracking();
        disc_shift = i == 2 ? 3 : 0;
        synthesize_stream(lag, 3, i == 0 ? 3 : 40);
        wait_samples(sample_count + 1100);
        occasion = aligned_occasion(capture_at, 150, 1024);
        baseline = lag * 256 + 11 + i;
        start_tracking(occasion, 0);
        check_first_occasion(occasion, lag, $sformatf("DISC_SHIFT %0d, case %0d", disc_shift, i));
        occasion_at_delay(occasion, lag, 0, effective_integ_len(), track_beam, disc, prompt_power);
        if ((i == 1) != (disc == 64'sh7FFF_FFFF || disc == -64'sh8000_0000)
            || (i == 1) != (prompt_power == 64'hFFFF_FFFF)) begin
          fail($sformatf("bench: DISC_SHIFT %0d case %0d gives D %0d and prompt power %0d", disc_shift, i, disc,
                         prompt_power));
        end
      end

      // shortest occasions at the shortest period, with the delay moving between them
      stop_tracking();
      disc_shift = 0;
      integ_len = 16;
      kp_shift = 6;
      baseline = lag * 256 - 20;
      occasion = aligned_occasion(capture_at, 150, 1024);
      start_tracking(occasion, 80);
      check_first_occasion(occasion, lag, "short occasions");
      for (int k = 1; k < 8; k++) begin
        check_next_occasion(occasion + 80 * k, k + 1, track_beam, delay, "short occasions");
      end
      stop_tracking();

      // stops from 0 to 12 samples after the last sample of an occasion
      kp_shift = 2;
      disc_shift = 8;
      completed = 0;
      dropped = 0;
      for (int after = 0; after <= 12; after++) begin
        integ_len = 16 + 4 * after;
        baseline = lag * 256 + 50 + after;
        occasion = aligned_occasion(capture_at, 150, 1024);
        start_tracking(occasion, 1024);
        check_stop_window(occasion, lag, after, 1'b0, "stop after the last sample", completed, dropped);
      end
      note($sformatf("stops after the last sample: %0d occasions completed and %0d dropped", completed, dropped));
      integ_len = 512;
      disc_shift = 16;
      baseline = lag * 256;
      check_core_reset_reads(capture_at, lag);
      check_rate_bound(capture_at, lag);
      check_rate_rails(capture_at, lag);
      check_counters("at the end");
    endtask

    static task automatic write_track_beam(int beam, output int id);
      track_beam = beam;
      id = send_write(REG_TRACK_CONFIG, {32'h0, 2'(track_beam), 1'b0, 5'(disc_shift), 3'h0, 1'(ki_enable),
                                         4'(ki_shift), 4'(kp_shift), 12'(integ_len)});
    endtask

    // an occasion with the delay held at lag and mu at 0, exact on the beam that its tag names
    static task automatic check_held_occasion(longint occasion, int number, int lag, int length, logic [3:0] choices,
                                              output int beam, output int launch);
      logic [63:0] tag;
      logic [63:0] expected_tag;
      logic [63:0] data;
      longint disc;
      longint prompt_power;
      longint last_sample;
      wait_tag(length * 2 + 8000, launch, tag);
      beam = int'(tag[27:26]);
      last_sample = occasion + lag + length + 1;
      if (!choices[beam]) begin
        fail($sformatf("beam switch: occasion %0d took beam %0d, where TRACK_BEAM allows beams %b", number, beam,
                       choices));
      end
      if (sample_count <= last_sample) begin
        fail($sformatf("beam switch: tag %h came before sample %0d arrived", tag, last_sample));
      end else if (launch > history_edge[last_sample % HISTORY] + 64) begin
        fail($sformatf("beam switch: tag in force %0d clk_qtr cycles after the occasion's last sample",
                       launch - history_edge[last_sample % HISTORY]));
      end
      occasion_at_delay(occasion, lag, 0, length, beam, disc, prompt_power);
      expected_tag = tag_fields(longint'(lag) * 256, baseline, range_scale, beam);
      expected_tag[63:56] = 8'(number);
      expected_tag[55] = 1'b1;
      if (tag != expected_tag) begin
        fail($sformatf("beam switch: occasion %0d tag %h, expected %h", number, tag, expected_tag));
      end
      read_reg(REG_TRACK_DISC, data);
      if (data != {prompt_power[31:0], disc[31:0]}) begin
        fail($sformatf("beam switch: occasion %0d TRACK_DISC %h, expected D %h and prompt power %h from beam %0d",
                       number, data, disc[31:0], prompt_power[31:0], beam));
      end
      read_reg(REG_TRACK_DELAY, data);
      if (data[49:40] != 10'(lag) || data[39:30] != 0) begin
        fail($sformatf("bench: beam switch: TRACK_DELAY %h left lag %0d with mu 0, so the exact check does not hold",
                       data, lag));
      end
      note($sformatf("beam switch: occasion %0d on beam %0d, D %0d, prompt power %0d", number, beam, disc,
                     prompt_power));
    endtask

    // the occasion's D lies nearer the value computed on its own beam than on the other one, at the delay of its
    // middle chip, which is the tag's delay less the rate in force over half the occasion
    static task automatic check_disc_beam(longint occasion, int number, int beam, int other, longint rate,
                                          output longint margin);
      logic [63:0] data;
      longint fine;
      longint position;
      longint measured;
      longint own;
      longint far;
      longint power;
      read_reg(REG_TRACK_DISC, data);
      measured = longint'($signed(data[31:0]));
      fine = longint'($signed(last_tag[54:32])) + baseline;
      if (fine < 0) fine += 64'd262144;
      position = (fine <<< 32) - rate * effective_integ_len();
      occasion_at_delay(occasion, int'(position >>> 40), int'((position >>> 30) & 1023), effective_integ_len(), beam,
                        own, power);
      occasion_at_delay(occasion, int'(position >>> 40), int'((position >>> 30) & 1023), effective_integ_len(), other,
                        far, power);
      margin = (measured > far ? measured - far : far - measured) - (measured > own ? measured - own : own - measured);
      if (margin <= 0) begin
        fail($sformatf("beam switch: occasion %0d D %0d, computed %0d on beam %0d and %0d on beam %0d", number,
                       measured, own, beam, far, other));
      end
    endtask

    // One occasion of a round of check_long_core_resets, judged once the receiver has had its tag for 64 cycles. A tag
    // launched in that window must be exact for the occasion's own samples at lag with mu 0 on the beam that it
    // names, with SEQUENCE one above the last; TRACK_DISC and TRACK_RATE, where they can still be read before the
    // next occasion's last sample, must be that occasion's D and prompt power and D itself (KP_SHIFT 0, KI_ENABLE
    // clear). An occasion without a tag must be one that the reset met, from the last sample of the occasion before
    // it up to its own last sample, and leaves both registers as they were.
    static task automatic judge_reset_occasion(longint occasion, int number, int lag, int beam, longint fall,
                                               longint rise, inout int completed, inout longint disc_word,
                                               inout longint rate_word, output bit dropped, input string what);
      int launch;
      int window;
      bit found;
      logic [63:0] tag;
      logic [63:0] expected_tag;
      logic [63:0] data;
      longint start;
      longint last_sample;
      longint disc;
      longint prompt_power;
      start = occasion + 1024 * (number - 1);
      last_sample = start + lag + effective_integ_len() + 1;
      wait_samples(last_sample + 1);
      window = history_edge[last_sample % HISTORY];
      wait_until_edge(window + 65);
      found = 1'b0;
      while (tag_change_edge.size() > 0 && tag_change_edge[0] <= window + 64) begin
        launch = tag_change_edge.pop_front();
        tag = tag_change_value.pop_front();
        if (launch <= window) begin
          fail($sformatf("%s: tag %h in force at clk_qtr edge %0d, before the last sample of occasion %0d", what, tag,
                         launch, number));
        end else if (found) begin
          fail($sformatf("%s: a second tag %h for occasion %0d", what, tag, number));
        end else begin
          found = 1'b1;
          completed++;
          occasion_at_delay(start, lag, 0, effective_integ_len(), beam, disc, prompt_power);
          expected_tag = tag_fields(longint'(lag) * 256, baseline, range_scale, beam);
          expected_tag[63:56] = 8'(completed);
          expected_tag[55] = 1'b1;
          if (tag != expected_tag) begin
            fail($sformatf("%s: occasion %0d tag %h, expected %h on beam %0d", what, number, tag, expected_tag, beam));
          end
          disc_word = {prompt_power[31:0], disc[31:0]};
          rate_word = {24'h0, disc[39:0]};
        end
      end
      dropped = !found;
      if (dropped && !(fall <= last_sample && rise + 16 >= start + lag + effective_integ_len() + 1 - 1024)) begin
        fail($sformatf("%s: occasion %0d gave no tag, and the reset (samples %0d to %0d) did not meet it", what,
                       number, fall, rise));
      end
      if (sample_count + 200 < last_sample + 1024) begin
        read_reg(REG_TRACK_DISC, data);
        if (data != disc_word) begin
          fail($sformatf("%s: TRACK_DISC %h after occasion %0d (%s), expected %h", what, data, number,
                         dropped ? "dropped" : "completed", disc_word));
        end
        read_reg(REG_TRACK_RATE, data);
        if (data != rate_word) begin
          fail($sformatf("%s: TRACK_RATE %h after occasion %0d (%s), expected %h", what, data, number,
                         dropped ? "dropped" : "completed", rate_word));
        end
        read_reg(REG_TRACK_DELAY, data);
        if (data[49:40] != 10'(lag) || data[39:30] != 0) begin
          fail($sformatf("bench: %s: TRACK_DELAY %h left lag %0d with mu 0, so the exact check does not hold", what,
                         data, lag));
        end
      end
    endtask

    // clk_core resets longer than a replica read's slack while tracking (Akialoa-TSU interface, Resets), on paths
    // that hold the delay at lag with mu 0, so that every occasion is exact. Each round starts tracking with
    // occasions 1,024 samples apart and drops rst_core_n during occasion 2. The first rounds drop it 0 to 2 samples
    // after the issue of chip 32 j + 31, at which the tracker requests replica word j + 2, and hold it for the
    // lengths given, from 175 to 6,000 edges; the last ones drop it after chip 100 and hold it until sample
    // lag - 24 to lag + 12 of occasion 3, with a TRACK_BEAM write during the reset. Every tag must be its occasion's
    // result (judge_reset_occasion), only occasions that the reset meets may give none, and tracking must go on by
    // itself: the round ends once two occasions after the reset have completed. A last round drops a single occasion,
    // which must give no tag and leave TRACKING clear.
    static task automatic check_long_core_resets(longint capture_at, int lag);
      int lengths [8] = '{175, 178, 190, 196, 786, 806, 3000, 6000};
      int offsets [8] = '{34, 67, 99, 131, 162, 196, 100, 100};
      longint occasion;
      longint fall;
      longint rise;
      longint disc;
      longint prompt_power;
      longint disc_word;
      longint rate_word;
      int completed;
      int after;
      int drops;
      int number;
      int beam;
      int new_beam;
      int id;
      bit dropped;
      logic [63:0] data;
      string what;
      kp_shift = 0;
      ki_enable = 1'b0;
      disc_shift = 24;
      integ_len = 314;
      baseline = lag * 256 - 5;
      for (int b = 0; b < 4; b++) begin
        occasion_at_delay(capture_at, lag, 0, 314, b, disc, prompt_power);
        if (disc < 0 || disc > 30000) fail($sformatf("bench: D %0d on beam %0d over 314 chips", disc, b));
      end
      drops = 0;
      for (int round = 0; round < 18; round++) begin
        stop_tracking();
        beam = round % 4;
        new_beam = (round + 1) % 4;
        track_beam = beam;
        occasion = aligned_occasion(capture_at, 150, 1024);
        start_tracking(occasion, 1024);
        completed = 0;
        disc_word = 0;
        rate_word = 0;
        if (round < 8) begin
          what = $sformatf("clk_core reset of %0d edges while tracking", lengths[round]);
        end else begin
          what = $sformatf("clk_core reset up to sample lag %0d of the next occasion", 4 * (round - 8) - 24);
        end
        // occasion 1, before the reset
        judge_reset_occasion(occasion, 1, lag, beam, 64'h7FFF_FFFF_FFFF, 0, completed, disc_word, rate_word,
                             dropped, what);
        wait_samples(occasion + 1024 + lag + offsets[round % 8] + 1);
        wait_core($urandom_range(3));
        #(period_ns * 0.3);
        fall = sample_count;
        set_reset("core", 1'b0);
        if (round < 8) begin
          release_reset("core", lengths[round]);
        end else begin
          wait_qtr(20);
          write_track_beam(new_beam, id);
          wait_samples(occasion + 2048 + lag + 4 * (round - 8) - 24);
          #(period_ns * 0.3);
          set_reset("core", 1'b1);
        end
        rise = sample_count;
        while (core_in_reset || core_edge < core_accept_from) @(core_tick);
        after = 0;
        number = 2;
        while (after < 2) begin
          judge_reset_occasion(occasion, number, lag, (round >= 8 && number >= 3) ? new_beam : beam, fall, rise,
                               completed, disc_word, rate_word, dropped, what);
          if (dropped) drops++;
          if (occasion + 1024 * (number - 1) + lag + effective_integ_len() + 1 - 1024 > rise + 16) after++;
          number++;
        end
        note($sformatf("%s: samples %0d to %0d, %0d of %0d occasions completed", what, fall, rise, completed,
                       number - 1));
      end
      // a single occasion (OCCASION_PERIOD 0) that a reset of 786 edges drops: no tag, and TRACKING clears
      stop_tracking();
      track_beam = 0;
      occasion = aligned_occasion(capture_at, 150, 1024);
      start_tracking(occasion, 0);
      wait_samples(occasion + lag + offsets[2] + 1);
      #(period_ns * 0.3);
      fall = sample_count;
      set_reset("core", 1'b0);
      release_reset("core", 786);
      while (core_in_reset || core_edge < core_accept_from) @(core_tick);
      wait_samples(occasion + lag + effective_integ_len() + 200);
      if (tag_change_edge.size() != 0) begin
        fail($sformatf("clk_core reset of 786 edges in a single occasion: tag %h, where the reset drops it",
                       tag_change_value[0]));
      end
      read_reg(REG_STATUS, data);
      if (data[TRACKING]) begin
        fail($sformatf("clk_core reset of 786 edges in a single occasion: STATUS %h, TRACKING still set", data));
      end
      stop_tracking();
      if (drops < 8) begin
        fail($sformatf("bench: long clk_core resets dropped only %0d occasions", drops));
      end
      note($sformatf("long clk_core resets while tracking: %0d occasions dropped", drops));
      kp_shift = 4;
      disc_shift = 16;
      integ_len = 512;
      baseline = lag * 256;
    endtask

    // TRACK_BEAM written during occasions, between them and next to their ends
    static task automatic test_beam_switch();
      logic [63:0] words [64];
      logic [31:0] expected [512];
      logic [3:0] choices;
      longint capture_at;
      longint occasion;
      longint duration;
      longint disc;
      longint prompt_power;
      longint last_sample;
      longint rate;
      longint margin;
      longint least_margin;
      real delay;
      real target [2];
      int lag;
      int best;
      int id;
      int beam;
      int launch;
      int late_writes;
      longint starts [7];
      int lengths [7];
      int beams [7];
      watchdog_edges = 1500000;
      power_up();
      bench_config_reset();
      stream_on = 1'b1;
      read_id();

      // a path at lag 21 on all four beams, each with its own fraction and amplitude
      for (int w = 0; w < 32; w++) begin
        words[w] = {$urandom, $urandom};
        words[w + 32] = words[w];
      end
      set_search_config(8, 47, 8, 1, 100);
      write_replica(1, 100, words);
      lag = 21;
      path_tenths = '{1, 4, 2, 3};
      path_amplitude = '{40, 24, 32, 16};
      synthesize_beams(lag);
      capture(1'b1, 64'h0, capture_at);
      stream_period = 1024;

      // Every path lies after lag, so D is positive on every beam and small enough at DISC_SHIFT 20, or at 24 for
      // the longer occasions, that a rate of D keeps DELAY_INT at lag and mu at 0. Each occasion is then exact on
      // whichever beam it took.
      track_beam = 3;
      integ_len = 256;
      kp_shift = 0;
      ki_enable = 1'b0;
      disc_shift = 20;
      baseline = lag * 256 - 5;
      range_scale = 64'h1384;
      for (int b = 0; b < 4; b++) begin
        occasion_at_delay(capture_at, lag, 0, 256, b, disc, prompt_power);
        if (disc <= 0 || disc > 30000) fail($sformatf("bench: D %0d on beam %0d", disc, b));
        disc_shift = 24;
        for (int length = 960; length <= 1020; length += 60) begin
          occasion_at_delay(capture_at, lag, 0, length, b, disc, prompt_power);
          if (disc < 0 || disc > 30000) fail($sformatf("bench: D %0d on beam %0d over %0d chips", disc, b, length));
        end
        disc_shift = 20;
      end

      // TRACK_ENABLE ahead of PEAK_VALID: tracking starts when the search ends, and the start reads the TRACK_BEAM
      // written in between. The write after the search serves occasion 2.
      occasion = aligned_occasion(capture_at, passes(47) * PASS_CYCLES / 4 + 400, 1024);
      start_tracking(occasion, 1024);
      flush_packets();
      wait_qtr(20);
      write_track_beam(2, id);
      run_search(duration, 1'b1);
      if (packet_edge[id] >= peak_set_edge) fail("bench: beam switch: TRACK_BEAM written after PEAK_VALID");
      choices = start_choices(qtr_edge);
      write_track_beam(1, id);
      if (choices != 4'b0100) fail($sformatf("bench: beam switch: the start may take beams %b", choices));
      quantize_window(stream_samples, 8);
      best = 0;
      for (int l = 0; l <= 47; l++) begin
        expected[l] = profile_entry(l, 8);
        if (expected[l] > expected[best]) best = l;
      end
      if (best != lag) fail($sformatf("bench: beam stream peaks at lag %0d, not %0d", best, lag));
      check_peak(lag, expected[lag], "beam stream search");
      check_held_occasion(occasion, 1, lag, 256, choices, beam, launch);
      last_sample = occasion + lag + 256 + 1;
      choices = beam_choices(history_edge[last_sample % HISTORY], launch);
      if (choices != 4'b0010) fail($sformatf("bench: beam switch: occasion 2 may take beams %b", choices));
      check_held_occasion(occasion + 1024, 2, lag, 256, choices, beam, launch);
      stop_tracking();

      // TRACK_BEAM written during occasions, between them and next to their ends
      track_beam = 0;
      occasion = aligned_occasion(capture_at, 150, 1024);
      start_tracking(occasion, 1024);
      flush_packets();
      choices = start_choices(qtr_edge);
      check_held_occasion(occasion, 1, lag, 256, choices, beam, launch);
      late_writes = 0;
      for (int k = 2; k <= 8; k++) begin
        // the point at the end of occasion k - 1 reads the value before its last sample and any written up to its tag
        last_sample = occasion + 1024 * (k - 2) + lag + effective_integ_len() + 1;
        choices = beam_choices(history_edge[last_sample % HISTORY], launch);
        if ((k == 3 || k == 5) && choices != 4'b0010 << (k == 5)) begin
          fail($sformatf("bench: beam switch: occasion %0d may take beams %b", k, choices));
        end

        // during occasions 2 and 5, the second time twice, between 3 and 4, and next to the ends of 6 and 7
        if (k == 2 || k == 5) begin
          wait_samples(occasion + 1024 * (k - 1) + lag + 128);
          write_track_beam(k == 2 ? 1 : 3, id);
          if (k == 5) write_track_beam(0, id);
        end
        if (k == 4) begin
          write_track_beam(2, id);
          wait_packet(id);
          if (packet_edge[id] <= launch || packet_count[id] >= occasion + 1024 * (k - 1) + lag - 2) begin
            fail("bench: beam switch: the write between occasions 3 and 4 is not between them");
          end
        end
        if (k == 6 || k == 7) begin
          wait_samples(occasion + 1024 * (k - 1) + lag + effective_integ_len() + 2);
          wait_qtr($urandom_range(14));
          write_track_beam(k == 6 ? 3 : 1, id);
        end
        check_held_occasion(occasion + 1024 * (k - 1), k, lag, 256, choices, beam, launch);
        if (k == 6 || k == 7) begin
          wait_packet(id);
          if (packet_edge[id] <= launch) late_writes++;
          note($sformatf("beam switch: write of beam %0d %0d clk_qtr cycles before the tag of occasion %0d", track_beam,
                         launch - packet_edge[id], k));
        end
      end
      if (late_writes == 0) begin
        fail("bench: beam switch: no write fell between an occasion's last sample and its tag");
      end
      stop_tracking();

      // INTEG_LEN and OCCASION_PERIOD changed while tracking, each time with a beam switch. A shorter INTEG_LEN goes
      // two tags ahead of a shorter period, and a longer period ahead of a longer INTEG_LEN. Occasion 3 leaves the
      // least gap allowed (64 samples). A period of 1024 behind a 1020-chip occasion would leave 4 and mix beams.
      track_beam = 0;
      integ_len = 1020;
      disc_shift = 24;
      occasion = aligned_occasion(capture_at, 150, 1024);
      start_tracking(occasion, 2048);
      flush_packets();
      starts = '{occasion, occasion + 2048, occasion + 4096, occasion + 5120, occasion + 7168, occasion + 9216, 0};
      lengths = '{1020, 960, 960, 960, 1020, 1020, 0};
      beams = '{0, 1, 1, 2, 3, 0, 0};
      choices = start_choices(qtr_edge);
      for (int k = 1; k <= 6; k++) begin
        if (k > 1) begin
          last_sample = starts[k - 2] + lag + lengths[k - 2] + 1;
          choices = beam_choices(history_edge[last_sample % HISTORY], launch);
        end
        if (choices != 4'b0001 << beams[k - 1]) begin
          fail($sformatf("bench: beam switch: occasion %0d of the length changes may take beams %b", k, choices));
        end
        if (k == 1 || k == 4 || k == 5) begin
          wait_samples(starts[k - 1] + lag + 128);
        end
        if (k == 1) begin
          integ_len = 960;
          write_track_beam(1, id);
        end
        if (k == 3) begin
          write_reg(REG_OCCASION, {32'd1024, occasion[31:0]});
          write_track_beam(2, id);
        end
        if (k == 4) begin
          write_reg(REG_OCCASION, {32'd2048, occasion[31:0]});
          integ_len = 1020;
          write_track_beam(3, id);
        end
        if (k == 5) begin
          write_track_beam(0, id);
        end
        check_held_occasion(starts[k - 1], k, lag, lengths[k - 1], choices, beam, launch);
      end

      // a clk_half reset with TRACK_ENABLE set: tracking starts again at its end, from the OCCASION_AT and the
      // TRACK_BEAM written during it
      assert_reset("half");
      wait_qtr(12);
      occasion = aligned_occasion(capture_at, 300, 1024);
      write_reg(REG_OCCASION, {32'd1024, occasion[31:0]});
      write_track_beam(2, id);
      flush_packets();
      tag_change_edge.delete();
      tag_change_value.delete();
      tag_restart_allowed = 1'b1;
      release_reset("half", 20);
      while (half_in_reset) @(core_tick);
      choices = start_choices(qtr_edge);
      if (choices != 4'b0100) fail($sformatf("bench: beam switch: the start after the reset may take beams %b",
                                             choices));
      if (occasion < sample_count + 64) fail("bench: beam switch: OCCASION_AT too close to the end of the reset");
      check_first_occasion(occasion, lag, "beam switch after a clk_half reset");
      stop_tracking();

      // clk_core resets longer than a replica read's slack, on the same four paths
      check_long_core_resets(capture_at, lag);

      // The tracked delay follows the path of the beam taken, 21.3 on beam 0 and 21.8 on beam 1. The write during
      // occasion 5 serves occasion 6, and the one after the tag of occasion 10 serves occasion 12.
      path_tenths = '{3, 8, 0, 0};
      path_amplitude = '{40, 40, 0, 0};
      synthesize_beams(lag);
      wait_samples(sample_count + 1100);
      track_beam = 0;
      integ_len = 512;
      kp_shift = 8;
      disc_shift = 16;
      baseline = lag * 256;
      occasion = aligned_occasion(capture_at, 150, 1024);
      start_tracking(occasion, 1024);
      check_first_occasion(occasion, lag, "beam switch");
      target[0] = equilibrium(occasion, lag, 512, 0);
      target[1] = equilibrium(occasion, lag, 512, 1);
      note($sformatf("beam switch: the discriminator is zero at %0.4f on beam 0 and at %0.4f on beam 1", target[0],
                     target[1]));
      least_margin = 64'h7FFF_FFFF_FFFF;
      for (int k = 2; k <= 12; k++) begin
        beam = k <= 5 || k == 12 ? 0 : 1;
        if (k == 5) begin
          wait_samples(occasion + 1024 * (k - 1) + lag + 256);
          write_track_beam(1, id);
        end
        rate = previous_rate;
        check_next_occasion(occasion + 1024 * (k - 1), k, beam, delay, "beam switch");
        check_disc_beam(occasion + 1024 * (k - 1), k, beam, 1 - beam, rate, margin);
        if (margin < least_margin) least_margin = margin;
        if ((k == 5 || k == 10) && (delay < target[k / 10] - 0.1 || delay > target[k / 10] + 0.1)) begin
          fail($sformatf("beam switch: delay %0.4f not within 0.1 of %0.4f on beam %0d", delay, target[k / 10],
                         k / 10));
        end
        if (k == 10) begin
          write_track_beam(0, id);
        end
      end
      note($sformatf("beam switch: D nearer its own beam's value by at least %0d", least_margin));
      stop_tracking();

      // registers read at the points, on held occasions as in the first part, with every path at lag + 0.4 so that D
      // stays positive on short occasions and with a weaker replica
      path_tenths = '{4, 4, 4, 4};
      path_amplitude = '{40, 32, 24, 16};
      synthesize_beams(lag);
      kp_shift = 0;
      disc_shift = 24;
      check_point_writes(capture_at, lag);
      check_replica_point(capture_at, lag, words);
      check_counters("at the end");
    endtask

    // a write driven in the next clk_qtr slot, ahead of the packet queue
    static task automatic force_write(logic [15:0] address, logic [63:0] data, output int id);
      if (image.exists(address)) begin
        image[address] = data & writable(address);
      end
      id = queue_packet(WORD_WRITE, make_packet(TYPE_WRITE, address, data, 16'($urandom)), 1'b1);
    endtask

    // A held occasion against the register values that its point may have read. Candidate i is a beam, a length,
    // a start and a replica (REPLICA_SELECT in bit 8, REPLICA_BASE below). The occasion must match one candidate
    // in BEAM, TRACK_DISC and the time of its tag, and that candidate must be allowed. The others name the mixes
    // of two moments.
    static task automatic check_point_occasion(int number, int lag, int count, input int beams [8],
                                               input int lengths [8], input longint starts [8],
                                               input int replicas [8], input bit allowed [8], input string what,
                                               output int taken);
      logic [63:0] tag;
      logic [63:0] expected_tag;
      logic [63:0] data;
      logic [63:0] delay;
      longint disc;
      longint prompt_power;
      longint last_sample;
      logic [63:0] values [8];
      bit eligible [8];
      int launch;
      int select_before;
      int base_before;
      wait_tag(8000, launch, tag);
      read_reg(REG_TRACK_DISC, data);
      read_reg(REG_TRACK_DELAY, delay);
      select_before = replica_select;
      base_before = replica_base;
      taken = -1;
      for (int i = 0; i < count; i++) begin
        last_sample = starts[i] + lag + lengths[i] + 1;
        eligible[i] = beams[i] == int'(tag[27:26]) && sample_count > last_sample
                      && launch >= history_edge[last_sample % HISTORY]
                      && launch <= history_edge[last_sample % HISTORY] + 64;
        if (!eligible[i]) begin
          continue;
        end
        replica_select = replicas[i] >> 8;
        replica_base = replicas[i] & 255;
        occasion_at_delay(starts[i], lag, 0, lengths[i], beams[i], disc, prompt_power);
        values[i] = {prompt_power[31:0], disc[31:0]};
        if (allowed[i] && (disc < 0 || disc > 30000)) begin
          fail($sformatf("bench: %s: D %0d of candidate %0d would move the held delay", what, disc, i));
        end
        if (taken < 0 && data == values[i]) begin
          taken = i;
        end
        for (int j = 0; j < i; j++) begin
          if (eligible[j] && allowed[j] != allowed[i] && values[j] == values[i]) begin
            fail($sformatf("bench: %s: candidates %0d and %0d give the same TRACK_DISC", what, j, i));
          end
        end
      end
      replica_select = select_before;
      replica_base = base_before;
      if (taken < 0) begin
        fail($sformatf("%s: occasion %0d with tag %h and TRACK_DISC %h matches no values that one point reads", what,
                       number, tag, data));
        taken = 0;
      end else if (!allowed[taken]) begin
        fail($sformatf("%s: occasion %0d took beam %0d, %0d chips, start %0d and replica %0d at word %0d, a mix",
                       what, number, beams[taken], lengths[taken], starts[taken], replicas[taken] >> 8,
                       replicas[taken] & 255));
      end else begin
        note($sformatf("%s: occasion %0d took beam %0d, %0d chips, start %0d and replica %0d at word %0d", what,
                       number, beams[taken], lengths[taken], starts[taken], replicas[taken] >> 8,
                       replicas[taken] & 255));
      end
      expected_tag = tag_fields(longint'(lag) * 256, baseline, range_scale, int'(tag[27:26]));
      expected_tag[63:56] = 8'(number);
      expected_tag[55] = 1'b1;
      if (tag != expected_tag) begin
        fail($sformatf("%s: occasion %0d tag %h, expected %h", what, number, tag, expected_tag));
      end
      if (delay[49:40] != 10'(lag) || delay[39:30] != 0) begin
        fail($sformatf("bench: %s: TRACK_DELAY %h left lag %0d with mu 0, so the exact check does not hold", what,
                       delay, lag));
      end
    endtask

    // An occasion after a SEARCH_CONFIG write between the tag of the one before and its own first sample takes the
    // old replica whole, and the occasion after it the new one. REPLICA_SELECT changes first, then REPLICA_BASE.
    // Each replica written here inverts another of every four chips, so all correlate with the path and every mix
    // of two gives another D.
    static task automatic check_replica_point(longint capture_at, int lag, input logic [63:0] words [64]);
      logic [63:0] other [64];
      logic [63:0] third [64];
      int beams [8];
      int lengths [8];
      longint starts [8];
      int replicas [8];
      bit allowed [8];
      longint occasion;
      int id;
      int taken;
      int used;
      for (int w = 0; w < 64; w++) begin
        other[w] = words[w] ^ 64'h0303_0303_0303_0303;
        third[w] = words[w] ^ 64'h0C0C_0C0C_0C0C_0C0C;
      end
      write_replica(0, 100, other);
      write_replica(0, 164, third);
      track_beam = 0;
      integ_len = 256;
      replica_select = 1;
      replica_base = 100;
      baseline = lag * 256 - 7;
      occasion = aligned_occasion(capture_at, 150, 1024);
      start_tracking(occasion, 1024);
      flush_packets();
      used = 9'h164;
      for (int k = 1; k <= 5; k++) begin
        if (k == 2 || k == 4) begin
          replica_select = 0;
          replica_base = k == 4 ? 164 : 100;
          id = send_write(REG_SEARCH_CONFIG, {24'h0, 8'(replica_base), 7'h0, 1'(replica_select), 4'h0,
                                              4'(power_shift), 7'h0, 9'(last_lag)});
          wait_packet(id);
          if (packet_count[id] >= occasion + 1024 * (k - 1) + lag - 2) begin
            fail("bench: replica point: SEARCH_CONFIG written after the next occasion's first sample");
          end
        end
        beams[0] = 0;
        lengths[0] = 256;
        starts[0] = occasion + 1024 * (k - 1);
        replicas[0] = used;
        allowed[0] = 1'b1;
        check_point_occasion(k, lag, 1, beams, lengths, starts, replicas, allowed, "replica point", taken);
        used = {replica_select[0], 8'(replica_base)};
      end
      stop_tracking();
      replica_select = 1;
      replica_base = 100;
      write_reg(REG_SEARCH_CONFIG, {24'h0, 8'(replica_base), 7'h0, 1'(replica_select), 4'h0, 4'(power_shift), 7'h0,
                                    9'(last_lag)});
    endtask

    // TRACK_CONFIG and OCCASION written next to the points, where each point must read the registers of one moment:
    // a write whole, and every earlier write with it
    static task automatic check_point_writes(longint capture_at, int lag);
      int beams [8];
      int lengths [8];
      longint starts [8];
      int replicas [8];
      bit allowed [8];
      longint occasion;
      longint origin;
      int old_beam;
      int old_length;
      int old_period;
      int new_period;
      int number;
      int id;
      int taken;
      foreach (replicas[i]) replicas[i] = {replica_select[0], 8'(replica_base)};
      // one TRACK_CONFIG write of INTEG_LEN and TRACK_BEAM, sampled 2 to 12 cycles after an occasion's last sample
      baseline = lag * 256 - 1;
      track_beam = 1;
      integ_len = 132;
      occasion = aligned_occasion(capture_at, 150, 1024);
      start_tracking(occasion, 1024);
      flush_packets();
      origin = occasion;
      number = 1;
      for (int t = 0; t < 6; t++) begin
        old_beam = track_beam;
        old_length = integ_len;
        wait_samples(origin + lag + old_length + 2);
        wait_qtr(1 + 2 * t);
        track_beam = 3 - old_beam;
        integ_len = old_length == 132 ? 171 : 132;
        force_write(REG_TRACK_CONFIG, track_config_data(), id);
        beams[0] = old_beam;
        lengths[0] = old_length;
        starts[0] = origin;
        allowed[0] = 1'b1;
        check_point_occasion(number, lag, 1, beams, lengths, starts, replicas, allowed, "one write of two fields",
                             taken);
        origin += 1024;
        number++;
        beams = '{old_beam, track_beam, track_beam, old_beam, 0, 0, 0, 0};
        lengths = '{old_length, integ_len, old_length, integ_len, 0, 0, 0, 0};
        starts = '{origin, origin, origin, origin, 0, 0, 0, 0};
        allowed = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
        check_point_occasion(number, lag, 4, beams, lengths, starts, replicas, allowed, "one write of two fields",
                             taken);
        origin += 1024;
        number++;
      end
      stop_tracking();

      // TRACK_CONFIG and then OCCASION in the next packet, the first sampled 1 to 9 cycles after an occasion's last
      // sample, changing INTEG_LEN and OCCASION_PERIOD both ways
      baseline = lag * 256 - 2;
      track_beam = 0;
      integ_len = 48;
      old_period = 1024;
      occasion = aligned_occasion(capture_at, 150, 1024);
      start_tracking(occasion, old_period);
      flush_packets();
      origin = occasion;
      number = 1;
      for (int t = 0; t < 5; t++) begin
        old_length = integ_len;
        new_period = old_period == 1024 ? 2048 : 1024;
        wait_samples(origin + lag + old_length + 2);
        wait_qtr(2 * t);
        integ_len = old_length == 48 ? 21 : 48;
        force_write(REG_TRACK_CONFIG, track_config_data(), id);
        force_write(REG_OCCASION, {32'(new_period), occasion[31:0]}, id);
        beams[0] = 0;
        lengths[0] = old_length;
        starts[0] = origin;
        allowed[0] = 1'b1;
        check_point_occasion(number, lag, 1, beams, lengths, starts, replicas, allowed, "two writes in a row", taken);
        number++;
        beams = '{0, 0, 0, 0, 0, 0, 0, 0};
        lengths = '{old_length, integ_len, integ_len, old_length, 0, 0, 0, 0};
        starts = '{origin + old_period, origin + old_period, origin + new_period, origin + new_period, 0, 0, 0, 0};
        allowed = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
        check_point_occasion(number, lag, 4, beams, lengths, starts, replicas, allowed, "two writes in a row", taken);
        origin = starts[taken] + new_period;
        old_period = new_period;
        number++;
      end
      stop_tracking();

      // at the start: TRACK_CONFIG and then OCCASION, the first sampled 1 or 2 cycles after the packet that sets
      // TRACK_ENABLE
      for (int gap = 1; gap <= 2; gap++) begin
        baseline = lag * 256 - 2 - gap;
        track_beam = 0;
        integ_len = 256;
        occasion = aligned_occasion(capture_at, 150, 1024);
        set_track_config();
        write_reg(REG_OCCASION, {32'd1024, occasion[31:0]});
        flush_packets();
        tag_change_edge.delete();
        tag_change_value.delete();
        tag_restart_allowed = 1'b1;
        control_bits = control_bits | TRACK_ENABLE;
        force_write(REG_CONTROL, control_bits, id);
        repeat (gap - 1) force_queue.push_back('{word: idle_word(), valid: 1'b0, kind: WORD_IDLE, id: -1});
        track_beam = 2;
        integ_len = 132;
        force_write(REG_TRACK_CONFIG, track_config_data(), id);
        force_write(REG_OCCASION, {32'd1024, 32'(occasion + 1024)}, id);
        beams = '{0, 2, 2, 2, 2, 0, 0, 0};
        lengths = '{256, 132, 132, 256, 256, 132, 132, 256};
        starts = '{occasion, occasion, occasion + 1024, occasion, occasion + 1024, occasion, occasion + 1024,
                   occasion + 1024};
        allowed = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
        check_point_occasion(1, lag, 8, beams, lengths, starts, replicas, allowed, "writes after TRACK_ENABLE", taken);
        stop_tracking();
      end
    endtask

    // A stop sampled the given number of samples after the last sample of the first occasion, by a CONTROL write
    // or by rst_qtr_n. The occasion completes, with its tag, D and RATE, or leaves all three as they were.
    static task automatic check_stop_window(longint occasion, int lag, int after, bit by_reset, string what,
                                            inout int completed, inout int dropped);
      logic [63:0] disc_before;
      logic [63:0] rate_before;
      logic [63:0] tag_before;
      logic [63:0] disc_word;
      logic [63:0] rate_word;
      logic [63:0] tag_word;
      logic [63:0] status;
      logic [63:0] expected_tag;
      logic [63:0] reset_tag;
      longint disc;
      longint prompt_power;
      longint rate;
      longint last_sample;
      int changes;
      int id;
      read_reg(REG_TRACK_DISC, disc_before);
      read_reg(REG_TRACK_RATE, rate_before);
      read_reg(REG_TAG, tag_before);
      last_sample = occasion + lag + effective_integ_len() + 1;
      if (sample_count >= last_sample) begin
        fail($sformatf("bench: %s: the occasion began before the values in force were read", what));
      end
      changes = tag_change_edge.size();
      wait_samples(last_sample + 1 + after);
      occasion_at_delay(occasion, lag, 0, effective_integ_len(), track_beam, disc, prompt_power);
      rate = saturate(disc <<< kp_shift, 31);
      expected_tag = tag_fields(longint'(lag) * 256, baseline, range_scale, track_beam);
      expected_tag[63:56] = 8'd1;
      expected_tag[55] = 1'b1;

      // the tag reads BASELINE and RANGE_SCALE after the last chip, so a clk_qtr reset may have cleared them
      reset_tag = by_reset ? tag_fields(longint'(lag) * 256, 0, RANGE_SCALE_RESET, track_beam) : expected_tag;
      reset_tag[63:56] = 8'd1;
      reset_tag[55] = 1'b1;
      if (ki_enable || disc_before == {prompt_power[31:0], disc[31:0]} || rate_before == {24'h0, rate[39:0]}
          || tag_before == expected_tag || tag_before == reset_tag) begin
        fail($sformatf("bench: %s: the occasion's results cannot be told from those before it", what));
      end
      if (by_reset) begin
        tag_change_in_qtr_reset = 1'b1;
        reset_pulse("qtr", 8);
        wait (!qtr_in_reset);
        packet_queue.delete();
        wait_until_edge(qtr_accept_from);
        bench_config_reset();
        wait_qtr(4);
        tag_change_in_qtr_reset = 1'b0;
      end else begin
        control_bits = control_bits & ~TRACK_ENABLE;
        force_write(REG_CONTROL, control_bits, id);
      end
      wait_qtr(100);
      read_reg(REG_TRACK_DISC, disc_word);
      read_reg(REG_TRACK_RATE, rate_word);
      read_reg(REG_TAG, tag_word);
      read_reg(REG_STATUS, status);
      if (disc_word == {prompt_power[31:0], disc[31:0]} && rate_word == {24'h0, rate[39:0]}
          && (tag_word == expected_tag || tag_word == reset_tag) && tag_change_edge.size() == changes + 1) begin
        completed++;
        note($sformatf("%s: stop %0d samples after the last sample, the occasion completed", what, after));
      end else if (disc_word == disc_before && rate_word == rate_before && tag_word == tag_before
                   && tag_change_edge.size() == changes) begin
        dropped++;
        note($sformatf("%s: stop %0d samples after the last sample, the occasion was dropped", what, after));
      end else begin
        fail($sformatf("%s: stop %0d samples after the last sample: TRACK_DISC %h, TRACK_RATE %h, TAG %h, %0d tags",
                       what, after, disc_word, rate_word, tag_word, tag_change_edge.size() - changes));
        note($sformatf("%s: the occasion completed gives %h, %h, %h, and the values before it were %h, %h, %h", what,
                       {prompt_power[31:0], disc[31:0]}, rate[39:0], expected_tag, disc_before, rate_before,
                       tag_before));
      end
      if (status[TRACKING]) begin
        fail($sformatf("%s: STATUS %h still tracking after the stop", what, status));
      end
      tag_change_edge.delete();
      tag_change_value.delete();
    endtask

    // the tracked beam must reach the quantizer's clamp both ways
    static task automatic check_clamped(longint first, longint last);
      logic [127:0] word;
      int high;
      int low;
      int value;
      high = 0;
      low = 0;
      for (longint count = first; count <= last; count++) begin
        word = history[count % HISTORY];
        for (int part = 0; part < 2; part++) begin
          value = int'($signed(word[32 * track_beam + 16 * part +: 16])) >>> qshift;
          if (value > 127) high++;
          if (value < -127) low++;
        end
      end
      if (high < 16 || low < 16) begin
        fail($sformatf("bench: %0d parts clamped high and %0d low in the occasion", high, low));
      end
    endtask

    // minimum-length resets, alone and together, at every clk_core offset of a clk_qtr period
    // replica writes whose packet meets the start of a clk_core reset, the pin falling 0 to 4 clk_core cycles after
    // the edge that samples the packet. Each write is either performed or refused and counted, and a search after
    // the reset shows which.
    static task automatic check_write_at_core_reset();
      logic [31:0] written [512];
      logic [31:0] kept [512];
      logic [63:0] counters;
      logic [63:0] word;
      logic [63:0] kept_word;
      longint capture_at;
      longint duration;
      int address;
      int id;
      int cycles;
      int refusals;
      bit refused;
      string outcomes;
      refusals = 0;
      outcomes = "";
      start_case("search_lag0", 1'b1, 64'h0, capture_at);
      set_search_config(qshift, lanes - 1, power_shift, replica_select, replica_base);
      quantize_window(case_samples, qshift);
      for (int round = 0; round < 8; round++) begin
        cycles = round < 6 ? round / 2 + 1 : (round == 6 ? 0 : 4);
        address = replica_base + round % 2;
        word = {$urandom, $urandom};
        kept_word = replica_image[replica_select][address];
        for (int lag = 0; lag < lanes; lag++) kept[lag] = profile_entry(lag, power_shift);
        replica_image[replica_select][address] = word;
        for (int lag = 0; lag < lanes; lag++) written[lag] = profile_entry(lag, power_shift);
        replica_image[replica_select][address] = kept_word;
        if (written[0] == kept[0]) fail("bench: the replica word written leaves PROFILE 0 as it was");
        flush_packets();
        @(qtr_tick);
        id = queue_packet(WORD_WRITE, make_packet(TYPE_WRITE, (replica_select ? REPLICA1_BASE : REPLICA0_BASE)
                                                  + 16'(address), word, 16'($urandom)), 1'b1);
        while (packet_state[id] == PACKET_PENDING) @(core_tick);
        wait_core(cycles);
        #(period_ns * 0.3);
        set_reset("core", 1'b0);
        release_reset("core", 12);
        while (core_in_reset || core_edge < core_accept_from) @(core_tick);
        read_reg(REG_COUNTERS, counters);
        refused = counters[31:16] == 16'(expected_conflicts + 1);
        if (refused) begin
          expected_conflicts++;
          refusals++;
        end else begin
          replica_image[replica_select][address] = word;
        end
        check_counters($sformatf("replica write with rst_core_n low %0d cycles after its packet", cycles));
        outcomes = {outcomes, $sformatf(" %0d ", cycles), refused ? "refused," : "performed,"};
        run_search(duration, 1'b1);
        check_profile(0, lanes - 1, refused ? kept : written,
                      $sformatf("search after a replica write %s, rst_core_n low %0d cycles later",
                                refused ? "refused" : "performed", cycles));
      end
      note({"replica writes by cycles from the packet to rst_core_n low:", outcomes});
      if (refusals == 0 || refusals == 8) begin
        fail($sformatf("bench: %0d of 8 replica writes at the start of a clk_core reset were refused", refusals));
      end
    endtask

    static task automatic test_resets();
      longint capture_at;
      longint occasion;
      longint duration;
      logic [63:0] data;
      logic [63:0] peak_before;
      int accept_edge;
      int id;
      int completed;
      int dropped;
      watchdog_edges = 900000;
      power_up();
      bench_config_reset();
      stream_on = 1'b1;
      read_id();
      start_case("search_lag0", 1'b1, 64'h0, capture_at);
      check_case_search("first search");

      // clk_half alone in mid-traffic while tracking, with tracker registers written during it
      track_beam = 1;
      integ_len = 64;
      occasion = aligned_occasion(capture_at, 100, 2048);
      start_tracking(occasion, 256);
      check_first_occasion(occasion, int'(case_params[5]), "before the clk_half reset");
      assert_reset("half");
      wait_qtr(12);
      expect_reg(REG_STATUS, 64'h200, 64'h320, "STATUS during the clk_half reset");
      expect_reg(REG_TAG, 64'h0, '1, "TAG during the clk_half reset");
      expect_reg(REG_TRACK_DELAY, 64'h0, '1, "TRACK_DELAY during the clk_half reset");
      expect_reg(REG_TRACK_RATE, 64'h0, '1, "TRACK_RATE during the clk_half reset");
      set_control(64'h0);
      baseline = 5000;
      range_scale = 64'h7777;
      integ_len = 100;
      track_beam = 2;
      set_track_config();
      occasion = aligned_occasion(capture_at, 200, 2048);
      write_reg(REG_OCCASION, {32'h0, occasion[31:0]});
      expect_all_images("tracker registers written during the clk_half reset");
      flush_packets();
      release_reset("half", 20);
      while (half_in_reset || core_edge < half_release_core + 8) @(core_tick);
      tag_restart_allowed = 1'b1;
      control_bits = TRACK_ENABLE;
      force_queue.push_back('{word: make_packet(TYPE_WRITE, REG_CONTROL, TRACK_ENABLE, 16'h0), valid: 1'b0,
                              kind: WORD_WRITE, id: next_id++});
      check_first_occasion(occasion, int'(case_params[5]), "first access after the clk_half reset");
      stop_tracking();

      // clk_core alone during a search: requests refused, capture proceeds, first access starts a search
      read_reg(REG_PEAK, peak_before);
      id = send_write(REG_CONTROL, SEARCH_START);
      wait_qtr(300);
      assert_reset("core");
      wait_qtr(6);
      expect_reg(REG_STATUS, 64'h104, 64'h10C, "STATUS during the clk_core reset");
      expect_reg(REG_PEAK, peak_before, '1, "PEAK after an aborted search");
      write_reg(REG_CONTROL, SEARCH_START);
      write_reg(REPLICA0_BASE, 64'h0);
      expected_conflicts += 2;
      check_counters("requests during the clk_core reset");
      flush_packets();
      capture(1'b1, AUTO_SEARCH, capture_at);
      wait_qtr(40);
      expected_conflicts++;
      check_counters("automatic search refused during the clk_core reset");
      set_control(64'h0);
      flush_packets();
      release_reset("core", 8);
      while (core_in_reset || core_edge < core_accept_from) @(core_tick);
      @(qtr_tick);
      force_queue.push_back('{word: make_packet(TYPE_WRITE, REG_CONTROL, SEARCH_START, 16'h0), valid: 1'b0,
                              kind: WORD_WRITE, id: next_id++});
      expect_reg(REG_STATUS, 64'h0C, 64'h10C, "STATUS after the first access after the clk_core reset");
      wait_status(SEARCH_BUSY, 1'b0, search_reads(last_lag), data);
      expected_searches++;
      check_peak(int'(case_params[5]), case_params[6][31:0], "search after the clk_core reset");
      check_counters("after the clk_core reset");

      // clk_qtr alone during readback, tracking and a search
      start_tracking(aligned_occasion(capture_at, 100, 2048), 256);
      id = send_write(REG_CONTROL, SEARCH_START | control_bits);
      fork
        read_burst(30, 1'b1);
        begin
          wait_qtr(12);
          reset_pulse("qtr", 12);
        end
      join_any
      wait (!qtr_in_reset);
      accept_edge = qtr_accept_from;
      packet_queue.delete();
      wait_until_edge(accept_edge - 2);
      force_queue.push_back('{word: make_packet(TYPE_READ, REG_QUANT, '0, 16'h0), valid: 1'b0, kind: WORD_READ,
                              id: next_id++});
      packet_state[next_id - 1] = PACKET_PENDING;
      id = next_id;
      force_queue.push_back('{word: make_packet(TYPE_READ, REG_QUANT, '0, 16'h0), valid: 1'b0, kind: WORD_READ,
                              id: next_id++});
      packet_state[id] = PACKET_PENDING;
      wait_read(id, data);
      if (packet_edge[id] != accept_edge || data != QUANT_RESET) begin
        fail($sformatf("read at the first edge after the clk_qtr reset: edge %0d, data %h", packet_edge[id], data));
      end
      if (packet_state[id - 1] != PACKET_DROPPED) fail("read before the end of the clk_qtr reset was answered");
      bench_config_reset();
      expect_all_images("after the clk_qtr reset");
      check_counters("after the clk_qtr reset");
      id = send_read(REG_SAMPLE_COUNT);
      wait_read(id, data);
      if (data != packet_count[id]) fail($sformatf("SAMPLE_COUNT %0d after the clk_qtr reset, expected %0d", data,
                                                   packet_count[id]));
      wait_status(SEARCH_BUSY, 1'b0, 64, data);
      expect_reg(REG_STATUS, 64'h0, 64'h2F, "STATUS after the clk_qtr reset");

      // each reset at its minimum length, asserted at each clk_core offset of a clk_qtr period
      for (int offset = 0; offset < 4; offset++) begin
        start_case("search_lag0", 1'b1, 64'h0, capture_at);
        set_search_config(int'(case_params[0]), lanes - 1, int'(case_params[2]), int'(case_params[3]),
                          int'(case_params[4]));
        id = send_write(REG_CONTROL, SEARCH_START);
        wait_qtr(100 + offset * 37);
        while (qtr_offset != offset) @(core_tick);
        reset_pulse("core", 8);
        while (core_in_reset || core_edge < core_accept_from) @(core_tick);
        expect_reg(REG_STATUS, 64'h4, 64'h10C, "STATUS after a minimum clk_core reset");
        run_search(duration, 1'b1);
        check_case_peak_to(lanes - 1, "search after a minimum clk_core reset");

        integ_len = 64;
        occasion = aligned_occasion(capture_at, 100, 2048);
        start_tracking(occasion, 0);
        wait_samples(occasion + 40);
        while (qtr_offset != offset) @(core_tick);
        reset_pulse("half", 8);
        stop_tracking();
        occasion = aligned_occasion(capture_at, 100, 2048);
        start_tracking(occasion, 0);
        check_first_occasion(occasion, int'(case_params[5]), "occasion after a minimum clk_half reset");
        stop_tracking();

        fork
          read_burst(20, 1'b1);
          begin
            wait_qtr(6);
            while (qtr_offset != offset) @(core_tick);
            reset_pulse("qtr", 8);
          end
        join_any
        wait (!qtr_in_reset);
        packet_queue.delete();
        wait_until_edge(qtr_accept_from);
        bench_config_reset();
        expect_all_images("after a minimum clk_qtr reset");
        check_counters("after a minimum clk_qtr reset");
      end

      check_write_at_core_reset();

      // all three together at their minimum lengths, with random offsets
      start_case("search_lag0", 1'b1, 64'h0, capture_at);
      start_tracking(aligned_occasion(capture_at, 100, 2048), 256);
      write_reg(REG_CONTROL, SEARCH_START | control_bits);
      wait_qtr(400);
      fork
        reset_pulse("core", 8);
        reset_pulse("half", 8);
        reset_pulse("qtr", 8);
      join
      wait (!qtr_in_reset);
      packet_queue.delete();
      wait_until_edge(qtr_accept_from);
      bench_config_reset();
      expect_all_images("after all three resets");
      check_counters("after all three resets");
      expect_reg(REG_TAG, 64'h0, '1, "TAG after all three resets");
      start_case("search_lag0", 1'b1, 64'h0, capture_at);
      check_case_search("search after all three resets");
      integ_len = 128;
      occasion = aligned_occasion(capture_at, 100, 2048);
      start_tracking(occasion, 0);
      check_first_occasion(occasion, int'(case_params[5]), "occasion after all three resets");

      // rst_qtr_n from 5 to 7 samples after the last sample of an occasion, each followed by a new search
      completed = 0;
      dropped = 0;
      // an occasion with another length and BASELINE goes first, so that the values before the stop differ from
      // every set that the stopped occasion may leave
      for (int after = 5; after <= 7; after++) begin
        stop_tracking();
        integ_len = 20 + 8 * (after - 4);
        baseline = 200 + after;
        occasion = aligned_occasion(capture_at, 100, 2048);
        start_tracking(occasion, 0);
        check_first_occasion(occasion, int'(case_params[5]), "occasion before a clk_qtr reset");
        stop_tracking();
        integ_len = 16 + 8 * (after - 4);
        baseline = 300 + after;
        occasion = aligned_occasion(capture_at, 100, 2048);
        start_tracking(occasion, 2048);
        check_stop_window(occasion, int'(case_params[5]), after, 1'b1, "clk_qtr reset after the last sample",
                          completed, dropped);
        if (after < 7) begin
          start_case("search_lag0", 1'b1, 64'h0, capture_at);
          check_case_search("search after a clk_qtr reset at an occasion end");
        end
      end
      note($sformatf("clk_qtr resets after the last sample: %0d occasions completed and %0d dropped", completed,
                     dropped));
      if (reads_at_qtr_reset < 5) begin
        fail($sformatf("bench: only %0d of the clk_qtr resets met a read at the edge that first samples them low",
                       reads_at_qtr_reset));
      end
    endtask

  endclass

  initial begin
    void'($value$plusargs("max_errors=%d", max_errors));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        void'($urandom(seed));
      end
    end
    case (test_name)
      "workload": bench::test_workload();
      "phase0": bench::test_phase(0);
      "phase1": bench::test_phase(1);
      "phase2": bench::test_phase(2);
      "phase3": bench::test_phase(3);
      "div_sync_traffic": bench::test_div_sync_traffic();
      "resets": bench::test_resets();
      "config": bench::test_config();
      "search_edges": bench::test_search_edges();
      "tracking": bench::test_tracking();
      "beam_switch": bench::test_beam_switch();
      default: begin
        fail($sformatf("no test named %s", test_name));
      end
    endcase
    bench::flush_packets();
    bench::wait_qtr(20);
    if (samples_checked == 0) begin
      fail("no sample was checked");
    end
    finish_run();
  end

endmodule
