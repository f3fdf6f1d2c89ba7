`timescale 1ns/1ps

package fourstate_pkg;

  localparam logic [15:0] SIGNATURE = 16'hC5A7;
  localparam logic [7:0] TYPE_WRITE = 8'h57;
  localparam logic [7:0] TYPE_READ = 8'h52;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_CAPTURE_AT = 16'h0003;
  localparam logic [15:0] REG_SAMPLE_COUNT = 16'h0004;
  localparam logic [15:0] REG_SEARCH_CONFIG = 16'h0006;
  localparam logic [15:0] REG_PEAK = 16'h0007;
  localparam logic [15:0] REG_COUNTERS = 16'h0008;
  localparam logic [15:0] REG_TRACK_CONFIG = 16'h0009;
  localparam logic [15:0] REG_OCCASION = 16'h000A;
  localparam logic [15:0] REG_TRACK_DELAY = 16'h000B;
  localparam logic [15:0] REG_TRACK_DISC = 16'h000D;
  localparam logic [15:0] REG_TAG = 16'h0010;
  localparam logic [15:0] PROFILE_BASE = 16'h1000;
  localparam logic [15:0] REPLICA0_BASE = 16'h2000;

  // ID above LANES
  localparam logic [47:0] ID_VALUE = 48'h5453_5531_0003;

  // CONTROL and STATUS bits
  localparam logic [63:0] CAPTURE_ARM = 64'h1;
  localparam logic [63:0] AUTO_SEARCH = 64'h4;
  localparam logic [63:0] TRACK_ENABLE = 64'h8;
  localparam int WINDOW_VALID = 2;
  localparam int SEARCH_BUSY = 3;
  localparam int PEAK_VALID = 4;
  localparam int TRACKING = 5;
  localparam int TAG_VALID = 6;

  localparam int PASS_LATENCY = 3;
  localparam int READBACK_LATENCY = 5;

  function automatic logic [127:0] make_packet(logic [7:0] kind, logic [15:0] address, logic [63:0] data);
    logic [127:0] word;
    logic [7:0] check;
    word = {SIGNATURE, kind, 8'h00, 16'h0000, address, data};
    check = 8'h00;
    for (int i = 0; i < 16; i++)
      check ^= word[8*i +: 8];
    word[103:96] = check;
    return word;
  endfunction

  function automatic logic [127:0] write_packet(logic [15:0] address, logic [63:0] data);
    return make_packet(TYPE_WRITE, address, data);
  endfunction

  function automatic logic [127:0] read_packet(logic [15:0] address);
    return make_packet(TYPE_READ, address, 64'd0);
  endfunction

  // The replica repeats every 128 chips, four words, so that the sample stream built on it repeats every
  // 128 samples and a tracking occasion sees the same samples whenever it starts on a multiple of 128.
  localparam int PATTERN_CHIPS = 128;
  localparam int SIGNAL_LAG = 5;

  function automatic logic [63:0] replica_word(int word);
    logic [63:0] pattern [4];
    pattern[0] = 64'h9E37_79B9_7F4A_7C15;
    pattern[1] = 64'hBF58_476D_1CE4_E5B9;
    pattern[2] = 64'h94D0_49BB_1331_11EB;
    pattern[3] = 64'h2545_F491_4F6C_DD1D;
    return pattern[word % 4];
  endfunction

  function automatic logic [1:0] replica_chip(int chip);
    logic [63:0] word;
    word = replica_word((chip % PATTERN_CHIPS) / 32);
    return word[2 * (chip % 32) +: 2];
  endfunction

  function automatic logic signed [15:0] noise(int index, int part);
    int unsigned hash;
    hash = (index * 32'd2654435761) ^ (part * 32'd40503) ^ 32'h5bd1e995;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'd2246822519;
    hash = hash ^ (hash >> 13);
    return 16'(int'(hash % 32'd801) - 400);
  endfunction

  // every beam carries the replica at SIGNAL_LAG samples with a little noise
  function automatic logic [127:0] sample_word(int unsigned count);
    logic [127:0] word;
    logic [1:0] chip;
    int phase;
    phase = int'(count % PATTERN_CHIPS);
    chip = replica_chip((phase - SIGNAL_LAG + PATTERN_CHIPS) % PATTERN_CHIPS);
    for (int b = 0; b < 4; b++) begin
      word[32*b +: 16] = (chip[0] ? -16'sd2000 : 16'sd2000) + noise(phase, 2 * b);
      word[32*b + 16 +: 16] = (chip[1] ? -16'sd2000 : 16'sd2000) + noise(phase, 2 * b + 1);
    end
    return word;
  endfunction

  function automatic int quantize(logic signed [15:0] part);
    int value;
    value = int'(part) >>> 8;
    return value > 127 ? 127 : (value < -127 ? -127 : value);
  endfunction

  // profile entry of a search over a window captured from sample capture_at, at QSHIFT 8 and POWER_SHIFT 8
  function automatic logic [31:0] profile_entry(int lag, int unsigned capture_at);
    longint total;
    total = 0;
    for (int b = 0; b < 4; b++) begin
      longint correlation_i;
      longint correlation_q;
      longint power;
      correlation_i = 0;
      correlation_q = 0;
      for (int m = lag; m < 2048; m++) begin
        logic [127:0] word;
        logic [1:0]   chip;
        int           sample_i;
        int           sample_q;
        int           chip_i;
        int           chip_q;
        word = sample_word(capture_at + m);
        sample_i = quantize(word[32*b +: 16]);
        sample_q = quantize(word[32*b + 16 +: 16]);
        chip = replica_chip(m - lag);
        chip_i = chip[0] ? -1 : 1;
        chip_q = chip[1] ? -1 : 1;
        correlation_i += sample_i * chip_i + sample_q * chip_q;
        correlation_q += sample_q * chip_i - sample_i * chip_q;
      end
      power = (correlation_i * correlation_i + correlation_q * correlation_q) >>> 8;
      total += power > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : power;
    end
    return total > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : total[31:0];
  endfunction

endpackage
