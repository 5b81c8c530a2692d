// OR reduction of the banks' drain and lookup buses
module wab_top_spine
  import wab_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_q,

  input  logic [BANKS-1:0]                 bank_drain_valid,
  input  logic [BANKS-1:0]                 bank_drain_kind,
  input  logic [BANKS-1:0][LADDR_W-1:0]    bank_drain_line_addr,
  input  logic [BANKS-1:0][ID_W-1:0]       bank_drain_id,
  input  logic [BANKS-1:0][LINE_W-1:0]     bank_drain_data,

  input  logic [BANKS-1:0]                 bank_lk_hit,
  input  logic [BANKS-1:0]                 bank_lk_miss,
  input  logic [BANKS-1:0][LINE_W-1:0]     bank_lk_data,

  output logic                             drain_valid,
  output logic                             drain_kind,
  output logic [LADDR_W-1:0]               drain_line_addr,
  output logic [ID_W-1:0]                  drain_id,
  output logic [LINE_W-1:0]                drain_data,

  output logic                             lk_hit,
  output logic                             lk_miss,
  output logic [LINE_W-1:0]                lk_data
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

  // Every bank drives its buses to zero while their valid is low.
  always_comb begin
    drain_valid = 1'b0;
    drain_kind = 1'b0;
    drain_line_addr = '0;
    drain_id = '0;
    drain_data = '0;
    lk_hit = 1'b0;
    lk_miss = 1'b0;
    lk_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      drain_valid = drain_valid | bank_drain_valid[b];
      drain_kind = drain_kind | bank_drain_kind[b];
      drain_line_addr = drain_line_addr | bank_drain_line_addr[b];
      drain_id = drain_id | bank_drain_id[b];
      drain_data = drain_data | bank_drain_data[b];
      lk_hit = lk_hit | bank_lk_hit[b];
      lk_miss = lk_miss | bank_lk_miss[b];
      lk_data = lk_data | bank_lk_data[b];
    end
  end

  // one driver per bus and cycle
  // A miss comes back sooner than a hit, so one lookup's miss can land with an earlier
  // lookup's hit. Hits and misses are checked apart, and the read return checks that
  // every lookup gets exactly one of them.
  always_ff @(posedge clk) begin
    if (rst_q && checks_armed) begin
      assert ((bank_drain_valid & (bank_drain_valid - 1'b1)) == '0)
        else $error("more than one bank drives the drain bus");
      assert ((bank_lk_hit & (bank_lk_hit - 1'b1)) == '0)
        else $error("more than one lookup hit in a cycle");
      assert ((bank_lk_miss & (bank_lk_miss - 1'b1)) == '0)
        else $error("more than one lookup miss in a cycle");
    end
  end

endmodule
