// Epoch table against the copy whose entry 10 opens with its old count plus one
module table_open_miter
  import wab_pkg::*;
(
  input  logic                clk,
  input  logic                rst_q,
  input  logic                desc_valid,
  input  logic [EIDX_W-1:0]   desc_eidx,
  input  logic                ep_open,
  input  logic [EPOCH_W-1:0]  ep_number,
  input  logic                ep_close,
  input  logic                select_valid,
  output logic                bad
);

  // as wab_seq sets it for four banks of 256 slots and their write queues
  localparam int COUNT_W = 11;

  logic                retire [2];
  logic [EPOCH_W-1:0]  retire_number [2];
  logic [EIDX_W-1:0]   target_index [2];
  logic [EIDX_W-1:0]   target_after [2];
  logic [EPOCH_W-1:0]  target_number [2];

  wab_seq_epoch_table #(.COUNT_W(COUNT_W)) base (
    .clk(clk), .rst_q(rst_q), .desc_valid(desc_valid), .desc_eidx(desc_eidx), .ep_open(ep_open),
    .ep_number(ep_number), .ep_close(ep_close), .select_valid(select_valid), .retire(retire[0]),
    .retire_number(retire_number[0]), .target_index(target_index[0]), .target_after(target_after[0]),
    .target_number(target_number[0])
  );

  wab_seq_epoch_table_mutant #(.COUNT_W(COUNT_W)) mutant (
    .clk(clk), .rst_q(rst_q), .desc_valid(desc_valid), .desc_eidx(desc_eidx), .ep_open(ep_open),
    .ep_number(ep_number), .ep_close(ep_close), .select_valid(select_valid), .retire(retire[1]),
    .retire_number(retire_number[1]), .target_index(target_index[1]), .target_after(target_after[1]),
    .target_number(target_number[1])
  );

  // input rules
  // The table's own assertions, judged on the unchanged copy, and the top's rule that every
  // ep_open carries the descriptor of the record that opens the epoch. They hold from the
  // first reset on, as in the bench, where the assertions are armed by it.
  logic reset_seen_q;
  logic rules_met;
  logic broken_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      reset_seen_q <= 1'b1;
    end
  end

  assign rules_met = !rst_q || !reset_seen_q || (
      !(ep_open && ep_close)
      && (!ep_open || !(|(base.live_q & base.open_onehot_q)))
      && (!desc_valid || ep_open || (|(base.increment & base.live_q & ~base.closed_q & base.current_onehot_q)))
      && (!(desc_valid && ep_open) || (desc_eidx == base.open_index_q))
      && (!select_valid || (|(base.live_q & base.target_onehot)))
      && (!select_valid || !(|(base.count_zero & base.target_onehot)))
      && (!ep_open || desc_valid));

  always_ff @(posedge clk) begin
    if (!rules_met) begin
      broken_q <= 1'b1;
    end
  end

  // relation between the copies
  // The copies hold the same state. Before the first reset the open pointer is zero, so
  // nothing opens. After it, under the rules, an entry that is not live has a zero count,
  // the open pointer and its index agree, and a retiring head is closed and empty, so an
  // entry always opens from a zero count with its descriptor.
  function automatic logic onehot0(input logic [EPOCHS-1:0] value);
    return (value & (value - 1'b1)) == '0;
  endfunction

  logic related;

  always_comb begin
    related = (base.live_q == mutant.live_q) && (base.closed_q == mutant.closed_q)
        && (base.head_q == mutant.head_q) && (base.head_plus1_q == mutant.head_plus1_q)
        && (base.head_plus2_q == mutant.head_plus2_q) && (base.head_onehot_q == mutant.head_onehot_q)
        && (base.open_onehot_q == mutant.open_onehot_q) && (base.current_onehot_q == mutant.current_onehot_q)
        && (base.open_index_q == mutant.open_index_q) && (base.retire_q == mutant.retire_q);
    for (int e = 0; e < EPOCHS; e++) begin
      related = related && (base.number_q[e] == mutant.number_q[e]) && (base.count_q[e] == mutant.count_q[e]);
    end
    if (!reset_seen_q) begin
      related = related && (base.open_onehot_q == '0);
    end else begin
      related = related && onehot0(base.head_onehot_q)
          && (base.open_index_q < EIDX_W'(EPOCHS)) && (base.open_onehot_q == (EPOCHS'(1) << base.open_index_q))
          && (!base.retire_q || (|(base.head_onehot_q & base.live_q & base.closed_q & base.count_zero)));
      for (int e = 0; e < EPOCHS; e++) begin
        related = related && (base.live_q[e] || (base.count_q[e] == '0));
      end
    end
  end

  assign bad = !broken_q && rules_met
      && (!related
          || ({retire[0], retire_number[0], target_index[0], target_after[0], target_number[0]}
              != {retire[1], retire_number[1], target_index[1], target_after[1], target_number[1]}));

endmodule
