// Lookup pipeline of a log bank
//
// A lookup reads its index set one cycle after capture, unless a queued record matches it,
// while the write queue and the index-work queue are compared against it. The tags are
// compared in the next cycle and the newest match wins: any queued record beats the index. A
// miss leaves at the third edge, and a hit reads its slot from the data macros, or takes the
// line from the write queue if it is not logged yet, and leaves at the fifth edge.
module wab_bank_lookup
  import wab_pkg::*;
#(
  parameter int SLOT_W = $clog2(SLOTS),
  parameter int SET_W = $clog2(SETS),
  parameter int ENTRY_W = $clog2(WQ_LINES)
) (
  input  logic               clk,
  input  logic               rst_q,
  input  logic               scan_en,
  input  logic [SEED_W-1:0]  seed,

  // captured lookup
  input  logic               lk_valid_q,
  input  logic [LADDR_W-1:0] lk_addr_q,
  output logic [SET_W-1:0]   lk_set,

  // queue compares and the set's way valid bits, all in the capture cycle
  input  logic               queue_match,
  input  logic [ENTRY_W-1:0] queue_match_entry,
  input  logic               work_match,
  input  logic [IQ_RECORDS-1:0] work_match_pick,
  input  logic [WAYS-1:0]    way_valid,

  // slot of the index-work record picked at stage 2
  output logic [IQ_RECORDS-1:0] lk2_pick,
  input  logic [SLOT_W-1:0]  lk2_pick_slot,

  // log write of the write-queue head in this cycle
  input  logic               log_go,
  input  logic [ENTRY_W-1:0] log_entry,
  input  logic [SLOT_W-1:0]  log_slot,

  input  logic [64*WAYS-1:0] index_rdata,

  // data macro read and write-queue line port
  output logic               line_read,
  output logic [SLOT_W-1:0]  line_slot,
  output logic               line_claim,
  output logic               queue_select,
  output logic [ENTRY_W-1:0] queue_entry,
  output logic               queued_hit,
  input  logic [LINE_W-1:0]  line_rdata,
  input  logic [LINE_W-1:0]  queue_line,

  // bank outputs
  output logic               lk_hit,
  output logic               lk_miss,
  output logic [LINE_W-1:0]  lk_data
);

  assign lk_set = set_of(lk_addr_q, seed);

  // stage 2, set read done
  logic lk2_valid;
  logic [LADDR_W-1:0] lk2_addr;
  logic [WAYS-1:0] lk2_way_valid;
  logic lk2_queued;
  logic lk2_in_queue;
  logic lk2_logged;
  logic [ENTRY_W-1:0] lk2_entry;
  logic [SLOT_W-1:0] lk2_slot;
  logic logged_at_2;

  assign logged_at_2 = queue_match && log_go && (log_entry == queue_match_entry);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      lk2_valid <= 1'b0;
      lk2_queued <= 1'b0;
      lk2_in_queue <= 1'b0;
      lk2_logged <= 1'b0;
    end else begin
      lk2_valid <= lk_valid_q;
      lk2_queued <= lk_valid_q && (queue_match || work_match);
      lk2_in_queue <= lk_valid_q && queue_match && !logged_at_2;
      lk2_logged <= lk_valid_q && logged_at_2;
    end
  end

  always_ff @(posedge clk) begin
    lk2_addr <= lk_addr_q;
    lk2_way_valid <= way_valid;
    lk2_entry <= queue_match_entry;
    lk2_slot <= log_slot;
    lk2_pick <= work_match_pick;
  end

  // stage 3, tag compare and result
  logic [WAYS-1:0] way_hit;
  logic [SLOT_W-1:0] way_slot;
  logic hit;
  logic logged_at_3;
  logic [SLOT_W-1:0] hit_slot;

  always_comb begin
    way_slot = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = lk2_way_valid[w] && (index_rdata[64*w +: LADDR_W] == lk2_addr);
      if (way_hit[w]) begin
        way_slot = index_rdata[64*w + LADDR_W +: SLOT_W];
      end
    end
  end

  assign hit = lk2_valid && (lk2_queued || (way_hit != '0));
  assign logged_at_3 = lk2_in_queue && log_go && (log_entry == lk2_entry);

  always_comb begin
    if (!lk2_queued) begin
      hit_slot = way_slot;
    end else if (lk2_in_queue) begin
      hit_slot = log_slot;
    end else if (lk2_logged) begin
      hit_slot = lk2_slot;
    end else begin
      hit_slot = lk2_pick_slot;
    end
  end

  logic lk3_hit;
  logic lk3_in_queue;
  logic [ENTRY_W-1:0] lk3_entry;
  logic [SLOT_W-1:0] lk3_slot;
  logic lk_miss_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      lk3_hit <= 1'b0;
      lk3_in_queue <= 1'b0;
      lk_miss_q <= 1'b0;
    end else begin
      lk3_hit <= hit;
      lk3_in_queue <= hit && lk2_in_queue && !logged_at_3;
      lk_miss_q <= lk2_valid && !hit;
    end
  end

  always_ff @(posedge clk) begin
    lk3_entry <= lk2_entry;
    lk3_slot <= hit_slot;
  end

  // stage 4, line read
  // A hit on a queued line takes its line through the write queue's read port in this stage.
  // The log write reads the same port, so it waits for that cycle unless it logs the same
  // entry. The entry may be logged before the line is taken: a popped entry is loaded again
  // at the earliest at the edge that takes the line, and so still holds it.
  logic lk4_hit;
  logic lk4_in_queue;
  logic [ENTRY_W-1:0] lk4_entry;

  assign line_read = lk3_hit && !lk3_in_queue;
  assign line_slot = lk3_slot;
  assign line_claim = line_read || (lk4_in_queue && (log_entry != lk4_entry));
  assign queue_select = lk4_in_queue;
  assign queue_entry = lk4_entry;
  assign queued_hit = lk2_in_queue || lk3_in_queue || lk4_in_queue;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      lk4_hit <= 1'b0;
      lk4_in_queue <= 1'b0;
    end else begin
      lk4_hit <= lk3_hit;
      lk4_in_queue <= lk3_in_queue;
    end
  end

  always_ff @(posedge clk) begin
    lk4_entry <= lk3_entry;
  end

  // stage 5, output registers
  logic lk_hit_q;
  logic data_load;
  logic data_clk;
  logic [LINE_W-1:0] lk_data_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      lk_hit_q <= 1'b0;
    end else begin
      lk_hit_q <= lk4_hit;
    end
  end

  // The data register also loads during reset, so it leaves reset at zero.
  assign data_load = lk4_hit || lk_hit_q || !rst_q;

  wab_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_load),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (lk4_hit && rst_q) begin
      lk_data_q <= lk4_in_queue ? queue_line : line_rdata;
    end else begin
      lk_data_q <= '0;
    end
  end

  assign lk_hit = lk_hit_q;
  assign lk_miss = lk_miss_q;
  assign lk_data = lk_data_q;

endmodule
