// Top level of the write-ahead persistence buffer.
// The top captures host writes and reads at the west edge, decides epochs and credits, and
// steers each record and lookup to one of four log banks in the next cycle. The banks' drain
// buses are merged into the sequencer, which writes media in epoch order, and lookup answers
// come back as host responses or media read forwards.
module wab_top
  import wab_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [11:0]          scan_in,
  output logic [11:0]          scan_out,

  input  logic                 host_wr_valid,
  output logic                 host_wr_ready,
  input  logic [1:0]           host_wr_kind,
  input  logic [ADDR_W-1:0]    host_wr_addr,
  input  logic [ID_W-1:0]      host_wr_id,
  input  logic [EPOCH_W-1:0]   host_wr_epoch,
  input  logic [LINE_W-1:0]    host_wr_data,

  input  logic                 host_rd_valid,
  output logic                 host_rd_ready,
  input  logic [ADDR_W-1:0]    host_rd_addr,
  input  logic [ID_W-1:0]      host_rd_id,

  output logic                 host_rsp_valid,
  output logic [ID_W-1:0]      host_rsp_id,
  output logic [LINE_W-1:0]    host_rsp_data,

  output logic                 stat_durable_valid,
  output logic [EPOCH_W-1:0]   stat_durable_epoch,
  output logic [3:0]           stat_error,

  output logic                 media_wr_valid,
  input  logic                 media_wr_ready,
  output logic                 media_wr_kind,
  output logic [ADDR_W-1:0]    media_wr_addr,
  output logic [ID_W-1:0]      media_wr_id,
  output logic [EPOCH_W-1:0]   media_wr_epoch,
  output logic [LINE_W-1:0]    media_wr_data,

  output logic                 media_rd_valid,
  output logic [ADDR_W-1:0]    media_rd_addr,
  output logic [ID_W-1:0]      media_rd_id
);

  // reset
  logic rst_sync;
  logic rst_fanout_q;
  logic rst_q;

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

  wab_top_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync(rst_sync),
    .rst_fanout_q(rst_fanout_q),
    .rst_q(rst_q)
  );

  // write front end
  logic [SEED_W-1:0]  seed;
  logic [BANKS-1:0]   bank_wr_valid;
  logic [BANKS-1:0]   bank_claim;
  logic               entry_claim;
  logic               wr_kind;
  logic [LADDR_W-1:0] wr_line_addr;
  logic [ID_W-1:0]    wr_id;
  logic [EIDX_W-1:0]  wr_eidx;
  logic [LINE_W-1:0]  wr_data;
  logic               desc_valid;
  logic [1:0]         desc_bank;
  logic               desc_kind;
  logic [EIDX_W-1:0]  desc_eidx;
  logic               ep_open;
  logic [EPOCH_W-1:0] ep_number;
  logic               ep_close;
  logic               cfg_valid;
  logic [7:0]         cfg_register;
  logic [SEED_W-1:0]  cfg_value;
  logic               err_stale_epoch;
  logic               err_bad_close;

  wab_top_write_front u_write_front (
    .clk(clk),
    .rst_q(rst_q),
    .scan_en(scan_en),
    .host_wr_valid(host_wr_valid),
    .host_wr_ready(host_wr_ready),
    .host_wr_kind(host_wr_kind),
    .host_wr_addr(host_wr_addr),
    .host_wr_id(host_wr_id),
    .host_wr_epoch(host_wr_epoch),
    .host_wr_data(host_wr_data),
    .seed(seed),
    .bank_wr_valid(bank_wr_valid),
    .bank_claim(bank_claim),
    .entry_claim(entry_claim),
    .wr_kind(wr_kind),
    .wr_line_addr(wr_line_addr),
    .wr_id(wr_id),
    .wr_eidx(wr_eidx),
    .wr_data(wr_data),
    .desc_valid(desc_valid),
    .desc_bank(desc_bank),
    .desc_kind(desc_kind),
    .desc_eidx(desc_eidx),
    .ep_open(ep_open),
    .ep_number(ep_number),
    .ep_close(ep_close),
    .cfg_valid(cfg_valid),
    .cfg_register(cfg_register),
    .cfg_value(cfg_value),
    .err_stale_epoch(err_stale_epoch),
    .err_bad_close(err_bad_close)
  );

  // config and errors
  logic [BANKS-1:0] drain_release;

  wab_top_config u_config (
    .clk(clk),
    .rst_q(rst_q),
    .cfg_valid(cfg_valid),
    .cfg_register(cfg_register),
    .cfg_value(cfg_value),
    .err_stale_epoch(err_stale_epoch),
    .err_bad_close(err_bad_close),
    .record_sent(desc_valid),
    .bank_release(drain_release),
    .seed(seed),
    .stat_error(stat_error)
  );

  // credits
  logic [BANKS-1:0] bank_wr_credit;
  logic [BANKS-1:0] desc_free;
  logic             ep_retire;

  wab_top_credits u_credits (
    .clk(clk),
    .rst_q(rst_q),
    .rst_sync(rst_sync),
    .bank_send(bank_wr_valid),
    .ep_open(ep_open),
    .bank_claim(bank_claim),
    .entry_claim(entry_claim),
    .bank_wr_credit(bank_wr_credit),
    .desc_free(desc_free),
    .ep_retire(ep_retire),
    .host_wr_ready(host_wr_ready)
  );

  // read front end
  logic [BANKS-1:0]   bank_rd_hold;
  logic [BANKS-1:0]   bank_lk_valid;
  logic [LADDR_W-1:0] lk_line_addr;
  logic               lookup_valid;
  logic [ID_W-1:0]    lookup_id;

  wab_top_read_front u_read_front (
    .clk(clk),
    .rst_q(rst_q),
    .rst_sync(rst_sync),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .host_rd_addr(host_rd_addr),
    .host_rd_id(host_rd_id),
    .seed(seed),
    .bank_rd_hold(bank_rd_hold),
    .bank_lk_valid(bank_lk_valid),
    .lk_line_addr(lk_line_addr),
    .lookup_valid(lookup_valid),
    .lookup_id(lookup_id)
  );

  // spine
  logic [BANKS-1:0]              bank_drain_valid;
  logic [BANKS-1:0]              bank_drain_kind;
  logic [BANKS-1:0][LADDR_W-1:0] bank_drain_line_addr;
  logic [BANKS-1:0][ID_W-1:0]    bank_drain_id;
  logic [BANKS-1:0][LINE_W-1:0]  bank_drain_data;
  logic [BANKS-1:0]              bank_lk_hit;
  logic [BANKS-1:0]              bank_lk_miss;
  logic [BANKS-1:0][LINE_W-1:0]  bank_lk_data;
  logic                          drain_valid;
  logic                          drain_kind;
  logic [LADDR_W-1:0]            drain_line_addr;
  logic [ID_W-1:0]               drain_id;
  logic [LINE_W-1:0]             drain_data;
  logic                          lk_hit;
  logic                          lk_miss;
  logic [LINE_W-1:0]             lk_data;

  wab_top_spine u_spine (
    .clk(clk),
    .rst_q(rst_q),
    .bank_drain_valid(bank_drain_valid),
    .bank_drain_kind(bank_drain_kind),
    .bank_drain_line_addr(bank_drain_line_addr),
    .bank_drain_id(bank_drain_id),
    .bank_drain_data(bank_drain_data),
    .bank_lk_hit(bank_lk_hit),
    .bank_lk_miss(bank_lk_miss),
    .bank_lk_data(bank_lk_data),
    .drain_valid(drain_valid),
    .drain_kind(drain_kind),
    .drain_line_addr(drain_line_addr),
    .drain_id(drain_id),
    .drain_data(drain_data),
    .lk_hit(lk_hit),
    .lk_miss(lk_miss),
    .lk_data(lk_data)
  );

  // read return
  wab_top_read_return u_read_return (
    .clk(clk),
    .rst_q(rst_q),
    .rst_sync(rst_sync),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_id(lookup_id),
    .lookup_line_addr(lk_line_addr),
    .lk_hit(lk_hit),
    .lk_miss(lk_miss),
    .lk_data(lk_data),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_id(host_rsp_id),
    .host_rsp_data(host_rsp_data),
    .media_rd_valid(media_rd_valid),
    .media_rd_addr(media_rd_addr),
    .media_rd_id(media_rd_id)
  );

  // banks
  logic [BANKS-1:0] drain_req;
  logic [BANKS-1:0] drain_ready;
  logic [BANKS-1:0] drain_grant;

  wab_bank u_bank0 (
    .clk(clk),
    .rst_n(rst_fanout_q),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .cfg_seed(seed),
    .wr_valid(bank_wr_valid[0]),
    .wr_kind(wr_kind),
    .wr_line_addr(wr_line_addr),
    .wr_id(wr_id),
    .wr_eidx(wr_eidx),
    .wr_data(wr_data),
    .wr_credit(bank_wr_credit[0]),
    .lk_valid(bank_lk_valid[0]),
    .lk_line_addr(lk_line_addr),
    .lk_hit(bank_lk_hit[0]),
    .lk_miss(bank_lk_miss[0]),
    .lk_data(bank_lk_data[0]),
    .rd_hold(bank_rd_hold[0]),
    .drain_req(drain_req[0]),
    .drain_ready(drain_ready[0]),
    .drain_grant(drain_grant[0]),
    .drain_valid(bank_drain_valid[0]),
    .drain_kind(bank_drain_kind[0]),
    .drain_line_addr(bank_drain_line_addr[0]),
    .drain_id(bank_drain_id[0]),
    .drain_data(bank_drain_data[0]),
    .release_valid(drain_release[0])
  );

  wab_bank u_bank1 (
    .clk(clk),
    .rst_n(rst_fanout_q),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .cfg_seed(seed),
    .wr_valid(bank_wr_valid[1]),
    .wr_kind(wr_kind),
    .wr_line_addr(wr_line_addr),
    .wr_id(wr_id),
    .wr_eidx(wr_eidx),
    .wr_data(wr_data),
    .wr_credit(bank_wr_credit[1]),
    .lk_valid(bank_lk_valid[1]),
    .lk_line_addr(lk_line_addr),
    .lk_hit(bank_lk_hit[1]),
    .lk_miss(bank_lk_miss[1]),
    .lk_data(bank_lk_data[1]),
    .rd_hold(bank_rd_hold[1]),
    .drain_req(drain_req[1]),
    .drain_ready(drain_ready[1]),
    .drain_grant(drain_grant[1]),
    .drain_valid(bank_drain_valid[1]),
    .drain_kind(bank_drain_kind[1]),
    .drain_line_addr(bank_drain_line_addr[1]),
    .drain_id(bank_drain_id[1]),
    .drain_data(bank_drain_data[1]),
    .release_valid(drain_release[1])
  );

  wab_bank u_bank2 (
    .clk(clk),
    .rst_n(rst_fanout_q),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .cfg_seed(seed),
    .wr_valid(bank_wr_valid[2]),
    .wr_kind(wr_kind),
    .wr_line_addr(wr_line_addr),
    .wr_id(wr_id),
    .wr_eidx(wr_eidx),
    .wr_data(wr_data),
    .wr_credit(bank_wr_credit[2]),
    .lk_valid(bank_lk_valid[2]),
    .lk_line_addr(lk_line_addr),
    .lk_hit(bank_lk_hit[2]),
    .lk_miss(bank_lk_miss[2]),
    .lk_data(bank_lk_data[2]),
    .rd_hold(bank_rd_hold[2]),
    .drain_req(drain_req[2]),
    .drain_ready(drain_ready[2]),
    .drain_grant(drain_grant[2]),
    .drain_valid(bank_drain_valid[2]),
    .drain_kind(bank_drain_kind[2]),
    .drain_line_addr(bank_drain_line_addr[2]),
    .drain_id(bank_drain_id[2]),
    .drain_data(bank_drain_data[2]),
    .release_valid(drain_release[2])
  );

  wab_bank u_bank3 (
    .clk(clk),
    .rst_n(rst_fanout_q),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .cfg_seed(seed),
    .wr_valid(bank_wr_valid[3]),
    .wr_kind(wr_kind),
    .wr_line_addr(wr_line_addr),
    .wr_id(wr_id),
    .wr_eidx(wr_eidx),
    .wr_data(wr_data),
    .wr_credit(bank_wr_credit[3]),
    .lk_valid(bank_lk_valid[3]),
    .lk_line_addr(lk_line_addr),
    .lk_hit(bank_lk_hit[3]),
    .lk_miss(bank_lk_miss[3]),
    .lk_data(bank_lk_data[3]),
    .rd_hold(bank_rd_hold[3]),
    .drain_req(drain_req[3]),
    .drain_ready(drain_ready[3]),
    .drain_grant(drain_grant[3]),
    .drain_valid(bank_drain_valid[3]),
    .drain_kind(bank_drain_kind[3]),
    .drain_line_addr(bank_drain_line_addr[3]),
    .drain_id(bank_drain_id[3]),
    .drain_data(bank_drain_data[3]),
    .release_valid(drain_release[3])
  );
  // sequencer
  logic seq_media_wr_valid;
  logic [LADDR_W-1:0] media_wr_line_addr;
  logic seq_stat_durable_valid;
  logic [EPOCH_W-1:0] seq_stat_durable_epoch;

  // Ready is masked like the valids, so the sequencer and media agree on
  // every acceptance in the reset window.
  wab_seq u_seq (
    .clk(clk),
    .rst_n(rst_fanout_q),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10]),
    .desc_valid(desc_valid),
    .desc_bank(desc_bank),
    .desc_kind(desc_kind),
    .desc_eidx(desc_eidx),
    .ep_open(ep_open),
    .ep_number(ep_number),
    .ep_close(ep_close),
    .ep_retire(ep_retire),
    .desc_free(desc_free),
    .drain_req(drain_req),
    .drain_ready(drain_ready),
    .drain_grant(drain_grant),
    .drain_valid(drain_valid),
    .drain_kind(drain_kind),
    .drain_line_addr(drain_line_addr),
    .drain_id(drain_id),
    .drain_data(drain_data),
    .release_valid(drain_release),
    .media_wr_valid(seq_media_wr_valid),
    .media_wr_kind(media_wr_kind),
    .media_wr_line_addr(media_wr_line_addr),
    .media_wr_id(media_wr_id),
    .media_wr_epoch(media_wr_epoch),
    .media_wr_data(media_wr_data),
    .media_wr_ready(media_wr_ready && rst_sync),
    .stat_durable_valid(seq_stat_durable_valid),
    .stat_durable_epoch(seq_stat_durable_epoch)
  );

  assign media_wr_valid = seq_media_wr_valid && rst_sync;
  assign media_wr_addr = {media_wr_line_addr, 6'b0};

  // Durable status register at the west edge. The sequencer sits at the east
  // edge, so its status takes one more cycle to cross the die, which adds one
  // cycle to the durable lag.
  logic               durable_valid_q;
  logic [EPOCH_W-1:0] durable_epoch_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      durable_valid_q <= 1'b0;
    end else begin
      durable_valid_q <= seq_stat_durable_valid;
    end
  end

  always_ff @(posedge clk) begin
    durable_epoch_q <= seq_stat_durable_epoch;
  end

  assign stat_durable_valid = durable_valid_q && rst_sync;
  assign stat_durable_epoch = durable_epoch_q;

  // the top's own chains are stitched in layout
  assign scan_out[1:0] = 2'b00;

  // no transfer while in reset
  logic in_reset;

  assign in_reset = !rst_sync || !rst_q;

  always_ff @(posedge clk) begin
    if (in_reset && checks_armed) begin
      assert (!(host_wr_valid && host_wr_ready))
        else $error("host write accepted in reset");
      assert (!(host_rd_valid && host_rd_ready))
        else $error("host read accepted in reset");
      assert (!(media_wr_valid && media_wr_ready))
        else $error("media write accepted in reset");
      assert (!host_rsp_valid && !media_rd_valid)
        else $error("read answer sent in reset");
    end
  end

endmodule
