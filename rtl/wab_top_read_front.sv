// Host read input register, ready and bank select
module wab_top_read_front
  import wab_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_q,
  input  logic                 rst_sync,

  input  logic                 host_rd_valid,
  output logic                 host_rd_ready,
  input  logic [ADDR_W-1:0]    host_rd_addr,
  input  logic [ID_W-1:0]      host_rd_id,

  input  logic [SEED_W-1:0]    seed,
  input  logic [BANKS-1:0]     bank_rd_hold,

  output logic [BANKS-1:0]     bank_lk_valid,
  output logic [LADDR_W-1:0]   lk_line_addr,
  output logic                 lookup_valid,
  output logic [ID_W-1:0]      lookup_id
);

  // ready
  logic ready_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !(|bank_rd_hold);
    end
  end

  assign host_rd_ready = ready_q && rst_sync;

  // input register
  logic               in_valid_q;
  logic               in_ready_q;
  logic [LADDR_W-1:0] in_line_q;
  logic [ID_W-1:0]    in_id_q;

  always_ff @(posedge clk) begin
    in_valid_q <= host_rd_valid;
    in_line_q <= host_rd_addr[ADDR_W-1:6];
    in_id_q <= host_rd_id;
    if (!rst_q) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= host_rd_ready;
    end
  end

  // bank select
  logic [1:0] bank;

  assign lookup_valid = in_valid_q && in_ready_q;
  assign bank = bank_of(in_line_q, seed);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_lk_valid[b] = lookup_valid && (bank == 2'(b));
    end
  end

  assign lk_line_addr = in_line_q;
  assign lookup_id = in_id_q;

endmodule
