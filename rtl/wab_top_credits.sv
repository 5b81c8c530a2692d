// Write credits and the registered host write ready.
// The top holds per-bank write-queue and descriptor credits and the free epoch entries of the
// sequencer. Ready is a register, so while it is high a write may be taken at every edge
// without the top seeing it in time: the next ready keeps one credit of every kind for the
// write in the input register and one more for a write that may be taken at this edge.
module wab_top_credits
  import wab_pkg::*;
(
  input  logic               clk,
  input  logic               rst_q,
  input  logic               rst_sync,

  input  logic [BANKS-1:0]   bank_send,
  input  logic               ep_open,
  input  logic [BANKS-1:0]   bank_claim,
  input  logic               entry_claim,

  input  logic [BANKS-1:0]   bank_wr_credit,
  input  logic [BANKS-1:0]   desc_free,
  input  logic               ep_retire,

  output logic               host_wr_ready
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

  localparam int WQ_W = $clog2(WQ_LINES + 1);
  localparam int DESC_W = $clog2(DESC_CREDITS + 1);
  localparam int EP_W = $clog2(EPOCHS + 1);

  // Sends and returns are registered before they reach the counters, so the
  // counters add only register outputs. The events of the last cycle and of
  // this one are then applied to the ready decision alone.
  logic [BANKS-1:0] send_q;
  logic [BANKS-1:0] wq_give_q;
  logic [BANKS-1:0] desc_give_q;
  logic             open_q;
  logic             retire_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      send_q <= '0;
      wq_give_q <= '0;
      desc_give_q <= '0;
      open_q <= 1'b0;
      retire_q <= 1'b0;
    end else begin
      send_q <= bank_send;
      wq_give_q <= bank_wr_credit;
      desc_give_q <= desc_free;
      open_q <= ep_open;
      retire_q <= ep_retire;
    end
  end

  // credit counters
  logic [BANKS-1:0][WQ_W-1:0]   wq_credit_q;
  logic [BANKS-1:0][DESC_W-1:0] desc_credit_q;
  logic [EP_W-1:0]              ep_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      for (int b = 0; b < BANKS; b++) begin
        wq_credit_q[b] <= WQ_W'(WQ_LINES);
        desc_credit_q[b] <= DESC_W'(DESC_CREDITS);
      end
      ep_credit_q <= EP_W'(EPOCHS);
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        wq_credit_q[b] <= wq_credit_q[b] - WQ_W'(send_q[b]) + WQ_W'(wq_give_q[b]);
        desc_credit_q[b] <= desc_credit_q[b] - DESC_W'(send_q[b]) + DESC_W'(desc_give_q[b]);
      end
      ep_credit_q <= ep_credit_q - EP_W'(open_q) + EP_W'(retire_q);
    end
  end

  // Ready needs count + gives - takes >= 1 + reserve over both cycles of
  // events. at_least[i] is count >= i - 1. The registered terms pick three
  // neighbouring compares early, and the late take and give of this cycle
  // choose among them at the end. This cycle's takes are claims made before
  // the epoch compare, so a dropped write may hold ready low for one cycle.
  function automatic logic credit_ok(
    input logic [5:0] at_least,
    input logic       reserve,
    input logic       take_q,
    input logic       give_q,
    input logic       take,
    input logic       give
  );
    logic [2:0] base;
    logic       lower;
    logic       middle;
    logic       upper;
    base = 3'd2 + 3'(reserve) + 3'(take_q) - 3'(give_q);
    lower = at_least[base - 3'd1];
    middle = at_least[base];
    upper = at_least[base + 3'd1];
    if (take && !give) begin
      return upper;
    end else if (give && !take) begin
      return lower;
    end
    return middle;
  endfunction

  function automatic logic [5:0] thresholds(input logic [DESC_W-1:0] count);
    logic [5:0] at_least;
    for (int i = 0; i < 6; i++) begin
      at_least[i] = (i < 2) || (count >= DESC_W'(i - 1));
    end
    return at_least;
  endfunction

  logic             ready_q;
  logic [BANKS-1:0] wq_ok;
  logic [BANKS-1:0] desc_ok;
  logic             ep_ok;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wq_ok[b] = credit_ok(thresholds(DESC_W'(wq_credit_q[b])), ready_q, send_q[b], wq_give_q[b],
                           bank_claim[b], bank_wr_credit[b]);
      desc_ok[b] = credit_ok(thresholds(desc_credit_q[b]), ready_q, send_q[b], desc_give_q[b],
                             bank_claim[b], desc_free[b]);
    end
    ep_ok = credit_ok(thresholds(DESC_W'(ep_credit_q)), ready_q, open_q, retire_q, entry_claim, ep_retire);
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (&wq_ok) && (&desc_ok) && ep_ok;
    end
  end

  assign host_wr_ready = ready_q && rst_sync;

  // A send always finds a credit and a return never overfills. The counts
  // here include last cycle's registered events.
  logic [BANKS-1:0][WQ_W:0]   wq_now;
  logic [BANKS-1:0][DESC_W:0] desc_now;
  logic [EP_W:0]              ep_now;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wq_now[b] = {1'b0, wq_credit_q[b]} - (WQ_W + 1)'(send_q[b]) + (WQ_W + 1)'(wq_give_q[b]);
      desc_now[b] = {1'b0, desc_credit_q[b]} - (DESC_W + 1)'(send_q[b]) + (DESC_W + 1)'(desc_give_q[b]);
    end
    ep_now = {1'b0, ep_credit_q} - (EP_W + 1)'(open_q) + (EP_W + 1)'(retire_q);
  end

  always_ff @(posedge clk) begin
    if (rst_q && checks_armed) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!bank_send[b] || wq_now[b] != '0)
          else $error("record sent to bank %0d without a write-queue credit", b);
        assert (!bank_send[b] || desc_now[b] != '0)
          else $error("descriptor for bank %0d sent without a credit", b);
        assert (!bank_wr_credit[b] || bank_send[b] || wq_now[b] < (WQ_W + 1)'(WQ_LINES))
          else $error("bank %0d returned more write-queue credits than it was given", b);
        assert (!desc_free[b] || bank_send[b] || desc_now[b] < (DESC_W + 1)'(DESC_CREDITS))
          else $error("bank %0d ring freed more descriptors than it was given", b);
      end
      assert (!ep_open || ep_now != '0)
        else $error("epoch opened without a free table entry");
      assert (!ep_retire || ep_open || ep_now < (EP_W + 1)'(EPOCHS))
        else $error("more epoch entries retired than opened");
    end
  end

endmodule
