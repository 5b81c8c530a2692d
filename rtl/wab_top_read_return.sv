// Read return path of the top.
// The ID and line address of every accepted read travel down a delay line that matches the
// banks' fixed lookup latencies. A hit from any bank loads the host response register and a
// miss loads the media read register, each one cycle after the bank's output register.
module wab_top_read_return
  import wab_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_q,
  input  logic                 rst_sync,
  input  logic                 scan_en,

  input  logic                 lookup_valid,
  input  logic [ID_W-1:0]      lookup_id,
  input  logic [LADDR_W-1:0]   lookup_line_addr,

  input  logic                 lk_hit,
  input  logic                 lk_miss,
  input  logic [LINE_W-1:0]    lk_data,

  output logic                 host_rsp_valid,
  output logic [ID_W-1:0]      host_rsp_id,
  output logic [LINE_W-1:0]    host_rsp_data,

  output logic                 media_rd_valid,
  output logic [ADDR_W-1:0]    media_rd_addr,
  output logic [ID_W-1:0]      media_rd_id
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

  // Stage k of the delay line holds the read accepted k edges earlier. The
  // bank's lk register is stage 1, so its answer sits in stage 1 + latency.
  localparam int HIT_STAGE = 1 + LK_HIT_LATENCY;
  localparam int MISS_STAGE = 1 + LK_MISS_LATENCY;
  localparam int DEPTH = (HIT_STAGE > MISS_STAGE) ? HIT_STAGE : MISS_STAGE;
  localparam int FIRST_STAGE = (HIT_STAGE < MISS_STAGE) ? HIT_STAGE : MISS_STAGE;

  // The host samples an output register one edge after the top loads it.
  localparam int HOST_HIT_LATENCY = HIT_STAGE + 2;
  localparam int HOST_MISS_LATENCY = MISS_STAGE + 2;
  localparam int LATENCY_LIMIT = 8;

  if (HOST_HIT_LATENCY > LATENCY_LIMIT) begin : gen_hit_latency_check
    $error("read hit latency %0d is over the limit", HOST_HIT_LATENCY);
  end

  if (HOST_MISS_LATENCY > LATENCY_LIMIT) begin : gen_miss_latency_check
    $error("read miss latency %0d is over the limit", HOST_MISS_LATENCY);
  end

  // delay line
  logic [DEPTH:1]                  due_q;
  logic [DEPTH:1][ID_W-1:0]        id_q;
  logic [MISS_STAGE:1][LADDR_W-1:0] line_q;

  // A lookup answered at the earlier of the two stages leaves the line, so
  // the later stage holds only the lookups that still owe an answer.
  logic first_answer;
  logic [DEPTH:1] due_next;

  assign first_answer = (MISS_STAGE < HIT_STAGE) ? lk_miss : lk_hit;

  always_comb begin
    due_next = {due_q[DEPTH-1:1], lookup_valid};
    if (HIT_STAGE != MISS_STAGE) begin
      due_next[FIRST_STAGE+1] = due_q[FIRST_STAGE] && !first_answer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      due_q <= '0;
    end else begin
      due_q <= due_next;
    end
  end

  always_ff @(posedge clk) begin
    id_q <= {id_q[DEPTH-1:1], lookup_id};
    line_q <= {line_q[MISS_STAGE-1:1], lookup_line_addr};
  end

  // host response
  logic              rsp_valid_q;
  logic [ID_W-1:0]   rsp_id_q;
  logic [LINE_W-1:0] rsp_data_q;
  logic              rsp_clk;

  // The gate opens for every lookup due at the hit stage, from the top's own
  // delay line, so the enable does not wait for lk_hit to cross the spine.
  // With misses answered first, only lookups that did not miss open it.
  wab_clock_gate u_rsp_gate (
    .clk(clk),
    .enable(due_q[HIT_STAGE]),
    .test_enable(scan_en),
    .gated_clk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_id_q <= id_q[HIT_STAGE];
    rsp_data_q <= lk_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= lk_hit;
    end
  end

  assign host_rsp_valid = rsp_valid_q && rst_sync;
  assign host_rsp_id = rsp_id_q;
  assign host_rsp_data = rsp_data_q;

  // media read forward
  logic               media_valid_q;
  logic [LADDR_W-1:0] media_line_q;
  logic [ID_W-1:0]    media_id_q;

  always_ff @(posedge clk) begin
    if (due_q[MISS_STAGE]) begin
      media_line_q <= line_q[MISS_STAGE];
      media_id_q <= id_q[MISS_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      media_valid_q <= 1'b0;
    end else begin
      media_valid_q <= lk_miss;
    end
  end

  assign media_rd_valid = media_valid_q && rst_sync;
  assign media_rd_addr = {media_line_q, 6'b0};
  assign media_rd_id = media_id_q;

  // every lookup gets exactly one answer, at the stage its latency gives
  always_ff @(posedge clk) begin
    if (rst_q && checks_armed) begin
      assert (!lk_hit || due_q[HIT_STAGE])
        else $error("lookup hit with no read due at the hit stage");
      assert (!lk_miss || due_q[MISS_STAGE])
        else $error("lookup miss with no read due at the miss stage");
      if (HIT_STAGE == MISS_STAGE) begin
        assert (!due_q[HIT_STAGE] || (lk_hit != lk_miss))
          else $error("lookup with no answer or with both answers");
      end else if (MISS_STAGE < HIT_STAGE) begin
        assert (!due_q[HIT_STAGE] || lk_hit)
          else $error("lookup neither missed nor hit");
      end else begin
        assert (!due_q[MISS_STAGE] || lk_miss)
          else $error("lookup neither hit nor missed");
      end
    end
  end

endmodule
