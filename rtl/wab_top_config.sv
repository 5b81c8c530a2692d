// Config registers, sticky error bits and the count of records held in the buffer
module wab_top_config
  import wab_pkg::*;
(
  input  logic               clk,
  input  logic               rst_q,

  input  logic               cfg_valid,
  input  logic [7:0]         cfg_register,
  input  logic [SEED_W-1:0]  cfg_value,
  input  logic               err_stale_epoch,
  input  logic               err_bad_close,

  input  logic               record_sent,
  input  logic [BANKS-1:0]   bank_release,

  output logic [SEED_W-1:0]  seed,
  output logic [3:0]         stat_error
);

  // A bank holds at most its log and its write queue.
  localparam int HELD_MAX = BANKS * (SLOTS + WQ_LINES);
  localparam int HELD_W = $clog2(HELD_MAX + 1);

  // records held
  logic [HELD_W-1:0] held_q;
  logic [HELD_W-1:0] released;
  logic [HELD_W-1:0] held_plus_one;
  logic              empty;

  assign held_plus_one = held_q + 1'b1;

  always_comb begin
    released = '0;
    for (int b = 0; b < BANKS; b++) begin
      released = released + HELD_W'(bank_release[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      held_q <= '0;
    end else begin
      held_q <= record_sent ? held_plus_one - released : held_q - released;
    end
  end

  // A release in the same cycle as the packet is not counted yet, so the
  // seed changes only when the buffer was already empty a cycle earlier.
  assign empty = held_q == '0;

  // register decode
  logic seed_write;
  logic error_clear;
  logic err_seed_busy;
  logic err_config_register;

  assign seed_write = cfg_valid && (cfg_register == CFG_HASH_SEED);
  assign error_clear = cfg_valid && (cfg_register == CFG_ERROR_CLEAR);
  assign err_seed_busy = seed_write && !empty;
  assign err_config_register = cfg_valid && !seed_write && !error_clear;

  // hash seed
  logic [SEED_W-1:0] seed_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      seed_q <= '0;
    end else if (seed_write && empty) begin
      seed_q <= cfg_value;
    end
  end

  assign seed = seed_q;

  // sticky errors, a set wins over a clear
  logic [3:0] error_q;
  logic [3:0] error_set;
  logic [3:0] error_keep;

  always_comb begin
    error_set = '0;
    error_set[ERR_STALE_EPOCH] = err_stale_epoch;
    error_set[ERR_SEED_BUSY] = err_seed_busy;
    error_set[ERR_CONFIG_REG] = err_config_register;
    error_set[ERR_BAD_CLOSE] = err_bad_close;
  end

  assign error_keep = error_clear ? ~cfg_value[3:0] : 4'hf;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      error_q <= '0;
    end else begin
      error_q <= (error_q & error_keep) | error_set;
    end
  end

  assign stat_error = error_q;

  // held count stays in range
  always_ff @(posedge clk) begin
    if (rst_q) begin
      assert ({1'b0, held_q} + (HELD_W + 1)'(record_sent) >= {1'b0, released})
        else $error("release without a held record");
      assert (held_q != HELD_W'(HELD_MAX) || !record_sent || released != '0)
        else $error("held record count overflows");
    end
  end

endmodule
