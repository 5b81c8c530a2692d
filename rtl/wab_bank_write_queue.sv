// Line write queue of a log bank
//
// Records from the top land straight in a free entry, so the entry flops are the bank's write
// input register. The head leaves when it is logged. Lookups compare against every waiting redo
// entry, and one shared line read port serves both the log write and a lookup hit on an entry
// that is not logged yet.
module wab_bank_write_queue
  import wab_pkg::*;
#(
  parameter int ENTRY_W = $clog2(WQ_LINES)
) (
  input  logic               clk,
  input  logic               rst_q,
  input  logic               scan_en,

  // arriving records
  input  logic               wr_valid,
  input  logic               wr_kind,
  input  logic [LADDR_W-1:0] wr_line_addr,
  input  logic [ID_W-1:0]    wr_id,
  input  logic [EIDX_W-1:0]  wr_eidx,
  input  logic [LINE_W-1:0]  wr_data,

  // head record
  input  logic               pop,
  output logic               head_valid,
  output logic [ENTRY_W-1:0] head_entry,
  output logic               head_kind,
  output logic [LADDR_W-1:0] head_line_addr,
  output logic [ID_W-1:0]    head_id,
  output logic [EIDX_W-1:0]  head_eidx,

  // shared line read port
  input  logic [ENTRY_W-1:0] line_entry,
  output logic [LINE_W-1:0]  line_data,

  // lookup compare
  input  logic [LADDR_W-1:0] lk_line_addr,
  output logic               lk_match,
  output logic [ENTRY_W-1:0] lk_match_entry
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

  logic [ENTRY_W-1:0] head;
  logic wr_valid_q;
  logic [WQ_LINES-1:0] tail_onehot;
  logic [WQ_LINES-1:0] arrived;
  logic [WQ_LINES-1:0] landing;
  logic [WQ_LINES-1:0] valid_now;
  logic [WQ_LINES-1:0] popped;
  logic [WQ_LINES-1:0] entry_valid;
  logic entry_kind [WQ_LINES];
  logic [LADDR_W-1:0] entry_addr [WQ_LINES];
  logic [ID_W-1:0] entry_id [WQ_LINES];
  logic [EIDX_W-1:0] entry_eidx [WQ_LINES];
  logic [LINE_W-1:0] entry_data [WQ_LINES];

  function automatic logic [ENTRY_W-1:0] next_entry(input logic [ENTRY_W-1:0] entry);
    if (entry == ENTRY_W'(WQ_LINES - 1)) begin
      return '0;
    end
    return entry + 1'b1;
  endfunction

  // landing entry
  // The free entry at the tail loads the payload bus at every edge, and wr_valid only goes
  // to a flop. A record captured at the last edge is marked by wr_valid_q, and the landing
  // entry moves on. This keeps the input off the clock gate enables, which have no time for
  // it at the partition edge.
  assign arrived = wr_valid_q ? tail_onehot : '0;
  assign landing = wr_valid_q ? {tail_onehot[WQ_LINES-2:0], tail_onehot[WQ_LINES-1]} : tail_onehot;
  assign valid_now = entry_valid | arrived;

  always_comb begin
    popped = '0;
    for (int e = 0; e < WQ_LINES; e++) begin
      popped[e] = pop && (head == ENTRY_W'(e));
    end
  end

  // pointers and valid bits
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      head <= '0;
      wr_valid_q <= 1'b0;
      tail_onehot <= WQ_LINES'(1);
      entry_valid <= '0;
    end else begin
      wr_valid_q <= wr_valid;
      tail_onehot <= landing;
      entry_valid <= valid_now & ~popped;
      if (pop) begin
        head <= next_entry(head);
      end
    end
  end

  // payload, one clock gate per entry
  for (genvar e = 0; e < WQ_LINES; e++) begin : g_entry
    logic load;
    logic gated_clk;
    logic kind_q;
    logic [LADDR_W-1:0] addr_q;
    logic [ID_W-1:0] id_q;
    logic [EIDX_W-1:0] eidx_q;
    logic [LINE_W-1:0] data_q;

    assign load = landing[e] && !valid_now[e];

    wab_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      kind_q <= wr_kind;
      addr_q <= wr_line_addr;
      id_q <= wr_id;
      eidx_q <= wr_eidx;
      data_q <= wr_data;
    end

    assign entry_kind[e] = kind_q;
    assign entry_addr[e] = addr_q;
    assign entry_id[e] = id_q;
    assign entry_eidx[e] = eidx_q;
    assign entry_data[e] = data_q;
  end

  // head valid and kind
  // These start the log write decision, so they come from flops set up at the edge before:
  // the head as it is after that edge, and whether the record landing at that edge is the
  // head, in which case wr_valid_q and wr_kind_q tell.
  logic [ENTRY_W-1:0] head_after;
  logic [WQ_LINES-1:0] valid_after;
  logic head_valid_q;
  logic head_kind_q;
  logic head_lands_q;
  logic wr_kind_q;
  logic head_arrived;

  assign head_after = pop ? next_entry(head) : head;
  assign valid_after = valid_now & ~popped;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      head_valid_q <= 1'b0;
      head_lands_q <= 1'b0;
    end else begin
      head_valid_q <= valid_after[head_after];
      head_lands_q <= landing[head_after] && !valid_after[head_after];
    end
  end

  always_ff @(posedge clk) begin
    head_kind_q <= entry_kind[head_after];
    wr_kind_q <= wr_kind;
  end

  assign head_arrived = wr_valid_q && head_lands_q;
  assign head_entry = head;
  assign head_valid = head_valid_q || head_arrived;
  assign head_kind = head_arrived ? wr_kind_q : head_kind_q;

  // head payload
  always_comb begin
    head_line_addr = '0;
    head_id = '0;
    head_eidx = '0;
    for (int e = 0; e < WQ_LINES; e++) begin
      if (head == ENTRY_W'(e)) begin
        head_line_addr = entry_addr[e];
        head_id = entry_id[e];
        head_eidx = entry_eidx[e];
      end
    end
  end

  // line read port
  always_comb begin
    line_data = '0;
    for (int e = 0; e < WQ_LINES; e++) begin
      if (line_entry == ENTRY_W'(e)) begin
        line_data = entry_data[e];
      end
    end
  end

  // newest matching redo entry
  // Once the queue has wrapped, entries below the head are younger than those at or above it.
  logic [WQ_LINES-1:0] match;
  logic [WQ_LINES-1:0] match_young;
  logic [WQ_LINES-1:0] match_pick;

  always_comb begin
    for (int e = 0; e < WQ_LINES; e++) begin
      match[e] = valid_now[e] && !entry_kind[e] && (entry_addr[e] == lk_line_addr);
      match_young[e] = match[e] && (ENTRY_W'(e) < head);
    end
    match_pick = (match_young != '0) ? match_young : match;
    lk_match = (match != '0);
    lk_match_entry = '0;
    for (int e = 0; e < WQ_LINES; e++) begin
      if (match_pick[e]) begin
        lk_match_entry = ENTRY_W'(e);
      end
    end
  end

  // queue checks
  always_ff @(posedge clk) begin
    if (rst_q && checks_armed) begin
      assert (!(wr_valid && ((landing & ~valid_now) == '0)))
        else $error("write queue: record arrived with no free entry");
      assert (!(pop && !valid_now[head]))
        else $error("write queue: pop of an empty queue");
      assert (head_valid == valid_now[head])
        else $error("write queue: head valid flops out of step");
      assert (!head_valid || (head_kind == entry_kind[head]))
        else $error("write queue: head kind flops out of step");
    end
  end

endmodule
