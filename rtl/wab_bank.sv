// Log bank partition of the write-ahead buffer
//
// A bank logs every record it is sent at the tail of a 256-slot ring in six macros, indexes
// its redo records in a four-way hashed set index, answers lookups at fixed latencies and
// drains slots in log order when the sequencer asks. Lookups own every macro cycle they need,
// the log write comes next and the drain read last.
module wab_bank
  import wab_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         scan_in,
  output logic [1:0]         scan_out,

  input  logic [SEED_W-1:0]  cfg_seed,

  input  logic               wr_valid,
  input  logic               wr_kind,
  input  logic [LADDR_W-1:0] wr_line_addr,
  input  logic [ID_W-1:0]    wr_id,
  input  logic [EIDX_W-1:0]  wr_eidx,
  input  logic [LINE_W-1:0]  wr_data,
  output logic               wr_credit,

  input  logic               lk_valid,
  input  logic [LADDR_W-1:0] lk_line_addr,
  output logic               lk_hit,
  output logic               lk_miss,
  output logic [LINE_W-1:0]  lk_data,
  output logic               rd_hold,

  input  logic               drain_req,
  output logic               drain_ready,
  input  logic               drain_grant,
  output logic               drain_valid,
  output logic               drain_kind,
  output logic [LADDR_W-1:0] drain_line_addr,
  output logic [ID_W-1:0]    drain_id,
  output logic [LINE_W-1:0]  drain_data,

  input  logic               release_valid
);

  localparam int SLOT_W = $clog2(SLOTS);
  localparam int SET_W = $clog2(SETS);
  localparam int ENTRY_W = $clog2(WQ_LINES);

  assign scan_out = '0;

  // input registers
  logic rst_q;
  logic [SEED_W-1:0] seed_q;
  logic lk_valid_q;
  logic [LADDR_W-1:0] lk_addr_q;
  logic drain_req_q;
  logic grant_q;
  logic release_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      seed_q <= '0;
      lk_valid_q <= 1'b0;
      drain_req_q <= 1'b0;
      grant_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      seed_q <= cfg_seed;
      lk_valid_q <= lk_valid;
      drain_req_q <= drain_req;
      grant_q <= drain_grant;
      release_q <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    lk_addr_q <= lk_line_addr;
  end

  // unit connections
  logic head_valid;
  logic [ENTRY_W-1:0] head_entry;
  logic head_kind;
  logic [LADDR_W-1:0] head_line_addr;
  logic [ID_W-1:0] head_id;
  logic [EIDX_W-1:0] head_eidx;
  logic [ENTRY_W-1:0] queue_entry;
  logic queue_select;
  logic [LINE_W-1:0] queue_line;
  logic queue_match;
  logic [ENTRY_W-1:0] queue_match_entry;

  logic work_full;
  logic work_head_valid;
  logic [SLOT_W-1:0] work_head_slot;
  logic work_match;
  logic [IQ_RECORDS-1:0] work_match_pick;
  logic [IQ_RECORDS-1:0] lk2_pick;
  logic [SLOT_W-1:0] lk2_pick_slot;
  logic [WAYS-1:0] lk_way_valid;
  logic [SET_W-1:0] lk_set;
  logic lk_index;
  logic index_waiting;
  logic [1:0] index_cycles;

  logic log_go;
  logic [SLOT_W-1:0] log_slot;
  logic drain_go;
  logic [SLOT_W-1:0] drain_slot;
  logic [SLOT_W-1:0] release_slot;
  logic [SET_W-1:0] release_set;
  logic [$clog2(DRAIN_LINES + 1)-1:0] drain_lines;
  logic drain_owed;

  logic lk_line_read;
  logic [SLOT_W-1:0] lk_line_slot;
  logic lk_line_claim;
  logic lk_queued_hit;

  // macro ports
  logic line_ce;
  logic line_we;
  logic [SLOT_W-1:0] line_addr;
  logic [LINE_W-1:0] line_wdata;
  logic [LINE_W-1:0] line_rdata;
  logic meta_ce;
  logic meta_we;
  logic [SLOT_W-1:0] meta_addr;
  logic [63:0] meta_wdata;
  logic [63:0] meta_rdata;
  logic unit_index_ce;
  logic unit_index_we;
  logic [SET_W-1:0] unit_index_addr;
  logic index_ce;
  logic [SET_W-1:0] index_addr;
  logic [64*WAYS-1:0] index_wdata;
  logic [64*WAYS-1:0] index_rdata;

  // write queue
  wab_bank_write_queue u_write_queue (
    .clk(clk),
    .rst_q(rst_q),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_kind(wr_kind),
    .wr_line_addr(wr_line_addr),
    .wr_id(wr_id),
    .wr_eidx(wr_eidx),
    .wr_data(wr_data),
    .pop(log_go),
    .head_valid(head_valid),
    .head_entry(head_entry),
    .head_kind(head_kind),
    .head_line_addr(head_line_addr),
    .head_id(head_id),
    .head_eidx(head_eidx),
    .line_entry(queue_select ? queue_entry : head_entry),
    .line_data(queue_line),
    .lk_line_addr(lk_addr_q),
    .lk_match(queue_match),
    .lk_match_entry(queue_match_entry)
  );

  // A lookup that matches a queued record takes that record, the newest for its line, so it
  // reads no index set and leaves the index macro to the index work.
  assign lk_index = lk_valid_q && !queue_match && !work_match;

  // index
  wab_bank_index u_index_unit (
    .clk(clk),
    .rst_q(rst_q),
    .scan_en(scan_en),
    .seed(seed_q),
    .push(log_go && !head_kind),
    .push_line_addr(head_line_addr),
    .push_slot(log_slot),
    .queue_full(work_full),
    .head_valid(work_head_valid),
    .head_slot(work_head_slot),
    .lk_busy(lk_index),
    .lk_line_addr(lk_addr_q),
    .lk_set(lk_set),
    .lk_match(work_match),
    .lk_match_pick(work_match_pick),
    .lk_way_valid(lk_way_valid),
    .lk2_pick(lk2_pick),
    .lk2_pick_slot(lk2_pick_slot),
    .release_valid(release_q),
    .release_slot(release_slot),
    .release_set(release_set),
    .drain_go(drain_go),
    .drain_slot(drain_slot),
    .index_ce(unit_index_ce),
    .index_we(unit_index_we),
    .index_addr(unit_index_addr),
    .index_wdata(index_wdata),
    .index_rdata(index_rdata),
    .work_waiting(index_waiting),
    .work_cycles(index_cycles)
  );

  // lookup pipeline
  wab_bank_lookup u_lookup (
    .clk(clk),
    .rst_q(rst_q),
    .scan_en(scan_en),
    .seed(seed_q),
    .lk_valid_q(lk_valid_q),
    .lk_addr_q(lk_addr_q),
    .lk_set(lk_set),
    .queue_match(queue_match),
    .queue_match_entry(queue_match_entry),
    .work_match(work_match),
    .work_match_pick(work_match_pick),
    .way_valid(lk_way_valid),
    .lk2_pick(lk2_pick),
    .lk2_pick_slot(lk2_pick_slot),
    .log_go(log_go),
    .log_entry(head_entry),
    .log_slot(log_slot),
    .index_rdata(index_rdata),
    .line_read(lk_line_read),
    .line_slot(lk_line_slot),
    .line_claim(lk_line_claim),
    .queue_select(queue_select),
    .queue_entry(queue_entry),
    .queued_hit(lk_queued_hit),
    .line_rdata(line_rdata),
    .queue_line(queue_line),
    .lk_hit(lk_hit),
    .lk_miss(lk_miss),
    .lk_data(lk_data)
  );

  // log control
  wab_bank_log u_log (
    .clk(clk),
    .rst_q(rst_q),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .work_full(work_full),
    .work_head_valid(work_head_valid),
    .work_head_slot(work_head_slot),
    .lk_busy(lk_index),
    .lk_line_read(lk_line_read),
    .lk_line_slot(lk_line_slot),
    .lk_line_claim(lk_line_claim),
    .lk_queued_hit(lk_queued_hit),
    .index_waiting(index_waiting),
    .index_cycles(index_cycles),
    .drain_owed(drain_owed),
    .drain_lines(drain_lines),
    .grant_q(grant_q),
    .release_q(release_q),
    .log_go(log_go),
    .log_slot(log_slot),
    .drain_go(drain_go),
    .drain_slot(drain_slot),
    .release_slot(release_slot),
    .line_ce(line_ce),
    .line_we(line_we),
    .line_addr(line_addr),
    .meta_ce(meta_ce),
    .meta_we(meta_we),
    .meta_addr(meta_addr),
    .wr_credit(wr_credit),
    .rd_hold(rd_hold)
  );

  // drain buffer and bus
  wab_bank_drain u_drain (
    .clk(clk),
    .rst_q(rst_q),
    .scan_en(scan_en),
    .seed(seed_q),
    .drain_go(drain_go),
    .drain_slot(drain_slot),
    .line_rdata(line_rdata),
    .meta_rdata(meta_rdata),
    .drain_lines(drain_lines),
    .drain_req_q(drain_req_q),
    .drain_owed(drain_owed),
    .grant_q(grant_q),
    .release_slot(release_slot),
    .release_set(release_set),
    .drain_ready(drain_ready),
    .drain_valid(drain_valid),
    .drain_kind(drain_kind),
    .drain_line_addr(drain_line_addr),
    .drain_id(drain_id),
    .drain_data(drain_data)
  );

  // data and metadata macros
  assign line_wdata = queue_line;
  assign meta_wdata = {2'b00, head_kind, head_eidx, head_id, head_line_addr};

  wab_sram_line u_data0 (
    .clk(clk),
    .ce(line_ce),
    .we(line_we),
    .addr(line_addr),
    .wdata(line_wdata[127:0]),
    .rdata(line_rdata[127:0])
  );

  wab_sram_line u_data1 (
    .clk(clk),
    .ce(line_ce),
    .we(line_we),
    .addr(line_addr),
    .wdata(line_wdata[255:128]),
    .rdata(line_rdata[255:128])
  );

  wab_sram_line u_data2 (
    .clk(clk),
    .ce(line_ce),
    .we(line_we),
    .addr(line_addr),
    .wdata(line_wdata[383:256]),
    .rdata(line_rdata[383:256])
  );

  wab_sram_line u_data3 (
    .clk(clk),
    .ce(line_ce),
    .we(line_we),
    .addr(line_addr),
    .wdata(line_wdata[511:384]),
    .rdata(line_rdata[511:384])
  );

  wab_sram_meta u_meta (
    .clk(clk),
    .ce(meta_ce),
    .we(meta_we),
    .addr(meta_addr),
    .wdata(meta_wdata),
    .rdata(meta_rdata)
  );

  // index macro, the set read of a lookup that needs it comes first
  assign index_ce = lk_index || unit_index_ce;
  assign index_addr = lk_index ? lk_set : unit_index_addr;

  wab_sram_index u_index (
    .clk(clk),
    .ce(index_ce),
    .we(unit_index_we),
    .addr(index_addr),
    .wdata(index_wdata),
    .rdata(index_rdata)
  );

endmodule
