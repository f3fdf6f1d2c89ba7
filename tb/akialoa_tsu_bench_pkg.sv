`timescale 1ns/1ps

package akialoa_tsu_bench_pkg;

  // packet header
  localparam logic [15:0] SIGNATURE = 16'hC5A7;
  localparam logic [7:0] TYPE_WRITE = 8'h57;
  localparam logic [7:0] TYPE_READ = 8'h52;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_CAPTURE_AT = 16'h0003;
  localparam logic [15:0] REG_SAMPLE_COUNT = 16'h0004;
  localparam logic [15:0] REG_QUANT = 16'h0005;
  localparam logic [15:0] REG_SEARCH_CONFIG = 16'h0006;
  localparam logic [15:0] REG_PEAK = 16'h0007;
  localparam logic [15:0] REG_COUNTERS = 16'h0008;
  localparam logic [15:0] REG_TRACK_CONFIG = 16'h0009;
  localparam logic [15:0] REG_OCCASION = 16'h000A;
  localparam logic [15:0] REG_TRACK_DELAY = 16'h000B;
  localparam logic [15:0] REG_TRACK_RATE = 16'h000C;
  localparam logic [15:0] REG_TRACK_DISC = 16'h000D;
  localparam logic [15:0] REG_BASELINE = 16'h000E;
  localparam logic [15:0] REG_RANGE_SCALE = 16'h000F;
  localparam logic [15:0] REG_TAG = 16'h0010;
  localparam logic [15:0] PROFILE_BASE = 16'h1000;
  localparam logic [15:0] REPLICA0_BASE = 16'h2000;
  localparam logic [15:0] REPLICA1_BASE = 16'h2100;

  // CONTROL bits
  localparam logic [63:0] CAPTURE_ARM = 64'h1;
  localparam logic [63:0] SEARCH_START = 64'h2;
  localparam logic [63:0] AUTO_SEARCH = 64'h4;
  localparam logic [63:0] TRACK_ENABLE = 64'h8;

  // STATUS bits
  localparam int CAPTURE_ARMED = 0;
  localparam int CAPTURING = 1;
  localparam int WINDOW_VALID = 2;
  localparam int SEARCH_BUSY = 3;
  localparam int PEAK_VALID = 4;
  localparam int TRACKING = 5;
  localparam int TAG_VALID = 6;
  localparam int CORE_IN_RESET = 8;
  localparam int HALF_IN_RESET = 9;

  // reset values and writable bits
  localparam logic [63:0] QUANT_RESET = 64'h8;
  localparam logic [63:0] QUANT_MASK = 64'hF;
  localparam logic [63:0] SEARCH_CONFIG_RESET = 64'h0000_0000_0008_01FF;
  localparam logic [63:0] SEARCH_CONFIG_MASK = 64'h0000_00FF_010F_01FF;
  localparam logic [63:0] TRACK_CONFIG_RESET = 64'h0000_0000_1000_4400;
  localparam logic [63:0] TRACK_CONFIG_MASK = 64'h0000_0000_DF1F_FFFF;
  localparam logic [63:0] RANGE_SCALE_RESET = 64'h1384;
  localparam logic [63:0] CONTROL_MASK = 64'hC;
  localparam logic [15:0] ID_VERSION = 16'd3;

  function automatic logic [127:0] make_packet(logic [7:0] kind, logic [15:0] address, logic [63:0] data,
                                               logic [15:0] reserved);
    logic [127:0] word;
    logic [7:0] check;
    word = {SIGNATURE, kind, 8'h00, reserved, address, data};
    check = 8'h00;
    for (int i = 0; i < 16; i++) begin
      check ^= word[8*i +: 8];
    end
    word[103:96] = check;
    return word;
  endfunction

  function automatic bit is_packet_header(logic [127:0] word);
    logic [7:0] check;
    check = 8'h00;
    for (int i = 0; i < 16; i++) begin
      check ^= word[8*i +: 8];
    end
    return word[127:112] == SIGNATURE && check == 8'h00
           && (word[111:104] == TYPE_WRITE || word[111:104] == TYPE_READ);
  endfunction

  function automatic int quantize(logic [15:0] part, int qshift);
    int shift;
    int value;
    shift = qshift > 8 ? 8 : qshift;
    value = int'($signed(part)) >>> shift;
    if (value > 127) value = 127;
    if (value < -127) value = -127;
    return value;
  endfunction

  function automatic longint farrow(longint a, longint b, longint c, longint d, longint mu);
    longint k3;
    longint k2;
    longint k1;
    longint k0;
    longint h2;
    longint h1;
    k3 = -a + 3 * b - 3 * c + d;
    k2 = 3 * a - 6 * b + 3 * c;
    k1 = -2 * a - 3 * b + 6 * c - d;
    k0 = 6 * b;
    h2 = ((k3 * mu) >>> 10) + k2;
    h1 = ((h2 * mu) >>> 10) + k1;
    return ((h1 * mu) >>> 10) + k0;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  // tag from the delay in 2^-8 samples and the beam, without SEQUENCE and VALID
  function automatic logic [63:0] tag_fields(longint delay_fine, longint baseline, longint range_scale, int beam);
    logic [63:0] tag;
    longint correction;
    longint range;
    correction = saturate(delay_fine - baseline, 23);
    range = (delay_fine * range_scale) >>> 8;
    tag = '0;
    tag[54:32] = correction[22:0];
    tag[28] = correction != delay_fine - baseline;
    tag[27:26] = 2'(beam);
    tag[25:0] = range[25:0];
    return tag;
  endfunction

  function automatic logic [63:0] sign_extend32(logic [31:0] value);
    return {{32{value[31]}}, value};
  endfunction

endpackage
