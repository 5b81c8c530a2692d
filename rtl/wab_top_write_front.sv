// Host write front end of the top.
// Every write input is captured at the port, and in the next cycle the write is decoded and
// checked against the current epoch. A record that passes goes to its bank and its descriptor
// to the sequencer in that same cycle, a stale record or close packet is dropped with an error
// bit, and a config packet is handed to the config registers.
module wab_top_write_front
  import wab_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_q,
  input  logic                 scan_en,

  input  logic                 host_wr_valid,
  input  logic                 host_wr_ready,
  input  logic [1:0]           host_wr_kind,
  input  logic [ADDR_W-1:0]    host_wr_addr,
  input  logic [ID_W-1:0]      host_wr_id,
  input  logic [EPOCH_W-1:0]   host_wr_epoch,
  input  logic [LINE_W-1:0]    host_wr_data,

  input  logic [SEED_W-1:0]    seed,

  output logic [BANKS-1:0]     bank_wr_valid,
  output logic [BANKS-1:0]     bank_claim,
  output logic                 entry_claim,
  output logic                 wr_kind,
  output logic [LADDR_W-1:0]   wr_line_addr,
  output logic [ID_W-1:0]      wr_id,
  output logic [EIDX_W-1:0]    wr_eidx,
  output logic [LINE_W-1:0]    wr_data,

  output logic                 desc_valid,
  output logic [1:0]           desc_bank,
  output logic                 desc_kind,
  output logic [EIDX_W-1:0]    desc_eidx,
  output logic                 ep_open,
  output logic [EPOCH_W-1:0]   ep_number,
  output logic                 ep_close,

  output logic                 cfg_valid,
  output logic [7:0]           cfg_register,
  output logic [SEED_W-1:0]    cfg_value,
  output logic                 err_stale_epoch,
  output logic                 err_bad_close
);

  // input register
  logic               in_valid_q;
  logic               in_ready_q;
  logic [1:0]         in_kind_q;
  logic [LADDR_W-1:0] in_line_q;
  logic [ID_W-1:0]    in_id_q;
  logic [EPOCH_W-1:0] in_epoch_q;
  logic [LINE_W-1:0]  in_data_q;
  logic               input_clk;

  // The ready the host saw is registered beside its valid, so the valid pin
  // feeds a flop with no gate in front and the handshake is rebuilt here.
  always_ff @(posedge clk) begin
    in_valid_q <= host_wr_valid;
    if (!rst_q) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= host_wr_ready;
    end
  end

  // The gate enable comes straight from the valid pin, so the payload loads
  // only in cycles that offer a write.
  wab_clock_gate u_input_gate (
    .clk(clk),
    .enable(host_wr_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_kind_q <= host_wr_kind;
    in_line_q <= host_wr_addr[ADDR_W-1:6];
    in_id_q <= host_wr_id;
    in_epoch_q <= host_wr_epoch;
    in_data_q <= host_wr_data;
  end

  // Magnitude compare as a tree of (less, equal) pairs, bit 0 first.
  localparam int LOW_W = EPOCH_W - 1;

  function automatic logic less_than(input logic [LOW_W-1:0] a, input logic [LOW_W-1:0] b);
    logic [2*LOW_W-1:0] less;
    logic [2*LOW_W-1:0] equal;
    int count;
    count = LOW_W;
    less = '0;
    equal = '0;
    for (int i = 0; i < LOW_W; i++) begin
      less[i] = !a[i] && b[i];
      equal[i] = a[i] == b[i];
    end
    while (count > 1) begin
      for (int i = 0; i < count / 2; i++) begin
        less[i] = less[2*i+1] || (equal[2*i+1] && less[2*i]);
        equal[i] = equal[2*i+1] && equal[2*i];
      end
      if (count % 2 == 1) begin
        less[count/2] = less[count-1];
        equal[count/2] = equal[count-1];
      end
      count = (count + 1) / 2;
    end
    return less[0];
  endfunction

  // kind decode
  logic taken;
  logic is_record;
  logic is_config;
  logic is_close;

  assign taken = in_valid_q && in_ready_q;
  assign is_record = (in_kind_q == KIND_REDO) || (in_kind_q == KIND_UNDO);
  assign is_config = in_kind_q == KIND_CONFIG;
  assign is_close = in_kind_q == KIND_CLOSE;

  // current epoch
  logic               have_epoch_q;
  logic               cur_closed_q;
  logic [EPOCH_W-1:0] cur_epoch_q;
  logic [EIDX_W-1:0]  cur_eidx_q;
  logic [EIDX_W-1:0]  next_eidx_q;

  // epoch decision
  logic same_epoch;
  logic below;
  logic newer_epoch;
  logic cur_open;
  logic open_epoch;
  logic keep_epoch;
  logic send;
  logic close_epoch;

  assign same_epoch = in_epoch_q == cur_epoch_q;

  // Same result as epoch_newer, written as the sign of the difference so the
  // compare stays a few levels deep: the top bits and the lower bits' borrow.
  assign below = less_than(in_epoch_q[EPOCH_W-2:0], cur_epoch_q[EPOCH_W-2:0]);
  assign newer_epoch = !same_epoch && !(in_epoch_q[EPOCH_W-1] ^ cur_epoch_q[EPOCH_W-1] ^ below);
  assign cur_open = have_epoch_q && !cur_closed_q;

  assign open_epoch = taken && is_record && (!have_epoch_q || newer_epoch);
  assign keep_epoch = taken && is_record && cur_open && same_epoch;
  assign send = open_epoch || keep_epoch;
  assign close_epoch = taken && is_close && cur_open && same_epoch;

  assign err_stale_epoch = taken && is_record && !send;
  assign err_bad_close = taken && is_close && !close_epoch;

  // Table entries are taken in ring order from entry 0 after reset, the
  // same order in which the sequencer allocates them on ep_open.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      have_epoch_q <= 1'b0;
      cur_closed_q <= 1'b0;
      cur_epoch_q <= '0;
      cur_eidx_q <= '0;
      next_eidx_q <= '0;
    end else if (open_epoch) begin
      have_epoch_q <= 1'b1;
      cur_closed_q <= 1'b0;
      cur_epoch_q <= in_epoch_q;
      cur_eidx_q <= next_eidx_q;
      if (next_eidx_q == EIDX_W'(EPOCHS - 1)) begin
        next_eidx_q <= '0;
      end else begin
        next_eidx_q <= next_eidx_q + 1'b1;
      end
    end else if (close_epoch) begin
      cur_closed_q <= 1'b1;
    end
  end

  // steering
  logic [1:0] bank;

  assign bank = bank_of(in_line_q, seed);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_wr_valid[b] = send && (bank == 2'(b));
      bank_claim[b] = taken && is_record && (bank == 2'(b));
    end
  end

  // Credit claims for the write ready. They leave out the magnitude compare,
  // so a stale record claims as if it were sent.
  assign entry_claim = taken && is_record && !(cur_open && same_epoch);

  assign wr_kind = in_kind_q[0];
  assign wr_line_addr = in_line_q;
  assign wr_id = in_id_q;
  assign wr_eidx = desc_eidx;
  assign wr_data = in_data_q;

  // sequencer events
  assign desc_valid = send;
  assign desc_bank = bank;
  assign desc_kind = in_kind_q[0];
  // A record that is sent either joins the open current epoch or opens the
  // next entry, so the equality compare alone picks the entry.
  assign desc_eidx = (cur_open && same_epoch) ? cur_eidx_q : next_eidx_q;
  assign ep_open = open_epoch;
  assign ep_number = in_epoch_q;
  assign ep_close = close_epoch;

  // config packet
  assign cfg_valid = taken && is_config;
  assign cfg_register = in_line_q[7:0];
  assign cfg_value = in_data_q[SEED_W-1:0];

endmodule
