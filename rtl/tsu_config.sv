module tsu_config #(
  parameter int LANES = 12
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         packet_valid,
  input  logic         packet_error,
  input  logic [127:0] packet_word,
  input  logic [31:0]  sample_count,
  input  logic         capture_armed,
  input  logic         capturing,
  input  logic         window_valid,
  input  logic         capture_done,
  output logic [3:0]   quant_shift,
  output logic [31:0]  capture_at,
  output logic         capture_go,
  output logic         search_request,
  output logic         replica_write,
  output logic [8:0]   replica_write_address,
  output logic [63:0]  replica_write_data,
  output logic         profile_read,
  output logic [8:0]   profile_read_lag,
  output logic [8:0]   last_lag,
  output logic [3:0]   power_shift,
  output logic         replica_select,
  output logic [7:0]   replica_base,
  output logic         qtr_in_reset,
  input  logic         search_done,
  input  logic [8:0]   search_lag,
  input  logic [31:0]  search_power,
  input  logic         conflict,
  input  logic [63:0]  profile_data,
  input  logic         profile_data_valid,
  input  logic         search_busy,
  input  logic         core_in_reset,
  output logic         track_enable,
  output logic [11:0]  integ_len,
  output logic [3:0]   kp_shift,
  output logic [3:0]   ki_shift,
  output logic         ki_enable,
  output logic [4:0]   disc_shift,
  output logic [1:0]   track_beam,
  output logic [31:0]  occasion_at,
  output logic [31:0]  occasion_period,
  output logic [31:0]  baseline,
  output logic [15:0]  range_scale,
  output logic [8:0]   peak_lag,
  output logic         peak_valid,
  input  logic [9:0]   delay_int,
  input  logic [39:0]  delay_frac,
  input  logic [39:0]  rate,
  input  logic [31:0]  disc,
  input  logic [31:0]  prompt_power,
  input  logic         tracking,
  input  logic         half_in_reset,
  input  logic [63:0]  tag,
  input  logic         tag_valid,
  output logic         readback_valid,
  output logic [63:0]  readback_data
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_CAPTURE_AT = 16'h0003;
  localparam logic [15:0] ADDRESS_SAMPLE_COUNT = 16'h0004;
  localparam logic [15:0] ADDRESS_QUANT = 16'h0005;
  localparam logic [15:0] ADDRESS_SEARCH_CONFIG = 16'h0006;
  localparam logic [15:0] ADDRESS_PEAK = 16'h0007;
  localparam logic [15:0] ADDRESS_COUNTERS = 16'h0008;
  localparam logic [15:0] ADDRESS_TRACK_CONFIG = 16'h0009;
  localparam logic [15:0] ADDRESS_OCCASION = 16'h000a;
  localparam logic [15:0] ADDRESS_TRACK_DELAY = 16'h000b;
  localparam logic [15:0] ADDRESS_TRACK_RATE = 16'h000c;
  localparam logic [15:0] ADDRESS_TRACK_DISC = 16'h000d;
  localparam logic [15:0] ADDRESS_BASELINE = 16'h000e;
  localparam logic [15:0] ADDRESS_RANGE_SCALE = 16'h000f;
  localparam logic [15:0] ADDRESS_TAG = 16'h0010;

  logic        reset_q;
  logic [7:0]  packet_type;
  logic [15:0] address;
  logic [63:0] data;
  logic        write;
  logic        read;
  logic        header_error;
  logic        arm;
  logic        arm_q;
  logic        capture_refusal;
  logic        start;
  logic        auto_start;
  logic        search_blocked;
  logic [1:0]  search_refusals;
  logic        replica_refusal;
  logic        auto_search;
  logic        conflict_q;
  logic        done_q;
  logic        busy_q;
  logic        core_reset_q;
  logic [31:0] peak_power;
  logic [15:0] header_errors;
  logic [15:0] conflicts;
  logic [15:0] searches;
  logic        read_a_q;
  logic [15:0] address_a_q;
  logic [63:0] data_a_q;
  logic        read_b_q;
  logic        profile_b_q;
  logic [63:0] read_data;
  logic [63:0] read_data_b_q;

  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  assign qtr_in_reset = reset_q;

  // packet decode
  assign packet_type = packet_word[111:104];
  assign address = packet_word[79:64];
  assign data = packet_word[63:0];
  assign write = packet_valid && packet_type == 8'h57;
  assign read = packet_valid && packet_type == 8'h52;
  assign header_error = packet_error || (packet_valid && !write && !read);

  // core status, sampled before use
  always_ff @(posedge clk) begin
    if (reset_q) begin
      conflict_q <= 1'b0;
      done_q <= 1'b0;
      busy_q <= 1'b0;
      core_reset_q <= 1'b0;
    end else begin
      conflict_q <= conflict;
      done_q <= search_done;
      busy_q <= search_busy;
      core_reset_q <= core_in_reset;
    end
  end

  // commands
  assign arm = write && address == ADDRESS_CONTROL && data[0];
  assign start = write && address == ADDRESS_CONTROL && data[1];
  assign auto_start = capture_done && auto_search;
  // arms are decided here, in the cycle after the packet. busy_q is the state that the core holds at its next
  // qtr_strobe, so an arm is refused exactly while a search runs, with no wait for an answer from the core.
  assign capture_go = arm_q && !busy_q;
  assign capture_refusal = arm_q && busy_q;
  assign search_blocked = core_reset_q || !window_valid || capture_go || arm;
  assign search_refusals = search_blocked ? 2'(start) + 2'(auto_start) : 2'(start && auto_start);
  assign replica_refusal = write && address[15:9] == 7'h10 && core_reset_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      arm_q <= 1'b0;
      search_request <= 1'b0;
      replica_write <= 1'b0;
      profile_read <= 1'b0;
    end else begin
      arm_q <= arm;
      search_request <= (start || auto_start) && !search_blocked;
      replica_write <= write && address[15:9] == 7'h10 && !core_reset_q;
      profile_read <= read && address[15:9] == 7'h08;
    end
  end

  assign replica_write_address = address_a_q[8:0];
  assign replica_write_data = data_a_q;
  assign profile_read_lag = address_a_q[8:0];

  // writable registers
  always_ff @(posedge clk) begin
    if (reset_q) begin
      auto_search <= 1'b0;
      track_enable <= 1'b0;
      capture_at <= 32'd0;
      quant_shift <= 4'd8;
      last_lag <= 9'd511;
      power_shift <= 4'd8;
      replica_select <= 1'b0;
      replica_base <= 8'd0;
      integ_len <= 12'd1024;
      kp_shift <= 4'd4;
      ki_shift <= 4'd0;
      ki_enable <= 1'b0;
      disc_shift <= 5'd16;
      track_beam <= 2'd0;
      occasion_at <= 32'd0;
      occasion_period <= 32'd0;
      baseline <= 32'd0;
      range_scale <= 16'h1384;
    end else if (write) begin
      case (address)
        ADDRESS_CONTROL: begin
          auto_search <= data[2];
          track_enable <= data[3];
        end
        ADDRESS_CAPTURE_AT: begin
          capture_at <= data[31:0];
        end
        ADDRESS_QUANT: begin
          quant_shift <= data[3:0];
        end
        ADDRESS_SEARCH_CONFIG: begin
          last_lag <= data[8:0];
          power_shift <= data[19:16];
          replica_select <= data[24];
          replica_base <= data[39:32];
        end
        ADDRESS_TRACK_CONFIG: begin
          integ_len <= data[11:0];
          kp_shift <= data[15:12];
          ki_shift <= data[19:16];
          ki_enable <= data[20];
          disc_shift <= data[28:24];
          track_beam <= data[31:30];
        end
        ADDRESS_OCCASION: begin
          occasion_at <= data[31:0];
          occasion_period <= data[63:32];
        end
        ADDRESS_BASELINE: begin
          baseline <= data[31:0];
        end
        ADDRESS_RANGE_SCALE: begin
          range_scale <= data[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // search result and counters
  always_ff @(posedge clk) begin
    if (reset_q) begin
      peak_valid <= 1'b0;
      peak_lag <= 9'd0;
      peak_power <= 32'd0;
      header_errors <= 16'd0;
      conflicts <= 16'd0;
      searches <= 16'd0;
    end else begin
      if (done_q) begin
        peak_valid <= 1'b1;
        peak_lag <= search_lag;
        peak_power <= search_power;
      end
      header_errors <= header_errors + 16'(header_error);
      conflicts <= conflicts + 16'(search_refusals) + 16'(replica_refusal) + 16'(capture_refusal) + 16'(conflict_q);
      searches <= searches + 16'(done_q);
    end
  end

  // readback stage a
  always_ff @(posedge clk) begin
    if (reset_q)
      read_a_q <= 1'b0;
    else
      read_a_q <= read;
    address_a_q <= address;
    data_a_q <= data;
  end

  // register read
  always_comb begin
    read_data = 64'd0;
    case (address_a_q)
      ADDRESS_ID: begin
        read_data[63:32] = 32'h54535531;
        read_data[31:16] = 16'd3;
        read_data[15:8] = 8'(LANES);
      end
      ADDRESS_CONTROL: begin
        read_data[2] = auto_search;
        read_data[3] = track_enable;
      end
      ADDRESS_STATUS: begin
        read_data[0] = capture_armed;
        read_data[1] = capturing;
        read_data[2] = window_valid;
        // busy holds through the cycle that loads PEAK, so a read that shows the search over also shows its result
        read_data[3] = busy_q | done_q;
        read_data[4] = peak_valid;
        read_data[5] = tracking;
        read_data[6] = tag_valid;
        read_data[8] = core_reset_q;
        read_data[9] = half_in_reset;
      end
      ADDRESS_CAPTURE_AT: begin
        read_data[31:0] = capture_at;
      end
      ADDRESS_SAMPLE_COUNT: begin
        read_data[31:0] = sample_count;
      end
      ADDRESS_QUANT: begin
        read_data[3:0] = quant_shift;
      end
      ADDRESS_SEARCH_CONFIG: begin
        read_data[8:0] = last_lag;
        read_data[19:16] = power_shift;
        read_data[24] = replica_select;
        read_data[39:32] = replica_base;
      end
      ADDRESS_PEAK: begin
        read_data[8:0] = peak_lag;
        read_data[63:32] = peak_power;
      end
      ADDRESS_COUNTERS: begin
        read_data[15:0] = header_errors;
        read_data[31:16] = conflicts;
        read_data[47:32] = searches;
      end
      ADDRESS_TRACK_CONFIG: begin
        read_data[11:0] = integ_len;
        read_data[15:12] = kp_shift;
        read_data[19:16] = ki_shift;
        read_data[20] = ki_enable;
        read_data[28:24] = disc_shift;
        read_data[31:30] = track_beam;
      end
      ADDRESS_OCCASION: begin
        read_data[31:0] = occasion_at;
        read_data[63:32] = occasion_period;
      end
      ADDRESS_TRACK_DELAY: begin
        read_data[39:0] = delay_frac;
        read_data[49:40] = delay_int;
      end
      ADDRESS_TRACK_RATE: begin
        read_data[39:0] = rate;
      end
      ADDRESS_TRACK_DISC: begin
        read_data[31:0] = disc;
        read_data[63:32] = prompt_power;
      end
      ADDRESS_BASELINE: begin
        read_data[31:0] = baseline;
      end
      ADDRESS_RANGE_SCALE: begin
        read_data[15:0] = range_scale;
      end
      ADDRESS_TAG: begin
        read_data = tag;
      end
      default: begin
      end
    endcase
  end

  // readback stage b
  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_b_q <= 1'b0;
      profile_b_q <= 1'b0;
    end else begin
      read_b_q <= read_a_q;
      profile_b_q <= profile_read;
    end
    read_data_b_q <= read_data;
  end

  // readback stage c, where the profile entry arrives from the core
  always_ff @(posedge clk) begin
    if (reset_q)
      readback_valid <= 1'b0;
    else
      readback_valid <= read_b_q;
    if (!profile_b_q)
      readback_data <= read_data_b_q;
    else if (profile_data_valid)
      readback_data <= profile_data;
    else
      readback_data <= 64'd0;
  end

endmodule
