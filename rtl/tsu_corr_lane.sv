`default_nettype none

module tsu_corr_lane (
    input  logic        clk,
    input  logic [35:0] sample_sum,
    input  logic [35:0] sample_diff,
    input  logic [3:0]  chip_i,
    input  logic [3:0]  chip_q,
    input  logic [3:0]  chip_valid,
    input  logic        first,
    input  logic        last,
    input  logic [20:0] shift_in_i,
    input  logic [20:0] shift_in_q,
    output logic [20:0] result_i,
    output logic [20:0] result_q
);

    logic [8:0]  term_i [4];
    logic [8:0]  term_q [4];
    logic [3:0]  carry_i;
    logic [3:0]  carry_q;
    logic [10:0] row_i [4];
    logic [10:0] row_q [4];

    logic [10:0] csa_sum_i [3];
    logic [10:0] csa_sum_q [3];
    logic [10:0] majority_i [3];
    logic [10:0] majority_q [3];
    logic [10:0] csa_carry_i [3];
    logic [10:0] csa_carry_q [3];

    logic [10:0] word_i;
    logic [10:0] word_q;
    logic        first_q;
    logic        last_q;

    logic [20:0] word_wide_i;
    logic [20:0] word_wide_q;
    logic [20:0] accum_i;
    logic [20:0] accum_q;
    logic [20:0] total_i;
    logic [20:0] total_q;

    // sample times conjugate chip
    // with sum = xI + xQ and diff = xI - xQ, each part is one of them with a sign. A negation is taken
    // as the inverted term here and a carry added further down, so the lane has no negator.
    for (genvar f = 0; f < 4; f++) begin : g_sample
        logic       swap;
        logic [8:0] sum;
        logic [8:0] diff;

        assign sum = sample_sum[9*f +: 9];
        assign diff = sample_diff[9*f +: 9];
        assign swap = chip_i[f] ^ chip_q[f];

        assign term_i[f] = chip_valid[f] ? ((swap ? diff : sum) ^ {9{chip_i[f]}}) : 9'd0;
        assign carry_i[f] = chip_valid[f] & chip_i[f];
        assign term_q[f] = chip_valid[f] ? ((swap ? sum : diff) ^ {9{~chip_q[f]}}) : 9'd0;
        assign carry_q[f] = chip_valid[f] & ~chip_q[f];

        assign row_i[f] = {{2{term_i[f][8]}}, term_i[f]};
        assign row_q[f] = {{2{term_q[f][8]}}, term_q[f]};
    end

    // carry-save reduction
    // each carry vector moves up one place and takes a chip carry in its free low bit. Two levels leave room
    // for only two of the four carries, so a third level takes the other two.
    assign csa_sum_i[0] = row_i[0] ^ row_i[1] ^ row_i[2];
    assign majority_i[0] = (row_i[0] & row_i[1]) | ((row_i[0] | row_i[1]) & row_i[2]);
    assign csa_carry_i[0] = {majority_i[0][9:0], carry_i[0]};
    assign csa_sum_i[1] = csa_sum_i[0] ^ csa_carry_i[0] ^ row_i[3];
    assign majority_i[1] = (csa_sum_i[0] & csa_carry_i[0]) | ((csa_sum_i[0] | csa_carry_i[0]) & row_i[3]);
    assign csa_carry_i[1] = {majority_i[1][9:0], carry_i[1]};
    assign csa_sum_i[2] = csa_sum_i[1] ^ csa_carry_i[1] ^ {10'd0, carry_i[2]};
    assign majority_i[2] = (csa_sum_i[1] & csa_carry_i[1]) | ((csa_sum_i[1] | csa_carry_i[1]) & {10'd0, carry_i[2]});
    assign csa_carry_i[2] = {majority_i[2][9:0], carry_i[3]};

    assign csa_sum_q[0] = row_q[0] ^ row_q[1] ^ row_q[2];
    assign majority_q[0] = (row_q[0] & row_q[1]) | ((row_q[0] | row_q[1]) & row_q[2]);
    assign csa_carry_q[0] = {majority_q[0][9:0], carry_q[0]};
    assign csa_sum_q[1] = csa_sum_q[0] ^ csa_carry_q[0] ^ row_q[3];
    assign majority_q[1] = (csa_sum_q[0] & csa_carry_q[0]) | ((csa_sum_q[0] | csa_carry_q[0]) & row_q[3]);
    assign csa_carry_q[1] = {majority_q[1][9:0], carry_q[1]};
    assign csa_sum_q[2] = csa_sum_q[1] ^ csa_carry_q[1] ^ {10'd0, carry_q[2]};
    assign majority_q[2] = (csa_sum_q[1] & csa_carry_q[1]) | ((csa_sum_q[1] | csa_carry_q[1]) & {10'd0, carry_q[2]});
    assign csa_carry_q[2] = {majority_q[2][9:0], carry_q[3]};

    // word sums
    // the four terms and their carries are added a cycle ahead, so the accumulator stage is a single add
    always_ff @(posedge clk) begin
        word_i <= csa_sum_i[2] + csa_carry_i[2];
        word_q <= csa_sum_q[2] + csa_carry_q[2];
        first_q <= first;
        last_q <= last;
    end

    // accumulate
    // the first word of a pass is selected after the adder, which keeps first_q off the carry path
    assign word_wide_i = {{10{word_i[10]}}, word_i};
    assign word_wide_q = {{10{word_q[10]}}, word_q};
    assign total_i = first_q ? word_wide_i : accum_i + word_wide_i;
    assign total_q = first_q ? word_wide_q : accum_q + word_wide_q;

    // the result registers form a chain that shifts toward lane 0 after each pass
    always_ff @(posedge clk) begin
        accum_i <= total_i;
        accum_q <= total_q;
        result_i <= last_q ? total_i : shift_in_i;
        result_q <= last_q ? total_q : shift_in_q;
    end

endmodule

`default_nettype wire
