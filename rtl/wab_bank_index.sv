// Index of a log bank: index-work queue, set update and way state
//
// Redo records enter the index-work queue at their log write and are installed one at a time
// in log order: a set read, then a set write that replaces the way holding the same line or
// takes a free way. A record stays at the queue head until its set write, so the lookup
// compare sees it throughout. Way valid bits and each slot's way and indexed bit are flops, so
// a release clears a way without touching the macro.
module wab_bank_index
  import wab_pkg::*;
#(
  parameter int SLOT_W = $clog2(SLOTS),
  parameter int SET_W = $clog2(SETS),
  parameter int WAY_W = $clog2(WAYS),
  parameter int IQ_W = $clog2(IQ_RECORDS)
) (
  input  logic               clk,
  input  logic               rst_q,
  input  logic               scan_en,
  input  logic [SEED_W-1:0]  seed,

  // records entering the index-work queue
  input  logic               push,
  input  logic [LADDR_W-1:0] push_line_addr,
  input  logic [SLOT_W-1:0]  push_slot,
  output logic               queue_full,
  output logic               head_valid,
  output logic [SLOT_W-1:0]  head_slot,

  // lookup side, lk_busy means the lookup takes the macro at the next edge
  input  logic               lk_busy,
  input  logic [LADDR_W-1:0] lk_line_addr,
  input  logic [SET_W-1:0]   lk_set,
  output logic               lk_match,
  output logic [IQ_RECORDS-1:0] lk_match_pick,
  output logic [WAYS-1:0]    lk_way_valid,

  // slot of the record picked one cycle earlier, which stays queued in this cycle
  input  logic [IQ_RECORDS-1:0] lk2_pick,
  output logic [SLOT_W-1:0]  lk2_pick_slot,

  // release of a drained slot
  input  logic               release_valid,
  input  logic [SLOT_W-1:0]  release_slot,
  input  logic [SET_W-1:0]   release_set,

  // drain reads, checked against the queued records
  input  logic               drain_go,
  input  logic [SLOT_W-1:0]  drain_slot,

  // own macro accesses
  output logic               index_ce,
  output logic               index_we,
  output logic [SET_W-1:0]   index_addr,
  output logic [64*WAYS-1:0] index_wdata,
  input  logic [64*WAYS-1:0] index_rdata,

  // index work waiting for the macro, and the macro cycles it needs
  output logic               work_waiting,
  output logic [1:0]         work_cycles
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

  localparam int WAY_BITS = LADDR_W + SLOT_W;

  // index-work queue
  logic [IQ_W-1:0] queue_head;
  logic [IQ_W-1:0] queue_tail;
  logic [IQ_RECORDS-1:0] queue_valid;
  logic [IQ_W:0] queue_count;
  logic [LADDR_W-1:0] queue_addr [IQ_RECORDS];
  logic [SLOT_W-1:0] queue_slot [IQ_RECORDS];
  logic pop;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_valid <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + (IQ_W + 1)'(push) - (IQ_W + 1)'(pop);
      if (push) begin
        queue_tail <= queue_tail + 1'b1;
        queue_valid[queue_tail] <= 1'b1;
      end
      if (pop) begin
        queue_head <= queue_head + 1'b1;
        queue_valid[queue_head] <= 1'b0;
      end
    end
  end

  // queued records, one clock gate per record
  for (genvar i = 0; i < IQ_RECORDS; i++) begin : g_queue
    logic load;
    logic gated_clk;
    logic [LADDR_W-1:0] addr_q;
    logic [SLOT_W-1:0] slot_q;

    assign load = push && (queue_tail == IQ_W'(i));

    wab_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      addr_q <= push_line_addr;
      slot_q <= push_slot;
    end

    assign queue_addr[i] = addr_q;
    assign queue_slot[i] = slot_q;
  end

  // The head's slot and set are kept in their own flops, off the queue read muxes, because
  // the drain decision and the set read address both start from them.
  logic [IQ_W-1:0] queue_next;
  logic [SLOT_W-1:0] head_slot_q;
  logic [SET_W-1:0] head_set_q;

  assign queue_next = queue_head + 1'b1;

  always_ff @(posedge clk) begin
    if (pop && queue_valid[queue_next]) begin
      head_slot_q <= queue_slot[queue_next];
      head_set_q <= set_of(queue_addr[queue_next], seed);
    end else if (pop || !head_valid) begin
      head_slot_q <= push_slot;
      head_set_q <= set_of(push_line_addr, seed);
    end
  end

  assign queue_full = queue_count[IQ_W];
  assign head_valid = queue_valid[queue_head];
  assign head_slot = head_slot_q;

  // newest matching queued record
  logic [IQ_RECORDS-1:0] match;
  logic [IQ_RECORDS-1:0] match_young;
  logic [IQ_RECORDS-1:0] match_pick;

  always_comb begin
    for (int i = 0; i < IQ_RECORDS; i++) begin
      match[i] = queue_valid[i] && (queue_addr[i] == lk_line_addr);
      match_young[i] = match[i] && (IQ_W'(i) < queue_head);
    end
    match_pick = (match_young != '0) ? match_young : match;
    lk_match = (match != '0);
    for (int i = 0; i < IQ_RECORDS; i++) begin
      lk_match_pick[i] = match_pick[i] && ((match_pick >> (i + 1)) == '0);
    end
  end

  always_comb begin
    lk2_pick_slot = '0;
    for (int i = 0; i < IQ_RECORDS; i++) begin
      lk2_pick_slot = lk2_pick_slot | (lk2_pick[i] ? queue_slot[i] : '0);
    end
  end

  // way state
  logic [WAYS-1:0] way_valid [SETS];
  logic [WAY_W-1:0] slot_way [SLOTS];
  logic [SLOTS-1:0] slot_indexed;

  assign lk_way_valid = way_valid[lk_set];

  // set update steps
  logic step_read;
  logic step_held;
  logic [LADDR_W-1:0] work_addr;
  logic [SLOT_W-1:0] work_slot;
  logic [SET_W-1:0] work_set;
  logic [WAY_BITS-1:0] held_way [WAYS];
  logic read_go;
  logic write_go;

  assign read_go = !step_read && !step_held && head_valid && !lk_busy;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      step_read <= 1'b0;
      step_held <= 1'b0;
    end else begin
      step_read <= read_go;
      if (write_go) begin
        step_held <= 1'b0;
      end else if (step_read) begin
        step_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      work_addr <= queue_addr[queue_head];
      work_slot <= head_slot_q;
      work_set <= head_set_q;
    end
  end

  // supersede check and way choice
  logic [WAY_BITS-1:0] word_way [WAYS];
  logic [WAYS-1:0] live;
  logic [WAYS-1:0] same_line;
  logic [WAYS-1:0] free;
  logic [WAYS-1:0] first_free;
  logic [WAYS-1:0] chosen;
  logic [WAY_W-1:0] chosen_way;
  logic supersede;
  logic [SLOT_W-1:0] old_slot;
  logic can_write;

  always_comb begin
    live = way_valid[work_set];
    for (int w = 0; w < WAYS; w++) begin
      word_way[w] = step_read ? index_rdata[64*w +: WAY_BITS] : held_way[w];
      same_line[w] = live[w] && (word_way[w][LADDR_W-1:0] == work_addr);
    end
    free = ~live;
    first_free = free & (~free + 1'b1);
    supersede = (same_line != '0);
    chosen = supersede ? same_line : first_free;
    can_write = (step_read || step_held) && (chosen != '0);
    chosen_way = '0;
    old_slot = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (chosen[w]) begin
        chosen_way = WAY_W'(w);
      end
      if (same_line[w]) begin
        old_slot = word_way[w][LADDR_W +: SLOT_W];
      end
    end
  end

  assign write_go = can_write && !lk_busy;
  assign pop = write_go;

  // The set words are held from the read step, behind a clock gate of their own.
  logic held_clk;

  wab_clock_gate u_held_gate (
    .clk(clk),
    .enable(step_read),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int w = 0; w < WAYS; w++) begin
      held_way[w] <= word_way[w];
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      index_wdata[64*w +: 64] = {(64 - WAY_BITS)'(0), chosen[w] ? {work_slot, work_addr} : word_way[w]};
    end
  end

  assign index_ce = read_go || write_go;
  assign index_we = write_go;
  assign index_addr = read_go ? head_set_q : work_set;

  // way valid and slot flops
  // A release and a set write can meet on one way when the write supersedes the released
  // record. The write comes last here, so the way stays valid.
  logic release_indexed;
  logic [WAY_W-1:0] release_way;

  assign release_indexed = release_valid && slot_indexed[release_slot];
  assign release_way = slot_way[release_slot];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      for (int s = 0; s < SETS; s++) begin
        way_valid[s] <= '0;
      end
      slot_indexed <= '0;
    end else begin
      if (release_indexed) begin
        way_valid[release_set][release_way] <= 1'b0;
        slot_indexed[release_slot] <= 1'b0;
      end
      if (write_go) begin
        if (supersede) begin
          slot_indexed[old_slot] <= 1'b0;
        end
        way_valid[work_set][chosen_way] <= 1'b1;
        slot_indexed[work_slot] <= 1'b1;
      end
    end
  end

  // Slot ways in four groups by the slot's upper bits, each behind a clock gate. A set write
  // comes only in a set step, so the gate of the work slot's group is open for the whole
  // step, from flops, and write_go picks the edge.
  localparam int WAY_GROUPS = 4;
  localparam int GROUP_W = $clog2(WAY_GROUPS);
  localparam int GROUP_SLOTS = SLOTS / WAY_GROUPS;

  logic [GROUP_W-1:0] work_group;
  logic [SLOT_W-GROUP_W-1:0] work_member;

  assign work_group = work_slot[SLOT_W-1 -: GROUP_W];
  assign work_member = work_slot[SLOT_W-GROUP_W-1:0];

  for (genvar g = 0; g < WAY_GROUPS; g++) begin : g_slot_way
    logic step_here;
    logic gated_clk;
    logic [WAY_W-1:0] way_q [GROUP_SLOTS];

    assign step_here = (step_read || step_held) && (work_group == GROUP_W'(g));

    wab_clock_gate u_gate (
      .clk(clk),
      .enable(step_here),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (write_go && (work_group == GROUP_W'(g))) begin
        way_q[work_member] <= chosen_way;
      end
    end

    for (genvar m = 0; m < GROUP_SLOTS; m++) begin : g_member
      assign slot_way[g * GROUP_SLOTS + m] = way_q[m];
    end
  end

  // waiting work
  assign work_waiting = (!step_read && !step_held && head_valid) || can_write;
  assign work_cycles = (step_read || step_held) ? 2'd1 : 2'd2;

  // index checks
  always_ff @(posedge clk) begin
    if (rst_q && checks_armed) begin
      assert (!(push && queue_full))
        else $error("index: record pushed into a full index-work queue");
      assert (queue_full == queue_valid[queue_tail])
        else $error("index: queue count out of step with the valid bits");
      if (head_valid) begin
        assert (head_slot_q == queue_slot[queue_head])
          else $error("index: head slot flops out of step with the queue");
      end
      if (write_go) begin
        assert ((same_line & (same_line - 1'b1)) == '0)
          else $error("index: two valid ways of set %0d hold one line", work_set);
        assert (supersede || !live[chosen_way])
          else $error("index: way %0d of set %0d allocated twice", chosen_way, work_set);
        assert (!slot_indexed[work_slot])
          else $error("index: slot %0d indexed twice", work_slot);
      end
      for (int i = 0; i < IQ_RECORDS; i++) begin
        assert (!(drain_go && queue_valid[i] && (queue_slot[i] == drain_slot)))
          else $error("index: slot %0d drained before its index update", drain_slot);
      end
    end
  end

endmodule
