// Two banks share one descriptor macro, and each bank's ring runs in order through a
// four-entry head buffer in flops, a row read in flight, full rows in its half of the macro and
// a pair-assembly flop. While the macro half holds no row and no read is in flight, descriptors
// skip the macro and go from the pair flop or the input straight into the head buffer, so a
// lone descriptor always reaches the head. The head buffer reports the next head with and
// without this cycle's pop, so the selector can register its eligibility early.
module wab_seq_desc_ring
  import wab_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_q,

  input  logic [1:0]              push,
  input  logic [EIDX_W-1:0]       push_eidx,
  input  logic                    push_kind,
  input  logic [1:0]              pop,

  output logic                    ram_ce,
  output logic                    ram_we,
  output logic [7:0]              ram_addr,
  output logic [31:0]             ram_wdata,
  input  logic [31:0]             ram_rdata,

  output logic [1:0]              keep_valid,
  output logic [1:0][EIDX_W-1:0]  keep_eidx,
  output logic [1:0]              pop_valid,
  output logic [1:0][EIDX_W-1:0]  pop_eidx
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

  localparam int HEAD_DEPTH = 4;
  localparam int ROW_W = 7;

  function automatic logic [15:0] descriptor(input logic [EIDX_W-1:0] eidx, input logic kind);
    return {10'd0, kind, eidx};
  endfunction

  // per-bank state
  logic [1:0][HEAD_DEPTH-1:0][EIDX_W-1:0] head_q;
  logic [1:0][2:0]                        head_count_q;
  logic [1:0][ROW_W:0]                    rows_q;
  logic [1:0][ROW_W-1:0]                  read_row_q;
  logic [1:0][ROW_W-1:0]                  write_row_q;
  logic [1:0]                             pair_valid_q;
  logic [1:0][EIDX_W-1:0]                 pair_eidx_q;
  logic [1:0]                             pair_kind_q;

  // macro read in flight
  logic                                   read_pending_q;
  logic                                   read_bank_q;
  logic                                   last_read_bank_q;

  logic [1:0] in_flight;
  logic [1:0] bypass;
  logic [1:0] take_pair;
  logic [1:0] take_direct;
  logic [1:0] write_row;
  logic [1:0] pair_load;
  logic [1:0] want_read;
  logic       write_any;
  logic       write_bank;
  logic       read_any;
  logic       read_bank;

  // counters ahead of their late enables
  logic [1:0]            read_now;
  logic [1:0][ROW_W:0]   rows_plus;
  logic [1:0][ROW_W:0]   rows_minus;
  logic [1:0][ROW_W-1:0] read_row_next;
  logic [1:0][ROW_W-1:0] write_row_next;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_now[b] = read_any && (read_bank == 1'(b));
      rows_plus[b] = rows_q[b] + 1'b1;
      rows_minus[b] = rows_q[b] - 1'b1;
      read_row_next[b] = read_row_q[b] + 1'b1;
      write_row_next[b] = write_row_q[b] + 1'b1;
    end
  end

  // stage moves
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      in_flight[b] = read_pending_q && (read_bank_q == 1'(b));
      bypass[b] = (rows_q[b] == '0) && !in_flight[b];
      take_pair[b] = bypass[b] && pair_valid_q[b] && (head_count_q[b] <= 3'd3);
      take_direct[b] = bypass[b] && push[b] && (pair_valid_q[b] ? (head_count_q[b] <= 3'd2) : (head_count_q[b] <= 3'd3));
      write_row[b] = push[b] && pair_valid_q[b] && !take_pair[b];
      pair_load[b] = push[b] && !take_direct[b] && !write_row[b];
      want_read[b] = (rows_q[b] != '0) && (in_flight[b] ? (head_count_q[b] == 3'd0) : (head_count_q[b] <= 3'd2));
    end
  end

  // Macro port arbitration, writes first. A row write needs two arrivals and at most one
  // descriptor arrives per cycle, so writes take at most every other cycle. Selection takes at
  // most one descriptor per cycle, so the reads of both banks need at most every other cycle
  // too. A read is issued as soon as the head buffer has room for the row counting the one in
  // flight, which keeps two descriptors ahead of the pop. A bank popping every cycle from the
  // macro therefore loses one cycle only when its read falls on a write cycle, after which the
  // two alternate.
  assign write_any = |write_row;
  assign write_bank = write_row[1];
  assign read_any = !write_any && (|want_read);
  assign read_bank = (want_read[0] && want_read[1]) ? !last_read_bank_q : want_read[1];

  assign ram_ce = write_any || read_any;
  assign ram_we = write_any;
  assign ram_addr = write_any ? {write_bank, write_row_q[write_bank]} : {read_bank, read_row_q[read_bank]};
  assign ram_wdata = {descriptor(push_eidx, push_kind), descriptor(pair_eidx_q[write_bank], pair_kind_q[write_bank])};

  // head buffer next state, with and without the pop
  logic [1:0][HEAD_DEPTH:0][EIDX_W-1:0] joined;
  logic [1:0][2:0]                      total;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [EIDX_W-1:0] first;
      logic [EIDX_W-1:0] second;
      logic [1:0]        added;

      if (in_flight[b]) begin
        first = ram_rdata[EIDX_W-1:0];
        second = ram_rdata[16+EIDX_W-1:16];
        added = 2'd2;
      end else begin
        first = take_pair[b] ? pair_eidx_q[b] : push_eidx;
        second = push_eidx;
        added = {1'b0, take_pair[b]} + {1'b0, take_direct[b]};
      end

      for (int i = 0; i <= HEAD_DEPTH; i++) begin
        if (i < int'(head_count_q[b])) begin
          joined[b][i] = (i < HEAD_DEPTH) ? head_q[b][i % HEAD_DEPTH] : first;
        end else if (i == int'(head_count_q[b])) begin
          joined[b][i] = first;
        end else begin
          joined[b][i] = second;
        end
      end
      total[b] = head_count_q[b] + {1'b0, added};

      keep_valid[b] = total[b] != 3'd0;
      keep_eidx[b] = joined[b][0];
      pop_valid[b] = total[b] >= 3'd2;
      pop_eidx[b] = joined[b][1];
    end
  end

  // bank state
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_q) begin
        head_count_q[b] <= '0;
        rows_q[b] <= '0;
        read_row_q[b] <= '0;
        write_row_q[b] <= '0;
        pair_valid_q[b] <= 1'b0;
      end else begin
        head_count_q[b] <= total[b] - {2'd0, pop[b]};
        case ({write_row[b], read_now[b]})
          2'b10: rows_q[b] <= rows_plus[b];
          2'b01: rows_q[b] <= rows_minus[b];
          default: rows_q[b] <= rows_q[b];
        endcase
        if (write_row[b]) begin
          write_row_q[b] <= write_row_next[b];
        end
        if (read_now[b]) begin
          read_row_q[b] <= read_row_next[b];
        end
        if (pair_load[b]) begin
          pair_valid_q[b] <= 1'b1;
        end else if (take_pair[b] || write_row[b]) begin
          pair_valid_q[b] <= 1'b0;
        end
      end

      if (pair_load[b]) begin
        pair_eidx_q[b] <= push_eidx;
        pair_kind_q[b] <= push_kind;
      end
      for (int i = 0; i < HEAD_DEPTH; i++) begin
        head_q[b][i] <= pop[b] ? joined[b][i+1] : joined[b][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_pending_q <= 1'b0;
      read_bank_q <= 1'b0;
      last_read_bank_q <= 1'b0;
    end else begin
      read_pending_q <= read_any;
      if (read_any) begin
        read_bank_q <= read_bank;
        last_read_bank_q <= read_bank;
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_q && checks_armed) begin
      assert (!(push[0] && push[1])) else $error("two descriptors for one macro in one cycle");
      for (int b = 0; b < 2; b++) begin
        assert (!pop[b] || (head_count_q[b] != 3'd0)) else $error("pop of an empty descriptor head");
        assert (total[b] <= 3'(HEAD_DEPTH)) else $error("descriptor head buffer overflow");
        assert (!(write_row[b] && (rows_q[b] == (ROW_W+1)'(SLOTS / 2))))
          else $error("descriptor ring overflow");
      end
    end
  end

endmodule
