// Write-ahead buffer sizes, record kinds and hash functions
package wab_pkg;

  // sizing
  localparam int EPOCHS = 24;
  localparam int EIDX_W = 5;
  localparam int BANKS = 4;
  localparam int SLOTS = 256;
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int WQ_LINES = 6;
  localparam int IQ_RECORDS = 8;
  localparam int DRAIN_LINES = 4;
  localparam int ROB_LINES = 12;

  // A bank reads done slots ahead of their requests only while fewer than DRAIN_AHEAD of its
  // slots are drained and unreleased, which is room for its buffer and a full reorder buffer.
  localparam int DRAIN_AHEAD = ROB_LINES + DRAIN_LINES;

  // field widths
  localparam int LINE_W = 512;
  localparam int ADDR_W = 46;
  localparam int LADDR_W = 40;
  localparam int ID_W = 16;
  localparam int EPOCH_W = 16;
  localparam int SEED_W = 16;
  localparam int DESC_CREDITS = 256;

  // lookup latency inside a bank, input register edge to output register edge
  localparam int LK_MISS_LATENCY = 2;
  localparam int LK_HIT_LATENCY = 4;

  // host_wr_kind codes
  localparam logic [1:0] KIND_REDO = 2'd0;
  localparam logic [1:0] KIND_UNDO = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_CLOSE = 2'd3;

  // config register numbers, host_wr_addr[13:6]
  localparam logic [7:0] CFG_HASH_SEED = 8'd0;
  localparam logic [7:0] CFG_ERROR_CLEAR = 8'd1;

  // stat_error bits
  localparam int ERR_STALE_EPOCH = 0;
  localparam int ERR_SEED_BUSY = 1;
  localparam int ERR_CONFIG_REG = 2;
  localparam int ERR_BAD_CLOSE = 3;

  function automatic logic [1:0] bank_of(input logic [LADDR_W-1:0] line_addr, input logic [SEED_W-1:0] seed);
    return line_addr[1:0] ^ seed[1:0];
  endfunction

  // The set hash leaves out the bank-select bits [1:0], so every set of a bank is used.
  function automatic logic [5:0] set_of(input logic [LADDR_W-1:0] line_addr, input logic [SEED_W-1:0] seed);
    return line_addr[7:2] ^ line_addr[13:8] ^ line_addr[19:14] ^ seed[7:2];
  endfunction

  // epoch a is newer than epoch b, modulo 2^16 within half the range
  function automatic logic epoch_newer(input logic [EPOCH_W-1:0] a, input logic [EPOCH_W-1:0] b);
    logic [EPOCH_W-1:0] diff;
    diff = a - b;
    return (diff != '0) && !diff[EPOCH_W-1];
  endfunction

endpackage
