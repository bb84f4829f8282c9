package tsd_tb_pkg;

  localparam int SLOT_BITS = 33;
  localparam int INTERVAL_BITS = 561;
  // Words read before an output stall wait in the output buffer until it
  // ends, so the history spans the longest stall a run asks for (285
  // intervals in test=event_overflow), not the bank depth.
  localparam int HISTORY = 512;
  localparam logic [23:0] SYNC_MARK = 24'h15836F;

  // registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_THRESHOLD = 8'h03;
  localparam logic [7:0] REG_SLIP_PENALTY = 8'h04;
  localparam logic [7:0] REG_MISS_LIMIT = 8'h05;
  localparam logic [7:0] REG_LOCK_DELAY = 8'h06;
  localparam logic [7:0] REG_RESTART_LATENCY = 8'h08;
  localparam logic [7:0] REG_DROP_COUNT = 8'h10;
  localparam logic [7:0] REG_SKEW_COUNT = 8'h11;
  localparam logic [7:0] REG_OVERFLOW_COUNT = 8'h12;
  localparam logic [7:0] REG_LOST_COUNT = 8'h13;

  localparam logic [31:0] ID_VALUE = 32'h54534401;
  localparam int THRESHOLD_RESET = 320;
  localparam int SLIP_PENALTY_RESET = 32;
  localparam int MISS_LIMIT_RESET = 2;
  localparam int LOCK_DELAY_RESET = 32;

  // soft magnitudes of the generated tracks
  localparam int MAGNITUDE_LOW = 12;
  localparam int MAGNITUDE_HIGH = 31;

  // the nominal soft magnitude that the reset threshold of 320 suits
  localparam int MAGNITUDE_NOMINAL = 16;

  // copies of the resync field planned per track
  localparam int COPY_SLOTS = 4;

  // A released word that differs from the tape in more bits than this is
  // misframed. Noise alone on the true grid leaves far fewer wrong bits.
  localparam int MISFRAME_BITS = 6;

  // The threshold is set to 20 times the mean magnitude, as acquisition asks.
  // The reset value of 320 suits a magnitude of 16 and lets random data at
  // these levels fill both candidate slots with false hits.
  localparam int THRESHOLD_PROGRAMMED = 20 * (MAGNITUDE_LOW + MAGNITUDE_HIGH) / 2;

  // restart latency check, bits from a mark to its first bank write and the
  // core cycles allowed either side of the estimate
  localparam real RESTART_WRITE_BITS = 175.0;
  localparam real RESTART_TOLERANCE = 40.0;

  // While out_ready stays high the seven-cycle credit loop never runs dry, so
  // there is no discard, and after this many core cycles no earlier discard
  // event waits. A reset clears them at once.
  localparam int DISCARD_CLEAR_CYCLES = 512;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BAD_OPCODE = 2'd1;
  localparam logic [1:0] STATUS_UNKNOWN_ADDRESS = 2'd2;

  localparam logic [1:0] OPCODE_READ = 2'b00;
  localparam logic [1:0] OPCODE_WRITE = 2'b01;

  // track format
  function automatic logic [32:0] codeword_bits(logic [31:0] data);
    return {data[31:16], ~^data, data[15:0]};
  endfunction

  function automatic logic [32:0] resync_bits(logic [7:0] index);
    return {SYNC_MARK, index, ^index};
  endfunction

  function automatic logic [5:0] soft_value(logic hard, int magnitude);
    logic [5:0] value;
    value = 6'(magnitude);
    return hard ? -value : value;
  endfunction

  // bit p of the interval (p = 0 sent first) is bits[560 - p]
  function automatic logic [560:0] interval_bits(logic [7:0] index, logic [31:0] data [16]);
    logic [560:0] bits;
    bits[560 -: 33] = resync_bits(index);
    for (int c = 0; c < 16; c++)
      bits[527 - 33 * c -: 33] = codeword_bits(data[c]);
    return bits;
  endfunction

  // Writes a 33-bit pattern into two neighbouring codewords, starting offset bits
  // (17 to 32) into the first. The last data bit of the second word is free and
  // restores its odd parity, because the pattern covers that word's parity bit.
  function automatic void plant_pattern(inout logic [31:0] first, inout logic [31:0] second,
                                        input int offset, input logic [32:0] pattern);
    logic [65:0] stream;
    stream = {codeword_bits(first), codeword_bits(second)};
    for (int q = 0; q < 33; q++)
      stream[65 - offset - q] = pattern[32 - q];
    first = {stream[65:50], stream[48:33]};
    second = {stream[32:17], stream[15:0]};
    if ((~^second) != stream[16])
      second[0] = ~second[0];
  endfunction

endpackage
