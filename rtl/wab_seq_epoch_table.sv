// The epoch table holds EPOCHS entries in ring order, each with its epoch number, a closed
// flag and the count of unselected records. The head retires once it is closed with nothing
// left to select, and the selection target is the head, or the entry after it when the head
// retires in that cycle. We register the retire decision for the next head one cycle ahead,
// so the selection loop starts from flops.
module wab_seq_epoch_table
  import wab_pkg::*;
#(
  parameter int COUNT_W = 11
) (
  input  logic                clk,
  input  logic                rst_q,

  input  logic                desc_valid,
  input  logic [EIDX_W-1:0]   desc_eidx,
  input  logic                ep_open,
  input  logic [EPOCH_W-1:0]  ep_number,
  input  logic                ep_close,

  input  logic                select_valid,

  output logic                retire,
  output logic [EPOCH_W-1:0]  retire_number,
  output logic [EIDX_W-1:0]   target_index,
  output logic [EIDX_W-1:0]   target_after,
  output logic [EPOCH_W-1:0]  target_number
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

  function automatic logic [EIDX_W-1:0] ring_next(input logic [EIDX_W-1:0] index);
    return (index == EIDX_W'(EPOCHS - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [EPOCHS-1:0] rotate_one(input logic [EPOCHS-1:0] onehot);
    return {onehot[EPOCHS-2:0], onehot[EPOCHS-1]};
  endfunction

  // entry state
  logic [EPOCHS-1:0]  live_q;
  logic [EPOCHS-1:0]  closed_q;
  logic [COUNT_W-1:0] count_q [EPOCHS];
  logic [EPOCH_W-1:0] number_q [EPOCHS];

  // ring pointers
  logic [EIDX_W-1:0]  head_q;
  logic [EIDX_W-1:0]  head_plus1_q;
  logic [EIDX_W-1:0]  head_plus2_q;
  logic [EPOCHS-1:0]  head_onehot_q;
  logic [EPOCHS-1:0]  open_onehot_q;
  logic [EPOCHS-1:0]  current_onehot_q;
  logic [EIDX_W-1:0]  open_index_q;
  logic               retire_q;

  logic [EPOCHS-1:0]  target_onehot;
  logic [EPOCHS-1:0]  increment;
  logic [EPOCHS-1:0]  close_now;
  logic [EPOCHS-1:0]  open_now;
  logic [EPOCHS-1:0]  count_zero;
  logic [EPOCHS-1:0]  count_one;
  logic [COUNT_W-1:0] count_plus [EPOCHS];
  logic [COUNT_W-1:0] count_minus [EPOCHS];

  assign target_onehot = retire_q ? rotate_one(head_onehot_q) : head_onehot_q;
  assign target_index = retire_q ? head_plus1_q : head_q;
  assign target_after = retire_q ? head_plus2_q : head_plus1_q;
  assign retire = retire_q;

  // per-entry events
  always_comb begin
    for (int e = 0; e < EPOCHS; e++) begin
      increment[e] = desc_valid && (desc_eidx == EIDX_W'(e));
      open_now[e] = ep_open && open_onehot_q[e];
      close_now[e] = (ep_open || ep_close) && current_onehot_q[e] && live_q[e];
      count_zero[e] = count_q[e] == '0;
      count_one[e] = count_q[e] == COUNT_W'(1);
      count_plus[e] = count_q[e] + 1'b1;
      count_minus[e] = count_q[e] - 1'b1;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < EPOCHS; e++) begin
      if (!rst_q) begin
        live_q[e] <= 1'b0;
        closed_q[e] <= 1'b0;
        count_q[e] <= '0;
      end else begin
        if (open_now[e]) begin
          live_q[e] <= 1'b1;
          closed_q[e] <= 1'b0;
          count_q[e] <= COUNT_W'(increment[e]);
        end else begin
          if (retire_q && head_onehot_q[e]) begin
            live_q[e] <= 1'b0;
          end
          if (close_now[e]) begin
            closed_q[e] <= 1'b1;
          end
          case ({increment[e], select_valid && target_onehot[e]})
            2'b10: count_q[e] <= count_plus[e];
            2'b01: count_q[e] <= count_minus[e];
            default: count_q[e] <= count_q[e];
          endcase
        end
      end
      if (open_now[e]) begin
        number_q[e] <= ep_number;
      end
    end
  end

  // ring pointers
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      head_q <= '0;
      head_plus1_q <= EIDX_W'(1);
      head_plus2_q <= EIDX_W'(2);
      head_onehot_q <= EPOCHS'(1);
      open_onehot_q <= EPOCHS'(1);
      current_onehot_q <= EPOCHS'(1) << (EPOCHS - 1);
      open_index_q <= '0;
    end else begin
      if (retire_q) begin
        head_q <= head_plus1_q;
        head_plus1_q <= head_plus2_q;
        head_plus2_q <= ring_next(head_plus2_q);
        head_onehot_q <= rotate_one(head_onehot_q);
      end
      if (ep_open) begin
        open_onehot_q <= rotate_one(open_onehot_q);
        current_onehot_q <= open_onehot_q;
        open_index_q <= ring_next(open_index_q);
      end
    end
  end

  // Retire decision for the next cycle. The target of this cycle becomes the head, so we
  // evaluate closed and count of the target after this cycle's close, descriptor and selection.
  logic target_live;
  logic target_closed;
  logic target_increment;
  logic target_zero;
  logic target_one;

  assign target_live = |(live_q & target_onehot);
  assign target_closed = |((closed_q | close_now) & target_onehot);
  assign target_increment = |(increment & target_onehot);
  assign target_zero = |(count_zero & target_onehot);
  assign target_one = |(count_one & target_onehot);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      retire_q <= 1'b0;
    end else begin
      retire_q <= target_live && target_closed && !target_increment && (select_valid ? target_one : target_zero);
    end
  end

  // epoch numbers for the reorder buffer and the durable queue
  always_comb begin
    target_number = '0;
    retire_number = '0;
    for (int e = 0; e < EPOCHS; e++) begin
      target_number = target_number | (number_q[e] & {EPOCH_W{target_onehot[e]}});
      retire_number = retire_number | (number_q[e] & {EPOCH_W{head_onehot_q[e]}});
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_q && checks_armed) begin
      assert (!(ep_open && ep_close)) else $error("ep_open and ep_close in one cycle");
      assert (!ep_open || !(|(live_q & open_onehot_q))) else $error("ep_open into a live epoch entry");
      assert (!desc_valid || ep_open || (|(increment & live_q & ~closed_q & current_onehot_q)))
        else $error("descriptor for an epoch entry that is not the open one");
      assert (!(desc_valid && ep_open) || (desc_eidx == open_index_q))
        else $error("descriptor with ep_open names another entry than the one opened");
      assert (!select_valid || (|(live_q & target_onehot))) else $error("selection for a dead epoch entry");
      assert (!select_valid || !(|(count_zero & target_onehot))) else $error("selection from an epoch with no records left");
    end
  end

endmodule
