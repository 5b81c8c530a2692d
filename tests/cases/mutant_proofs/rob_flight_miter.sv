// Reorder buffer and media port against the copy whose flight_valid_q has no reset
module rob_flight_miter
  import wab_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_q,
  input  logic                  scan_en,
  input  logic                  alloc,
  input  logic [1:0]            alloc_bank,
  input  logic [EPOCH_W-1:0]    alloc_epoch,
  input  logic [BANKS-1:0]      drain_ready,
  input  logic                  drain_valid,
  input  logic                  drain_kind,
  input  logic [LADDR_W-1:0]    drain_line_addr,
  input  logic [ID_W-1:0]       drain_id,
  input  logic [LINE_W-1:0]     drain_data,
  input  logic                  media_wr_ready,
  output logic                  bad
);

  localparam int OUT_W = 1 + BANKS + 1 + 1 + LADDR_W + ID_W + EPOCH_W + LINE_W + BANKS + 1;

  logic [OUT_W-1:0] outputs [2];

  for (genvar c = 0; c < 2; c++) begin : g_copy
    logic                  rob_free;
    logic [BANKS-1:0]      drain_grant;
    logic                  arrive_expected;
    logic                  arrive_valid;
    logic [ROB_LINES-1:0]  arrive_onehot;
    logic                  pop;
    logic                  head_ready;
    logic                  head_bypass;
    logic [ROB_LINES-1:0]  head_onehot;
    logic [1:0]            head_bank;
    logic [EPOCH_W-1:0]    head_epoch;
    logic                  media_wr_valid;
    logic                  media_wr_kind;
    logic [LADDR_W-1:0]    media_wr_line_addr;
    logic [ID_W-1:0]       media_wr_id;
    logic [EPOCH_W-1:0]    media_wr_epoch;
    logic [LINE_W-1:0]     media_wr_data;
    logic [BANKS-1:0]      release_pulse;
    logic                  accept;

    if (c == 0) begin : g_rob
      wab_seq_rob u_rob (.*);
    end else begin : g_rob
      wab_seq_rob_mutant u_rob (.*);
    end

    wab_seq_media_port u_media (
      .clk(clk), .rst_q(rst_q), .scan_en(scan_en), .drain_valid(drain_valid), .drain_kind(drain_kind),
      .drain_line_addr(drain_line_addr), .drain_id(drain_id), .drain_data(drain_data),
      .arrive_expected(arrive_expected), .arrive_valid(arrive_valid), .arrive_onehot(arrive_onehot),
      .head_ready(head_ready), .head_bypass(head_bypass), .head_onehot(head_onehot), .head_bank(head_bank),
      .head_epoch(head_epoch), .pop(pop), .media_wr_ready(media_wr_ready), .media_wr_valid(media_wr_valid),
      .media_wr_kind(media_wr_kind), .media_wr_line_addr(media_wr_line_addr), .media_wr_id(media_wr_id),
      .media_wr_epoch(media_wr_epoch), .media_wr_data(media_wr_data), .release_pulse(release_pulse),
      .accept(accept)
    );

    assign outputs[c] = {rob_free, drain_grant, media_wr_valid, media_wr_kind, media_wr_line_addr, media_wr_id,
                         media_wr_epoch, media_wr_data, release_pulse, accept};
  end

  // registers that both copies must hold alike
  logic rob_alike;
  logic media_alike;

  always_comb begin
    rob_alike = (g_copy[0].g_rob.u_rob.granted_q == g_copy[1].g_rob.u_rob.granted_q)
        && (g_copy[0].g_rob.u_rob.valid_q == g_copy[1].g_rob.u_rob.valid_q)
        && (g_copy[0].g_rob.u_rob.head_q == g_copy[1].g_rob.u_rob.head_q)
        && (g_copy[0].g_rob.u_rob.head_onward_q == g_copy[1].g_rob.u_rob.head_onward_q)
        && (g_copy[0].g_rob.u_rob.tail_q == g_copy[1].g_rob.u_rob.tail_q)
        && (g_copy[0].g_rob.u_rob.occupancy_q == g_copy[1].g_rob.u_rob.occupancy_q)
        && (g_copy[0].g_rob.u_rob.rob_free_q == g_copy[1].g_rob.u_rob.rob_free_q)
        && (g_copy[0].g_rob.u_rob.lines_q == g_copy[1].g_rob.u_rob.lines_q)
        && (g_copy[0].g_rob.u_rob.grant_q == g_copy[1].g_rob.u_rob.grant_q)
        && (g_copy[0].g_rob.u_rob.arrive_onehot_q == g_copy[1].g_rob.u_rob.arrive_onehot_q);
    for (int i = 0; i < ROB_LINES; i++) begin
      rob_alike = rob_alike && (g_copy[0].g_rob.u_rob.bank_q[i] == g_copy[1].g_rob.u_rob.bank_q[i])
          && (g_copy[0].g_rob.u_rob.epoch_q[i] == g_copy[1].g_rob.u_rob.epoch_q[i]);
    end
    for (int k = 0; k < 3; k++) begin
      rob_alike = rob_alike && (g_copy[0].g_rob.u_rob.flight_entry_q[k] == g_copy[1].g_rob.u_rob.flight_entry_q[k]);
    end
    media_alike = (g_copy[0].u_media.drain_valid_q == g_copy[1].u_media.drain_valid_q)
        && (g_copy[0].u_media.media_valid_q == g_copy[1].u_media.media_valid_q)
        && (g_copy[0].u_media.media_record_q == g_copy[1].u_media.media_record_q)
        && (g_copy[0].u_media.media_epoch_q == g_copy[1].u_media.media_epoch_q)
        && (g_copy[0].u_media.media_bank_q == g_copy[1].u_media.media_bank_q)
        && (g_copy[0].u_media.release_q == g_copy[1].u_media.release_q);
  end

  // The pointers are one-hot from the first reset on and zero before it, so a head is one entry.
  function automatic logic onehot0(input logic [ROB_LINES-1:0] value);
    return (value & (value - 1'b1)) == '0;
  endfunction

  logic pointers_onehot;

  assign pointers_onehot = onehot0(g_copy[0].g_rob.u_rob.head_q) && onehot0(g_copy[0].g_rob.u_rob.tail_q);

  // stored lines
  logic [ROB_LINES-1:0] stored_alike;

  for (genvar i = 0; i < ROB_LINES; i++) begin : g_stored
    assign stored_alike[i] = g_copy[0].u_media.g_entry[i].stored_q == g_copy[1].u_media.g_entry[i].stored_q;
  end

  // reset rule
  // A reset lasts at least 8 edges, as the interface specification requires.
  logic [3:0] low_edges_q;
  logic       broken_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      low_edges_q <= '0;
    end else if (low_edges_q != 4'd15) begin
      low_edges_q <= low_edges_q + 1'b1;
    end
    if (rst_q && (low_edges_q != '0) && (low_edges_q < 4'd8)) begin
      broken_q <= 1'b1;
    end
  end

  // relation between the copies
  // In the first three edges of a reset the mutant's grant pipeline still shifts the last
  // grant along and may load the drain input register, while every entry is cleared and
  // arrive_valid_q is held low. No entry asks for a grant after the first edge, so the
  // pipeline fills with zeros and agrees again from the fourth edge. The drain input register is read only in the cycle after a grant's line lands
  // there, which loads it in both copies, and an entry is read only once its line has
  // landed, so the copies may differ in these registers only while nothing reads them.
  logic related;
  logic [ROB_LINES-1:0] holds_line;

  assign holds_line = g_copy[0].g_rob.u_rob.valid_q & g_copy[0].g_rob.u_rob.filled_q;

  always_comb begin
    related = rob_alike && media_alike && pointers_onehot
        && (g_copy[0].g_rob.u_rob.arrive_valid_q == g_copy[1].g_rob.u_rob.arrive_valid_q)
        && (g_copy[0].g_rob.u_rob.filled_q == g_copy[1].g_rob.u_rob.filled_q)
        && ((low_edges_q == '0)
            ? (g_copy[0].g_rob.u_rob.flight_valid_q == g_copy[1].g_rob.u_rob.flight_valid_q)
            : ((g_copy[0].g_rob.u_rob.valid_q == '0) && (g_copy[0].g_rob.u_rob.flight_valid_q == '0)
               && ((low_edges_q < 4'd2) || !g_copy[1].g_rob.u_rob.flight_valid_q[0])
               && ((low_edges_q < 4'd3) || !g_copy[1].g_rob.u_rob.flight_valid_q[1])
               && ((low_edges_q < 4'd4) || !g_copy[1].g_rob.u_rob.flight_valid_q[2])))
        && ((g_copy[0].u_media.drain_record_q == g_copy[1].u_media.drain_record_q)
            || (!g_copy[0].g_rob.u_rob.arrive_valid_q && (holds_line == '0)))
        && ((stored_alike | ~holds_line) == '1);
  end

  assign bad = !broken_q && !(rst_q && (low_edges_q != '0) && (low_edges_q < 4'd8))
      && (!related || (outputs[0] != outputs[1]));

endmodule
