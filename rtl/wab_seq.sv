// The sequencer drains the banks' records to media in epoch order. Descriptors of accepted
// records enter per-bank rings, the selector takes one per cycle from the oldest epoch that
// still has unselected records, and the epoch table retires closed, empty epochs. Selected
// lines are granted onto the drain bus oldest first and put back into selection order by the
// reorder buffer, which feeds the media write port and the durable epoch.
module wab_seq
  import wab_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out,

  input  logic                desc_valid,
  input  logic [1:0]          desc_bank,
  input  logic                desc_kind,
  input  logic [EIDX_W-1:0]   desc_eidx,
  input  logic                ep_open,
  input  logic [EPOCH_W-1:0]  ep_number,
  input  logic                ep_close,
  output logic                ep_retire,
  output logic [BANKS-1:0]    desc_free,

  output logic [BANKS-1:0]    drain_req,
  input  logic [BANKS-1:0]    drain_ready,
  output logic [BANKS-1:0]    drain_grant,
  input  logic                drain_valid,
  input  logic                drain_kind,
  input  logic [LADDR_W-1:0]  drain_line_addr,
  input  logic [ID_W-1:0]     drain_id,
  input  logic [LINE_W-1:0]   drain_data,
  output logic [BANKS-1:0]    release_valid,

  output logic                media_wr_valid,
  output logic                media_wr_kind,
  output logic [LADDR_W-1:0]  media_wr_line_addr,
  output logic [ID_W-1:0]     media_wr_id,
  output logic [EPOCH_W-1:0]  media_wr_epoch,
  output logic [LINE_W-1:0]   media_wr_data,
  input  logic                media_wr_ready,

  output logic                stat_durable_valid,
  output logic [EPOCH_W-1:0]  stat_durable_epoch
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

  // Four banks of 256 descriptors plus the records still in their write queues.
  localparam int COUNT_W = $clog2(BANKS * (SLOTS + WQ_LINES) + 1);

  assign scan_out = '0;

  // input registers
  logic                rst_q;
  logic                desc_valid_q;
  logic [1:0]          desc_bank_q;
  logic                desc_kind_q;
  logic [EIDX_W-1:0]   desc_eidx_q;
  logic                ep_open_q;
  logic [EPOCH_W-1:0]  ep_number_q;
  logic                ep_close_q;
  logic [BANKS-1:0]    drain_ready_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      desc_valid_q <= 1'b0;
      ep_open_q <= 1'b0;
      ep_close_q <= 1'b0;
      drain_ready_q <= '0;
    end else begin
      desc_valid_q <= desc_valid;
      ep_open_q <= ep_open;
      ep_close_q <= ep_close;
      drain_ready_q <= drain_ready;
    end
    desc_bank_q <= desc_bank;
    desc_kind_q <= desc_kind;
    desc_eidx_q <= desc_eidx;
    ep_number_q <= ep_number;
  end

  // epoch table
  logic                retire;
  logic [EPOCH_W-1:0]  retire_number;
  logic [EIDX_W-1:0]   target_index;
  logic [EIDX_W-1:0]   target_after;
  logic [EPOCH_W-1:0]  target_number;
  logic [BANKS-1:0]    select;
  logic                select_valid;
  logic [1:0]          select_bank;

  wab_seq_epoch_table #(
    .COUNT_W(COUNT_W)
  ) u_table (
    .clk(clk),
    .rst_q(rst_q),
    .desc_valid(desc_valid_q),
    .desc_eidx(desc_eidx_q),
    .ep_open(ep_open_q),
    .ep_number(ep_number_q),
    .ep_close(ep_close_q),
    .select_valid(select_valid),
    .retire(retire),
    .retire_number(retire_number),
    .target_index(target_index),
    .target_after(target_after),
    .target_number(target_number)
  );

  // descriptor rings, banks 0 and 1 on u_desc0, banks 2 and 3 on u_desc1
  logic [BANKS-1:0]              push;
  logic [BANKS-1:0]              keep_valid;
  logic [BANKS-1:0][EIDX_W-1:0]  keep_eidx;
  logic [BANKS-1:0]              pop_valid;
  logic [BANKS-1:0][EIDX_W-1:0]  pop_eidx;
  logic [1:0]                    ram_ce;
  logic [1:0]                    ram_we;
  logic [1:0][7:0]               ram_addr;
  logic [1:0][31:0]              ram_wdata;
  logic [1:0][31:0]              ram_rdata;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      push[b] = desc_valid_q && (desc_bank_q == 2'(b));
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_ring
    wab_seq_desc_ring u_ring (
      .clk(clk),
      .rst_q(rst_q),
      .push(push[2*m+1:2*m]),
      .push_eidx(desc_eidx_q),
      .push_kind(desc_kind_q),
      .pop(select[2*m+1:2*m]),
      .ram_ce(ram_ce[m]),
      .ram_we(ram_we[m]),
      .ram_addr(ram_addr[m]),
      .ram_wdata(ram_wdata[m]),
      .ram_rdata(ram_rdata[m]),
      .keep_valid(keep_valid[2*m+1:2*m]),
      .keep_eidx(keep_eidx[2*m+1:2*m]),
      .pop_valid(pop_valid[2*m+1:2*m]),
      .pop_eidx(pop_eidx[2*m+1:2*m])
    );
  end

  wab_sram_desc u_desc0 (
    .clk(clk),
    .ce(ram_ce[0]),
    .we(ram_we[0]),
    .addr(ram_addr[0]),
    .wdata(ram_wdata[0]),
    .rdata(ram_rdata[0])
  );

  wab_sram_desc u_desc1 (
    .clk(clk),
    .ce(ram_ce[1]),
    .we(ram_we[1]),
    .addr(ram_addr[1]),
    .wdata(ram_wdata[1]),
    .rdata(ram_rdata[1])
  );

  // selector
  logic rob_free;

  wab_seq_selector u_selector (
    .clk(clk),
    .rst_q(rst_q),
    .retire(retire),
    .target_index(target_index),
    .target_after(target_after),
    .rob_free(rob_free),
    .keep_valid(keep_valid),
    .keep_eidx(keep_eidx),
    .pop_valid(pop_valid),
    .pop_eidx(pop_eidx),
    .select(select),
    .select_valid(select_valid),
    .select_bank(select_bank)
  );

  // reorder buffer and drain grant
  logic                  arrive_expected;
  logic                  arrive_valid;
  logic [ROB_LINES-1:0]  arrive_onehot;
  logic                  pop;
  logic                  head_ready;
  logic                  head_bypass;
  logic [ROB_LINES-1:0]  head_onehot;
  logic [1:0]            head_bank;
  logic [EPOCH_W-1:0]    head_epoch;

  wab_seq_rob u_rob (
    .clk(clk),
    .rst_q(rst_q),
    .alloc(select_valid),
    .alloc_bank(select_bank),
    .alloc_epoch(target_number),
    .rob_free(rob_free),
    .drain_ready(drain_ready_q),
    .drain_grant(drain_grant),
    .arrive_expected(arrive_expected),
    .arrive_valid(arrive_valid),
    .arrive_onehot(arrive_onehot),
    .pop(pop),
    .head_ready(head_ready),
    .head_bypass(head_bypass),
    .head_onehot(head_onehot),
    .head_bank(head_bank),
    .head_epoch(head_epoch)
  );

  // media write port
  logic accept;

  wab_seq_media_port u_media (
    .clk(clk),
    .rst_q(rst_q),
    .scan_en(scan_en),
    .drain_valid(drain_valid),
    .drain_kind(drain_kind),
    .drain_line_addr(drain_line_addr),
    .drain_id(drain_id),
    .drain_data(drain_data),
    .arrive_expected(arrive_expected),
    .arrive_valid(arrive_valid),
    .arrive_onehot(arrive_onehot),
    .head_ready(head_ready),
    .head_bypass(head_bypass),
    .head_onehot(head_onehot),
    .head_bank(head_bank),
    .head_epoch(head_epoch),
    .pop(pop),
    .media_wr_ready(media_wr_ready),
    .media_wr_valid(media_wr_valid),
    .media_wr_kind(media_wr_kind),
    .media_wr_line_addr(media_wr_line_addr),
    .media_wr_id(media_wr_id),
    .media_wr_epoch(media_wr_epoch),
    .media_wr_data(media_wr_data),
    .release_pulse(release_valid),
    .accept(accept)
  );

  // durable epoch
  wab_seq_durable u_durable (
    .clk(clk),
    .rst_q(rst_q),
    .retire(retire),
    .retire_number(retire_number),
    .alloc(select_valid),
    .accept(accept),
    .stat_durable_valid(stat_durable_valid),
    .stat_durable_epoch(stat_durable_epoch)
  );

  // output registers
  logic [BANKS-1:0] drain_req_q;
  logic [BANKS-1:0] desc_free_q;
  logic             ep_retire_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      drain_req_q <= '0;
      desc_free_q <= '0;
      ep_retire_q <= 1'b0;
    end else begin
      drain_req_q <= select;
      desc_free_q <= select;
      ep_retire_q <= retire;
    end
  end

  assign drain_req = drain_req_q;
  assign desc_free = desc_free_q;
  assign ep_retire = ep_retire_q;

  // checks
  always_ff @(posedge clk) begin
    if (rst_q && checks_armed) begin
      assert ($onehot0(drain_grant)) else $error("more than one drain grant in a cycle");
    end
  end

endmodule
