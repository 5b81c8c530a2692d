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

  input  logic [BANKS-1:0]   bank_wr_credit,
  input  logic [BANKS-1:0]   desc_free,
  input  logic               ep_retire,

  output logic               host_wr_ready
);

  localparam int WQ_W = $clog2(WQ_LINES + 1);
  localparam int DESC_W = $clog2(DESC_CREDITS + 1);
  localparam int EP_W = $clog2(EPOCHS + 1);
  localparam int STEP_W = (DESC_W > WQ_W) ? ((DESC_W > EP_W) ? DESC_W : EP_W) : ((WQ_W > EP_W) ? WQ_W : EP_W);

  // The threshold is 1 + reserve + take - give. Give arrives late from the
  // far partitions, so it only picks between two precomputed compares.
  function automatic logic credit_ok(
    input logic [3:0] at_least,
    input logic       reserve,
    input logic       take,
    input logic       give
  );
    logic [1:0] base;
    base = 2'(reserve) + 2'(take);
    return give ? at_least[base] : at_least[base + 2'd1];
  endfunction

  logic                          ready_q;
  logic [BANKS-1:0][WQ_W-1:0]    wq_credit_q;
  logic [BANKS-1:0][DESC_W-1:0]  desc_credit_q;
  logic [EP_W-1:0]               ep_credit_q;

  // next ready
  logic [BANKS-1:0] wq_ok;
  logic [BANKS-1:0] desc_ok;
  logic             ep_ok;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wq_ok[b] = credit_ok({wq_credit_q[b] >= WQ_W'(3), wq_credit_q[b] >= WQ_W'(2), wq_credit_q[b] != '0, 1'b1},
                           ready_q, bank_send[b], bank_wr_credit[b]);
      desc_ok[b] = credit_ok({desc_credit_q[b] >= DESC_W'(3), desc_credit_q[b] >= DESC_W'(2), desc_credit_q[b] != '0, 1'b1},
                             ready_q, bank_send[b], desc_free[b]);
    end
    ep_ok = credit_ok({ep_credit_q >= EP_W'(3), ep_credit_q >= EP_W'(2), ep_credit_q != '0, 1'b1},
                      ready_q, ep_open, ep_retire);
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (&wq_ok) && (&desc_ok) && ep_ok;
    end
  end

  assign host_wr_ready = ready_q && rst_sync;

  // credit counters
  // The take and give bits arrive late, so they only select between the count
  // and its precomputed neighbours.
  function automatic logic [STEP_W-1:0] step(input logic [STEP_W-1:0] count, input logic take, input logic give);
    logic [STEP_W-1:0] up;
    logic [STEP_W-1:0] down;
    up = count + 1'b1;
    down = count - 1'b1;
    case ({take, give})
      2'b10: return down;
      2'b01: return up;
      default: return count;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      for (int b = 0; b < BANKS; b++) begin
        wq_credit_q[b] <= WQ_W'(WQ_LINES);
        desc_credit_q[b] <= DESC_W'(DESC_CREDITS);
      end
      ep_credit_q <= EP_W'(EPOCHS);
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        wq_credit_q[b] <= WQ_W'(step(STEP_W'(wq_credit_q[b]), bank_send[b], bank_wr_credit[b]));
        desc_credit_q[b] <= DESC_W'(step(STEP_W'(desc_credit_q[b]), bank_send[b], desc_free[b]));
      end
      ep_credit_q <= EP_W'(step(STEP_W'(ep_credit_q), ep_open, ep_retire));
    end
  end

  // a send always finds a credit, a return never overfills
  always_ff @(posedge clk) begin
    if (rst_q) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!bank_send[b] || wq_credit_q[b] != '0)
          else $error("record sent to bank %0d without a write-queue credit", b);
        assert (!bank_send[b] || desc_credit_q[b] != '0)
          else $error("descriptor for bank %0d sent without a credit", b);
        assert (!bank_wr_credit[b] || bank_send[b] || wq_credit_q[b] != WQ_W'(WQ_LINES))
          else $error("bank %0d returned more write-queue credits than it was given", b);
        assert (!desc_free[b] || bank_send[b] || desc_credit_q[b] != DESC_W'(DESC_CREDITS))
          else $error("bank %0d ring freed more descriptors than it was given", b);
      end
      assert (!ep_open || ep_credit_q != '0)
        else $error("epoch opened without a free table entry");
      assert (!ep_retire || ep_open || ep_credit_q != EP_W'(EPOCHS))
        else $error("more epoch entries retired than opened");
    end
  end

endmodule
