// The loop from the retire flag through the pick to the count update must close in one cycle,
// so eligibility is registered one cycle ahead for two cases: the head entry stays, or it
// retires and the entry after it becomes the target. Both masks compare the banks' next head
// descriptors, taken with and without this cycle's pop, against this cycle's target and its
// successor, and the late pick only steers the final mux. Banks are taken by rotating priority.
module wab_seq_selector
  import wab_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_q,

  input  logic                          retire,
  input  logic [EIDX_W-1:0]             target_index,
  input  logic [EIDX_W-1:0]             target_after,
  input  logic                          rob_free,

  input  logic [BANKS-1:0]              keep_valid,
  input  logic [BANKS-1:0][EIDX_W-1:0]  keep_eidx,
  input  logic [BANKS-1:0]              pop_valid,
  input  logic [BANKS-1:0][EIDX_W-1:0]  pop_eidx,

  output logic [BANKS-1:0]              select,
  output logic                          select_valid,
  output logic [1:0]                    select_bank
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

  logic [BANKS-1:0] eligible_head_q;
  logic [BANKS-1:0] eligible_after_q;
  logic [1:0]       rotate_q;

  logic [BANKS-1:0] candidate;
  logic [BANKS-1:0] rotated;
  logic [BANKS-1:0] rotated_pick;

  assign candidate = (retire ? eligible_after_q : eligible_head_q) & {BANKS{rob_free}};

  // rotating priority, starting at rotate_q
  assign rotated = (candidate >> rotate_q) | (candidate << (BANKS - int'(rotate_q)));

  always_comb begin
    rotated_pick = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (rotated[b]) begin
        rotated_pick = '0;
        rotated_pick[b] = 1'b1;
      end
    end
  end

  assign select = (rotated_pick << rotate_q) | (rotated_pick >> (BANKS - int'(rotate_q)));
  assign select_valid = |candidate;
  assign select_bank = {select[3] | select[2], select[3] | select[1]};

  // eligibility for the next cycle
  logic [BANKS-1:0] eligible_head_d;
  logic [BANKS-1:0] eligible_after_d;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (select[b]) begin
        eligible_head_d[b] = pop_valid[b] && (pop_eidx[b] == target_index);
        eligible_after_d[b] = pop_valid[b] && (pop_eidx[b] == target_after);
      end else begin
        eligible_head_d[b] = keep_valid[b] && (keep_eidx[b] == target_index);
        eligible_after_d[b] = keep_valid[b] && (keep_eidx[b] == target_after);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      eligible_head_q <= '0;
      eligible_after_q <= '0;
      rotate_q <= '0;
    end else begin
      eligible_head_q <= eligible_head_d;
      eligible_after_q <= eligible_after_d;
      if (select_valid) begin
        rotate_q <= select_bank + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q && checks_armed) begin
      assert ($onehot0(select)) else $error("more than one bank selected");
    end
  end

endmodule
