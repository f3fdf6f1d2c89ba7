`default_nettype none

module tsu_correlator #(
    parameter int LANES = 12
) (
    input  logic          clk,
    input  logic          rst_core,
    input  logic          qtr_strobe,
    input  logic          half_strobe,
    input  logic          scan_enable,

    input  logic          search_request,
    input  logic          replica_write,
    input  logic [8:0]    replica_write_address,
    input  logic [63:0]   replica_write_data,
    input  logic          profile_read,
    input  logic [8:0]    profile_read_lag,
    input  logic [8:0]    last_lag,
    input  logic [3:0]    power_shift,
    input  logic          replica_select,
    input  logic [7:0]    replica_base,
    input  logic          qtr_in_reset,
    input  logic          half_in_reset,

    output logic          search_done,
    output logic [8:0]    peak_lag,
    output logic [31:0]   peak_power,
    output logic          conflict,
    output logic [63:0]   profile_data,
    output logic          profile_data_valid,
    output logic          search_busy,
    output logic          core_in_reset,

    input  logic          replica_read_request,
    input  logic [7:0]    replica_read_word,
    input  logic          replica_read_select,
    output logic [63:0]   replica_read_data,
    output logic          replica_read_valid,

    output logic [15:0]   window_ren,
    output logic [111:0]  window_raddr,
    input  logic [1023:0] window_rdata,

    output logic [1:0]    replica_ce,
    output logic [1:0]    replica_we,
    output logic [15:0]   replica_address,
    output logic [63:0]   replica_wdata,
    input  logic [127:0]  replica_rdata,

    output logic          search_active,
    output logic          search_start,
    output logic          search_abort,
    output logic [8:0]    search_last_lag,
    output logic [3:0]    search_power_shift,
    output logic          lane_result_valid,
    output logic [9:0]    lane_result_lag,
    output logic [1:0]    lane_result_beam,
    output logic          lane_result_final,
    output logic [20:0]   lane_result_i,
    output logic [20:0]   lane_result_q,
    output logic          profile_request,
    output logic [8:0]    profile_request_lag,
    input  logic [31:0]   profile_entry,
    input  logic          max_valid,
    input  logic [8:0]    max_lag,
    input  logic [31:0]   max_power
);

    localparam int GROUPS = (LANES + 3) / 4;
    localparam int CHIPS = LANES + 3;

    logic reset_q;
    logic stop;

    always_ff @(posedge clk) begin
        reset_q <= rst_core;
    end

    // commands from the configuration
    logic search_accept;
    logic write_accept;
    logic refused;
    logic active_q;
    logic active_next;
    logic done_pending_q;
    logic done_launch;

    assign stop = reset_q | (qtr_strobe & qtr_in_reset);
    assign search_accept = qtr_strobe & search_request & ~active_q & ~reset_q & ~qtr_in_reset;
    // a write taken at the edge where the reset begins would be cleared before it reaches the macro
    assign write_accept = qtr_strobe & replica_write & ~active_q & ~reset_q & ~rst_core & ~search_accept;
    assign refused = (search_request & ~search_accept)
                   | (replica_write & ~write_accept);
    assign done_launch = qtr_strobe & done_pending_q;
    assign active_next = ~stop & (search_accept | (active_q & ~done_launch));

    always_ff @(posedge clk) begin
        active_q <= active_next;
    end

    always_ff @(posedge clk) begin
        if (stop)
            done_pending_q <= 1'b0;
        else if (done_launch)
            done_pending_q <= 1'b0;
        else if (max_valid & active_q)
            done_pending_q <= 1'b1;
    end

    // search settings, copied at the start
    logic [8:0] last_lag_q;
    logic [3:0] power_shift_q;
    logic       select_q;
    logic [7:0] replica_base_q;

    always_ff @(posedge clk) begin
        if (search_accept) begin
            last_lag_q <= last_lag;
            power_shift_q <= power_shift;
            select_q <= replica_select;
            replica_base_q <= replica_base;
        end
    end

    assign search_active = active_q;
    assign search_last_lag = last_lag_q;
    assign search_power_shift = power_shift_q;

    always_ff @(posedge clk) begin
        search_start <= search_accept;
        search_abort <= qtr_strobe & qtr_in_reset;
    end

    // profile readback
    // the request pipe is not reset, so a read is answered during a core reset as well. It holds only what
    // the configuration sent in the last clk_qtr period.
    logic       answer_pending_q;
    logic       answer_busy_q;

    always_ff @(posedge clk) begin
        if (qtr_strobe) begin
            answer_pending_q <= profile_read;
            answer_busy_q <= active_q;
            profile_request_lag <= profile_read_lag;
        end
    end

    always_ff @(posedge clk) begin
        profile_request <= qtr_strobe & profile_read & ~active_q;
    end

    // outputs to the configuration, launched on qtr_strobe
    always_ff @(posedge clk) begin
        if (qtr_strobe) begin
            conflict <= refused;
            search_done <= done_pending_q;
            search_busy <= active_next;
            core_in_reset <= reset_q;
            profile_data_valid <= answer_pending_q;
            profile_data <= answer_busy_q ? {1'b1, 63'd0} : {32'd0, profile_entry};
        end
    end

    always_ff @(posedge clk) begin
        if (done_launch) begin
            peak_lag <= max_lag;
            peak_power <= max_power;
        end
    end

    // pass sequencer
    logic        running_q;
    logic [8:0]  word_q;
    logic [1:0]  beam_q;
    logic [9:0]  base_q;
    logic [11:0] chip_q;
    logic        last_group_q;
    logic        pass_end;
    logic        final_pass;
    logic [9:0]  next_base;

    assign pass_end = word_q == 9'd511;
    assign final_pass = (beam_q == 2'd3) & last_group_q;
    assign next_base = (beam_q == 2'd3) ? base_q + 10'(LANES) : base_q;

    always_ff @(posedge clk) begin
        if (stop)
            running_q <= 1'b0;
        else if (search_accept)
            running_q <= 1'b1;
        else if (running_q & pass_end & final_pass)
            running_q <= 1'b0;
    end

    // chip_q is the replica chip that lane 0 multiplies with the first sample of the word
    always_ff @(posedge clk) begin
        if (search_accept) begin
            word_q <= 9'd0;
            beam_q <= 2'd0;
            base_q <= 10'd0;
            chip_q <= 12'd0;
        end else if (running_q) begin
            word_q <= word_q + 9'd1;
            beam_q <= beam_q + {1'b0, pass_end};
            base_q <= pass_end ? next_base : base_q;
            chip_q <= pass_end ? -{2'b00, next_base} : chip_q + 12'd4;
        end
    end

    always_ff @(posedge clk) begin
        last_group_q <= {1'b0, base_q} + 11'(LANES) > {2'b00, last_lag_q};
    end

    // pass information for the peak search
    logic [9:0] pass_base_q;
    logic [1:0] pass_beam_q;
    logic       pass_final_q;

    always_ff @(posedge clk) begin
        if (running_q & pass_end) begin
            pass_base_q <= base_q;
            pass_beam_q <= beam_q;
            pass_final_q <= final_pass;
        end
    end

    // word tags
    logic       valid_d1;
    logic [4:1] first_d;
    logic [6:1] last_d;
    logic [1:0] beam_d [1:3];
    logic [1:0] part_d1;

    always_ff @(posedge clk) begin
        if (stop) begin
            valid_d1 <= 1'b0;
            first_d <= '0;
            last_d <= '0;
        end else begin
            valid_d1 <= running_q;
            first_d <= {first_d[3:1], running_q & (word_q == 9'd0)};
            last_d <= {last_d[5:1], running_q & pass_end};
        end
    end

    always_ff @(posedge clk) begin
        beam_d[1] <= beam_q;
        beam_d[2] <= beam_d[1];
        beam_d[3] <= beam_d[2];
        part_d1 <= word_q[8:7];
    end

    // window read
    logic [15:0] ren_q;
    logic [6:0]  raddr_q;
    logic [1:0]  part_select_q [4];
    logic [63:0] capture_q [4];
    logic [63:0] broadcast_q;

    always_ff @(posedge clk) begin
        if (stop)
            ren_q <= '0;
        else
            ren_q <= running_q ? 16'd1 << {beam_q, word_q[8:7]} : 16'd0;
    end

    always_ff @(posedge clk) begin
        raddr_q <= word_q[6:0];
    end

    assign window_ren = ren_q;
    assign window_raddr = {16{raddr_q}};

    // the window macros are registered beside each beam's block, since their clock-to-output leaves no room
    // for the fan-in of all sixteen. A block's select only moves while it is read, so idle blocks hold still.
    for (genvar b = 0; b < 4; b++) begin : g_beam
        always_ff @(posedge clk) begin
            if (valid_d1 & (beam_d[1] == 2'(b)))
                part_select_q[b] <= part_d1;
        end

        always_ff @(posedge clk) begin
            capture_q[b] <= window_rdata[64 * (4 * b + int'(part_select_q[b])) +: 64];
        end
    end

    always_ff @(posedge clk) begin
        broadcast_q <= capture_q[beam_d[3]];
    end

    // sample sums and differences, shared by all lanes
    logic [35:0] word_sum;
    logic [35:0] word_diff;

    for (genvar f = 0; f < 4; f++) begin : g_field
        logic [7:0] x_i;
        logic [7:0] x_q;

        assign x_i = broadcast_q[16 * f +: 8];
        assign x_q = broadcast_q[16 * f + 8 +: 8];
        assign word_sum[9 * f +: 9] = {x_i[7], x_i} + {x_q[7], x_q};
        assign word_diff[9 * f +: 9] = {x_i[7], x_i} - {x_q[7], x_q};
    end

    // replica shifter, fetch side
    logic [11:0] chip_top;
    logic        shift_need;
    logic        shift_read;
    logic [7:0]  shift_address;
    logic [3:0]  chip_valid0;

    assign chip_top = chip_q + 12'd3;
    assign shift_need = running_q & ((word_q == 9'd0) | (chip_top[4:2] == 3'd0));
    assign shift_read = shift_need & ~chip_top[11];
    assign shift_address = replica_base_q + {2'b00, chip_top[10:5]};

    for (genvar i = 0; i < 4; i++) begin : g_chip_valid
        assign chip_valid0[i] = $signed(chip_top) >= $signed(12'(i));
    end

    logic       need_d [1:2];
    logic [4:0] offset_d [1:3];
    logic [3:0] chip_valid_d [1:3];

    always_ff @(posedge clk) begin
        need_d[1] <= shift_need;
        need_d[2] <= need_d[1];
        offset_d[1] <= chip_top[4:0];
        offset_d[2] <= offset_d[1];
        offset_d[3] <= offset_d[2];
        chip_valid_d[1] <= chip_valid0;
        chip_valid_d[2] <= chip_valid_d[1];
        chip_valid_d[3] <= chip_valid_d[2];
    end

    // replica macro ports
    logic       write_pending_q;
    logic       write_select_q;
    logic [7:0] write_word_q;
    logic       track_pending_q;
    logic       track_select_q;
    logic [7:0] track_word_q;
    logic [1:0] shift_hit;
    logic [1:0] write_hit;
    logic [1:0] track_hit;
    logic [1:0] ce_q;
    logic [1:0] we_q;
    logic [7:0] address_q [2];

    for (genvar r = 0; r < 2; r++) begin : g_replica
        assign shift_hit[r] = shift_read & (select_q == 1'(r));
        assign write_hit[r] = write_pending_q & (write_select_q == 1'(r)) & ~shift_hit[r];
        assign track_hit[r] = track_pending_q & (track_select_q == 1'(r)) & ~shift_hit[r] & ~write_hit[r] & ~reset_q;

        always_ff @(posedge clk) begin
            if (reset_q) begin
                ce_q[r] <= 1'b0;
                we_q[r] <= 1'b0;
            end else begin
                ce_q[r] <= shift_hit[r] | write_hit[r] | track_hit[r];
                we_q[r] <= write_hit[r];
            end
        end

        always_ff @(posedge clk) begin
            if (shift_hit[r])
                address_q[r] <= shift_address;
            else if (write_hit[r])
                address_q[r] <= write_word_q;
            else
                address_q[r] <= track_word_q;
        end
    end

    assign replica_ce = ce_q;
    assign replica_we = we_q;
    assign replica_address = {address_q[1], address_q[0]};

    // replica writes from the configuration
    always_ff @(posedge clk) begin
        if (reset_q)
            write_pending_q <= 1'b0;
        else if (write_accept)
            write_pending_q <= 1'b1;
        else if (|write_hit)
            write_pending_q <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (write_accept) begin
            write_select_q <= replica_write_address[8];
            write_word_q <= replica_write_address[7:0];
            replica_wdata <= replica_write_data;
        end
    end

    // tracker read port
    logic        track_d [1:2];
    logic        track_ready_q;
    logic [63:0] track_data_q;

    // The tracker waits for every reply, so a request and its reply stay through a core reset and the request
    // is served after it. Only the tracker's own reset drops a waiting request.
    always_ff @(posedge clk) begin
        if (half_strobe & half_in_reset)
            track_pending_q <= 1'b0;
        else if (half_strobe & replica_read_request)
            track_pending_q <= 1'b1;
        else if (|track_hit)
            track_pending_q <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (half_strobe & replica_read_request) begin
            track_word_q <= replica_read_word;
            track_select_q <= replica_read_select;
        end
    end

    always_ff @(posedge clk) begin
        track_d[1] <= |track_hit;
        track_d[2] <= track_d[1];
    end

    always_ff @(posedge clk) begin
        if (track_d[2])
            track_ready_q <= 1'b1;
        else if (half_strobe)
            track_ready_q <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (track_d[2])
            track_data_q <= replica_rdata[64 * track_select_q +: 64];
    end

    always_ff @(posedge clk) begin
        if (half_strobe) begin
            replica_read_valid <= track_ready_q;
            if (track_ready_q)
                replica_read_data <= track_data_q;
        end
    end

    // replica shifter, chip side
    // head_q holds the word with the newest chip of the group and head_prev_q the last three chips of the
    // word before, which is all a group that straddles two words can reach back to.
    logic [63:0] head_q;
    logic [5:0]  head_prev_q;
    logic [69:0] head_window;
    logic [4:0]  group_offset;
    logic [2:0]  group_q [4];

    always_ff @(posedge clk) begin
        if (need_d[2]) begin
            head_q <= replica_rdata[64 * select_q +: 64];
            head_prev_q <= head_q[63:58];
        end
    end

    assign head_window = {head_q, head_prev_q};

    // with LANES a multiple of four every group starts on a four-chip boundary. The low offset bits are then
    // constant, which leaves head_prev_q and most of the chip select without loads.
    assign group_offset = (LANES % 4 == 0) ? {offset_d[3][4:2], 2'b11} : offset_d[3];

    for (genvar i = 0; i < 4; i++) begin : g_group_chip
        logic [6:0] position;

        assign position = 7'd3 + {2'b00, group_offset} - 7'(i);

        always_ff @(posedge clk) begin
            group_q[i] <= {chip_valid_d[3][i], head_window[2 * position +: 2]};
        end
    end

    // lane groups
    logic [GROUPS-1:0] group_clk;
    logic [2:0]        chip_line [CHIPS];
    logic [20:0]       chain_i [LANES+1];
    logic [20:0]       chain_q [LANES+1];

    assign chain_i[LANES] = 21'd0;
    assign chain_q[LANES] = 21'd0;

    // chip_line[k] holds chip chip_q + 3 - k as {valid, quadrature sign, in-phase sign}
    for (genvar k = 0; k < CHIPS; k++) begin : g_chip
        localparam int OWNER = (k / 4 < GROUPS) ? k / 4 : GROUPS - 1;

        logic [2:0] chip_reg;

        if (k < 4) begin : g_head
            always_ff @(posedge group_clk[OWNER]) begin
                chip_reg <= group_q[k];
            end
        end else begin : g_tail
            always_ff @(posedge group_clk[OWNER]) begin
                chip_reg <= first_d[4] ? 3'd0 : chip_line[k-4];
            end
        end

        assign chip_line[k] = chip_reg;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [35:0] sum_q;
        logic [35:0] diff_q;
        logic        first_q;
        logic        last_q;

        tsu_clock_gate u_gate (
            .clk         (clk),
            .enable      (active_q),
            .reset       (rst_core),
            .test_enable (scan_enable),
            .clk_gated   (group_clk[g])
        );

        // one copy of the broadcast word for each group
        always_ff @(posedge group_clk[g]) begin
            sum_q <= word_sum;
            diff_q <= word_diff;
            first_q <= first_d[4];
            last_q <= last_d[4];
        end

        for (genvar n = 0; n < 4; n++) begin : g_lane
            localparam int J = 4 * g + n;

            if (J < LANES) begin : g_present
                logic [3:0] sign_i;
                logic [3:0] sign_q;
                logic [3:0] chip_valid;

                // lane J multiplies sample f with chip_line[J + 3 - f]
                for (genvar f = 0; f < 4; f++) begin : g_tap
                    assign sign_i[f] = chip_line[J + 3 - f][0];
                    assign sign_q[f] = chip_line[J + 3 - f][1];
                    assign chip_valid[f] = chip_line[J + 3 - f][2];
                end

                tsu_corr_lane u_lane (
                    .clk         (group_clk[g]),
                    .sample_sum  (sum_q),
                    .sample_diff (diff_q),
                    .chip_i      (sign_i),
                    .chip_q      (sign_q),
                    .chip_valid  (chip_valid),
                    .first       (first_q),
                    .last        (last_q),
                    .shift_in_i  (chain_i[J+1]),
                    .shift_in_q  (chain_q[J+1]),
                    .result_i    (chain_i[J]),
                    .result_q    (chain_q[J])
                );
            end
        end
    end

    assign lane_result_i = chain_i[0];
    assign lane_result_q = chain_q[0];

    // result stream tags, one lane per cycle from the pass end
    logic [4:0] stream_count_q;
    logic       stream_final_q;

    always_ff @(posedge clk) begin
        if (stop)
            lane_result_valid <= 1'b0;
        else if (last_d[6])
            lane_result_valid <= 1'b1;
        else if (stream_count_q == 5'(LANES - 1))
            lane_result_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (stop)
            lane_result_final <= 1'b0;
        else
            lane_result_final <= lane_result_valid & stream_final_q & (stream_count_q == 5'(LANES - 2));
    end

    always_ff @(posedge clk) begin
        if (last_d[6]) begin
            stream_count_q <= 5'd0;
            stream_final_q <= pass_final_q;
            lane_result_lag <= pass_base_q;
            lane_result_beam <= pass_beam_q;
        end else begin
            stream_count_q <= stream_count_q + 5'd1;
            lane_result_lag <= lane_result_lag + 10'd1;
        end
    end

endmodule

`default_nettype wire
