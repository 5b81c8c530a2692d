// Log store control of a bank: slot pointers, macro arbitration and read hold
//
// The log is a ring of slots written at the tail in arrival order, read for draining at the
// drain pointer and freed at the release pointer. Every data and metadata macro cycle goes to
// a lookup hit first. After that a drain read that the sequencer already waits for comes
// before the log write of the write-queue head, and any other drain read comes after it. A hit
// on a line that is still in the write queue reads no macro: for one cycle it takes the write
// queue's read port, which a log write of another entry needs, so drain reads go on beside it.
// When waiting work on the index macro, or on the data macros, has yielded to lookups four
// cycles in a row, we ask the top to hold reads off for long enough that every kind of
// waiting work gets its macro cycles once the lookups already accepted have passed.
module wab_bank_log
  import wab_pkg::*;
#(
  parameter int SLOT_W = $clog2(SLOTS),
  parameter int LINES_W = $clog2(DRAIN_LINES + 1)
) (
  input  logic              clk,
  input  logic              rst_q,

  // write-queue head and index-work queue
  input  logic              head_valid,
  input  logic              head_kind,
  input  logic              work_full,
  input  logic              work_head_valid,
  input  logic [SLOT_W-1:0] work_head_slot,

  // lookups
  input  logic              lk_busy,
  input  logic              lk_line_read,
  input  logic [SLOT_W-1:0] lk_line_slot,
  input  logic              lk_line_claim,
  input  logic              lk_queued_hit,

  // index work waiting for the index macro
  input  logic              index_waiting,
  input  logic [1:0]        index_cycles,

  // drain and release
  input  logic              drain_owed,
  input  logic [LINES_W-1:0] drain_lines,
  input  logic              grant_q,
  input  logic              release_q,

  output logic              log_go,
  output logic [SLOT_W-1:0] log_slot,
  output logic              drain_go,
  output logic [SLOT_W-1:0] drain_slot,
  output logic [SLOT_W-1:0] release_slot,

  // data and metadata macros
  output logic              line_ce,
  output logic              line_we,
  output logic [SLOT_W-1:0] line_addr,
  output logic              meta_ce,
  output logic              meta_we,
  output logic [SLOT_W-1:0] meta_addr,

  // bank outputs
  output logic              wr_credit,
  output logic              rd_hold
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

  localparam int PTR_W = SLOT_W + 1;

  // pointers, with one wrap bit
  logic [PTR_W-1:0] log_tail;
  logic [PTR_W-1:0] drain_ptr;
  logic [PTR_W-1:0] release_ptr;

  // Two counts repeat pointer differences, so that the log write and drain read decisions
  // start from single flops: slots written and not yet free for reuse, and slots drained and
  // not yet released. A released slot leaves slots_used three cycles after its release, so a
  // lookup that read its index before the release still reads the old line.
  logic [PTR_W-1:0] slots_used;
  logic [PTR_W-1:0] drained_unreleased;
  logic release_d1;
  logic release_d2;

  logic log_full;
  logic log_ready;
  logic slot_done;
  logic drain_room;
  logic drain_ready_work;

  assign log_full = slots_used[SLOT_W];
  assign log_ready = head_valid && !log_full && (head_kind || !work_full);
  logic drain_first;

  assign log_go = log_ready && !lk_line_claim && !drain_first;

  // The index-work queue holds slots in log order, so the oldest undrained slot is not done
  // exactly when it is at the head of that queue.
  assign slot_done = (drain_ptr != log_tail) && !(work_head_valid && (work_head_slot == drain_ptr[SLOT_W-1:0]));
  // Slots are read ahead of their requests, which come in log order. A line granted in this
  // cycle leaves the buffer at the edge of the read, so it frees its place for the read.
  assign drain_room = ((drain_lines - LINES_W'(grant_q)) < LINES_W'(DRAIN_LINES)) && (drained_unreleased < PTR_W'(DRAIN_AHEAD));
  assign drain_ready_work = slot_done && drain_room;
  // A drain read waits only for a lookup that reads the data macros, and for a log write
  // unless the sequencer already waits for its line.
  assign drain_first = drain_ready_work && drain_owed;
  assign drain_go = drain_ready_work && !lk_line_read && !log_go;

  assign log_slot = log_tail[SLOT_W-1:0];
  assign drain_slot = drain_ptr[SLOT_W-1:0];
  assign release_slot = release_ptr[SLOT_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      log_tail <= '0;
      drain_ptr <= '0;
      release_ptr <= '0;
      release_d1 <= 1'b0;
      release_d2 <= 1'b0;
      slots_used <= '0;
      drained_unreleased <= '0;
    end else begin
      slots_used <= slots_used + PTR_W'(log_go) - PTR_W'(release_d2);
      drained_unreleased <= drained_unreleased + PTR_W'(drain_go) - PTR_W'(release_q);
      if (log_go) begin
        log_tail <= log_tail + 1'b1;
      end
      if (drain_go) begin
        drain_ptr <= drain_ptr + 1'b1;
      end
      if (release_q) begin
        release_ptr <= release_ptr + 1'b1;
      end
      release_d1 <= release_q;
      release_d2 <= release_d1;
    end
  end

  // macro ports
  assign line_ce = lk_line_read || log_go || drain_go;
  assign line_we = log_go;
  assign meta_ce = log_go || drain_go;
  assign meta_we = log_go;

  always_comb begin
    if (lk_line_read) begin
      line_addr = lk_line_slot;
    end else if (log_go) begin
      line_addr = log_slot;
    end else begin
      line_addr = drain_slot;
    end
  end

  assign meta_addr = log_go ? log_slot : drain_slot;

  // write credit
  logic wr_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      wr_credit_q <= 1'b0;
    end else begin
      wr_credit_q <= log_go;
    end
  end

  assign wr_credit = wr_credit_q;

  // read hold
  logic log_yield;
  logic drain_yield;
  logic index_yield;
  logic line_yield;
  logic log_waiting;
  logic drain_waiting;
  logic [1:0] line_cycles;
  logic [1:0] hold_cycles;
  logic [1:0] line_run;
  logic [1:0] index_run;
  logic [1:0] hold_left;
  logic hold_start;
  logic rd_hold_q;

  assign log_yield = log_ready && lk_line_claim;
  assign drain_yield = drain_ready_work && drain_owed && lk_line_read;
  assign index_yield = index_waiting && lk_busy;
  assign line_yield = log_yield || drain_yield;

  // The hold is sized for the work that will be waiting once the index update has run, so a
  // log write stalled on a full index-work queue and a drain read stalled on the undone head
  // slot both count. A hit on a queued line claims the port a cycle later than a hit in the
  // log, so while such hits are in the pipeline we add a cycle for one that may be accepted
  // just before the hold takes effect.
  assign log_waiting = head_valid && !log_full;
  assign drain_waiting = drain_owed && (drain_ptr != log_tail) && drain_room;
  assign line_cycles = lk_line_claim ? 2'(log_waiting) + 2'(drain_waiting) : 2'd0;

  always_comb begin
    hold_cycles = line_cycles + 2'((line_cycles != '0) && lk_queued_hit);
    if (index_yield && (index_cycles > hold_cycles)) begin
      hold_cycles = index_cycles;
    end
  end

  // Yields are counted for each macro on its own, since work on one macro goes on while
  // lookups hold the other.
  assign hold_start = ((line_yield && (line_run == 2'd3)) || (index_yield && (index_run == 2'd3))) && !rd_hold_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      line_run <= '0;
      index_run <= '0;
      hold_left <= '0;
      rd_hold_q <= 1'b0;
    end else begin
      if (!line_yield || rd_hold_q || hold_start) begin
        line_run <= '0;
      end else begin
        line_run <= line_run + 1'b1;
      end
      if (!index_yield || rd_hold_q || hold_start) begin
        index_run <= '0;
      end else begin
        index_run <= index_run + 1'b1;
      end
      if (hold_start) begin
        rd_hold_q <= 1'b1;
        hold_left <= hold_cycles - 1'b1;
      end else if (hold_left != '0) begin
        rd_hold_q <= 1'b1;
        hold_left <= hold_left - 1'b1;
      end else begin
        rd_hold_q <= 1'b0;
      end
    end
  end

  assign rd_hold = rd_hold_q;

  // log checks
  logic [PTR_W-1:0] sent_ptr;

  assign sent_ptr = drain_ptr - PTR_W'(drain_lines);

  always_ff @(posedge clk) begin
    if (rst_q && checks_armed) begin
      if (drain_go) begin
        assert (slot_done)
          else $error("log: drain pointer passed slot %0d before it was done", drain_slot);
      end
      assert (slots_used == (log_tail - release_ptr + PTR_W'(release_d1) + PTR_W'(release_d2)))
        else $error("log: slot count out of step with the pointers");
      assert (drained_unreleased == (drain_ptr - release_ptr))
        else $error("log: drained count out of step with the pointers");
      if (hold_start) begin
        assert (hold_cycles != '0)
          else $error("log: read hold started with no waiting work");
      end
      if (release_q) begin
        assert (sent_ptr != release_ptr)
          else $error("log: release of slot %0d, which was not drained", release_slot);
      end
    end
  end

endmodule
