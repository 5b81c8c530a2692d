// Epoch table against the copy whose entry 16 resets its count to 64
module table_reset_miter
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

  // relation between the copies
  // The copies hold the same state, except that a count may differ in entry 16 while that
  // entry is not live. A count is only read through its live flag, and opening an entry
  // loads its count. The head pointer stays one-hot or zero, so only one entry is read.
  logic related;

  always_comb begin
    related = (base.live_q == mutant.live_q) && (base.closed_q == mutant.closed_q)
        && (base.head_q == mutant.head_q) && (base.head_plus1_q == mutant.head_plus1_q)
        && (base.head_plus2_q == mutant.head_plus2_q) && (base.head_onehot_q == mutant.head_onehot_q)
        && (base.open_onehot_q == mutant.open_onehot_q) && (base.current_onehot_q == mutant.current_onehot_q)
        && (base.open_index_q == mutant.open_index_q) && (base.retire_q == mutant.retire_q)
        && ((base.head_onehot_q & (base.head_onehot_q - 1'b1)) == '0);
    for (int e = 0; e < EPOCHS; e++) begin
      related = related && (base.number_q[e] == mutant.number_q[e]);
      if (e == 16) begin
        related = related && (!base.live_q[e] || (base.count_q[e] == mutant.count_q[e]));
      end else begin
        related = related && (base.count_q[e] == mutant.count_q[e]);
      end
    end
  end

  assign bad = !related
      || ({retire[0], retire_number[0], target_index[0], target_after[0], target_number[0]}
          != {retire[1], retire_number[1], target_index[1], target_after[1], target_number[1]});

endmodule
