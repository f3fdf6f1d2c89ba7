module akialoa_tsu #(
  parameter int LANES = 8
) (
  input  logic         clk_core,
  input  logic         div_sync,
  input  logic         rst_core_n,
  input  logic         rst_half_n,
  input  logic         rst_qtr_n,
  input  logic [127:0] ingress_data,
  input  logic         ingress_valid,
  output logic [127:0] egress_data,
  output logic         egress_valid,
  output logic [63:0]  egress_tag,
  output logic [63:0]  egress_rdata,
  output logic         egress_rvalid,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_enable,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // clocks and resets
  logic clk_core_root;
  logic clk_half_root;
  logic clk_qtr_root;
  logic rst_core;
  logic rst_half;
  logic rst_qtr;
  logic qtr_strobe;
  logic half_strobe;

  // pass-through stages
  logic [127:0] word_q;
  logic         valid_q;
  logic [31:0]  count_q;
  logic [127:0] mid_word_q;
  logic         mid_valid_q;

  // packets and readback
  logic         packet_valid;
  logic         packet_error;
  logic [127:0] packet_word;
  logic         readback_valid;
  logic [63:0]  readback_data;

  // capture
  logic [3:0]       quant_shift;
  logic [31:0]      capture_at;
  logic             capture_go;
  logic             capture_armed;
  logic             capturing;
  logic             window_valid;
  logic             capture_done;
  logic [15:0]      window_write_enable;
  logic [6:0]       window_write_address;
  logic [63:0]      window_write_mask;
  logic [3:0][63:0] window_write_data;

  // configuration to the core and back
  logic        search_request;
  logic        replica_write;
  logic [8:0]  replica_write_address;
  logic [63:0] replica_write_data;
  logic        profile_read;
  logic [8:0]  profile_read_lag;
  logic [8:0]  last_lag;
  logic [3:0]  power_shift;
  logic        replica_select;
  logic [7:0]  replica_base;
  logic        qtr_in_reset;
  logic        search_done;
  logic [8:0]  search_lag;
  logic [31:0] search_power;
  logic        conflict;
  logic [63:0] profile_data;
  logic        profile_data_valid;
  logic        search_busy;
  logic        core_in_reset;

  // correlator and peak search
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

  // macro buses
  logic [15:0]   window_read_enable;
  logic [111:0]  window_read_address;
  logic [1023:0] window_read_data;
  logic [1:0]    replica_enable;
  logic [1:0]    replica_write_enable;
  logic [15:0]   replica_address;
  logic [63:0]   replica_macro_data;
  logic [127:0]  replica_read_data_all;
  logic [1:0]    profile_enable;
  logic [1:0]    profile_write_enable;
  logic [7:0]    profile_address;
  logic [31:0]   profile_write_data;
  logic [63:0]   profile_read_data;

  // tracking
  logic        track_enable;
  logic [11:0] integ_len;
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic        ki_enable;
  logic [4:0]  disc_shift;
  logic [1:0]  track_beam;
  logic [31:0] occasion_at;
  logic [31:0] occasion_period;
  logic [31:0] baseline;
  logic [15:0] range_scale;
  logic [8:0]  peak_lag;
  logic        peak_valid;
  logic [31:0] track_sample;
  logic        track_sample_valid;
  logic [31:0] track_sample_count;
  logic        track_toggle;
  logic        replica_read_request;
  logic [7:0]  replica_read_word;
  logic        replica_read_select;
  logic [63:0] replica_read_data;
  logic        replica_read_valid;
  logic [9:0]  delay_int;
  logic [39:0] delay_frac;
  logic [39:0] rate;
  logic [31:0] disc;
  logic [31:0] prompt_power;
  logic        tracking;
  logic        half_in_reset;
  logic        occasion_done;
  logic [17:0] occasion_delay;
  logic [1:0]  occasion_beam;
  logic [63:0] tag;
  logic        tag_valid;

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  tsu_clock_gen u_clock_gen (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .div_sync      (div_sync),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_qtr_n     (rst_qtr_n),
    .clk_core_root (clk_core_root),
    .clk_half_root (clk_half_root),
    .clk_qtr_root  (clk_qtr_root),
    .rst_core      (rst_core),
    .rst_half      (rst_half),
    .rst_qtr       (rst_qtr),
    .qtr_strobe    (qtr_strobe),
    .half_strobe   (half_strobe)
  );

  tsu_ingress u_ingress (
    .clk                (clk_qtr_root),
    .rst                (rst_qtr),
    .ingress_data       (ingress_data),
    .ingress_valid      (ingress_valid),
    .track_beam         (occasion_beam),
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

  tsu_config #(
    .LANES (LANES)
  ) u_config (
    .clk                   (clk_qtr_root),
    .rst                   (rst_qtr),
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

  tsu_window_writer u_writer (
    .clk                  (clk_qtr_root),
    .rst                  (rst_qtr),
    .scan_enable          (scan_enable),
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

  // window macros: index 4 * beam + part
  for (genvar i = 0; i < 16; i++) begin : g_window
    tsu_window_ram u_window (
      .read_clock    (clk_core_root),
      .read_enable   (window_read_enable[i]),
      .read_address  (window_read_address[7*i +: 7]),
      .read_data     (window_read_data[64*i +: 64]),
      .write_clock   (clk_qtr_root),
      .write_enable  (window_write_enable[i]),
      .write_address (window_write_address),
      .write_data    (window_write_data[i / 4]),
      .write_mask    (window_write_mask)
    );
  end

  tsu_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk                   (clk_core_root),
    .rst_core              (rst_core),
    .qtr_strobe            (qtr_strobe),
    .half_strobe           (half_strobe),
    .scan_enable           (scan_enable),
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
    .peak_lag              (search_lag),
    .peak_power            (search_power),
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
    .window_ren            (window_read_enable),
    .window_raddr          (window_read_address),
    .window_rdata          (window_read_data),
    .replica_ce            (replica_enable),
    .replica_we            (replica_write_enable),
    .replica_address       (replica_address),
    .replica_wdata         (replica_macro_data),
    .replica_rdata         (replica_read_data_all),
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

  // replica macros: 0 holds the SSB replica, 1 the PRS replica
  for (genvar r = 0; r < 2; r++) begin : g_replica
    tsu_replica_ram u_replica (
      .clock      (clk_core_root),
      .enable     (replica_enable[r]),
      .write      (replica_write_enable[r]),
      .address    (replica_address[8*r +: 8]),
      .write_data (replica_macro_data),
      .read_data  (replica_read_data_all[64*r +: 64])
    );
  end

  tsu_peak_search #(
    .LANES (LANES)
  ) u_peak (
    .clk                 (clk_core_root),
    .rst_core            (rst_core),
    .scan_enable         (scan_enable),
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
    .profile_ce          (profile_enable),
    .profile_we          (profile_write_enable),
    .profile_address     (profile_address),
    .profile_wdata       (profile_write_data),
    .profile_rdata       (profile_read_data)
  );

  // profile macros: lags 0 to 255 and 256 to 511
  for (genvar h = 0; h < 2; h++) begin : g_profile
    tsu_profile_ram u_profile (
      .clock      (clk_core_root),
      .enable     (profile_enable[h]),
      .write      (profile_write_enable[h]),
      .address    (profile_address),
      .write_data (profile_write_data),
      .read_data  (profile_read_data[32*h +: 32])
    );
  end

  tsu_tracker u_tracker (
    .clk_half_root        (clk_half_root),
    .rst_half             (rst_half),
    .scan_enable          (scan_enable),
    .track_enable         (track_enable),
    .integ_len            (integ_len),
    .kp_shift             (kp_shift),
    .ki_shift             (ki_shift),
    .ki_enable            (ki_enable),
    .disc_shift           (disc_shift),
    .occasion_at          (occasion_at),
    .occasion_period      (occasion_period),
    .quant_shift          (quant_shift),
    .peak_lag             (peak_lag),
    .peak_valid           (peak_valid),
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
    .clk_half_root  (clk_half_root),
    .rst_half       (rst_half),
    .tracking       (tracking),
    .occasion_done  (occasion_done),
    .occasion_delay (occasion_delay),
    .occasion_beam  (occasion_beam),
    .baseline       (baseline),
    .range_scale    (range_scale),
    .tag            (tag),
    .tag_valid      (tag_valid)
  );

  tsu_egress u_egress (
    .clk            (clk_qtr_root),
    .rst            (rst_qtr),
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

endmodule
