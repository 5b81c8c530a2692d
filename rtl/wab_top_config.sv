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

  // checks armed after reset
  // Two reset edges in a row must pass before any assertion is judged, so a
  // random power-up state that the reset pipeline has not yet cleared never
  // trips one. The power-up value is for simulation only.
  logic [1:0] reset_edges = 2'b00;
  logic checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      reset_edges <= {reset_edges[0], 1'b1};
    end else if (!checks_armed) begin
      reset_edges <= 2'b00;
    end
  end

  assign checks_armed = reset_edges[1];

  // A bank holds at most its log and its write queue.
  localparam int HELD_MAX = BANKS * (SLOTS + WQ_LINES);
  localparam int HELD_W = $clog2(HELD_MAX + 1);
  localparam int RELEASED_W = $clog2(BANKS + 1);

  // records held
  // Sends and releases are registered before the count, so the counter adds
  // only register outputs. The buffer counts as empty when nothing is held
  // after the events up to the previous cycle. A release in the packet's own
  // cycle is not counted yet.
  logic                  sent_q;
  logic [RELEASED_W-1:0] released_q;
  logic [RELEASED_W-1:0] released;
  logic [HELD_W-1:0]     held_q;
  logic                  empty;

  always_comb begin
    released = '0;
    for (int b = 0; b < BANKS; b++) begin
      released = released + RELEASED_W'(bank_release[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      sent_q <= 1'b0;
      released_q <= '0;
      held_q <= '0;
    end else begin
      sent_q <= record_sent;
      released_q <= released;
      held_q <= held_q + HELD_W'(sent_q) - HELD_W'(released_q);
    end
  end

  // A record is always counted at least a cycle before its release, so with
  // a send pending the buffer is not empty.
  assign empty = !sent_q && (held_q == HELD_W'(released_q));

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
    if (rst_q && checks_armed) begin
      assert (held_q >= HELD_W'(released_q))
        else $error("release without a held record");
      assert (held_q != HELD_W'(HELD_MAX) || !sent_q)
        else $error("held record count overflows");
    end
  end

endmodule
