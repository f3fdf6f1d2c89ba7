`timescale 1ns/1ps

module tsu_config_tb;

  localparam int LANES = 12;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [127:0] ingress_data = '0;
  logic         ingress_valid = 1'b0;

  logic [127:0] word_q;
  logic         valid_q;
  logic [31:0]  count_q;
  logic [127:0] mid_word_q;
  logic         mid_valid_q;
  logic         packet_valid;
  logic         packet_error;
  logic [127:0] packet_word;
  logic [31:0]  track_sample;
  logic         track_sample_valid;
  logic [31:0]  track_sample_count;
  logic         track_toggle;

  logic         capture_armed = 1'b0;
  logic         capturing = 1'b0;
  logic         window_valid = 1'b0;
  logic         capture_done = 1'b0;
  logic [3:0]   quant_shift;
  logic [31:0]  capture_at;
  logic         capture_go;

  logic         search_request;
  logic         replica_write;
  logic [8:0]   replica_write_address;
  logic [63:0]  replica_write_data;
  logic         profile_read;
  logic [8:0]   profile_read_lag;
  logic [8:0]   last_lag;
  logic [3:0]   power_shift;
  logic         replica_select;
  logic [7:0]   replica_base;
  logic         qtr_in_reset;
  logic         search_done = 1'b0;
  logic [8:0]   search_lag = '0;
  logic [31:0]  search_power = '0;
  logic         conflict = 1'b0;
  logic [63:0]  profile_data = '0;
  logic         profile_data_valid = 1'b0;
  logic         search_busy = 1'b0;
  logic         core_in_reset = 1'b0;

  logic         track_enable;
  logic [11:0]  integ_len;
  logic [3:0]   kp_shift;
  logic [3:0]   ki_shift;
  logic         ki_enable;
  logic [4:0]   disc_shift;
  logic [1:0]   track_beam;
  logic [31:0]  occasion_at;
  logic [31:0]  occasion_period;
  logic [31:0]  baseline;
  logic [15:0]  range_scale;
  logic [8:0]   peak_lag;
  logic         peak_valid;
  logic [9:0]   delay_int = 10'h2a5;
  logic [39:0]  delay_frac = 40'h12_3456_789a;
  logic [39:0]  rate = 40'hfe_dcba_9876;
  logic [31:0]  disc = 32'h8765_4321;
  logic [31:0]  prompt_power = 32'h0bad_cafe;
  logic         tracking = 1'b0;
  logic         half_in_reset = 1'b0;
  logic [63:0]  tag = 64'h0123_4567_89ab_cdef;
  logic         tag_valid = 1'b0;

  logic         readback_valid;
  logic [63:0]  readback_data;
  logic [127:0] egress_data;
  logic         egress_valid;
  logic [63:0]  egress_tag;
  logic [63:0]  egress_rdata;
  logic         egress_rvalid;

  tsu_ingress u_ingress (
    .clk                (clk),
    .rst                (rst),
    .ingress_data       (ingress_data),
    .ingress_valid      (ingress_valid),
    .track_beam         (track_beam),
    .word_q             (word_q),
    .valid_q            (valid_q),
    .count_q            (count_q),
    .mid_word_q         (mid_word_q),
    .mid_valid_q        (mid_valid_q),
    .packet_valid       (packet_valid),
    .packet_error       (packet_error),
    .packet_word        (packet_word),
    .track_sample       (track_sample),
    .track_sample_valid (track_sample_valid),
    .track_sample_count (track_sample_count),
    .track_toggle       (track_toggle)
  );

  tsu_config #(.LANES(LANES)) u_config (
    .clk                   (clk),
    .rst                   (rst),
    .packet_valid          (packet_valid),
    .packet_error          (packet_error),
    .packet_word           (packet_word),
    .sample_count          (count_q),
    .capture_armed         (capture_armed),
    .capturing             (capturing),
    .window_valid          (window_valid),
    .capture_done          (capture_done),
    .quant_shift           (quant_shift),
    .capture_at            (capture_at),
    .capture_go            (capture_go),
    .search_request        (search_request),
    .replica_write         (replica_write),
    .replica_write_address (replica_write_address),
    .replica_write_data    (replica_write_data),
    .profile_read          (profile_read),
    .profile_read_lag      (profile_read_lag),
    .last_lag              (last_lag),
    .power_shift           (power_shift),
    .replica_select        (replica_select),
    .replica_base          (replica_base),
    .qtr_in_reset          (qtr_in_reset),
    .search_done           (search_done),
    .search_lag            (search_lag),
    .search_power          (search_power),
    .conflict              (conflict),
    .profile_data          (profile_data),
    .profile_data_valid    (profile_data_valid),
    .search_busy           (search_busy),
    .core_in_reset         (core_in_reset),
    .track_enable          (track_enable),
    .integ_len             (integ_len),
    .kp_shift              (kp_shift),
    .ki_shift              (ki_shift),
    .ki_enable             (ki_enable),
    .disc_shift            (disc_shift),
    .track_beam            (track_beam),
    .occasion_at           (occasion_at),
    .occasion_period       (occasion_period),
    .baseline              (baseline),
    .range_scale           (range_scale),
    .peak_lag              (peak_lag),
    .peak_valid            (peak_valid),
    .delay_int             (delay_int),
    .delay_frac            (delay_frac),
    .rate                  (rate),
    .disc                  (disc),
    .prompt_power          (prompt_power),
    .tracking              (tracking),
    .half_in_reset         (half_in_reset),
    .tag                   (tag),
    .tag_valid             (tag_valid),
    .readback_valid        (readback_valid),
    .readback_data         (readback_data)
  );

  tsu_egress u_egress (
    .clk            (clk),
    .rst            (rst),
    .mid_word_q     (mid_word_q),
    .mid_valid_q    (mid_valid_q),
    .tag            (tag),
    .readback_valid (readback_valid),
    .readback_data  (readback_data),
    .egress_data    (egress_data),
    .egress_valid   (egress_valid),
    .egress_tag     (egress_tag),
    .egress_rdata   (egress_rdata),
    .egress_rvalid  (egress_rvalid)
  );

  always #2 clk = ~clk;

  int edges = 0;
  int errors = 0;

  always @(posedge clk) begin
    edges = edges + 1;
  end

  task automatic fail(input string message);
    errors = errors + 1;
    $display("FAIL at edge %0d: %s", edges, message);
  endtask

  // core model: answers in the next cycle, as seen from clk_qtr
  bit          core_busy = 1'b0;
  int          busy_left = 0;
  bit          answer_profiles = 1'b1;
  bit          model_writer = 1'b0;
  int          search_requests = 0;
  int          replica_writes = 0;
  int          capture_gos = 0;
  int          go_edge = 0;
  logic [8:0]  last_replica_address;
  logic [63:0] last_replica_data;

  always @(posedge clk) begin
    conflict <= (search_request || replica_write) && core_busy;
    profile_data_valid <= profile_read && answer_profiles;
    profile_data <= core_busy ? {1'b1, 63'd0} : {32'd0, 23'd0, profile_read_lag ^ 9'h155};
    search_requests <= search_requests + int'(search_request);
    capture_gos <= capture_gos + int'(capture_go);
    if (replica_write && !core_busy) begin
      replica_writes <= replica_writes + 1;
      last_replica_address <= replica_write_address;
      last_replica_data <= replica_write_data;
    end
    // search_busy falls with search_done, as the core launches both on one strobe
    search_done <= 1'b0;
    if (search_request && !core_busy) begin
      core_busy <= 1'b1;
      search_busy <= 1'b1;
      busy_left <= 40;
    end else if (core_busy && busy_left == 0) begin
      core_busy <= 1'b0;
      search_busy <= 1'b0;
      search_done <= 1'b1;
      search_lag <= 9'h1c3;
      search_power <= 32'hfeed_f00d;
    end else if (core_busy) begin
      busy_left <= busy_left - 1;
    end
    if (model_writer && capture_go)
      window_valid <= 1'b0;
  end

  // the edge at which the writer takes capture_go
  always @(negedge clk) begin
    if (capture_go)
      go_edge = edges + 1;
  end

  // readback monitor: the edge at which the receiver samples each word
  int          response_edge [$];
  logic [63:0] response_data [$];
  int          sample_edge [$];
  logic [127:0] sample_word [$];

  always @(negedge clk) begin
    if (egress_rvalid) begin
      response_edge.push_back(edges + 1);
      response_data.push_back(egress_rdata);
    end else if (egress_rdata != 64'd0) begin
      fail("egress_rdata not zero without egress_rvalid");
    end
    if (egress_valid) begin
      sample_edge.push_back(edges + 1);
      sample_word.push_back(egress_data);
    end else if (egress_data != 128'd0) begin
      fail("egress_data not zero without egress_valid");
    end
    if (egress_tag != (rst_seen ? 64'd0 : tag))
      fail("egress_tag is not the tag in force");
  end

  bit rst_seen = 1'b1;

  always @(posedge clk) begin
    rst_seen <= u_egress.reset_q;
  end

  function automatic logic [127:0] packet(input logic [7:0] kind, input logic [15:0] address, input logic [63:0] data);
    logic [127:0] word;
    logic [7:0] check;
    word = {16'hc5a7, kind, 8'd0, 16'h5a5a, address, data};
    check = 8'd0;
    for (int i = 0; i < 16; i++)
      check = check ^ word[8*i +: 8];
    word[103:96] = check;
    return word;
  endfunction

  function automatic logic [127:0] idle_word();
    logic [127:0] word;
    word = {$urandom, $urandom, $urandom, $urandom};
    if (word[127:112] == 16'hc5a7)
      word[127] = 1'b0;
    return word;
  endfunction

  // drive one word, sampled at the returned edge
  task automatic drive(input logic [127:0] word, input logic valid, output int edge_sampled);
    @(posedge clk);
    #1;
    ingress_data = word;
    ingress_valid = valid;
    edge_sampled = edges + 1;
  endtask

  task automatic idle(input int cycles);
    int unused;
    repeat (cycles) drive(idle_word(), 1'b0, unused);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [63:0] data);
    int unused;
    drive(packet(8'h57, address, data), 1'b0, unused);
  endtask

  task automatic expect_response(input int edge_sent, input logic [63:0] expected, input string name);
    if (response_edge.size() == 0) begin
      fail($sformatf("%s: no readback", name));
      return;
    end
    if (response_edge[0] != edge_sent + 5)
      fail($sformatf("%s: readback latency %0d", name, response_edge[0] - edge_sent));
    if (response_data[0] !== expected)
      fail($sformatf("%s: read %h, expected %h", name, response_data[0], expected));
    void'(response_edge.pop_front());
    void'(response_data.pop_front());
  endtask

  task automatic check_register(input logic [15:0] address, input logic [63:0] expected, input string name);
    int sent;
    drive(packet(8'h52, address, $urandom), 1'b0, sent);
    idle(6);
    expect_response(sent, expected, name);
  endtask

  function automatic logic [63:0] counters(input int header_errors, input int conflicts, input int searches);
    return {16'd0, 16'(searches), 16'(conflicts), 16'(header_errors)};
  endfunction

  localparam logic [63:0] ID_VALUE = {32'h54535531, 16'd3, 8'(LANES), 8'd0};

  int           sent;
  int           sent_list [4];
  logic [63:0]  value;
  logic [127:0] word;
  int           header_errors = 0;
  int           conflicts = 0;
  int           searches = 0;

  initial begin
    // reset, with packets and samples arriving
    repeat (3) drive(packet(8'h57, 16'h0003, 64'h1234), 1'b0, sent);
    repeat (3) drive(idle_word(), 1'b1, sent);
    repeat (3) drive(packet(8'h52, 16'h0000, 64'h0), 1'b0, sent);
    word = packet(8'h52, 16'h0000, 64'd0);
    word[100] = ~word[100];
    drive(word, 1'b0, sent);
    @(negedge clk);
    rst = 1'b0;
    idle(6);
    if (response_edge.size() != 0 || sample_edge.size() != 0)
      fail("egress active during reset");

    // reset values
    check_register(16'h0000, ID_VALUE, "ID");
    check_register(16'h0001, 64'd0, "CONTROL");
    check_register(16'h0002, 64'd0, "STATUS");
    check_register(16'h0003, 64'd0, "CAPTURE_AT");
    check_register(16'h0004, 64'd0, "SAMPLE_COUNT");
    check_register(16'h0005, 64'd8, "QUANT");
    check_register(16'h0006, 64'h0000_0000_0008_01ff, "SEARCH_CONFIG");
    check_register(16'h0007, 64'd0, "PEAK");
    check_register(16'h0008, 64'd0, "COUNTERS");
    check_register(16'h0009, 64'h0000_0000_1000_4400, "TRACK_CONFIG");
    check_register(16'h000a, 64'd0, "OCCASION");
    check_register(16'h000b, {14'd0, delay_int, delay_frac}, "TRACK_DELAY");
    check_register(16'h000c, {24'd0, rate}, "TRACK_RATE");
    check_register(16'h000d, {prompt_power, disc}, "TRACK_DISC");
    check_register(16'h000e, 64'd0, "BASELINE");
    check_register(16'h000f, 64'h1384, "RANGE_SCALE");
    check_register(16'h0010, tag, "TAG");
    check_register(16'h0011, 64'd0, "unmapped 0x0011");
    check_register(16'h2005, 64'd0, "REPLICA0");
    check_register(16'h8000, 64'd0, "unmapped 0x8000");

    // writes and masks, each read straight after its write
    begin
      logic [15:0] addresses [8] = '{16'h0001, 16'h0003, 16'h0005, 16'h0006, 16'h0009, 16'h000a, 16'h000e, 16'h000f};
      logic [63:0] masks [8] = '{64'hc, 64'hffff_ffff, 64'hf, 64'h0000_00ff_010f_01ff, 64'h0000_0000_df1f_ffff,
                                 64'hffff_ffff_ffff_ffff, 64'hffff_ffff, 64'hffff};
      for (int i = 0; i < 8; i++) begin
        for (int trial = 0; trial < 3; trial++) begin
          value = {$urandom, $urandom};
          if (i == 0)
            value[1:0] = 2'b00;
          write_register(addresses[i], value);
          drive(packet(8'h52, addresses[i], 64'd0), 1'b0, sent);
          idle(6);
          expect_response(sent, value & masks[i], $sformatf("register %h", addresses[i]));
        end
      end
    end

    // outputs follow the registers
    write_register(16'h0005, 64'h6);
    write_register(16'h0006, 64'h0000_00c0_0105_0123);
    write_register(16'h0009, 64'h0000_0000_c215_3020);
    write_register(16'h000a, 64'h0000_1000_0000_0200);
    write_register(16'h000e, 64'h0000_0000_8000_0001);
    write_register(16'h000f, 64'h0000_0000_0000_abcd);
    write_register(16'h0003, 64'h0000_0000_0000_0777);
    idle(2);
    if (quant_shift != 4'd6 || last_lag != 9'h123 || power_shift != 4'd5 || !replica_select || replica_base != 8'hc0)
      fail("search configuration outputs");
    if (integ_len != 12'h020 || kp_shift != 4'd3 || ki_shift != 4'd5 || !ki_enable || disc_shift != 5'd2 || track_beam != 2'd3)
      fail("track configuration outputs");
    if (occasion_at != 32'h200 || occasion_period != 32'h1000 || baseline != 32'h8000_0001 || range_scale != 16'habcd)
      fail("occasion, baseline or range scale outputs");
    if (capture_at != 32'h777)
      fail("capture_at output");
    write_register(16'h0001, 64'h8);
    idle(2);
    if (!track_enable)
      fail("track_enable output");
    write_register(16'h0001, 64'h0);

    // back to back reads, and a read right after a write
    write_register(16'h000e, 64'h55);
    drive(packet(8'h52, 16'h000e, 64'd0), 1'b0, sent_list[0]);
    drive(packet(8'h52, 16'h0000, 64'd0), 1'b0, sent_list[1]);
    drive(packet(8'h52, 16'h1010, 64'd0), 1'b0, sent_list[2]);
    drive(packet(8'h52, 16'h0005, 64'd0), 1'b0, sent_list[3]);
    idle(7);
    expect_response(sent_list[0], 64'h55, "read after write");
    expect_response(sent_list[1], ID_VALUE, "back to back ID");
    expect_response(sent_list[2], 64'h010 ^ 64'h155, "back to back PROFILE");
    expect_response(sent_list[3], 64'h6, "back to back QUANT");

    // header errors: bad check, bad type; idle words and samples are not packets
    word = packet(8'h52, 16'h0000, 64'd0);
    word[100] = ~word[100];
    drive(word, 1'b0, sent);
    word = packet(8'h57, 16'h0005, 64'd1);
    word[3] = ~word[3];
    drive(word, 1'b0, sent);
    drive(packet(8'h41, 16'h0000, 64'd0), 1'b0, sent);
    header_errors = 3;
    word = packet(8'h57, 16'h0005, 64'd2);
    word[127] = ~word[127];
    drive(word, 1'b0, sent);
    drive(packet(8'h57, 16'h0005, 64'd3), 1'b1, sent);
    idle(6);
    if (response_edge.size() != 0)
      fail("readback for a dropped packet");
    check_register(16'h0005, 64'h6, "QUANT after dropped packets");
    check_register(16'h0008, counters(header_errors, conflicts, searches), "COUNTERS after header errors");

    // profile reads, with the core idle and busy
    for (int lag = 0; lag < 512; lag += 97) begin
      check_register(16'h1000 + 16'(lag), {55'd0, 9'(lag) ^ 9'h155}, $sformatf("PROFILE %0d", lag));
    end

    // an arm reaches the writer with the first sample after its packet, without an answer from the core
    drive(packet(8'h57, 16'h0001, 64'h1), 1'b0, sent);
    idle(6);
    if (capture_gos != 1 || go_edge != sent + 2)
      fail($sformatf("arm sampled at edge %0d gave %0d capture_go, the last taken at edge %0d", sent, capture_gos,
                     go_edge));
    check_register(16'h0001, 64'h0, "CONTROL after arm");

    // search without a valid window is refused here
    write_register(16'h0001, 64'h2);
    conflicts++;
    idle(4);
    if (search_requests != 0)
      fail("search started without a valid window");
    check_register(16'h0008, counters(header_errors, conflicts, searches), "COUNTERS after refused search");

    // search with a valid window, then results
    window_valid = 1'b1;
    write_register(16'h0001, 64'h2);
    idle(4);
    if (search_requests != 1)
      fail("search not requested");
    check_register(16'h1033, {1'b1, 63'd0}, "PROFILE while busy");
    check_register(16'h0002, 64'h0000_0000_0000_000c, "STATUS while busy");

    // an arm while busy is refused here and counted at once, and it never shows; a replica write is refused by
    // the core
    write_register(16'h0001, 64'h1);
    conflicts++;
    drive(packet(8'h52, 16'h0002, 64'd0), 1'b0, sent_list[0]);
    drive(packet(8'h52, 16'h0008, 64'd0), 1'b0, sent_list[1]);
    write_register(16'h2107, 64'h1111);
    conflicts++;
    idle(6);
    expect_response(sent_list[0], 64'hc, "STATUS right after an arm during a search");
    expect_response(sent_list[1], counters(header_errors, conflicts - 1, searches), "COUNTERS right after an arm during a search");
    if (capture_gos != 1 || replica_writes != 0)
      fail("a refused request went through");
    check_register(16'h0002, 64'hc, "STATUS after a refused arm");

    // every read that shows the search over also shows its result
    begin
      int over = 0;
      for (int i = 0; i < 40; i++)
        drive(packet(8'h52, 16'h0002, 64'd0), 1'b0, sent_list[0]);
      idle(6);
      for (int i = 0; i < 40; i++) begin
        if (response_data.size() == 0) begin
          fail("STATUS poll: readback missing");
          break;
        end
        value = response_data.pop_front();
        void'(response_edge.pop_front());
        if (!value[3]) begin
          over++;
          if (!value[4])
            fail($sformatf("STATUS %h shows the search over without PEAK_VALID", value));
        end else if (over != 0) begin
          fail("STATUS shows the search busy again");
        end
      end
      if (over == 0 || over == 40)
        fail($sformatf("STATUS poll missed the end of the search, %0d reads over", over));
    end
    wait (searches == 0 && !core_busy);
    searches++;
    idle(3);
    check_register(16'h0007, {32'hfeed_f00d, 23'd0, 9'h1c3}, "PEAK");
    check_register(16'h0008, counters(header_errors, conflicts, searches), "COUNTERS after search");
    if (!peak_valid || peak_lag != 9'h1c3)
      fail("peak outputs to the tracker");

    // arm and start in one write: the arm goes first and the start is refused
    write_register(16'h0001, 64'h3);
    conflicts++;
    idle(6);
    if (search_requests != 1 || capture_gos != 2)
      fail("arm and start in one write");

    // search starts in every cycle from an arm until the window is no longer valid
    window_valid = 1'b1;
    model_writer = 1'b1;
    write_register(16'h0001, 64'h1);
    repeat (6) write_register(16'h0001, 64'h2);
    conflicts += 6;
    idle(4);
    if (search_requests != 1 || window_valid)
      fail("search started on a window being recaptured");
    check_register(16'h0008, counters(header_errors, conflicts, searches), "COUNTERS after searches during an arm");
    model_writer = 1'b0;
    window_valid = 1'b1;

    // replica write
    write_register(16'h2107, 64'hdead_beef_0bad_f00d);
    idle(3);
    if (replica_writes != 1 || last_replica_address != 9'h107 || last_replica_data != 64'hdead_beef_0bad_f00d)
      fail("replica write");

    // an arm needs no answer from the core
    write_register(16'h0001, 64'h1);
    idle(6);
    if (capture_gos != 4)
      fail("arm with the core idle");
    core_in_reset = 1'b1;
    idle(4);

    // with the core in reset: local refusals and a local grant
    idle(2);
    write_register(16'h2000, 64'h1);
    write_register(16'h0001, 64'h2);
    conflicts += 2;
    write_register(16'h0001, 64'h1);
    idle(6);
    if (replica_writes != 1 || search_requests != 1 || capture_gos != 5)
      fail("requests while the core is in reset");
    check_register(16'h0002, 64'h0000_0000_0000_0114, "STATUS with the core in reset");
    check_register(16'h0008, counters(header_errors, conflicts, searches), "COUNTERS with the core in reset");

    // automatic search refused at the end of a capture while the core is in reset
    write_register(16'h0001, 64'h4);
    idle(2);
    @(negedge clk);
    capture_done = 1'b1;
    @(negedge clk);
    capture_done = 1'b0;
    conflicts++;
    answer_profiles = 1'b0;
    check_register(16'h1001, 64'd0, "PROFILE without an answer");
    check_register(16'h0008, counters(header_errors, conflicts, searches), "COUNTERS after a refused automatic search");
    answer_profiles = 1'b1;
    core_in_reset = 1'b0;
    idle(2);

    // automatic search at the end of a capture
    @(negedge clk);
    capture_done = 1'b1;
    @(negedge clk);
    capture_done = 1'b0;
    idle(3);
    if (search_requests != 2)
      fail("automatic search not requested");
    wait (searches == 1 && !core_busy);
    searches++;
    idle(3);
    check_register(16'h0008, counters(header_errors, conflicts, searches), "COUNTERS after an automatic search");

    // samples pass through in three cycles, and the count follows them
    sample_edge.delete();
    sample_word.delete();
    write_register(16'h0009, 64'h8000_0000);
    for (int i = 0; i < 20; i++) begin
      word = {$urandom, $urandom, $urandom, $urandom};
      drive(word, 1'b1, sent);
    end
    idle(4);
    if (sample_edge.size() != 20)
      fail($sformatf("%0d of 20 samples left", sample_edge.size()));
    check_register(16'h0004, 64'd21, "SAMPLE_COUNT");

    // pin to pin latency of one sample
    sample_edge.delete();
    sample_word.delete();
    word = {$urandom, $urandom, $urandom, $urandom};
    drive(word, 1'b1, sent);
    idle(5);
    if (sample_edge.size() != 1 || sample_edge[0] != sent + 3 || sample_word[0] != word)
      fail("pass-through latency or data");

    // tracker copy of the middle stage: beam 2, count 22
    drive(word, 1'b1, sent);
    @(negedge clk);
    @(negedge clk);
    @(negedge clk);
    if (!track_sample_valid || track_sample != word[95:64] || track_sample_count != 32'd22)
      fail("tracker sample");

    // a reset in mid-traffic clears the egress
    idle(1);
    drive(packet(8'h52, 16'h0000, 64'd0), 1'b0, sent);
    @(negedge clk);
    rst = 1'b1;
    idle(8);
    response_edge.delete();
    response_data.delete();
    rst = 1'b0;
    idle(2);
    check_register(16'h0005, 64'd8, "QUANT after reset");
    check_register(16'h0008, 64'd0, "COUNTERS after reset");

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
