// Lines arrive from the drain bus at the edge the grant pipeline predicts and are written into
// their reorder buffer entry. The media register takes the head line, straight from the drain
// input register when the head line arrives in that cycle, and media_wr_ready enables it
// without a register because a registered ready would resend or reorder a line.
module wab_seq_media_port
  import wab_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_q,
  input  logic                  scan_en,

  input  logic                  drain_valid,
  input  logic                  drain_kind,
  input  logic [LADDR_W-1:0]    drain_line_addr,
  input  logic [ID_W-1:0]       drain_id,
  input  logic [LINE_W-1:0]     drain_data,

  input  logic                  arrive_expected,
  input  logic                  arrive_valid,
  input  logic [ROB_LINES-1:0]  arrive_onehot,

  input  logic                  head_ready,
  input  logic                  head_bypass,
  input  logic [ROB_LINES-1:0]  head_onehot,
  input  logic [1:0]            head_bank,
  input  logic [EPOCH_W-1:0]    head_epoch,
  output logic                  pop,

  input  logic                  media_wr_ready,
  output logic                  media_wr_valid,
  output logic                  media_wr_kind,
  output logic [LADDR_W-1:0]    media_wr_line_addr,
  output logic [ID_W-1:0]       media_wr_id,
  output logic [EPOCH_W-1:0]    media_wr_epoch,
  output logic [LINE_W-1:0]     media_wr_data,
  output logic [BANKS-1:0]      release_pulse,
  output logic                  accept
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

  localparam int RECORD_W = 1 + LADDR_W + ID_W + LINE_W;

  // drain input register
  logic                drain_valid_q;
  logic [RECORD_W-1:0] drain_record_q;
  logic                drain_clk;

  wab_clock_gate u_drain_gate (
    .clk(clk),
    .enable(arrive_expected),
    .test_enable(scan_en),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      drain_valid_q <= 1'b0;
    end else begin
      drain_valid_q <= drain_valid;
    end
  end

  always_ff @(posedge drain_clk) begin
    drain_record_q <= {drain_kind, drain_line_addr, drain_id, drain_data};
  end

  // line storage, one clock gate per entry
  logic [ROB_LINES-1:0][RECORD_W-1:0] head_masked;

  for (genvar i = 0; i < ROB_LINES; i++) begin : g_entry
    logic                entry_clk;
    logic [RECORD_W-1:0] stored_q;

    wab_clock_gate u_entry_gate (
      .clk(clk),
      .enable(arrive_valid && arrive_onehot[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_q <= drain_record_q;
    end

    assign head_masked[i] = stored_q & {RECORD_W{head_onehot[i]}};
  end

  logic [RECORD_W-1:0] head_record;

  always_comb begin
    head_record = '0;
    for (int i = 0; i < ROB_LINES; i++) begin
      head_record = head_record | head_masked[i];
    end
  end

  // media output register
  logic                media_valid_q;
  logic [RECORD_W-1:0] media_record_q;
  logic [EPOCH_W-1:0]  media_epoch_q;
  logic [1:0]          media_bank_q;
  logic                load;
  logic                media_clk;
  logic                take;

  assign load = !media_valid_q || media_wr_ready;
  assign pop = load && head_ready;
  assign accept = media_valid_q && media_wr_ready;

  // The data group is also clocked during reset, so the bus reads 0 from the first cycle
  // after reset and every time the register empties.
  assign take = rst_q && head_ready;

  wab_clock_gate u_media_gate (
    .clk(clk),
    .enable(!rst_q || (load && (head_ready || media_valid_q))),
    .test_enable(scan_en),
    .gated_clk(media_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      media_valid_q <= 1'b0;
    end else if (load) begin
      media_valid_q <= head_ready;
    end
  end

  always_ff @(posedge media_clk) begin
    media_record_q <= (head_bypass ? drain_record_q : head_record) & {RECORD_W{take}};
    media_epoch_q <= head_epoch & {EPOCH_W{take}};
    media_bank_q <= head_bank & {2{take}};
  end

  assign media_wr_valid = media_valid_q;
  assign {media_wr_kind, media_wr_line_addr, media_wr_id, media_wr_data} = media_record_q;
  assign media_wr_epoch = media_epoch_q;

  // release to the bank at acceptance
  logic [BANKS-1:0] release_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      release_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        release_q[b] <= accept && (media_bank_q == 2'(b));
      end
    end
  end

  assign release_pulse = release_q;

  // checks
  always_ff @(posedge clk) begin
    if (rst_q && checks_armed) begin
      assert (!drain_valid_q || arrive_valid) else $error("drain bus line without a grant in flight");
      assert (!arrive_valid || drain_valid_q) else $error("granted line missing on the drain bus");
    end
  end

endmodule
