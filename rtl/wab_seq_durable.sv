// A retiring epoch has every record selected, so its records are exactly the lines taken into
// the reorder buffer before the retire. We queue the epoch number with the allocation count of
// that moment and report it once the media acceptance count has reached that value. Epochs
// retiring with the same allocation count share one queue entry, which keeps the queue no
// deeper than the lines in flight plus one.
module wab_seq_durable
  import wab_pkg::*;
(
  input  logic                clk,
  input  logic                rst_q,

  input  logic                retire,
  input  logic [EPOCH_W-1:0]  retire_number,
  input  logic                alloc,
  input  logic                accept,

  output logic                stat_durable_valid,
  output logic [EPOCH_W-1:0]  stat_durable_epoch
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

  // Entries hold distinct marks, so the queue never holds more than the lines in flight (the
  // reorder buffer, the media register and the registered acceptance) plus one.
  localparam int PTR_W = $clog2(ROB_LINES + 3);
  localparam int DEPTH = 2 ** PTR_W;
  localparam int SEQ_W = PTR_W + 2;

  logic [SEQ_W-1:0]   alloc_seq_q;
  logic [SEQ_W-1:0]   accept_seq_q;
  logic               accept_q;

  logic [EPOCH_W-1:0] epoch_q [DEPTH];
  logic [SEQ_W-1:0]   mark_q [DEPTH];
  logic [PTR_W-1:0]   read_q;
  logic [PTR_W-1:0]   write_q;
  logic [PTR_W:0]     count_q;
  logic [SEQ_W-1:0]   last_mark_q;

  logic               durable_valid_q;
  logic [EPOCH_W-1:0] durable_epoch_q;

  // Line counters. The acceptance is registered once more to keep media_wr_ready off the
  // counter, which costs one cycle of status lag.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      alloc_seq_q <= '0;
      accept_seq_q <= '0;
      accept_q <= 1'b0;
    end else begin
      accept_q <= accept;
      if (alloc) begin
        alloc_seq_q <= alloc_seq_q + 1'b1;
      end
      if (accept_q) begin
        accept_seq_q <= accept_seq_q + 1'b1;
      end
    end
  end

  // A mark is never more than the lines in flight ahead of the acceptance count, and a reached
  // mark waits at most DEPTH cycles, so half the counter range tells the two apart.
  logic [SEQ_W-1:0] distance;
  logic             reached;
  logic             pull;
  logic             merge;
  logic             push;

  assign distance = accept_seq_q - mark_q[read_q];
  assign reached = !distance[SEQ_W-1];
  logic             direct;

  // An epoch that retires with every line accepted skips the queue, whose last entry can then
  // only be leaving in the same cycle.
  assign direct = retire && (alloc_seq_q == accept_seq_q) && ((count_q == '0) || (pull && (count_q == (PTR_W+1)'(1))));
  assign pull = (count_q != '0) && reached;
  assign merge = retire && (count_q != '0) && (last_mark_q == alloc_seq_q) && !(pull && (count_q == (PTR_W+1)'(1)));
  assign push = retire && !merge && !direct;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
      last_mark_q <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + 1'b1;
        last_mark_q <= alloc_seq_q;
      end
      if (pull) begin
        read_q <= read_q + 1'b1;
      end
      count_q <= count_q + (PTR_W+1)'(push) - (PTR_W+1)'(pull);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      epoch_q[write_q] <= retire_number;
      mark_q[write_q] <= alloc_seq_q;
    end else if (merge) begin
      epoch_q[write_q - 1'b1] <= retire_number;
    end
  end

  // status register
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      durable_valid_q <= 1'b0;
      durable_epoch_q <= '0;
    end else if (direct) begin
      durable_valid_q <= 1'b1;
      durable_epoch_q <= retire_number;
    end else if (pull) begin
      durable_valid_q <= 1'b1;
      durable_epoch_q <= epoch_q[read_q];
    end
  end

  assign stat_durable_valid = durable_valid_q;
  assign stat_durable_epoch = durable_epoch_q;

  always_ff @(posedge clk) begin
    if (rst_q && checks_armed) begin
      assert (!push || pull || (count_q != (PTR_W+1)'(DEPTH))) else $error("durable queue overflow");
    end
  end

endmodule
