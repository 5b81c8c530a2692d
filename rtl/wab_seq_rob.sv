// An entry is taken at selection in selection order and keeps the epoch number and the bank.
// Each cycle we grant the bank whose oldest ungranted entry is oldest, among the banks that
// have a line waiting in their drain buffer, and track the grant for the three edges until its
// line is in the drain input register. The head entry leaves for the media register once its
// line is in the buffer or in the drain input register.
module wab_seq_rob
  import wab_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_q,

  input  logic                  alloc,
  input  logic [1:0]            alloc_bank,
  input  logic [EPOCH_W-1:0]    alloc_epoch,
  output logic                  rob_free,

  input  logic [BANKS-1:0]      drain_ready,
  output logic [BANKS-1:0]      drain_grant,

  output logic                  arrive_expected,
  output logic                  arrive_valid,
  output logic [ROB_LINES-1:0]  arrive_onehot,

  input  logic                  pop,
  output logic                  head_ready,
  output logic                  head_bypass,
  output logic [ROB_LINES-1:0]  head_onehot,
  output logic [1:0]            head_bank,
  output logic [EPOCH_W-1:0]    head_epoch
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

  localparam int OCC_W = $clog2(ROB_LINES + 1);
  localparam int LINES_W = $clog2(DRAIN_LINES + 1);

  function automatic logic [ROB_LINES-1:0] rotate_one(input logic [ROB_LINES-1:0] onehot);
    return {onehot[ROB_LINES-2:0], onehot[ROB_LINES-1]};
  endfunction

  function automatic logic [ROB_LINES-1:0] first_set(input logic [ROB_LINES-1:0] mask);
    logic [ROB_LINES-1:0] found;
    found = '0;
    for (int i = ROB_LINES - 1; i >= 0; i--) begin
      if (mask[i]) begin
        found = '0;
        found[i] = 1'b1;
      end
    end
    return found;
  endfunction

  // entries
  logic [ROB_LINES-1:0]        valid_q;
  logic [ROB_LINES-1:0]        granted_q;
  logic [ROB_LINES-1:0]        filled_q;
  logic [1:0]                  bank_q [ROB_LINES];
  logic [EPOCH_W-1:0]          epoch_q [ROB_LINES];

  // pointers
  logic [ROB_LINES-1:0]        head_q;
  logic [ROB_LINES-1:0]        head_onward_q;
  logic [ROB_LINES-1:0]        tail_q;
  logic [OCC_W-1:0]            occupancy_q;
  logic                        rob_free_q;

  // drain side
  logic [BANKS-1:0][LINES_W-1:0] lines_q;
  logic [BANKS-1:0]            grant_q;
  logic [2:0]                  flight_valid_q;
  logic [ROB_LINES-1:0]        flight_entry_q [3];

  assign rob_free = rob_free_q;
  assign drain_grant = grant_q;
  assign head_onehot = head_q;

  // oldest ungranted entry of a bank with a line waiting
  logic [BANKS-1:0]     line_waiting;
  logic [ROB_LINES-1:0] want;
  logic [ROB_LINES-1:0] pick;
  logic                 grant_valid;
  logic [1:0]           grant_bank;
  logic [BANKS-1:0]     grant_onehot;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      line_waiting[b] = lines_q[b] != '0;
    end
    for (int i = 0; i < ROB_LINES; i++) begin
      want[i] = valid_q[i] && !granted_q[i] && line_waiting[bank_q[i]];
    end
  end

  assign pick = (|(want & head_onward_q)) ? first_set(want & head_onward_q) : first_set(want);
  assign grant_valid = |want;

  always_comb begin
    grant_bank = '0;
    for (int i = 0; i < ROB_LINES; i++) begin
      grant_bank = grant_bank | (bank_q[i] & {2{pick[i]}});
    end
    grant_onehot = '0;
    grant_onehot[grant_bank] = grant_valid;
  end

  // head
  logic [ROB_LINES-1:0] arriving;

  logic                 arrive_valid_q;
  logic [ROB_LINES-1:0] arrive_onehot_q;

  assign arrive_expected = flight_valid_q[2];
  assign arrive_valid = arrive_valid_q;
  assign arriving = arrive_onehot_q & {ROB_LINES{arrive_valid_q}};
  assign arrive_onehot = arrive_onehot_q;
  assign head_ready = |(head_q & valid_q & (filled_q | arriving));
  assign head_bypass = !(|(head_q & filled_q));

  always_comb begin
    head_bank = '0;
    head_epoch = '0;
    for (int i = 0; i < ROB_LINES; i++) begin
      head_bank = head_bank | (bank_q[i] & {2{head_q[i]}});
      head_epoch = head_epoch | (epoch_q[i] & {EPOCH_W{head_q[i]}});
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    for (int i = 0; i < ROB_LINES; i++) begin
      if (!rst_q) begin
        valid_q[i] <= 1'b0;
        granted_q[i] <= 1'b0;
        filled_q[i] <= 1'b0;
      end else if (alloc && tail_q[i]) begin
        valid_q[i] <= 1'b1;
        granted_q[i] <= 1'b0;
        filled_q[i] <= 1'b0;
      end else if (pop && head_q[i]) begin
        valid_q[i] <= 1'b0;
        filled_q[i] <= 1'b0;
      end else begin
        if (grant_valid && pick[i]) begin
          granted_q[i] <= 1'b1;
        end
        if (arriving[i]) begin
          filled_q[i] <= 1'b1;
        end
      end
      if (alloc && tail_q[i]) begin
        bank_q[i] <= alloc_bank;
        epoch_q[i] <= alloc_epoch;
      end
    end
  end

  // pointers and occupancy, counted ahead of the late pop
  logic [OCC_W-1:0] occupancy_plus;
  logic [OCC_W-1:0] occupancy_minus;

  assign occupancy_plus = occupancy_q + 1'b1;
  assign occupancy_minus = occupancy_q - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      head_q <= ROB_LINES'(1);
      head_onward_q <= '1;
      tail_q <= ROB_LINES'(1);
      occupancy_q <= '0;
      rob_free_q <= 1'b0;
    end else begin
      if (pop) begin
        head_q <= rotate_one(head_q);
        head_onward_q <= head_q[ROB_LINES-1] ? '1 : (head_onward_q & ~head_q);
      end
      if (alloc) begin
        tail_q <= rotate_one(tail_q);
      end
      case ({alloc, pop})
        2'b10: begin
          occupancy_q <= occupancy_plus;
          rob_free_q <= occupancy_q < OCC_W'(ROB_LINES - 1);
        end
        2'b01: begin
          occupancy_q <= occupancy_minus;
          rob_free_q <= 1'b1;
        end
        default: begin
          rob_free_q <= occupancy_q < OCC_W'(ROB_LINES);
        end
      endcase
    end
  end

  // drain buffer lines and grants in flight
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      lines_q <= '0;
      grant_q <= '0;
      flight_valid_q <= '0;
      arrive_valid_q <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        lines_q[b] <= lines_q[b] + LINES_W'(drain_ready[b]) - LINES_W'(grant_onehot[b]);
      end
      grant_q <= grant_onehot;
      flight_valid_q <= {flight_valid_q[1:0], grant_valid};
      arrive_valid_q <= flight_valid_q[2];
    end
    flight_entry_q[0] <= pick;
    flight_entry_q[1] <= flight_entry_q[0];
    flight_entry_q[2] <= flight_entry_q[1];
    arrive_onehot_q <= flight_entry_q[2];
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_q && checks_armed) begin
      assert (!alloc || rob_free_q) else $error("reorder buffer allocation while full");
      assert (!pop || head_ready) else $error("reorder buffer pop without a line");
      for (int b = 0; b < BANKS; b++) begin
        assert ((lines_q[b] + LINES_W'(drain_ready[b])) <= LINES_W'(DRAIN_LINES)) else $error("more drain-ready lines than the bank buffer holds");
      end
    end
  end

endmodule
