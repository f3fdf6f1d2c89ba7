module tsu_correlator_tb #(
    parameter int LANES = 12
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int REPLICA_BASE = 9;
    localparam int FIRST_LAST_LAG = 60;
    localparam int SECOND_LAST_LAG = 40;
    localparam int PATH_LAG = 23;
    localparam int TWIN_LAG = 31;
    localparam int FAR_LAG = 300;

    // clocks and phase
    logic       clk = 1'b0;
    logic [1:0] phase = 2'd0;
    logic       qtr_strobe;
    logic       half_strobe;
    int         cycle = 0;
    int         errors = 0;

    always #0.5 clk = ~clk;

    always @(posedge clk) begin
        phase <= phase + 2'd1;
        cycle <= cycle + 1;
    end

    assign qtr_strobe = phase == 2'd3;
    assign half_strobe = (phase == 2'd0) || (phase == 2'd2);

    // configuration side, driven on clk_qtr edges
    logic        rst_core = 1'b1;
    logic        search_request = 1'b0;
    logic        replica_write = 1'b0;
    logic [8:0]  replica_write_address = '0;
    logic [63:0] replica_write_data = '0;
    logic        profile_read = 1'b0;
    logic [8:0]  profile_read_lag = '0;
    logic [8:0]  last_lag = 9'd511;
    logic [3:0]  power_shift = 4'd8;
    logic        replica_select = 1'b0;
    logic [7:0]  replica_base = '0;
    logic        qtr_in_reset = 1'b0;
    logic        half_in_reset = 1'b0;
    logic        replica_read_request = 1'b0;
    logic [7:0]  replica_read_word = '0;
    logic        replica_read_select = 1'b0;

    logic          search_done;
    logic [8:0]    peak_lag;
    logic [31:0]   peak_power;
    logic          conflict;
    logic [63:0]   profile_data;
    logic          profile_data_valid;
    logic          search_busy;
    logic          core_in_reset;
    logic [63:0]   replica_read_data;
    logic          replica_read_valid;

    logic [15:0]   window_ren;
    logic [111:0]  window_raddr;
    logic [1023:0] window_rdata;
    logic [1:0]    replica_ce;
    logic [1:0]    replica_we;
    logic [15:0]   replica_address;
    logic [63:0]   replica_wdata;
    logic [127:0]  replica_rdata;
    logic [1:0]    profile_ce;
    logic [1:0]    profile_we;
    logic [7:0]    profile_address;
    logic [31:0]   profile_wdata;
    logic [63:0]   profile_rdata;

    logic          search_active;
    logic          search_start;
    logic          search_abort;
    logic [8:0]    search_last_lag;
    logic [3:0]    search_power_shift;
    logic          lane_result_valid;
    logic [9:0]    lane_result_lag;
    logic [1:0]    lane_result_beam;
    logic          lane_result_final;
    logic [20:0]   lane_result_i;
    logic [20:0]   lane_result_q;
    logic          profile_request;
    logic [8:0]    profile_request_lag;
    logic [31:0]   profile_entry;
    logic          max_valid;
    logic [8:0]    max_lag;
    logic [31:0]   max_power;

    logic        load_enable [16];
    logic [6:0]  load_address = '0;
    logic [63:0] load_data = '0;

    tsu_correlator #(.LANES(LANES)) u_correlator (
        .clk                   (clk),
        .rst_core              (rst_core),
        .qtr_strobe            (qtr_strobe),
        .half_strobe           (half_strobe),
        .scan_enable           (1'b0),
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
        .half_in_reset         (half_in_reset),
        .search_done           (search_done),
        .peak_lag              (peak_lag),
        .peak_power            (peak_power),
        .conflict              (conflict),
        .profile_data          (profile_data),
        .profile_data_valid    (profile_data_valid),
        .search_busy           (search_busy),
        .core_in_reset         (core_in_reset),
        .replica_read_request  (replica_read_request),
        .replica_read_word     (replica_read_word),
        .replica_read_select   (replica_read_select),
        .replica_read_data     (replica_read_data),
        .replica_read_valid    (replica_read_valid),
        .window_ren            (window_ren),
        .window_raddr          (window_raddr),
        .window_rdata          (window_rdata),
        .replica_ce            (replica_ce),
        .replica_we            (replica_we),
        .replica_address       (replica_address),
        .replica_wdata         (replica_wdata),
        .replica_rdata         (replica_rdata),
        .search_active         (search_active),
        .search_start          (search_start),
        .search_abort          (search_abort),
        .search_last_lag       (search_last_lag),
        .search_power_shift    (search_power_shift),
        .lane_result_valid     (lane_result_valid),
        .lane_result_lag       (lane_result_lag),
        .lane_result_beam      (lane_result_beam),
        .lane_result_final     (lane_result_final),
        .lane_result_i         (lane_result_i),
        .lane_result_q         (lane_result_q),
        .profile_request       (profile_request),
        .profile_request_lag   (profile_request_lag),
        .profile_entry         (profile_entry),
        .max_valid             (max_valid),
        .max_lag               (max_lag),
        .max_power             (max_power)
    );

    tsu_peak_search #(.LANES(LANES)) u_peak (
        .clk                 (clk),
        .rst_core            (rst_core),
        .scan_enable         (1'b0),
        .search_active       (search_active),
        .search_start        (search_start),
        .search_abort        (search_abort),
        .search_last_lag     (search_last_lag),
        .search_power_shift  (search_power_shift),
        .lane_result_valid   (lane_result_valid),
        .lane_result_lag     (lane_result_lag),
        .lane_result_beam    (lane_result_beam),
        .lane_result_final   (lane_result_final),
        .lane_result_i       (lane_result_i),
        .lane_result_q       (lane_result_q),
        .profile_request     (profile_request),
        .profile_request_lag (profile_request_lag),
        .profile_entry       (profile_entry),
        .max_valid           (max_valid),
        .max_lag             (max_lag),
        .max_power           (max_power),
        .profile_ce          (profile_ce),
        .profile_we          (profile_we),
        .profile_address     (profile_address),
        .profile_wdata       (profile_wdata),
        .profile_rdata       (profile_rdata)
    );

    // macros
    for (genvar i = 0; i < 16; i++) begin : g_window
        tsu_window_ram u_window (
            .read_clock    (clk),
            .read_enable   (window_ren[i]),
            .read_address  (window_raddr[7 * i +: 7]),
            .read_data     (window_rdata[64 * i +: 64]),
            .write_clock   (clk),
            .write_enable  (load_enable[i]),
            .write_address (load_address),
            .write_data    (load_data),
            .write_mask    ({64{1'b1}})
        );
    end

    for (genvar r = 0; r < 2; r++) begin : g_replica
        tsu_replica_ram u_replica (
            .clock      (clk),
            .enable     (replica_ce[r]),
            .write      (replica_we[r]),
            .address    (replica_address[8 * r +: 8]),
            .write_data (replica_wdata),
            .read_data  (replica_rdata[64 * r +: 64])
        );
    end

    for (genvar h = 0; h < 2; h++) begin : g_profile
        tsu_profile_ram u_profile (
            .clock      (clk),
            .enable     (profile_ce[h]),
            .write      (profile_we[h]),
            .address    (profile_address),
            .write_data (profile_wdata),
            .read_data  (profile_rdata[32 * h +: 32])
        );
    end

    // reference data
    logic [63:0] replica_words [2][256];
    logic [7:0]  sample_i [4][2048];
    logic [7:0]  sample_q [4][2048];
    longint      expected [512];
    longint      expected_first [512];
    int          expected_lag;
    longint      expected_power;

    function automatic logic [1:0] chip(int n);
        logic [63:0] word;
        word = replica_words[1][REPLICA_BASE + n / 32];
        return word[2 * (n % 32) +: 2];
    endfunction

    function automatic int clamp127(int x);
        if (x > 127)
            return 127;
        if (x < -127)
            return -127;
        return x;
    endfunction

    task automatic build_window();
        for (int b = 0; b < 4; b++) begin
            for (int m = 0; m < 2048; m++) begin
                int xi;
                int xq;
                xi = $urandom_range(80) - 40;
                xq = $urandom_range(80) - 40;
                if (m >= PATH_LAG) begin
                    logic [1:0] c;
                    c = chip(m - PATH_LAG);
                    xi += c[0] ? -40 : 40;
                    xq += c[1] ? -40 : 40;
                end
                if (m >= TWIN_LAG) begin
                    logic [1:0] c;
                    c = chip(m - TWIN_LAG);
                    xi += c[0] ? -40 : 40;
                    xq += c[1] ? -40 : 40;
                end
                if (m >= FAR_LAG) begin
                    logic [1:0] c;
                    c = chip(m - FAR_LAG);
                    xi += c[0] ? -30 : 30;
                    xq += c[1] ? -30 : 30;
                end
                sample_i[b][m] = 8'(clamp127(xi));
                sample_q[b][m] = 8'(clamp127(xq));
            end
        end
    endtask

    task automatic compute_reference(int last, int shift);
        expected_lag = 0;
        expected_power = 0;
        for (int lag = 0; lag <= last; lag++) begin
            longint entry;
            entry = 0;
            for (int b = 0; b < 4; b++) begin
                longint ci;
                longint cq;
                longint power;
                longint scaled;
                ci = 0;
                cq = 0;
                for (int m = lag; m < 2048; m++) begin
                    logic [1:0] c;
                    int xi;
                    int xq;
                    int si;
                    int sq;
                    c = chip(m - lag);
                    xi = int'($signed(sample_i[b][m]));
                    xq = int'($signed(sample_q[b][m]));
                    si = c[0] ? -1 : 1;
                    sq = c[1] ? -1 : 1;
                    ci += xi * si + xq * sq;
                    cq += xq * si - xi * sq;
                end
                power = ci * ci + cq * cq;
                scaled = power >> shift;
                if (scaled > 64'hffff_ffff)
                    scaled = 64'hffff_ffff;
                entry += scaled;
            end
            if (entry > 64'hffff_ffff)
                entry = 64'hffff_ffff;
            expected[lag] = entry;
            if (entry > expected_power) begin
                expected_power = entry;
                expected_lag = lag;
            end
        end
    endtask

    // clk_qtr and clk_half edges as seen by the core's neighbors
    task automatic qtr_edge();
        do
            @(posedge clk);
        while (phase != 2'd1);
    endtask

    task automatic half_edge();
        do
            @(posedge clk);
        while (phase != 2'd1 && phase != 2'd3);
    endtask

    task automatic check(bit condition, string what);
        if (!condition) begin
            errors++;
            $display("ERROR %0d: %s", cycle, what);
        end
    endtask

    // a command is answered at the next clk_qtr edge
    int command_cycle;

    task automatic command(string name, output bit refused);
        qtr_edge();
        command_cycle = cycle;
        case (name)
            "search": search_request <= 1'b1;
            default: replica_write <= 1'b1;
        endcase
        qtr_edge();
        search_request <= 1'b0;
        replica_write <= 1'b0;
        refused = conflict;
    endtask

    task automatic write_replica(int select, int word, logic [63:0] data, output bit refused);
        replica_write_address = {select[0], word[7:0]};
        replica_write_data = data;
        command("write", refused);
    endtask

    // reads go back to back, and each answer is sampled at the second clk_qtr edge after its request
    logic [63:0] answers [512];

    task automatic read_profile(int first_lag, int count);
        for (int k = 0; k < count + 2; k++) begin
            qtr_edge();
            if (k >= 2) begin
                check(profile_data_valid, $sformatf("profile answer for lag %0d missing", first_lag + k - 2));
                answers[first_lag + k - 2] = profile_data;
            end else begin
                check(!profile_data_valid, "profile answer without a read");
            end
            profile_read <= k < count;
            profile_read_lag <= 9'(first_lag + k);
        end
    endtask

    // window loading through the write ports
    task automatic load_window();
        for (int b = 0; b < 4; b++) begin
            for (int w = 0; w < 512; w++) begin
                @(negedge clk);
                for (int i = 0; i < 16; i++)
                    load_enable[i] = i == 4 * b + w / 128;
                load_address = 7'(w % 128);
                for (int f = 0; f < 4; f++)
                    load_data[16 * f +: 16] = {sample_q[b][4 * w + f], sample_i[b][4 * w + f]};
            end
        end
        @(negedge clk);
        for (int i = 0; i < 16; i++)
            load_enable[i] = 1'b0;
    endtask

    // pass starts, seen at the window read port
    int pass_count = 0;
    int last_pass_start = 0;
    int pass_gap_min = 1 << 30;
    int pass_gap_max = 0;

    always @(posedge clk) begin
        if ((window_ren & 16'h1111) != 16'd0 && window_raddr[6:0] == 7'd0) begin
            if (pass_count > 0) begin
                if (cycle - last_pass_start < pass_gap_min)
                    pass_gap_min = cycle - last_pass_start;
                if (cycle - last_pass_start > pass_gap_max)
                    pass_gap_max = cycle - last_pass_start;
            end
            pass_count = pass_count + 1;
            last_pass_start = cycle;
        end
    end

    // tracker reads during a search, each on the replica that its request names
    bit tracker_run = 1'b0;
    bit tracker_select = 1'b1;
    int tracker_reads [2] = '{0, 0};
    int tracker_latency_max = 0;

    initial begin
        forever begin
            int word;
            int select;
            int start;
            int seen;
            wait (tracker_run);
            repeat ($urandom_range(12, 1))
                half_edge();
            if (!tracker_run)
                continue;
            word = $urandom_range(255);
            half_edge();
            replica_read_request <= 1'b1;
            replica_read_word <= 8'(word);
            replica_read_select <= tracker_select;
            select = int'(tracker_select);
            start = cycle;
            half_edge();
            replica_read_request <= 1'b0;
            seen = 0;
            for (int k = 0; k < 12; k++) begin
                half_edge();
                if (replica_read_valid) begin
                    seen++;
                    check(replica_read_data == replica_words[select][word],
                          $sformatf("tracker read of word %0d", word));
                    if (cycle - start > tracker_latency_max)
                        tracker_latency_max = cycle - start;
                end
            end
            check(seen == 1, $sformatf("tracker read answered %0d times", seen));
            tracker_reads[select]++;
        end
    end

    // tracker requests that meet a shifter read on the same macro
    // with LANES a multiple of eight the shifter only reads in the two of every four cycles that a tracker
    // request is never first served in, so they never meet
    int tracker_waits = 0;

    always @(posedge clk) begin
        if (u_correlator.track_pending_q && u_correlator.shift_hit[u_correlator.track_select_q])
            tracker_waits++;
    end

    // search_done as seen on clk_qtr edges
    int done_count = 0;
    int done_cycle = 0;
    bit done_seen = 1'b0;

    always @(posedge clk) begin
        if (phase == 2'd1) begin
            if (search_done) begin
                check(!done_seen, "search_done longer than one period");
                check(!search_busy, "search_busy high with search_done");
                done_count++;
                done_cycle = cycle;
            end
            done_seen = search_done;
        end
    end

    // one complete search
    int search_cycles;

    task automatic run_search(int last, int shift, bit with_conflicts);
        bit refused;
        int passes;
        int start;
        int done_before;

        passes = 4 * ((last + LANES) / LANES);
        qtr_edge();
        last_lag <= 9'(last);
        power_shift <= 4'(shift);
        replica_select <= 1'b1;
        replica_base <= 8'(REPLICA_BASE);
        pass_count = 0;
        done_before = done_count;
        command("search", refused);
        start = command_cycle;
        check(!refused, "search refused");
        qtr_edge();
        check(search_busy, "search_busy low after start");

        // settings change at once but the running search keeps its own
        last_lag <= 9'd511;
        power_shift <= 4'd0;
        replica_base <= 8'd0;

        if (with_conflicts) begin
            command("search", refused);
            check(refused, "second search not refused");
            write_replica(1, REPLICA_BASE + 3, 64'h0123_4567_89ab_cdef, refused);
            check(refused, "replica write during a search not refused");
            read_profile(5, 1);
            check(answers[5] == {1'b1, 63'd0}, "profile read during a search not busy");
            // tracker reads on the macro that the shifter reads, then on the other one, with REPLICA_SELECT
            // naming the other macro each time
            qtr_edge();
            replica_select <= 1'b0;
            tracker_select = 1'b1;
            tracker_run = 1'b1;
            repeat (7000)
                @(posedge clk);
            tracker_run = 1'b0;
            repeat (100)
                @(posedge clk);
            qtr_edge();
            replica_select <= 1'b1;
            tracker_select = 1'b0;
            qtr_edge();
            tracker_run = 1'b1;
            repeat (1500)
                @(posedge clk);
            tracker_run = 1'b0;
            repeat (100)
                @(posedge clk);
            qtr_edge();
            replica_select <= 1'b1;
        end

        while (done_count == done_before && cycle - start < passes * 512 + 400)
            qtr_edge();
        search_cycles = done_cycle - start;
        check(done_count == done_before + 1, "search_done missing");
        check(pass_count == passes, $sformatf("%0d passes, expected %0d", pass_count, passes));
        check(search_cycles - passes * 512 < 64,
              $sformatf("tail of %0d cycles", search_cycles - passes * 512));
        qtr_edge();
        check(peak_lag == 9'(expected_lag), $sformatf("peak lag %0d, expected %0d", peak_lag, expected_lag));
        check(peak_power == 32'(expected_power),
              $sformatf("peak power %0d, expected %0d", peak_power, expected_power));
        $display("search: last lag %0d, shift %0d, %0d passes, %0d cycles, tail %0d, peak lag %0d power %0d",
                 last, shift, passes, search_cycles, search_cycles - passes * 512, peak_lag, peak_power);
    endtask

    // a search stopped part way
    task automatic abort_search(bit by_core_reset);
        bit refused;
        int done_before;
        logic [8:0] kept_lag;
        logic [31:0] kept_power;

        kept_lag = peak_lag;
        kept_power = peak_power;
        qtr_edge();
        last_lag <= 9'(SECOND_LAST_LAG);
        power_shift <= 4'd0;
        replica_base <= 8'(REPLICA_BASE);
        pass_count = 0;
        command("search", refused);
        check(!refused, "search refused before abort");
        repeat (3000)
            @(posedge clk);
        qtr_edge();
        if (by_core_reset) begin
            rst_core <= 1'b1;
            repeat (3)
                qtr_edge();
            check(core_in_reset, "core_in_reset low during reset");
            check(!search_busy, "search_busy high during reset");
            command("search", refused);
            check(refused, "search during reset not refused");
            write_replica(0, 0, 64'd0, refused);
            check(refused, "replica write during reset not refused");
            read_profile(PATH_LAG, 1);
            check(answers[PATH_LAG] == {32'd0, 32'(expected[PATH_LAG])}, "profile read during reset");
            rst_core <= 1'b0;
        end else begin
            qtr_in_reset <= 1'b1;
            repeat (3)
                qtr_edge();
            check(!search_busy, "search_busy high during clk_qtr reset");
            qtr_in_reset <= 1'b0;
        end
        repeat (3)
            qtr_edge();
        check(!core_in_reset, "core_in_reset high after reset");
        check(!search_busy, "search_busy high after abort");
        done_before = done_count;
        repeat (12000)
            @(posedge clk);
        check(done_count == done_before && !search_busy, "aborted search went on");
        check(peak_lag == kept_lag && peak_power == kept_power, "peak changed by abort");
    endtask

    // one tracker read, the request held over one half_strobe, and the answers seen in the next 40 cycles
    task automatic tracker_read(int select, int word, int reset_cycles, bit tracker_reset, output int answers,
                                output logic [63:0] data);
        repeat (8)
            @(negedge clk);
        while (!half_strobe)
            @(negedge clk);
        if (reset_cycles > 0)
            rst_core <= 1'b1;
        @(negedge clk);
        replica_read_request <= 1'b1;
        replica_read_word <= 8'(word);
        replica_read_select <= select[0];
        repeat (2)
            @(negedge clk);
        replica_read_request <= 1'b0;
        answers = 0;
        for (int k = 0; k < reset_cycles + 40; k++) begin
            if (tracker_reset && k == 4)
                half_in_reset <= 1'b1;
            if (tracker_reset && k == 8)
                half_in_reset <= 1'b0;
            if (k == reset_cycles)
                rst_core <= 1'b0;
            if (half_strobe && replica_read_valid) begin
                answers++;
                data = replica_read_data;
                check(k > reset_cycles, "tracker read answered during a core reset");
            end
            @(negedge clk);
        end
    endtask

    // replica write whose decision falls one cycle before, at or after the edge where a core reset begins
    task automatic write_at_reset(int select, int word, logic [63:0] data, int lead, output bit refused);
        replica_write_address = {select[0], word[7:0]};
        replica_write_data = data;
        @(negedge clk);
        while (!qtr_strobe)
            @(negedge clk);
        @(negedge clk);
        replica_write <= 1'b1;
        while (!qtr_strobe)
            @(negedge clk);
        if (lead == 1)
            rst_core <= 1'b1;
        @(negedge clk);
        replica_write <= 1'b0;
        refused = conflict;
        if (lead == 0)
            rst_core <= 1'b1;
        repeat (16)
            @(negedge clk);
        rst_core <= 1'b0;
        repeat (8)
            @(negedge clk);
    endtask

    // requests that meet a core reset
    task automatic core_reset_requests();
        int answers;
        logic [63:0] data;
        logic [63:0] word;
        bit refused;

        repeat (40)
            @(negedge clk);
        tracker_read(1, 17, 0, 1'b0, answers, data);
        check(answers == 1 && data == replica_words[1][17], "tracker read without a reset");
        for (int length = 8; length <= 64; length *= 2) begin
            tracker_read(0, length, length, 1'b0, answers, data);
            check(answers == 1 && data == replica_words[0][length],
                  $sformatf("tracker read in a core reset of %0d cycles answered %0d times", length, answers));
        end
        tracker_read(1, 40, 20, 1'b1, answers, data);
        check(answers == 0, "tracker read kept through a tracker reset");
        tracker_read(1, 41, 0, 1'b0, answers, data);
        check(answers == 1 && data == replica_words[1][41], "tracker read after a tracker reset");

        word = {$urandom, $urandom};
        write_at_reset(0, 5, word, 1, refused);
        check(refused, "replica write at the edge where a core reset begins not refused");
        tracker_read(0, 5, 0, 1'b0, answers, data);
        check(answers == 1 && data == replica_words[0][5], "replica write refused at a core reset written");
        write_at_reset(0, 6, word, 0, refused);
        check(!refused, "replica write before a core reset refused");
        replica_words[0][6] = word;
        tracker_read(0, 6, 0, 1'b0, answers, data);
        check(answers == 1 && data == word, "replica write before a core reset lost");
    endtask

    // sequence
    initial begin
        bit refused;
        logic [63:0] first_answers [512];

        for (int i = 0; i < 16; i++)
            load_enable[i] = 1'b0;
        for (int r = 0; r < 2; r++)
            for (int w = 0; w < 256; w++)
                replica_words[r][w] = {$urandom, $urandom};
        build_window();

        repeat (9)
            @(posedge clk);
        check(core_in_reset, "core_in_reset low in reset");
        rst_core <= 1'b0;
        load_window();
        repeat (3)
            qtr_edge();
        check(!core_in_reset && !search_busy, "core busy after reset");

        // replicas through the command path
        for (int r = 0; r < 2; r++) begin
            for (int w = 0; w < 256; w++) begin
                write_replica(r, w, replica_words[r][w], refused);
                check(!refused, "replica write refused");
            end
        end

        // first search
        compute_reference(FIRST_LAST_LAG, 12);
        for (int lag = 0; lag < 512; lag++)
            expected_first[lag] = expected[lag];
        run_search(FIRST_LAST_LAG, 12, 1'b1);
        $display("pass start spacing %0d to %0d cycles", pass_gap_min, pass_gap_max);
        check(pass_gap_min == 512 && pass_gap_max == 512, "pass start spacing other than 512 cycles");
        check(tracker_reads[0] > 10 && tracker_reads[1] > 10,
              $sformatf("only %0d and %0d tracker reads", tracker_reads[0], tracker_reads[1]));
        $display("tracker reads %0d beside the shifter and %0d on the other replica, %0d waits, longest %0d cycles",
                 tracker_reads[1], tracker_reads[0], tracker_waits, tracker_latency_max);
        check(tracker_waits > 0 || LANES % 8 == 0, "no tracker read met a shifter read");
        read_profile(0, FIRST_LAST_LAG + 1);
        first_answers = answers;
        for (int lag = 0; lag <= FIRST_LAST_LAG; lag++)
            check(first_answers[lag] == {32'd0, 32'(expected[lag])},
                  $sformatf("first search entry %0d: %0h, expected %0h", lag, first_answers[lag], expected[lag]));

        // second search, saturated, with two equal peaks
        compute_reference(SECOND_LAST_LAG, 0);
        run_search(SECOND_LAST_LAG, 0, 1'b0);
        check(expected[PATH_LAG] == 64'hffff_ffff && expected[TWIN_LAG] == 64'hffff_ffff,
              "reference does not saturate at both paths");
        read_profile(0, FIRST_LAST_LAG + 1);
        for (int lag = 0; lag <= FIRST_LAST_LAG; lag++) begin
            longint want;
            want = lag <= SECOND_LAST_LAG ? expected[lag] : expected_first[lag];
            check(answers[lag] == {32'd0, 32'(want)},
                  $sformatf("second search entry %0d: %0h, expected %0h", lag, answers[lag], want));
        end

        // every lag, with lags above 511 masked in the last group
        compute_reference(511, 13);
        run_search(511, 13, 1'b0);
        read_profile(0, 512);
        for (int lag = 0; lag < 512; lag++)
            check(answers[lag] == {32'd0, 32'(expected[lag])},
                  $sformatf("full search entry %0d: %0h, expected %0h", lag, answers[lag], expected[lag]));

        // a last group without masked lanes
        compute_reference(4 * LANES - 1, 12);
        run_search(4 * LANES - 1, 12, 1'b0);
        read_profile(0, 4 * LANES);
        for (int lag = 0; lag < 4 * LANES; lag++)
            check(answers[lag] == {32'd0, 32'(expected[lag])},
                  $sformatf("whole group entry %0d: %0h, expected %0h", lag, answers[lag], expected[lag]));

        // aborts, then the same search again
        compute_reference(SECOND_LAST_LAG, 0);
        abort_search(1'b0);
        run_search(SECOND_LAST_LAG, 0, 1'b0);
        abort_search(1'b1);
        run_search(SECOND_LAST_LAG, 0, 1'b0);
        check(pass_gap_min == 512 && pass_gap_max == 512, "pass start spacing other than 512 cycles");
        core_reset_requests();

        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL with %0d errors", errors);
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL time-out");
        $finish;
    end

endmodule
