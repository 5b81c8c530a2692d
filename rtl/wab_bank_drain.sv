// Drain buffer and drain bus output of a log bank
//
// Done slots are read ahead of the sequencer's requests, which always come in log order, and
// land in a buffer of DRAIN_LINES lines one cycle after their macro read. A line is announced on
// drain_ready once it is in the buffer, and a grant moves the oldest line to
// the drain output register. We also note the index set of every drained slot, because its
// release may have to clear that set's way.
module wab_bank_drain
  import wab_pkg::*;
#(
  parameter int SLOT_W = $clog2(SLOTS),
  parameter int SET_W = $clog2(SETS),
  parameter int LINES_W = $clog2(DRAIN_LINES + 1)
) (
  input  logic               clk,
  input  logic               rst_q,
  input  logic               scan_en,
  input  logic [SEED_W-1:0]  seed,

  // drain read issued at this edge
  input  logic               drain_go,
  input  logic [SLOT_W-1:0]  drain_slot,
  input  logic [LINE_W-1:0]  line_rdata,
  input  logic [63:0]        meta_rdata,

  // lines in the buffer or on their way into it
  output logic [LINES_W-1:0] drain_lines,

  // requests and grants from the sequencer
  input  logic               drain_req_q,
  output logic               drain_owed,
  input  logic               grant_q,

  // set of the slot being released
  input  logic [SLOT_W-1:0]  release_slot,
  output logic [SET_W-1:0]   release_set,

  // bank outputs
  output logic               drain_ready,
  output logic               drain_valid,
  output logic               drain_kind,
  output logic [LADDR_W-1:0] drain_line_addr,
  output logic [ID_W-1:0]    drain_id,
  output logic [LINE_W-1:0]  drain_data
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

  localparam int HELD_W = $clog2(DRAIN_AHEAD);
  localparam int SETS_HELD = 2 ** HELD_W;
  localparam int OWED_W = SLOT_W + 1;
  // The buffer pointers wrap by overflow, so DRAIN_LINES must be a power of two.
  localparam int BUFFER_W = $clog2(DRAIN_LINES);

  // fill one cycle after the read
  logic fill;
  logic [HELD_W-1:0] fill_slot;
  logic [BUFFER_W-1:0] buffer_head;
  logic [BUFFER_W-1:0] buffer_tail;
  logic [LINES_W-1:0] buffer_count;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      fill <= 1'b0;
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      fill <= drain_go;
      if (fill) begin
        buffer_tail <= buffer_tail + 1'b1;
      end
      if (grant_q) begin
        buffer_head <= buffer_head + 1'b1;
      end
      buffer_count <= buffer_count + LINES_W'(fill) - LINES_W'(grant_q);
    end
  end

  always_ff @(posedge clk) begin
    fill_slot <= drain_slot[HELD_W-1:0];
  end

  assign drain_lines = buffer_count + LINES_W'(fill);

  // announcement of buffered lines
  // Requests reach the bank in log order and the sequencer grants a bank's lines in that
  // order, so a line is announced as soon as it is in the buffer, before its request if need
  // be. One line is announced per cycle, at the earliest in the cycle in which it enters the
  // buffer. Lines announced and not yet granted are counted in announced. owed counts requests
  // less announcements, so it is negative while lines are announced ahead of their requests,
  // and drain_owed means that the sequencer waits for a line that is not in the buffer yet.
  logic signed [OWED_W-1:0] owed;
  logic [LINES_W-1:0] announced;
  logic announce;
  logic drain_ready_q;

  assign drain_owed = (owed > 0) || ((owed == '0) && drain_req_q);
  assign announce = (drain_lines > announced);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      owed <= '0;
      announced <= '0;
      drain_ready_q <= 1'b0;
    end else begin
      owed <= owed + OWED_W'(drain_req_q) - OWED_W'(announce);
      announced <= announced + LINES_W'(announce) - LINES_W'(grant_q);
      drain_ready_q <= announce;
    end
  end

  assign drain_ready = drain_ready_q;

  // buffer lines
  logic [LADDR_W-1:0] line_addr [DRAIN_LINES];
  logic [ID_W-1:0] line_id [DRAIN_LINES];
  logic line_kind [DRAIN_LINES];
  logic [LINE_W-1:0] line_data [DRAIN_LINES];

  for (genvar b = 0; b < DRAIN_LINES; b++) begin : g_line
    logic load;
    logic gated_clk;
    logic [LADDR_W-1:0] addr_q;
    logic [ID_W-1:0] id_q;
    logic kind_q;
    logic [LINE_W-1:0] data_q;

    assign load = fill && (buffer_tail == BUFFER_W'(b));

    wab_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      addr_q <= meta_rdata[LADDR_W-1:0];
      id_q <= meta_rdata[LADDR_W +: ID_W];
      kind_q <= meta_rdata[LADDR_W + ID_W + EIDX_W];
      data_q <= line_rdata;
    end

    assign line_addr[b] = addr_q;
    assign line_id[b] = id_q;
    assign line_kind[b] = kind_q;
    assign line_data[b] = data_q;
  end

  // sets of drained, unreleased slots, indexed by the low slot bits
  logic [SET_W-1:0] held_set [SETS_HELD];

  always_ff @(posedge clk) begin
    if (fill) begin
      held_set[fill_slot] <= set_of(meta_rdata[LADDR_W-1:0], seed);
    end
  end

  assign release_set = held_set[release_slot[HELD_W-1:0]];

  // drain bus output register
  logic drain_valid_q;
  logic out_load;
  logic out_clk;
  logic drain_kind_q;
  logic [LADDR_W-1:0] drain_addr_q;
  logic [ID_W-1:0] drain_id_q;
  logic [LINE_W-1:0] drain_data_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      drain_valid_q <= 1'b0;
    end else begin
      drain_valid_q <= grant_q;
    end
  end

  // The payload loads zero in the cycle after a grant and during reset, so the bus is zero
  // whenever it is not valid.
  assign out_load = grant_q || drain_valid_q || !rst_q;

  wab_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (grant_q && rst_q) begin
      drain_kind_q <= line_kind[buffer_head];
      drain_addr_q <= line_addr[buffer_head];
      drain_id_q <= line_id[buffer_head];
      drain_data_q <= line_data[buffer_head];
    end else begin
      drain_kind_q <= 1'b0;
      drain_addr_q <= '0;
      drain_id_q <= '0;
      drain_data_q <= '0;
    end
  end

  assign drain_valid = drain_valid_q;
  assign drain_kind = drain_kind_q;
  assign drain_line_addr = drain_addr_q;
  assign drain_id = drain_id_q;
  assign drain_data = drain_data_q;

  // drain checks
  always_ff @(posedge clk) begin
    if (rst_q && checks_armed) begin
      assert (!(grant_q && (buffer_count == '0)))
        else $error("drain: grant with an empty drain buffer");
      assert (!(grant_q && (announced == '0)))
        else $error("drain: grant of a line that was not announced");
      assert (!(drain_req_q && (owed == {1'b0, {(OWED_W - 1){1'b1}}})))
        else $error("drain: request count overflow");
      assert (!(fill && (buffer_count == LINES_W'(DRAIN_LINES))))
        else $error("drain: line read into a full drain buffer");
    end
  end

endmodule
