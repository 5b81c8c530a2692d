// Self-checking top-level testbench of wab_top
module wab_tb;
  // The clock is set in picoseconds, and the RTL carries no time unit of its own.
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] REDO = 2'd0;
  localparam logic [1:0] UNDO = 2'd1;
  localparam logic [1:0] CONFIG = 2'd2;
  localparam logic [1:0] CLOSE = 2'd3;
  localparam logic [7:0] REG_HASH_SEED = 8'd0;
  localparam logic [7:0] REG_ERROR_CLEAR = 8'd1;
  localparam int READ_LIMIT = 8;
  localparam int DURABLE_LAG = 4;
  localparam int ERROR_SET_LATENCY = 2;
  // No latency is stated for ERROR_CLEAR, so a cleared bit may stay up for 8 cycles.
  localparam int ERROR_CLEAR_LATENCY = 8;
  localparam int SEED_SETTLE = 4;
  localparam int RESET_CYCLES = 8;
  localparam int READY_FIRST_EDGE = 5;
  localparam int READY_LAST_EDGE = 9;
  localparam int MAX_REPORTS = 40;
  localparam int EPOCH_ENTRIES = 24;
  localparam int BIG_EPOCH_RECORDS = 280;

  localparam int MEDIA_ON = 0;
  localparam int MEDIA_OFF = 1;
  localparam int MEDIA_RANDOM = 2;
  localparam int MEDIA_BURST = 3;
  localparam int MEDIA_COUNT = 4;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 0.909;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  logic host_wr_valid = 1'b0;
  logic host_wr_ready;
  logic [1:0] host_wr_kind = '0;
  logic [45:0] host_wr_addr = '0;
  logic [15:0] host_wr_id = '0;
  logic [15:0] host_wr_epoch = '0;
  logic [511:0] host_wr_data = '0;

  logic host_rd_valid = 1'b0;
  logic host_rd_ready;
  logic [45:0] host_rd_addr = '0;
  logic [15:0] host_rd_id = '0;

  logic host_rsp_valid;
  logic [15:0] host_rsp_id;
  logic [511:0] host_rsp_data;

  logic stat_durable_valid;
  logic [15:0] stat_durable_epoch;
  logic [3:0] stat_error;

  logic media_wr_valid;
  logic media_wr_ready = 1'b0;
  logic media_wr_kind;
  logic [45:0] media_wr_addr;
  logic [15:0] media_wr_id;
  logic [15:0] media_wr_epoch;
  logic [511:0] media_wr_data;

  logic media_rd_valid;
  logic [45:0] media_rd_addr;
  logic [15:0] media_rd_id;

  wab_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .host_wr_valid(host_wr_valid),
    .host_wr_ready(host_wr_ready),
    .host_wr_kind(host_wr_kind),
    .host_wr_addr(host_wr_addr),
    .host_wr_id(host_wr_id),
    .host_wr_epoch(host_wr_epoch),
    .host_wr_data(host_wr_data),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .host_rd_addr(host_rd_addr),
    .host_rd_id(host_rd_id),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_id(host_rsp_id),
    .host_rsp_data(host_rsp_data),
    .stat_durable_valid(stat_durable_valid),
    .stat_durable_epoch(stat_durable_epoch),
    .stat_error(stat_error),
    .media_wr_valid(media_wr_valid),
    .media_wr_ready(media_wr_ready),
    .media_wr_kind(media_wr_kind),
    .media_wr_addr(media_wr_addr),
    .media_wr_id(media_wr_id),
    .media_wr_epoch(media_wr_epoch),
    .media_wr_data(media_wr_data),
    .media_rd_valid(media_rd_valid),
    .media_rd_addr(media_rd_addr),
    .media_rd_id(media_rd_id)
  );

  // run control
  string test_name = "workload";
  int unsigned seed = 1;
  longint cycle = 0;
  longint max_cycles = 40000;
  int error_count = 0;
  bit checks_on = 1'b0;

  // random numbers
  // A private xorshift generator keeps the stimulus identical in every simulator.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_next() % limit;
  endfunction

  function automatic bit chance(int percent);
    return int'(random_below(100)) < percent;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_REPORTS) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endfunction

  // address hash
  logic [15:0] bench_seed = '0;

  function automatic logic [1:0] bank_of(logic [39:0] line, logic [15:0] hash_seed);
    return line[1:0] ^ hash_seed[1:0];
  endfunction

  function automatic logic [5:0] set_of(logic [39:0] line, logic [15:0] hash_seed);
    return line[7:2] ^ line[13:8] ^ line[19:14] ^ hash_seed[7:2];
  endfunction

  // A line of a chosen bank and set under the current seed, told apart by bits [39:20].
  function automatic logic [39:0] line_in(int bank, int set, int tag);
    logic [39:0] line;
    line = '0;
    line[1:0] = 2'(bank) ^ bench_seed[1:0];
    line[7:2] = 6'(set) ^ bench_seed[7:2];
    line[39:20] = 20'(tag);
    return line;
  endfunction

  // record data
  // Every record carries its serial number in bits [31:0] and its line in [71:32], and the
  // remaining words follow from the serial, so any line seen on an output can be traced.
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [511:0] make_data(int unsigned serial, logic [39:0] line);
    logic [511:0] data;
    data[31:0] = serial;
    data[71:32] = line;
    data[95:72] = 24'h5a5a5a;
    for (int word = 3; word < 16; word++) begin
      data[32*word +: 32] = mix(serial + 32'(word) * 32'h632be5ab);
    end
    return data;
  endfunction

  // scoreboard state
  typedef int unsigned serial_t;

  typedef struct {
    logic [39:0] line;
    logic [15:0] id;
    logic [15:0] epoch;
    int epoch_seq;
    bit undo;
    bit dropped;
    int generation;
    longint prev;
    longint accept_cycle;
    longint media_cycle;
  } record_t;

  typedef struct {
    logic [39:0] line;
    longint accept_cycle;
    longint floor;
  } read_t;

  record_t records [int unsigned];
  longint last_redo [logic [39:0]];
  longint last_any [logic [39:0]];
  read_t reads [int];
  int read_order [$];
  int generation = 0;

  int pending_records = 0;
  longint last_media_cycle = -1000;

  // A HASH_SEED packet less than SEED_SETTLE cycles after the last media acceptance may go
  // either way, so the bench reads stat_error[1] once the bit must have been set.
  bit seed_open = 1'b0;
  logic [15:0] seed_offered = '0;
  longint seed_decide_cycle = 0;
  int seed_open_count = 0;
  int seed_open_applied = 0;
  longint seed_gap = 0;

  // epoch front end as the specification states it
  bit have_epoch = 1'b0;
  bit cur_closed = 1'b0;
  logic [15:0] cur_epoch = '0;
  logic [15:0] epoch_number [$];
  bit epoch_closed [$];
  int epoch_pending [$];
  int epoch_seq_of [int];
  int live_floor = 0;
  int durable_seq = -1;
  int durable_shown = -1;
  longint durable_change_cycle = 0;
  bit durable_matched = 1'b1;
  int durable_lag_max = 0;

  // error bits
  logic [3:0] error_model = '0;
  longint error_settle [4];

  // figures
  int hit_latency = -1;
  int miss_latency = -1;
  int latency_max = 0;
  longint count_writes = 0;
  longint count_records = 0;
  longint count_media = 0;
  longint count_reads = 0;
  longint count_hits = 0;
  longint count_misses = 0;
  longint count_dropped = 0;
  int drops_expected = 0;
  longint count_same_cycle = 0;

  // reset tracking
  int low_edges = 0;
  int rise_edges = 0;
  bit in_reset_window = 1'b0;
  int resets_done = 0;

  // media output held between samples
  bit media_waiting = 1'b0;
  logic [45:0] media_held_addr;
  logic [15:0] media_held_id;
  logic [31:0] media_held_serial;

  // stimulus state
  typedef struct {
    logic [1:0] kind;
    logic [39:0] line;
    logic [15:0] epoch;
    logic [63:0] value;
  } write_item_t;

  write_item_t write_queue [$];
  logic [39:0] read_queue [$];
  bit write_offered = 1'b0;
  bit write_taken = 1'b0;
  bit read_offered = 1'b0;
  bit read_taken = 1'b0;
  bit flush_offers = 1'b0;
  int unsigned serial_next = 32'h100;
  logic [15:0] read_id_next = '0;

  bit auto_writes = 1'b0;
  bit auto_reads = 1'b0;
  int write_load = 100;
  int read_load = 100;
  int undo_percent = 0;
  int epoch_length = 64;
  int close_percent = 0;
  int read_recent_percent = 50;
  int recent_depth = 32;
  logic [15:0] gen_epoch = 16'h0001;
  int gen_count = 0;
  logic [39:0] line_pool [$];
  logic [39:0] recent_lines [$];

  logic [15:0] first_wrap [4] = '{16'hfffe, 16'hffff, 16'h0000, 16'h0001};

  int media_mode = MEDIA_ON;
  int media_percent = 100;
  int media_allow = 0;
  bit burst_high = 1'b1;
  int burst_left = 0;

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    forever begin
      int total_ps;
      int low_ps;
      total_ps = $rtoi(period_ns * 1000.0 + 0.5);
      low_ps = total_ps / 2;
      clk = 1'b0;
      #(low_ps * 1ps);
      clk = 1'b1;
      #((total_ps - low_ps) * 1ps);
    end
  end

  // model updates
  function automatic void set_error(int bit_index);
    if (!error_model[bit_index]) begin
      error_settle[bit_index] = cycle + longint'(ERROR_SET_LATENCY);
    end
    error_model[bit_index] = 1'b1;
  endfunction

  function automatic void clear_errors(logic [3:0] mask);
    for (int i = 0; i < 4; i++) begin
      if (mask[i] && error_model[i]) begin
        error_model[i] = 1'b0;
        error_settle[i] = cycle + longint'(ERROR_CLEAR_LATENCY);
      end
    end
  endfunction

  function automatic void update_durable();
    int previous;
    previous = durable_seq;
    while (durable_seq + 1 < epoch_number.size()
           && epoch_closed[durable_seq + 1]
           && epoch_pending[durable_seq + 1] == 0) begin
      durable_seq++;
    end
    if (durable_seq != previous) begin
      durable_change_cycle = cycle;
      durable_matched = 1'b0;
    end
  endfunction

  function automatic void open_epoch(logic [15:0] number);
    if (have_epoch && !cur_closed) begin
      epoch_closed[epoch_closed.size() - 1] = 1'b1;
    end
    epoch_number.push_back(number);
    epoch_closed.push_back(1'b0);
    epoch_pending.push_back(0);
    epoch_seq_of[int'(number)] = epoch_number.size() - 1;
    have_epoch = 1'b1;
    cur_closed = 1'b0;
    cur_epoch = number;
    update_durable();
  endfunction

  function automatic bit epoch_newer(logic [15:0] a, logic [15:0] b);
    logic [15:0] diff;
    diff = a - b;
    return diff != 16'h0 && !diff[15];
  endfunction

  function automatic void clear_model();
    generation++;
    last_redo.delete();
    last_any.delete();
    reads.delete();
    read_order.delete();
    pending_records = 0;
    have_epoch = 1'b0;
    cur_closed = 1'b0;
    epoch_number.delete();
    epoch_closed.delete();
    epoch_pending.delete();
    epoch_seq_of.delete();
    live_floor = 0;
    durable_seq = -1;
    durable_shown = -1;
    durable_matched = 1'b1;
    error_model = '0;
    bench_seed = '0;
    seed_open = 1'b0;
    media_waiting = 1'b0;
  endfunction

  function automatic void accept_write();
    logic [39:0] line;
    logic [15:0] epoch;
    bit keep;
    int unsigned serial;
    record_t entry;
    line = host_wr_addr[45:6];
    epoch = host_wr_epoch;
    count_writes++;
    case (host_wr_kind)
      REDO, UNDO: begin
        keep = 1'b1;
        if (!have_epoch) begin
          open_epoch(epoch);
        end else if (epoch == cur_epoch && !cur_closed) begin
          keep = 1'b1;
        end else if (epoch_newer(epoch, cur_epoch)) begin
          open_epoch(epoch);
        end else begin
          keep = 1'b0;
          set_error(0);
        end
        serial = host_wr_data[31:0];
        entry.line = line;
        entry.id = host_wr_id;
        entry.epoch = epoch;
        entry.undo = host_wr_kind == UNDO;
        entry.dropped = !keep;
        entry.generation = generation;
        entry.accept_cycle = cycle;
        entry.media_cycle = -1;
        entry.prev = -1;
        entry.epoch_seq = -1;
        if (keep) begin
          entry.epoch_seq = epoch_number.size() - 1;
          if (last_any.exists(line)) begin
            entry.prev = last_any[line];
          end
          last_any[line] = longint'(serial);
          if (!entry.undo) begin
            last_redo[line] = longint'(serial);
          end
          epoch_pending[entry.epoch_seq]++;
          pending_records++;
          count_records++;
        end else begin
          count_dropped++;
        end
        records[serial] = entry;
      end
      CONFIG: begin
        case (host_wr_addr[13:6])
          REG_HASH_SEED: begin
            if (seed_open) begin
              fail("second HASH_SEED packet before the first one's outcome is known");
            end
            seed_gap = cycle - last_media_cycle;
            if (pending_records > 0) begin
              set_error(1);
            end else if (cycle - last_media_cycle >= longint'(SEED_SETTLE)) begin
              bench_seed = host_wr_data[15:0];
            end else if (error_model[1]) begin
              fail("HASH_SEED packet with an open outcome while stat_error[1] is already set");
            end else begin
              seed_open = 1'b1;
              seed_offered = host_wr_data[15:0];
              seed_decide_cycle = cycle + longint'(ERROR_SET_LATENCY) + 1;
              error_settle[1] = seed_decide_cycle;
              seed_open_count++;
            end
          end
          REG_ERROR_CLEAR: clear_errors(host_wr_data[3:0]);
          default: set_error(2);
        endcase
      end
      CLOSE: begin
        if (have_epoch && !cur_closed && epoch == cur_epoch) begin
          cur_closed = 1'b1;
          epoch_closed[epoch_closed.size() - 1] = 1'b1;
          update_durable();
        end else begin
          set_error(3);
        end
      end
    endcase
  endfunction

  function automatic void accept_read();
    read_t entry;
    int id;
    entry.line = host_rd_addr[45:6];
    entry.accept_cycle = cycle;
    entry.floor = last_redo.exists(entry.line) ? last_redo[entry.line] : -1;
    id = int'(host_rd_id);
    if (reads.exists(id)) begin
      fail($sformatf("read id %0d reused while outstanding", id));
    end
    reads[id] = entry;
    read_order.push_back(id);
    count_reads++;
  endfunction

  function automatic void check_latency(int latency, bit hit);
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency > READ_LIMIT) begin
      fail($sformatf("read answered after %0d cycles", latency));
    end
    if (hit) begin
      if (hit_latency < 0) begin
        hit_latency = latency;
      end else if (latency != hit_latency) begin
        fail($sformatf("hit latency %0d, earlier hits took %0d", latency, hit_latency));
      end
    end else begin
      if (miss_latency < 0) begin
        miss_latency = latency;
      end else if (latency != miss_latency) begin
        fail($sformatf("miss latency %0d, earlier misses took %0d", latency, miss_latency));
      end
    end
  endfunction

  function automatic void check_hit();
    int id;
    int unsigned serial;
    read_t entry;
    record_t found;
    id = int'(host_rsp_id);
    if ($isunknown({host_rsp_id, host_rsp_data})) begin
      fail("unknown bits on host_rsp");
      return;
    end
    if (!reads.exists(id)) begin
      fail($sformatf("host_rsp for id %0d, which has no outstanding read", id));
      return;
    end
    entry = reads[id];
    reads.delete(id);
    count_hits++;
    check_latency(int'(cycle - entry.accept_cycle), 1'b1);
    serial = host_rsp_data[31:0];
    if (!records.exists(serial)) begin
      fail($sformatf("read id %0d of line %h returned data of no record (word0 %h)", id, entry.line, host_rsp_data[31:0]));
      return;
    end
    found = records[serial];
    if (host_rsp_data !== make_data(serial, found.line)) begin
      fail($sformatf("read id %0d of line %h returned corrupt data of record %0d", id, entry.line, serial));
    end else if (found.line != entry.line) begin
      fail($sformatf("read id %0d of line %h returned line %h (record %0d)", id, entry.line, found.line, serial));
    end else if (found.generation != generation) begin
      fail($sformatf("read id %0d of line %h returned record %0d written before a reset", id, entry.line, serial));
    end else if (found.dropped) begin
      fail($sformatf("read id %0d of line %h returned dropped write %0d (epoch %h)", id, entry.line, serial, found.epoch));
    end else if (found.undo) begin
      fail($sformatf("read id %0d of line %h returned undo record %0d", id, entry.line, serial));
    end else if (entry.floor >= 0 && longint'(serial) < entry.floor) begin
      fail($sformatf("read id %0d of line %h accepted at %0d returned record %0d, older than record %0d written at %0d",
                     id, entry.line, entry.accept_cycle, serial, entry.floor, records[serial_t'(entry.floor)].accept_cycle));
    end
  endfunction

  function automatic void check_miss();
    int id;
    read_t entry;
    record_t newest;
    id = int'(media_rd_id);
    if ($isunknown({media_rd_id, media_rd_addr})) begin
      fail("unknown bits on media_rd");
      return;
    end
    if (!reads.exists(id)) begin
      fail($sformatf("media_rd for id %0d, which has no outstanding read", id));
      return;
    end
    entry = reads[id];
    reads.delete(id);
    count_misses++;
    check_latency(int'(cycle - entry.accept_cycle), 1'b0);
    if (media_rd_addr !== {entry.line, 6'h00}) begin
      fail($sformatf("media_rd id %0d address %h, read was for line %h", id, media_rd_addr, entry.line));
    end
    // A record is readable until the edge at which media accepts it, so a read accepted
    // before that edge must hit.
    if (entry.floor >= 0) begin
      newest = records[serial_t'(entry.floor)];
      if (newest.media_cycle < 0 || newest.media_cycle > entry.accept_cycle) begin
        fail($sformatf("read id %0d of line %h accepted at %0d missed, but record %0d (written at %0d) %s",
                       id, entry.line, entry.accept_cycle, entry.floor, newest.accept_cycle,
                       newest.media_cycle < 0 ? "is not on media" : $sformatf("went to media at %0d", newest.media_cycle)));
      end
    end
  endfunction

  function automatic void check_media();
    int unsigned serial;
    record_t found;
    int seq;
    int k;
    serial = media_wr_data[31:0];
    count_media++;
    if ($isunknown({media_wr_kind, media_wr_addr, media_wr_id, media_wr_epoch, media_wr_data})) begin
      fail("unknown bits on the media write port");
      return;
    end
    if (media_wr_addr[5:0] !== 6'h00) begin
      fail($sformatf("media_wr_addr %h has low bits set", media_wr_addr));
    end
    if (!records.exists(serial)) begin
      fail($sformatf("media got a line of no record (word0 %h, addr %h)", media_wr_data[31:0], media_wr_addr));
      return;
    end
    found = records[serial];
    if (found.generation != generation) begin
      fail($sformatf("record %0d written before a reset reached media", serial));
      return;
    end
    if (found.dropped) begin
      fail($sformatf("dropped write %0d (line %h epoch %h) reached media", serial, found.line, found.epoch));
      return;
    end
    if (found.media_cycle >= 0) begin
      fail($sformatf("record %0d reached media twice (first at %0d)", serial, found.media_cycle));
      return;
    end
    if (media_wr_data !== make_data(serial, found.line)) begin
      fail($sformatf("record %0d reached media with corrupt data", serial));
    end
    if (media_wr_addr[45:6] !== found.line || media_wr_id !== found.id || media_wr_epoch !== found.epoch
        || media_wr_kind !== found.undo) begin
      fail($sformatf("record %0d on media as line %h id %h epoch %h kind %b, written as %h %h %h %b", serial,
                     media_wr_addr[45:6], media_wr_id, media_wr_epoch, media_wr_kind,
                     found.line, found.id, found.epoch, found.undo));
    end
    if (found.prev >= 0 && records[serial_t'(found.prev)].media_cycle < 0) begin
      fail($sformatf("record %0d of line %h reached media before the older record %0d of that line",
                     serial, found.line, found.prev));
    end
    seq = found.epoch_seq;
    k = live_floor;
    while (k < seq && epoch_pending[k] == 0) begin
      k++;
    end
    if (k < seq) begin
      fail($sformatf("record %0d of epoch %h reached media while epoch %h still had %0d records",
                     serial, found.epoch, epoch_number[k], epoch_pending[k]));
    end
    live_floor = k;
    found.media_cycle = cycle;
    records[serial] = found;
    epoch_pending[seq]--;
    pending_records--;
    last_media_cycle = cycle;
    update_durable();
  endfunction

  function automatic void check_status();
    int shown;
    if (seed_open && cycle >= seed_decide_cycle) begin
      seed_open = 1'b0;
      if (stat_error[1] === 1'b1) begin
        error_model[1] = 1'b1;
      end else begin
        bench_seed = seed_offered;
        seed_open_applied++;
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (cycle > error_settle[i] && stat_error[i] !== error_model[i]) begin
        fail($sformatf("stat_error[%0d] is %b, expected %b", i, stat_error[i], error_model[i]));
        error_settle[i] = cycle + 1000;
      end
    end

    // durable epoch never early, never backwards and at most DURABLE_LAG cycles late
    if (durable_shown >= 0 && stat_durable_valid !== 1'b1) begin
      fail("stat_durable_valid fell without a reset");
    end
    // An epoch number can come back after a wrap, so the newest use of it between the
    // last shown and the durable epoch is the one taken.
    if (stat_durable_valid === 1'b1) begin
      shown = -1;
      for (int k = durable_seq; k >= 0 && k >= durable_shown; k--) begin
        if (epoch_number[k] === stat_durable_epoch) begin
          shown = k;
          break;
        end
      end
      if (shown >= 0) begin
        durable_shown = shown;
      end else if (!epoch_seq_of.exists(int'(stat_durable_epoch))) begin
        fail($sformatf("stat_durable_epoch %h names no epoch since reset", stat_durable_epoch));
      end else if (epoch_seq_of[int'(stat_durable_epoch)] > durable_seq) begin
        fail($sformatf("stat_durable_epoch %h reported early (durable is %s)", stat_durable_epoch,
                       durable_seq < 0 ? "none" : $sformatf("%h", epoch_number[durable_seq])));
      end else begin
        fail($sformatf("stat_durable_epoch went back to %h", stat_durable_epoch));
      end
    end
    if (!durable_matched) begin
      if (durable_seq >= 0 && stat_durable_valid === 1'b1 && stat_durable_epoch === epoch_number[durable_seq]) begin
        durable_matched = 1'b1;
        if (int'(cycle - durable_change_cycle - 1) > durable_lag_max) begin
          durable_lag_max = int'(cycle - durable_change_cycle - 1);
        end
      end else if (cycle - durable_change_cycle - 1 >= longint'(DURABLE_LAG)) begin
        fail($sformatf("stat_durable_epoch not %h %0d cycles after it became durable (shows valid %b epoch %h)",
                       epoch_number[durable_seq], cycle - durable_change_cycle, stat_durable_valid, stat_durable_epoch));
        durable_matched = 1'b1;
      end
    end
  endfunction

  function automatic void check_read_timeouts();
    int id;
    read_t entry;
    while (read_order.size() > 0) begin
      id = read_order[0];
      if (!reads.exists(id)) begin
        void'(read_order.pop_front());
        continue;
      end
      entry = reads[id];
      if (cycle - entry.accept_cycle <= longint'(READ_LIMIT)) begin
        break;
      end
      fail($sformatf("read id %0d of line %h accepted at %0d never answered", id, entry.line, entry.accept_cycle));
      reads.delete(id);
      void'(read_order.pop_front());
    end
  endfunction

  // monitor
  always @(posedge clk) begin
    bit reset_sample;
    cycle++;
    if (cycle > max_cycles) begin
      fail("watchdog: run too long");
      $display("BENCH FAIL watchdog at cycle %0d, %0d mismatches", cycle, error_count);
      $finish;
    end

    // reset window
    reset_sample = 1'b0;
    if (rst_n === 1'b0) begin
      low_edges++;
      rise_edges = 0;
      if (low_edges >= 3) begin
        in_reset_window = 1'b1;
        checks_on = 1'b1;
      end
    end else if (in_reset_window) begin
      low_edges = 0;
      rise_edges++;
      if (host_wr_ready === 1'b1 || host_rd_ready === 1'b1) begin
        if (rise_edges < READY_FIRST_EDGE) begin
          fail($sformatf("ready sampled high at the edge %0d after rst_n rose", rise_edges));
        end
        in_reset_window = 1'b0;
        resets_done++;
        $display("reset ends at cycle %0d, %0d edges after rst_n rose: write taken %b, read taken %b", cycle, rise_edges,
                 host_wr_valid === 1'b1 && host_wr_ready === 1'b1, host_rd_valid === 1'b1 && host_rd_ready === 1'b1);
      end else if (rise_edges >= READY_LAST_EDGE) begin
        fail($sformatf("ready still low at the edge %0d after rst_n rose", rise_edges));
        in_reset_window = 1'b0;
      end
    end else if (rise_edges > 0) begin
      rise_edges++;
      if (rise_edges == READY_LAST_EDGE && (host_wr_ready !== 1'b1 || host_rd_ready !== 1'b1)) begin
        fail($sformatf("ready not up at the edge %0d after rst_n rose (wr %b rd %b)", rise_edges, host_wr_ready,
                       host_rd_ready));
      end
    end
    if (rst_n === 1'b1 && !in_reset_window) begin
      low_edges = 0;
    end
    // A reset that comes back before the readys rose is seen again only from its own
    // synchronizer output edge on.
    if (in_reset_window && (rst_n === 1'b1 || low_edges >= 3)) begin
      reset_sample = 1'b1;
      if (host_wr_ready !== 1'b0 || host_rd_ready !== 1'b0) begin
        fail($sformatf("ready not low in reset (wr %b rd %b)", host_wr_ready, host_rd_ready));
      end
      if (host_rsp_valid !== 1'b0 || media_rd_valid !== 1'b0 || media_wr_valid !== 1'b0 || stat_durable_valid !== 1'b0) begin
        fail($sformatf("valid output high in reset (rsp %b media_rd %b media_wr %b durable %b)",
                       host_rsp_valid, media_rd_valid, media_wr_valid, stat_durable_valid));
      end
    end

    if (checks_on && !reset_sample) begin
      // control outputs are never unknown
      if ($isunknown({host_wr_ready, host_rd_ready, host_rsp_valid, media_rd_valid, media_wr_valid,
                      stat_durable_valid, stat_error})) begin
        fail($sformatf("unknown control output: ready %b%b valid %b%b%b%b error %b", host_wr_ready, host_rd_ready,
                       host_rsp_valid, media_rd_valid, media_wr_valid, stat_durable_valid, stat_error));
      end
      check_status();

      // media write keeps valid and payload until accepted
      if (media_waiting) begin
        if (media_wr_valid !== 1'b1 || media_wr_addr !== media_held_addr || media_wr_id !== media_held_id
            || media_wr_data[31:0] !== media_held_serial) begin
          fail("media_wr_valid or payload changed before media_wr_ready");
        end
      end
      media_waiting = media_wr_valid === 1'b1 && media_wr_ready !== 1'b1;
      media_held_addr = media_wr_addr;
      media_held_id = media_wr_id;
      media_held_serial = media_wr_data[31:0];

      if (media_wr_valid === 1'b1 && media_wr_ready === 1'b1) begin
        check_media();
        if (media_allow > 0) begin
          media_allow--;
        end
      end
      if (host_rsp_valid === 1'b1) begin
        check_hit();
      end
      if (media_rd_valid === 1'b1) begin
        check_miss();
      end
    end

    // handshakes, writes ordered before a read of the same edge
    if (host_wr_valid === 1'b1 && host_wr_ready === 1'b1) begin
      if (rst_n === 1'b0 && low_edges >= 3) begin
        fail("write accepted in reset");
      end
      accept_write();
      write_taken = 1'b1;
    end
    if (host_rd_valid === 1'b1 && host_rd_ready === 1'b1) begin
      if (host_wr_valid === 1'b1 && host_wr_ready === 1'b1 && host_wr_kind == REDO
          && host_wr_addr[45:6] == host_rd_addr[45:6]) begin
        count_same_cycle++;
      end
      accept_read();
      read_taken = 1'b1;
    end
    if (checks_on && !reset_sample) begin
      check_read_timeouts();
    end

    // every record accepted before the synchronizer output edge is lost
    if (rst_n === 1'b0 && low_edges == 2) begin
      clear_model();
    end
  end

  // read hold runs
  // While every read goes to one bank, a low run of host_rd_ready is one request of that
  // bank, which lasts one to three cycles.
  bit hold_watch = 1'b0;
  int hold_run = 0;
  int hold_count = 0;
  int hold_longest = 0;

  always @(posedge clk) begin
    if (hold_watch && rst_n === 1'b1 && !in_reset_window) begin
      if (host_rd_ready === 1'b0) begin
        hold_run++;
      end else if (hold_run > 0) begin
        hold_count++;
        if (hold_run > hold_longest) begin
          hold_longest = hold_run;
        end
        if (hold_run > 3) begin
          fail($sformatf("host_rd_ready low for %0d cycles with every read to one bank", hold_run));
        end
        hold_run = 0;
      end
    end else begin
      hold_run = 0;
    end
  end

  // stimulus
  function automatic logic [39:0] pick_line();
    if (line_pool.size() > 0) begin
      return line_pool[random_below(line_pool.size())];
    end
    return 40'(random_next());
  endfunction

  function automatic void generate_write();
    write_item_t item;
    if (gen_count >= epoch_length) begin
      gen_count = 0;
      if (chance(close_percent)) begin
        item.kind = CLOSE;
        item.line = 40'(random_next());
        item.epoch = gen_epoch;
        item.value = '0;
        write_queue.push_back(item);
      end
      gen_epoch = gen_epoch + 16'(1 + random_below(2));
    end
    item.kind = chance(undo_percent) ? UNDO : REDO;
    item.line = pick_line();
    item.epoch = gen_epoch;
    item.value = '0;
    gen_count++;
    write_queue.push_back(item);
    if (item.kind == REDO) begin
      recent_lines.push_back(item.line);
      while (recent_lines.size() > recent_depth) begin
        void'(recent_lines.pop_front());
      end
    end
  endfunction

  function automatic logic [39:0] generate_read();
    if (recent_lines.size() > 0 && chance(read_recent_percent)) begin
      return recent_lines[random_below(recent_lines.size())];
    end
    return pick_line();
  endfunction

  task automatic drive_write();
    write_item_t item;
    logic [511:0] fill;
    if (write_taken || flush_offers) begin
      write_offered = 1'b0;
      write_taken = 1'b0;
    end
    if (!write_offered) begin
      if (write_queue.size() == 0 && auto_writes && chance(write_load)) begin
        generate_write();
      end
      if (write_queue.size() > 0) begin
        item = write_queue.pop_front();
        serial_next++;
        fill = make_data(random_next(), 40'(random_next()));
        host_wr_kind = item.kind;
        host_wr_epoch = item.epoch;
        host_wr_addr = {item.line, 6'(random_next())};
        host_wr_id = 16'(random_next());
        host_wr_data = fill;
        case (item.kind)
          REDO, UNDO: begin
            host_wr_data = make_data(serial_next, item.line);
            host_wr_id = serial_next[15:0] ^ 16'h5a00;
          end
          CONFIG: begin
            host_wr_addr = {32'h0, item.line[7:0], 6'(random_next())};
            host_wr_data = {fill[511:64], item.value};
          end
          default: begin
          end
        endcase
        write_offered = 1'b1;
      end
    end
    host_wr_valid = write_offered;
  endtask

  task automatic drive_read();
    logic [39:0] line;
    bit have;
    if (read_taken || flush_offers) begin
      read_offered = 1'b0;
      read_taken = 1'b0;
    end
    if (!read_offered) begin
      have = 1'b0;
      if (read_queue.size() > 0) begin
        line = read_queue.pop_front();
        have = 1'b1;
      end else if (auto_reads && chance(read_load)) begin
        line = generate_read();
        have = 1'b1;
      end
      if (have) begin
        read_id_next++;
        host_rd_id = read_id_next;
        host_rd_addr = {line, 6'(random_next())};
        read_offered = 1'b1;
      end
    end
    host_rd_valid = read_offered;
  endtask

  task automatic drive_media();
    case (media_mode)
      MEDIA_ON: media_wr_ready = 1'b1;
      MEDIA_OFF: media_wr_ready = 1'b0;
      MEDIA_RANDOM: media_wr_ready = chance(media_percent);
      MEDIA_BURST: begin
        if (burst_left == 0) begin
          burst_high = !burst_high;
          burst_left = 1 + int'(random_below(burst_high ? 24 : 48));
        end
        burst_left--;
        media_wr_ready = burst_high;
      end
      default: media_wr_ready = media_allow > 0;
    endcase
  endtask

  always begin
    @(negedge clk);
    #1ps;
    drive_write();
    drive_read();
    drive_media();
    flush_offers = 1'b0;
  end

  // helpers for the tests
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_block(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    @(negedge clk);
    while (in_reset_window || rst_n !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("block did not come out of reset");
        return;
      end
    end
  endtask

  task automatic push_write(logic [1:0] kind, logic [39:0] line, logic [15:0] epoch);
    write_item_t item;
    item.kind = kind;
    item.line = line;
    item.epoch = epoch;
    item.value = '0;
    write_queue.push_back(item);
  endtask

  task automatic push_config(logic [7:0] register, logic [63:0] value);
    write_item_t item;
    item.kind = CONFIG;
    item.line = {32'h0, register};
    item.epoch = gen_epoch;
    item.value = value;
    write_queue.push_back(item);
  endtask

  task automatic wait_writes(int limit);
    int waited;
    waited = 0;
    while (write_queue.size() > 0 || write_offered) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d writes still not accepted after %0d cycles", write_queue.size() + 1, limit));
        write_queue.delete();
        flush_offers = 1'b1;
        return;
      end
    end
  endtask

  task automatic wait_reads(int limit);
    int waited;
    waited = 0;
    while (read_queue.size() > 0 || read_offered) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d reads still not accepted after %0d cycles", read_queue.size() + 1, limit));
        read_queue.delete();
        flush_offers = 1'b1;
        return;
      end
    end
  endtask

  // Wait until every record is on media and every read has been answered.
  task automatic drain(int limit);
    int waited;
    auto_writes = 1'b0;
    auto_reads = 1'b0;
    media_mode = MEDIA_ON;
    wait_writes(limit);
    wait_reads(limit);
    waited = 0;
    while (pending_records > 0 || reads.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d records never reached media, %0d reads unanswered", pending_records, reads.size()));
        foreach (records[serial]) begin
          if (records[serial].generation == generation && !records[serial].dropped && records[serial].media_cycle < 0) begin
            $display("  lost record %0d line %h epoch %h accepted at %0d", serial, records[serial].line,
                     records[serial].epoch, records[serial].accept_cycle);
            break;
          end
        end
        return;
      end
    end
    cycles(DURABLE_LAG + 4);
  endtask

  task automatic expect_errors(logic [3:0] expected, string what);
    cycles(ERROR_CLEAR_LATENCY + 2);
    if (stat_error !== expected) begin
      fail($sformatf("%s: stat_error %b, expected %b", what, stat_error, expected));
    end
    if (error_model !== expected) begin
      fail($sformatf("%s: bench model has error bits %b, expected %b", what, error_model, expected));
    end
  endtask

  task automatic expect_durable(logic [15:0] epoch, int limit, string what);
    int waited;
    waited = 0;
    while (!(stat_durable_valid === 1'b1 && stat_durable_epoch === epoch)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: durable epoch %h not reported within %0d cycles (valid %b epoch %h)", what, epoch, limit,
                       stat_durable_valid, stat_durable_epoch));
        return;
      end
    end
  endtask

  task automatic wait_write_stall(int quiet, int limit, output int accepted);
    int low_run;
    int waited;
    longint start;
    start = count_writes;
    low_run = 0;
    waited = 0;
    while (low_run < quiet && waited < limit) begin
      @(negedge clk);
      waited++;
      low_run = host_wr_ready === 1'b0 ? low_run + 1 : 0;
    end
    accepted = int'(count_writes - start);
    if (low_run < quiet) begin
      fail($sformatf("host_wr_ready did not fall within %0d cycles", limit));
    end
  endtask

  task automatic traffic_defaults();
    write_load = 100;
    read_load = 100;
    undo_percent = 0;
    epoch_length = 64;
    close_percent = 0;
    read_recent_percent = 50;
    recent_depth = 32;
    line_pool.delete();
    recent_lines.delete();
    media_mode = MEDIA_ON;
  endtask

  function automatic void pool_random(int count, int region_lines);
    line_pool.delete();
    for (int i = 0; i < count; i++) begin
      line_pool.push_back(40'h12_0000_0000 + 40'(random_below(region_lines)));
    end
  endfunction

  function automatic longint percent(longint part, longint whole);
    return whole == 0 ? 0 : (part * 100) / whole;
  endfunction

  // sustained workload
  task automatic test_workload();
    longint start_cycle;
    longint writes0;
    longint media0;
    longint reads0;
    longint window;
    longint write_pct;
    longint drain_pct;
    longint lookup_pct;
    traffic_defaults();
    pool_random(4096, 1 << 16);
    undo_percent = 10;
    epoch_length = 256;
    gen_epoch = 16'h0400;
    auto_writes = 1'b1;
    auto_reads = 1'b1;
    cycles(300);
    start_cycle = cycle;
    writes0 = count_writes;
    media0 = count_media;
    reads0 = count_reads;
    cycles(2400);
    window = cycle - start_cycle;
    write_pct = percent(count_writes - writes0, window);
    drain_pct = percent(count_media - media0, window);
    lookup_pct = percent(count_reads - reads0, window);
    $display("FIGURE write_rate_pct %0d", write_pct);
    $display("FIGURE drain_rate_pct %0d", drain_pct);
    $display("FIGURE lookup_rate_pct %0d", lookup_pct);
    $display("FIGURE lookup_latency_max %0d", latency_max);
    $display("workload window %0d cycles: %0d writes, %0d drained, %0d reads (%0d hits, %0d misses so far)",
             window, count_writes - writes0, count_media - media0, count_reads - reads0, count_hits, count_misses);
    if (write_pct < 95 || drain_pct < 95 || lookup_pct < 95) begin
      fail($sformatf("workload below 95%% of cycles: write %0d drain %0d lookup %0d", write_pct, drain_pct, lookup_pct));
    end
    drain(4000);
  endtask

  // random traffic under media back-pressure
  task automatic test_backpressure();
    longint start_cycle;
    longint writes0;
    longint media0;
    traffic_defaults();
    pool_random(256, 1024);
    undo_percent = 25;
    epoch_length = 1 + int'(random_below(40));
    close_percent = 50;
    write_load = 70 + int'(random_below(31));
    read_load = 60;
    gen_epoch = 16'(random_next());
    if (seed % 3 == 0) begin
      media_mode = MEDIA_BURST;
    end else begin
      media_mode = MEDIA_RANDOM;
      media_percent = 30 + int'(random_below(60));
    end
    $display("backpressure: epoch length %0d, write load %0d, media mode %0d at %0d%%", epoch_length, write_load,
             media_mode, media_percent);
    auto_writes = 1'b1;
    auto_reads = 1'b1;
    start_cycle = cycle;
    writes0 = count_writes;
    media0 = count_media;
    for (int phase = 0; phase < 4; phase++) begin
      cycles(1000);
      epoch_length = 1 + int'(random_below(phase == 2 ? 4 : 40));
    end
    $display("FIGURE backpressure_write_rate_pct %0d", percent(count_writes - writes0, cycle - start_cycle));
    $display("FIGURE backpressure_drain_rate_pct %0d", percent(count_media - media0, cycle - start_cycle));
    drain(6000);
  endtask

  // resets at the minimum length in mid-traffic
  task automatic test_reset();
    int unsigned first_epochs [3] = '{32'h9000, 32'hffff, 32'h0000};
    drops_expected = 1;
    traffic_defaults();
    pool_random(128, 512);
    undo_percent = 20;
    epoch_length = 8;
    close_percent = 30;
    read_load = 70;
    media_mode = MEDIA_RANDOM;
    media_percent = 60;
    gen_epoch = 16'ha000;
    auto_writes = 1'b1;
    auto_reads = 1'b1;
    for (int round = 0; round < 6; round++) begin
      if (round == 0) begin
        // an error bit set before the reset must be clear after it
        cycles(30);
        push_write(REDO, 40'h1, gen_epoch - 16'h0100);
      end
      cycles(100 + int'(random_below(300)));
      if (round == 3) begin
        // reset with the buffer full and media stalled
        media_mode = MEDIA_OFF;
        cycles(400);
      end
      $display("reset %0d at cycle %0d, %0d records buffered", round, cycle, pending_records);
      fork
        reset_block(RESET_CYCLES);
        begin
          cycles(4);
          if (round < 3) begin
            flush_offers = 1'b1;
            write_queue.delete();
            gen_epoch = 16'(first_epochs[round]);
            gen_count = 0;
            epoch_length = round == 1 ? 2 : 8;
          end
        end
      join
      if (round == 4) begin
        // reset again before the readys come up
        cycles(int'(random_below(6)));
        reset_block(RESET_CYCLES);
      end
      wait_ready(64);
      if (round == 3) begin
        media_mode = MEDIA_RANDOM;
      end
      if (round == 2) begin
        // let one epoch after reset drain completely
        drain(3000);
        auto_writes = 1'b1;
        auto_reads = 1'b1;
      end
    end
    cycles(300);
    drain(4000);
    if (resets_done < 7) begin
      fail($sformatf("only %0d resets completed", resets_done));
    end
  endtask

  // protocol errors and config registers
  task automatic test_errors();
    drops_expected = 6 + 32;
    traffic_defaults();
    expect_errors(4'b0000, "after reset");

    // close with no epoch open
    push_write(CLOSE, 40'h0, 16'h0100);
    wait_writes(100);
    expect_errors(4'b1000, "close before any epoch");
    push_config(REG_ERROR_CLEAR, 64'h8);
    wait_writes(100);
    expect_errors(4'b0000, "error clear");

    // stale writes
    push_write(REDO, 40'h100, 16'h0100);
    push_write(REDO, 40'h101, 16'h00ff);
    wait_writes(100);
    expect_errors(4'b0001, "older epoch");
    push_write(REDO, 40'h102, 16'h8100);
    wait_writes(100);
    expect_errors(4'b0001, "epoch exactly half the range ahead");
    push_config(REG_ERROR_CLEAR, 64'h1);
    push_write(REDO, 40'h103, 16'h0100);
    wait_writes(100);
    expect_errors(4'b0000, "write to the open epoch");

    // bad closes
    push_write(CLOSE, 40'h0, 16'h0101);
    wait_writes(100);
    expect_errors(4'b1000, "close of another epoch");
    push_write(CLOSE, 40'h0, 16'h0100);
    wait_writes(100);
    expect_errors(4'b1000, "close of the open epoch");
    push_write(CLOSE, 40'h0, 16'h0100);
    push_write(REDO, 40'h104, 16'h0100);
    wait_writes(100);
    expect_errors(4'b1001, "second close and write to a closed epoch");
    push_config(REG_ERROR_CLEAR, 64'h9);
    wait_writes(100);
    expect_errors(4'b0000, "error clear of two bits");

    // unknown config registers and a partial clear
    push_config(8'd5, 64'h1234);
    push_config(8'hff, 64'h0);
    wait_writes(100);
    expect_errors(4'b0100, "unknown config register");
    push_write(REDO, 40'h105, 16'h00f0);
    push_config(REG_ERROR_CLEAR, 64'hfffffffffffffff1);
    wait_writes(100);
    expect_errors(4'b0100, "clear of bit 0 only");
    push_config(REG_ERROR_CLEAR, 64'h4);
    wait_writes(100);
    expect_errors(4'b0000, "clear of bit 2");

    // back-to-back set and clear, in both orders
    push_write(REDO, 40'h106, 16'h00f0);
    push_config(REG_ERROR_CLEAR, 64'h1);
    wait_writes(100);
    expect_errors(4'b0000, "error clear right after a stale write");
    push_config(REG_ERROR_CLEAR, 64'h1);
    push_write(REDO, 40'h107, 16'h00f0);
    wait_writes(100);
    expect_errors(4'b0001, "stale write right after an error clear");
    push_config(REG_ERROR_CLEAR, 64'h1);
    wait_writes(100);
    expect_errors(4'b0000, "clear of bit 0");
    drain(2000);

    // seed change refused while records are buffered
    media_mode = MEDIA_OFF;
    for (int i = 0; i < 24; i++) begin
      push_write(REDO, 40'h200 + 40'(i), 16'h0101);
    end
    wait_writes(200);
    push_config(REG_HASH_SEED, 64'h0003);
    wait_writes(100);
    expect_errors(4'b0010, "seed change while not empty");
    for (int i = 0; i < 24; i++) begin
      read_queue.push_back(40'h200 + 40'(i));
    end
    wait_reads(200);
    cycles(20);
    media_mode = MEDIA_ON;
    drain(2000);
    push_config(REG_ERROR_CLEAR, 64'h2);
    wait_writes(100);
    expect_errors(4'b0000, "clear of bit 1");

    // A seed change accepted exactly 4 cycles after media took the last record, followed at
    // once by writes and reads that must hit under the new seed.
    for (int round = 0; round < 3; round++) begin
      logic [15:0] new_seed;
      int waited;
      new_seed = round == 0 ? 16'h0003 : (round == 1 ? 16'h00fe : 16'h0000);
      media_mode = MEDIA_ON;
      push_write(REDO, line_in(3, 40, round + 1), 16'h0200 + 16'(round * 256));
      wait_writes(100);
      waited = 0;
      while (pending_records > 0 && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      cycles(3);
      push_config(REG_HASH_SEED, {48'h0, new_seed});
      media_mode = MEDIA_OFF;
      for (int i = 0; i < 32; i++) begin
        push_write(i % 5 == 0 ? UNDO : REDO, line_in(i % 4, i, round + 1), 16'h0200 + 16'(round * 256));
        read_queue.push_back(line_in(i % 4, i, round + 1));
      end
      wait_writes(200);
      wait_reads(200);
      expect_errors(4'b0000, "seed change 4 cycles after the last media acceptance");
      if (bench_seed !== new_seed) begin
        fail("bench model did not take the seed");
      end
      for (int i = 0; i < 32; i++) begin
        read_queue.push_back(line_in(i % 4, i, round + 1));
      end
      wait_reads(200);
      cycles(20);
      media_mode = MEDIA_RANDOM;
      media_percent = 50;
      pool_random(64, 256);
      gen_epoch = 16'h0210 + 16'(round * 256);
      epoch_length = 16;
      auto_writes = 1'b1;
      auto_reads = 1'b1;
      cycles(400);
      drain(3000);
    end

    // Every bit of the epoch age compare. For bit k the epoch moves to one with bit k clear,
    // a record 2^k ahead then sets the bit without a carry and opens, and a record 2^k behind
    // clears it again without a borrow and is dropped. Random distances and exactly half the
    // range ahead follow.
    begin
      logic [15:0] current;
      logic [15:0] distance;
      current = cur_epoch + 16'h0010;
      push_write(REDO, line_in(0, 50, 9), current);
      for (int k = 0; k < 31; k++) begin
        distance = k < 15 ? 16'(1 << k) : 16'(1 + random_below(16'h7fff));
        if (k < 15 && current[k]) begin
          current = current + distance;
          push_write(REDO, line_in(k % 4, 54, 9), current);
        end
        current = current + distance;
        push_write(k % 3 == 2 ? UNDO : REDO, line_in(k % 4, 52, 9), current);
        push_write(REDO, line_in(k % 4, 51, 9), current - distance);
      end
      push_write(REDO, line_in(1, 53, 9), current + 16'h8000);
      wait_writes(400);
      expect_errors(4'b0001, "epoch age compare");
      push_config(REG_ERROR_CLEAR, 64'h1);
      wait_writes(100);
      expect_errors(4'b0000, "after the epoch age compare");
      drain(2000);
    end
  endtask

  // epochs, wrap and the durable epoch
  task automatic test_epochs();
    int lone_banks [3] = '{0, 1, 3};
    drops_expected = 2;
    traffic_defaults();

    // a lone write in each bank, closed, must become durable
    cycles(20);
    if (stat_durable_valid !== 1'b0) begin
      fail("stat_durable_valid high before any epoch");
    end
    foreach (lone_banks[i]) begin
      push_write(REDO, line_in(lone_banks[i], 5, 1), 16'h0005 + 16'(i));
      push_write(CLOSE, 40'h0, 16'h0005 + 16'(i));
      wait_writes(100);
      expect_durable(16'h0005 + 16'(i), 200, $sformatf("lone write in bank %0d", lone_banks[i]));
    end
    push_write(REDO, line_in(2, 5, 1), 16'h0009);
    push_write(CLOSE, 40'h0, 16'h0009);
    wait_writes(100);
    expect_durable(16'h0009, 200, "lone write in bank 2");

    // the last line of a closed epoch waits in the media output register
    media_mode = MEDIA_COUNT;
    media_allow = 0;
    for (int i = 0; i < 5; i++) begin
      push_write(REDO, line_in(i % 4, 8 + i, 2), 16'h000a);
    end
    push_write(CLOSE, 40'h0, 16'h000a);
    wait_writes(100);
    cycles(40);
    media_allow = 4;
    cycles(150);
    if (stat_durable_epoch !== 16'h0009 || media_wr_valid !== 1'b1) begin
      fail($sformatf("with the last line held: durable %h valid %b, media_wr_valid %b", stat_durable_epoch,
                     stat_durable_valid, media_wr_valid));
    end
    media_mode = MEDIA_ON;
    expect_durable(16'h000a, 40, "epoch 000a after its last line");

    // an epoch drained while open is not durable until it closes
    push_write(REDO, line_in(1, 1, 3), 16'h000b);
    push_write(UNDO, line_in(1, 2, 3), 16'h000b);
    push_write(REDO, line_in(3, 3, 3), 16'h000b);
    wait_writes(100);
    drain(200);
    cycles(50);
    if (stat_durable_epoch !== 16'h000a) begin
      fail($sformatf("open epoch 000b reported durable (%h)", stat_durable_epoch));
    end
    push_write(CLOSE, 40'h0, 16'h000b);
    wait_writes(100);
    expect_durable(16'h000b, 40, "epoch 000b closed after draining");

    // a late write to a closed epoch, then a newer write to the same bank
    media_mode = MEDIA_OFF;
    push_write(REDO, line_in(1, 9, 4), 16'h000c);
    push_write(CLOSE, 40'h0, 16'h000c);
    push_write(REDO, line_in(1, 10, 4), 16'h000c);
    push_write(REDO, line_in(1, 11, 4), 16'h000d);
    push_write(REDO, line_in(1, 10, 5), 16'h000d);
    wait_writes(100);
    for (int i = 0; i < 12; i++) begin
      read_queue.push_back(line_in(1, 9 + (i % 3), 4));
    end
    wait_reads(100);
    cycles(30);
    media_mode = MEDIA_ON;
    drain(300);
    for (int i = 0; i < 3; i++) begin
      read_queue.push_back(line_in(1, 10, 4));
    end
    push_write(CLOSE, 40'h0, 16'h000d);
    wait_writes(100);
    wait_reads(100);
    expect_durable(16'h000d, 40, "epoch 000d");
    push_config(REG_ERROR_CLEAR, 64'hf);
    wait_writes(100);
    expect_errors(4'b0000, "after the late write");

    // full epoch table with media stalled for a long time
    begin
      int accepted;
      media_mode = MEDIA_OFF;
      for (int i = 0; i < 80; i++) begin
        push_write(i % 3 == 2 ? UNDO : REDO, line_in(i % 4, i % 64, 6 + i / 64), 16'h0010 + 16'(i));
      end
      wait_write_stall(30, 400, accepted);
      $display("FIGURE epochs_accepted_media_stalled %0d", accepted);
      cycles(500);
      media_mode = MEDIA_ON;
      wait_writes(400);
      push_write(CLOSE, 40'h0, 16'h0010 + 16'd79);
      wait_writes(100);
      drain(1000);
      expect_durable(16'h0010 + 16'd79, 40, "after the full table");
    end

    // epoch numbers wrap from ffff to 0000
    traffic_defaults();
    media_mode = MEDIA_RANDOM;
    media_percent = 40;
    push_write(REDO, line_in(0, 40, 7), 16'h7000);
    push_write(REDO, line_in(1, 40, 7), 16'he000);
    foreach (first_wrap[i]) begin
      for (int j = 0; j < 6; j++) begin
        push_write(j == 4 ? UNDO : REDO, line_in(j % 4, 20 + j, 7), first_wrap[i]);
      end
    end
    push_write(REDO, line_in(0, 30, 7), 16'hffff);
    wait_writes(200);
    expect_errors(4'b0001, "write to ffff after 0000 opened");
    push_write(CLOSE, 40'h0, 16'h0001);
    wait_writes(100);
    drain(1000);
    expect_durable(16'h0001, 40, "after the wrap");
    push_config(REG_ERROR_CLEAR, 64'h1);
    wait_writes(100);

    // One-record epochs, each in the bank after the one before. Media is held back until the
    // table is full. From then on every selection retires an epoch, and the drain must still
    // reach the workload's rate of 95%.
    begin
      longint start;
      longint media0;
      longint drain_pct;
      logic [15:0] first;
      traffic_defaults();
      first = 16'h0100;
      media_mode = MEDIA_OFF;
      for (int i = 0; i < 400; i++) begin
        push_write(i % 4 == 3 ? UNDO : REDO, line_in(i % 4, (i / 4) % 16, 10), first + 16'(i));
      end
      cycles(60);
      media_mode = MEDIA_ON;
      start = cycle;
      media0 = count_media;
      cycles(300);
      drain_pct = percent(count_media - media0, cycle - start);
      $display("FIGURE one_record_epochs_drain_pct %0d", drain_pct);
      if (drain_pct < 95) begin
        fail($sformatf("one-record epochs drained in %0d%% of cycles", drain_pct));
      end
      wait_writes(1000);
      push_write(CLOSE, 40'h0, first + 16'd399);
      wait_writes(100);
      drain(1000);
      expect_durable(first + 16'd399, 40, "after the one-record epochs");
    end

    // Epochs of 280 records stream in while media drains a backlog of about 350, so each
    // of them holds more than 256 unselected records before its drain begins. Twenty-four
    // in a row put such an epoch in every table entry.
    begin
      int first_seq;
      int peak [EPOCH_ENTRIES];
      int low_peaks;
      logic [15:0] first;
      traffic_defaults();
      first = 16'h0800;
      first_seq = epoch_number.size();
      foreach (peak[k]) begin
        peak[k] = 0;
      end
      media_mode = MEDIA_OFF;
      for (int k = 0; k < EPOCH_ENTRIES; k++) begin
        for (int i = 0; i < BIG_EPOCH_RECORDS; i++) begin
          push_write(i % 3 == 2 ? UNDO : REDO, line_in(i % 4, (i / 4) % 64, 20 + (i / 256)), first + 16'(k));
        end
      end
      for (int waited = 0; waited < 12000 && (write_queue.size() > 0 || write_offered); waited++) begin
        if (waited == 350) begin
          media_mode = MEDIA_ON;
        end
        @(negedge clk);
        for (int k = 0; k < EPOCH_ENTRIES && first_seq + k < epoch_pending.size(); k++) begin
          if (epoch_pending[first_seq + k] > peak[k]) begin
            peak[k] = epoch_pending[first_seq + k];
          end
        end
      end
      media_mode = MEDIA_ON;
      wait_writes(100);
      push_write(CLOSE, 40'h0, first + 16'(EPOCH_ENTRIES - 1));
      wait_writes(100);
      drain(3000);
      expect_durable(first + 16'(EPOCH_ENTRIES - 1), 40, "after the epochs of 280 records");
      // Up to 13 records of an epoch can be selected and not yet on media, 12 in the reorder
      // buffer and one in the media register.
      low_peaks = 0;
      foreach (peak[k]) begin
        if (peak[k] < 256 + 13) begin
          low_peaks++;
        end
      end
      $display("FIGURE big_epochs_lowest_peak %0d", peak.min()[0]);
      if (low_peaks > 0) begin
        fail($sformatf("%0d of %0d epochs never held 269 records short of media", low_peaks, EPOCH_ENTRIES));
      end
    end

    // first write after reset at 9000 and at ffff
    for (int round = 0; round < 2; round++) begin
      logic [15:0] first;
      first = round == 0 ? 16'h9000 : 16'hffff;
      reset_block(RESET_CYCLES);
      wait_ready(64);
      cycles(30);
      if (stat_durable_valid !== 1'b0) begin
        fail("stat_durable_valid high after reset");
      end
      media_mode = MEDIA_RANDOM;
      media_percent = 50;
      for (int j = 0; j < 10; j++) begin
        push_write(REDO, line_in(j % 4, j, 8 + round), first + 16'(j / 5));
        read_queue.push_back(line_in(j % 4, j, 8 + round));
      end
      push_write(CLOSE, 40'h0, first + 16'd1);
      wait_writes(200);
      drain(1000);
      expect_durable(first + 16'd1, 40, "first epoch after reset");
      expect_errors(4'b0000, "first write after reset");
    end
  endtask

  // capacity, full banks and full epoch table
  task automatic test_capacity();
    longint start_cycle;
    int accepted;
    int first_full;
    int per_set [256];
    logic [39:0] line;
    logic [39:0] stalled_lines [$];
    traffic_defaults();

    // With media stalled, distinct redo lines run into the first full index set.
    media_mode = MEDIA_OFF;
    foreach (per_set[i]) begin
      per_set[i] = 0;
    end
    first_full = -1;
    for (int i = 0; i < 1100; i++) begin
      line = {16'h77, 24'(random_next())};
      stalled_lines.push_back(line);
      if (first_full < 0) begin
        per_set[{bank_of(line, bench_seed), set_of(line, bench_seed)}]++;
        if (per_set[{bank_of(line, bench_seed), set_of(line, bench_seed)}] == 5) begin
          first_full = i + 1;
        end
      end
      push_write(REDO, line, 16'h0200);
    end
    // Until the fifth line of a set arrives, ready may only blink.
    begin
      longint start;
      int low_run;
      int longest;
      int waited;
      start = count_writes;
      low_run = 0;
      longest = 0;
      waited = 0;
      while (low_run < 50 && waited < 3000) begin
        @(negedge clk);
        waited++;
        low_run = host_wr_ready === 1'b0 ? low_run + 1 : 0;
        if (count_writes - start < longint'(first_full) && low_run > longest) begin
          longest = low_run;
        end
      end
      accepted = int'(count_writes - start);
      $display("FIGURE capacity_longest_ready_low %0d", longest);
      if (longest > 8) begin
        fail($sformatf("host_wr_ready low for %0d cycles before the first full set", longest));
      end
    end
    $display("FIGURE capacity_lines %0d", accepted);
    $display("FIGURE capacity_first_full_set %0d", first_full);
    if (accepted < first_full) begin
      fail($sformatf("write channel stopped after %0d lines, before the first full set at %0d", accepted, first_full));
    end
    for (int i = 0; i < 64 && accepted > 0; i++) begin
      read_queue.push_back(stalled_lines[random_below(accepted)]);
    end
    for (int i = first_full - 3; i >= 0 && i < first_full + 12 && i < accepted; i++) begin
      read_queue.push_back(stalled_lines[i]);
    end
    wait_reads(400);
    cycles(20);
    drain(8000);
    write_queue.delete();

    // One bank fills with media stalled. The writes of line X queued behind the fill are
    // accepted one by one as credits trickle back, and X is read in every cycle meanwhile.
    media_mode = MEDIA_OFF;
    for (int i = 0; i < 320; i++) begin
      push_write(REDO, line_in(1, i % 16, i % 3), 16'h0201);
    end
    for (int i = 0; i < 16; i++) begin
      push_write(REDO, line_in(1, 4, 2), 16'h0201);
    end
    line_pool.delete();
    line_pool.push_back(line_in(1, 4, 2));
    read_recent_percent = 0;
    wait_write_stall(30, 2000, accepted);
    $display("FIGURE bank_full_lines %0d", accepted);
    auto_reads = 1'b1;
    cycles(30);
    media_mode = MEDIA_RANDOM;
    media_percent = 20;
    wait_writes(3000);
    cycles(20);
    drain(4000);

    // Writes of line X stream into bank 1 with media ready, and reads of X start in every cycle.
    // The reads hit the newest X, which often waits in the write queue. The bank must still
    // log and drain, so the channel must take every write.
    media_mode = MEDIA_ON;
    for (int i = 0; i < 400; i++) begin
      push_write(REDO, line_in(1, 4, 2), 16'h0202);
    end
    start_cycle = cycle;
    cycles(50);
    auto_reads = 1'b1;
    wait_writes(4000);
    $display("FIGURE queued_line_reads_cycles %0d", cycle - start_cycle);
    drain(4000);

    // The epoch table fills with media stalled. The queued writes of line Y each open an epoch,
    // and Y is read in every cycle while they trickle in.
    media_mode = MEDIA_OFF;
    for (int i = 0; i < 80; i++) begin
      push_write(REDO, line_in(i % 4, i % 64, 3 + i / 64), 16'h0300 + 16'(i));
    end
    for (int i = 0; i < 8; i++) begin
      push_write(REDO, line_in(2, 7, 3), 16'h0400 + 16'(i));
    end
    line_pool.delete();
    line_pool.push_back(line_in(2, 7, 3));
    wait_write_stall(30, 2000, accepted);
    $display("FIGURE epoch_full_lines %0d", accepted);
    auto_reads = 1'b1;
    cycles(100);
    media_mode = MEDIA_RANDOM;
    media_percent = 10;
    wait_writes(3000);
    cycles(20);
    drain(4000);

    // more than 256 writes to one bank, every read checked
    traffic_defaults();
    line_pool.delete();
    for (int i = 0; i < 64; i++) begin
      line_pool.push_back(line_in(3, i, 9));
    end
    epoch_length = 100;
    gen_epoch = 16'h0500;
    read_recent_percent = 70;
    auto_writes = 1'b1;
    auto_reads = 1'b1;
    cycles(900);
    drain(3000);
  endtask

  // index sets under rewrite, and lookups hammering one bank
  task automatic test_sets();
    longint same0;
    longint start_cycle;
    longint writes0;
    longint reads0;
    longint write_pct;
    longint read_pct;
    traffic_defaults();

    // five lines of one set rewritten while they drain
    for (int i = 0; i < 5; i++) begin
      line_pool.push_back(line_in(0, 12, 100 + i));
    end
    epoch_length = 30;
    close_percent = 30;
    undo_percent = 10;
    read_recent_percent = 80;
    gen_epoch = 16'h0600;
    media_mode = MEDIA_RANDOM;
    media_percent = 60;
    auto_writes = 1'b1;
    auto_reads = 1'b1;
    cycles(1200);
    drain(3000);

    // two sets of one bank, random supersedes mixed with releases
    traffic_defaults();
    for (int i = 0; i < 12; i++) begin
      line_pool.push_back(line_in(2, i < 6 ? 33 : 34, 200 + i));
    end
    epoch_length = 10;
    close_percent = 50;
    undo_percent = 30;
    read_recent_percent = 50;
    gen_epoch = 16'h0700;
    media_mode = MEDIA_BURST;
    auto_writes = 1'b1;
    auto_reads = 1'b1;
    cycles(1200);
    drain(3000);

    // a write and a read of one line offered together, often accepted in the same cycle
    traffic_defaults();
    media_mode = MEDIA_RANDOM;
    media_percent = 50;
    same0 = count_same_cycle;
    for (int i = 0; i < 160; i++) begin
      logic [39:0] line;
      line = line_in(i % 4, int'(random_below(64)), 300 + int'(random_below(6)));
      wait_writes(200);
      wait_reads(200);
      push_write(i % 6 == 5 ? UNDO : REDO, line, 16'h0900 + 16'(i / 40));
      read_queue.push_back(line);
    end
    wait_writes(200);
    wait_reads(200);
    $display("FIGURE same_cycle_write_read %0d", count_same_cycle - same0);
    if (count_same_cycle - same0 < 100) begin
      fail($sformatf("only %0d writes and reads of one line were accepted in the same cycle", count_same_cycle - same0));
    end
    drain(3000);

    // every read to bank 0, mostly of lines just written there, writes over all banks
    traffic_defaults();
    pool_random(256, 1 << 14);
    epoch_length = 200;
    gen_epoch = 16'h0a00;
    media_mode = MEDIA_RANDOM;
    media_percent = 70;
    auto_writes = 1'b1;
    cycles(200);
    begin
      logic [39:0] bank0_lines [$];
      logic [39:0] recent0 [$];
      foreach (line_pool[i]) begin
        if (bank_of(line_pool[i], bench_seed) == 2'd0) begin
          bank0_lines.push_back(line_pool[i]);
        end
      end
      start_cycle = cycle;
      writes0 = count_writes;
      reads0 = count_reads;
      for (int i = 0; i < 1200; i++) begin
        @(negedge clk);
        recent0 = recent_lines.find(line) with (bank_of(line, bench_seed) == 2'd0);
        while (read_queue.size() < 4) begin
          if (recent0.size() > 0 && chance(80)) begin
            read_queue.push_back(recent0[random_below(recent0.size())]);
          end else begin
            read_queue.push_back(bank0_lines[random_below(bank0_lines.size())]);
          end
        end
      end
      read_queue.delete();
    end
    write_pct = percent(count_writes - writes0, cycle - start_cycle);
    read_pct = percent(count_reads - reads0, cycle - start_cycle);
    $display("FIGURE bank0_reads_write_rate_pct %0d", write_pct);
    $display("FIGURE bank0_reads_lookup_rate_pct %0d", read_pct);
    if (write_pct < 10) begin
      fail($sformatf("writes starved by reads to one bank (%0d%% of cycles)", write_pct));
    end
    if (read_pct < 10) begin
      fail($sformatf("reads to one bank held too long (%0d%% of cycles)", read_pct));
    end
    drain(3000);
  endtask

  // helpers for the directed protocol cases
  task automatic wait_media_offer(int limit);
    int waited;
    waited = 0;
    while (media_wr_valid !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no record offered to media within %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic read_line_every_cycle(logic [39:0] line);
    line_pool.delete();
    line_pool.push_back(line);
    read_recent_percent = 0;
    read_load = 100;
    auto_reads = 1'b1;
  endtask

  // With media stalled, four new lines of a set and sixteen lines of other sets of its bank
  // must all be taken. A way of the set that leaked leaves the fourth line without a way,
  // and the index work behind it then stops the write channel for good.
  task automatic check_set_free(int bank, int set, int tag, logic [15:0] epoch);
    int waited;
    int low_run;
    int longest;
    auto_reads = 1'b0;
    media_mode = MEDIA_OFF;
    wait_reads(100);
    cycles(READ_LIMIT + 2);
    for (int i = 0; i < 4; i++) begin
      push_write(REDO, line_in(bank, set, tag + i), epoch);
    end
    for (int i = 0; i < 16; i++) begin
      push_write(REDO, line_in(bank, (set + 1 + i) % 64, tag), epoch);
    end
    waited = 0;
    low_run = 0;
    longest = 0;
    while ((write_queue.size() > 0 || write_offered) && waited < 300) begin
      @(negedge clk);
      waited++;
      low_run = host_wr_ready === 1'b0 ? low_run + 1 : 0;
      if (low_run > longest) begin
        longest = low_run;
      end
    end
    if (write_queue.size() > 0 || write_offered) begin
      fail($sformatf("set %0d of bank %0d did not take four new lines with media stalled (%0d writes waiting)", set,
                     bank, write_queue.size() + 1));
      write_queue.delete();
      flush_offers = 1'b1;
    end else if (longest > 8) begin
      fail($sformatf("host_wr_ready low for %0d cycles while set %0d of bank %0d had free ways", longest, set, bank));
    end
    for (int i = 0; i < 4; i++) begin
      read_queue.push_back(line_in(bank, set, tag + i));
    end
    wait_reads(100);
    cycles(READ_LIMIT + 2);
    drain(2000);
  endtask

  // directed cases of the protocol models
  task automatic test_protocol();
    logic [15:0] epoch;
    logic [39:0] line;
    traffic_defaults();
    epoch = 16'h0b00;

    // Seed change close to a media acceptance while the first bank may still hold the slot.
    // The first packet lands 0 to 6 cycles after the acceptance of A, and the packet that
    // moves the seed back lands 6 to 0 cycles after the acceptance of the second A.
    for (int round = 0; round < 7; round++) begin
      line = line_in(0, 20 + round, 40 + round);
      media_mode = MEDIA_COUNT;
      media_allow = 0;
      read_line_every_cycle(line);
      push_write(REDO, line, epoch);
      wait_writes(100);
      wait_media_offer(200);
      media_allow = 1;
      cycles(round);
      push_config(REG_HASH_SEED, 64'h1);
      wait_writes(100);
      cycles(ERROR_SET_LATENCY + 2);
      $display("seed round %0d: seed 1 packet %0d cycles after the media acceptance, seed now %h", round, seed_gap,
               bench_seed);
      push_write(REDO, line, epoch);
      wait_writes(100);
      wait_media_offer(200);
      media_allow = 1;
      cycles(6 - round);
      push_config(REG_HASH_SEED, 64'h0);
      wait_writes(100);
      cycles(READ_LIMIT + ERROR_SET_LATENCY + 2);
      $display("seed round %0d: seed 0 packet %0d cycles after the media acceptance, seed now %h", round, seed_gap,
               bench_seed);
      drain(500);
      if (bench_seed != 16'h0) begin
        push_config(REG_HASH_SEED, 64'h0);
      end
      if (error_model[1]) begin
        push_config(REG_ERROR_CLEAR, 64'h2);
      end
      wait_writes(100);
      cycles(ERROR_CLEAR_LATENCY + 2);
      if (bench_seed != 16'h0) begin
        fail("hash seed did not return to 0 with the buffer empty");
      end
    end
    $display("FIGURE seed_open_packets %0d", seed_open_count);
    $display("FIGURE seed_open_applied %0d", seed_open_applied);
    expect_errors(4'b0000, "after the seed changes next to media acceptances");

    // A is drained and held at media, then written again, and media_wr_ready rises 0 to 7
    // cycles after the second write is accepted. A is read in every cycle.
    for (int delay = 0; delay < 8; delay++) begin
      traffic_defaults();
      line = line_in(delay % 4, 30, 70 + delay);
      media_mode = MEDIA_OFF;
      push_write(REDO, line, epoch);
      wait_writes(100);
      wait_media_offer(200);
      read_line_every_cycle(line);
      cycles(3);
      push_write(REDO, line, epoch);
      cycles(delay);
      media_mode = MEDIA_ON;
      wait_writes(100);
      cycles(20);
      drain(500);
    end

    // Three ways of a set are taken, then two new lines of the set follow with lookups to
    // the bank around them, so the second one waits for a free way.
    for (int variant = 0; variant < 4; variant++) begin
      int bank;
      int set;
      traffic_defaults();
      bank = variant;
      set = 9 + 7 * variant;
      media_mode = MEDIA_OFF;
      for (int i = 0; i < 3; i++) begin
        push_write(REDO, line_in(bank, set, 80 + i), epoch);
      end
      wait_writes(100);
      cycles(20);
      push_write(REDO, line_in(bank, set, 83), epoch);
      cycles(1);
      read_queue.push_back(line_in(bank, set, 80));
      if (variant == 1) begin
        cycles(1);
      end else if (variant == 2) begin
        read_queue.push_back(line_in(bank, set, 83));
      end
      push_write(REDO, line_in(bank, set, 84), epoch);
      if (variant == 3) begin
        for (int i = 0; i < 6; i++) begin
          read_queue.push_back(line_in(bank, set, 80 + i % 5));
        end
      end
      wait_writes(100);
      wait_reads(100);
      for (int i = 0; i < 5; i++) begin
        read_queue.push_back(line_in(bank, set, 80 + i));
      end
      wait_reads(100);
      cycles(30);
      for (int i = 0; i < 5; i++) begin
        read_queue.push_back(line_in(bank, set, 80 + i));
      end
      wait_reads(100);
      cycles(READ_LIMIT + 2);
      media_mode = MEDIA_ON;
      drain(500);
      check_set_free(bank, set, 90, epoch);
    end

    // Two writes of A back to back, with lookups to the bank in a different pattern of the
    // following cycles each round, then A read in each of the next 8 cycles.
    begin
      logic [7:0] patterns [8] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h05, 8'h0e, 8'h55, 8'hff};
      foreach (patterns[round]) begin
        int bank;
        traffic_defaults();
        bank = round % 4;
        line = line_in(bank, 44, 100 + round);
        media_mode = round % 2 == 0 ? MEDIA_OFF : MEDIA_ON;
        push_write(REDO, line_in(bank, 44, 120), epoch);
        wait_writes(100);
        cycles(12);
        push_write(REDO, line, epoch);
        push_write(REDO, line, epoch);
        for (int k = 0; k < 8; k++) begin
          if (patterns[round][k]) begin
            read_queue.push_back(k % 3 == 0 ? line : line_in(bank, 44 + k, 120));
          end
          cycles(1);
        end
        for (int k = 0; k < 8; k++) begin
          read_queue.push_back(line);
        end
        wait_writes(100);
        wait_reads(100);
        cycles(READ_LIMIT + 2);
        media_mode = MEDIA_ON;
        drain(500);
        for (int k = 0; k < 4; k++) begin
          read_queue.push_back(line);
        end
        wait_reads(100);
        cycles(READ_LIMIT + 2);
        if (round % 4 == 3) begin
          check_set_free(bank, 44, 130 + round, epoch);
        end
      end
    end

    // A is superseded, its first record reaches media and is released while the second one
    // waits at media, and 255 more records of the bank then wrap its log into the first
    // record's slot. The last of them is a line of A's set.
    begin
      logic [39:0] others [3];
      int unsigned tail_serial;
      traffic_defaults();
      line = line_in(1, 40, 140);
      foreach (others[i]) begin
        others[i] = line_in(1, 40, 141 + i);
      end
      media_mode = MEDIA_COUNT;
      media_allow = 0;
      push_write(REDO, line, epoch);
      push_write(REDO, line, epoch);
      wait_writes(100);
      wait_media_offer(200);
      media_allow = 1;
      cycles(10);
      if (media_allow != 0) begin
        fail("first record of A was not taken by media");
      end
      for (int i = 0; i < 8; i++) begin
        read_queue.push_back(line);
      end
      wait_reads(100);
      for (int i = 0; i < 255; i++) begin
        if (i % 4 == 0 || i == 254) begin
          push_write(REDO, others[i % 3], epoch);
        end else begin
          push_write(i % 7 == 0 ? UNDO : REDO, line_in(1, 41 + i % 20, 150 + (i / 20) % 3), epoch);
        end
      end
      line_pool.delete();
      line_pool.push_back(line);
      foreach (others[i]) begin
        line_pool.push_back(others[i]);
      end
      read_recent_percent = 0;
      read_load = 30;
      auto_reads = 1'b1;
      wait_writes(1000);
      auto_reads = 1'b0;
      wait_reads(100);
      tail_serial = serial_next;
      read_queue.push_back(line);
      read_queue.push_back(others[254 % 3]);
      read_queue.push_back(line);
      wait_reads(100);
      cycles(READ_LIMIT + 2);
      if (!records.exists(tail_serial) || records[tail_serial].line != others[254 % 3]) begin
        fail("slot reuse case: the last write is not the line of A's set");
      end
      media_mode = MEDIA_ON;
      drain(3000);
      check_set_free(1, 40, 160, epoch);
    end

    // Records of bank 2 wait for media while every read hits one of them, so the drain
    // reads get the line port only through the read hold.
    begin
      logic [39:0] lines [$];
      logic [39:0] waiting [$];
      int waited;
      traffic_defaults();
      media_mode = MEDIA_OFF;
      for (int i = 0; i < 64; i++) begin
        lines.push_back(line_in(2, i % 16, 190 + i / 16));
        push_write(REDO, lines[i], epoch);
      end
      wait_writes(200);
      cycles(20);
      media_mode = MEDIA_ON;
      waited = 0;
      while (pending_records > 0 && waited < 1500) begin
        if (read_queue.size() == 0) begin
          waiting = lines.find(line) with (records[serial_t'(last_redo[line])].media_cycle < 0);
          if (waiting.size() > 0) begin
            read_queue.push_back(waiting[random_below(waiting.size())]);
          end
        end
        @(negedge clk);
        waited++;
      end
      $display("FIGURE hit_reads_drain_cycles %0d", waited);
      if (pending_records > 0) begin
        fail($sformatf("%0d records of bank 2 not on media after %0d cycles of reads that hit them", pending_records,
                       waited));
      end
      drain(1000);
    end

    // Index updates fall behind the log writes of one set while reads to that bank arrive
    // in every cycle, so the drain catches up with them. The second pass uses six lines,
    // so records also wait for a way to come free.
    for (int pass = 0; pass < 2; pass++) begin
      longint start;
      longint media0;
      traffic_defaults();
      for (int i = 0; i < (pass == 0 ? 4 : 6); i++) begin
        line_pool.push_back(line_in(2, 17 + pass, 60 + i));
      end
      for (int i = 0; i < 300; i++) begin
        push_write(REDO, line_pool[i % line_pool.size()], epoch);
      end
      read_recent_percent = 0;
      auto_reads = 1'b1;
      start = cycle;
      media0 = count_media;
      wait_writes(6000);
      $display("index lag pass %0d: 300 writes of %0d lines in %0d cycles, %0d drained", pass, line_pool.size(),
               cycle - start, count_media - media0);
      drain(6000);
    end
  endtask

  // Move the current epoch to the target through accepted records, in steps of at most 2^14.
  task automatic move_epoch(logic [15:0] target, ref int moves);
    logic [15:0] next;
    while (!(have_epoch && !cur_closed && cur_epoch == target)) begin
      next = !have_epoch || epoch_newer(target, cur_epoch) ? target : cur_epoch + 16'h4000;
      push_write(REDO, line_in(moves % 4, 56 + (moves / 4) % 4, 170), next);
      moves++;
      wait_writes(100);
    end
  endtask

  // One record with epoch probe while current is open, then its accept or drop on stat_error[0].
  task automatic probe_epoch(logic [15:0] current, logic [15:0] probe, ref int moves);
    bit newer;
    move_epoch(current, moves);
    newer = epoch_newer(probe, current);
    push_write(moves % 3 == 0 ? UNDO : REDO, line_in(moves % 4, 60, 171), probe);
    moves++;
    wait_writes(100);
    cycles(ERROR_SET_LATENCY + 2);
    if (stat_error[0] !== !newer) begin
      fail($sformatf("record of epoch %h with %h open: stat_error[0] %b, expected %b", probe, current, stat_error[0],
                     !newer));
    end
    if (!newer) begin
      drops_expected++;
      push_config(REG_ERROR_CLEAR, 64'h1);
      wait_writes(100);
      cycles(ERROR_CLEAR_LATENCY + 1);
    end
  endtask

  // epoch compare, descriptor ring limit and set hash at their boundaries
  task automatic test_boundaries();
    int moves;
    logic [15:0] patterns [3];
    logic [15:0] distances [5] = '{16'h7ffe, 16'h7fff, 16'h8000, 16'h8001, 16'h8002};
    logic [15:0] bases [5];
    drops_expected = 0;
    traffic_defaults();
    moves = 0;

    // Epoch pairs one bit apart at every position, each way, with the other bits clear, set
    // and random, then distances around half the range.
    patterns = '{16'h0000, 16'hffff, 16'(random_next())};
    for (int k = 0; k < 16; k++) begin
      foreach (patterns[p]) begin
        probe_epoch(patterns[p] & ~16'(1 << k), patterns[p] | 16'(1 << k), moves);
        probe_epoch(patterns[p] | 16'(1 << k), patterns[p] & ~16'(1 << k), moves);
      end
    end
    bases = '{16'h0000, 16'hffff, 16'h7fff, 16'h8000, 16'(random_next())};
    foreach (bases[b]) begin
      foreach (distances[d]) begin
        probe_epoch(bases[b], bases[b] + distances[d], moves);
      end
    end
    $display("FIGURE epoch_probe_drops %0d", drops_expected);
    drain(2000);

    // One bank fills its descriptor ring with media stalled. The records of the older epoch
    // in bank 0 come first and keep the later epoch from being selected, so every record of
    // bank 1 holds a descriptor, and the write channel must stop at 256 of them. In the
    // second round bank 1 reaches the limit with writes to bank 2 between its own.
    for (int round = 0; round < 2; round++) begin
      logic [15:0] older;
      int banks [$];
      int accepted;
      int bank1;
      older = cur_epoch + 16'h0010;
      media_mode = MEDIA_OFF;
      for (int i = 0; i < 40; i++) begin
        push_write(REDO, line_in(0, i, 180 + round), older);
        banks.push_back(0);
      end
      for (int i = 0; i < (round == 0 ? 300 : 450); i++) begin
        if (round == 1 && i % 3 == 2) begin
          push_write(REDO, line_in(2, i % 32, 182), older + 16'h1);
          banks.push_back(2);
        end else begin
          push_write(i % 5 == 4 ? UNDO : REDO, line_in(1, i % 16, 183 + round), older + 16'h1);
          banks.push_back(1);
        end
      end
      wait_write_stall(30, 2000, accepted);
      bank1 = 0;
      for (int i = 0; i < accepted && i < banks.size(); i++) begin
        bank1 += banks[i] == 1 ? 1 : 0;
      end
      $display("FIGURE ring_limit_bank1_records_%0d %0d", round, bank1);
      if (bank1 != 256) begin
        fail($sformatf("write channel stopped at %0d records of bank 1 with its ring at the limit, expected 256", bank1));
      end
      cycles(100);
      media_mode = MEDIA_RANDOM;
      media_percent = 10;
      cycles(600);
      drain(6000);
    end

    // Under a seed with every hash bit in use, 256 random lines of bank 3, four in each set,
    // must all be taken with media stalled, and the write channel may only blink meanwhile.
    // The seed is XORed into the set number, so it moves a group of lines to another set
    // but never changes which lines share one.
    begin
      int per_set [64];
      bit taken [logic [39:0]];
      logic [39:0] lines [$];
      logic [39:0] line;
      longint start;
      int low_run;
      int longest;
      int waited;
      push_config(REG_HASH_SEED, 64'h0047);
      wait_writes(100);
      cycles(ERROR_SET_LATENCY + 2);
      if (bench_seed !== 16'h0047) begin
        fail("HASH_SEED 0047 not taken with the buffer empty");
      end
      foreach (per_set[i]) begin
        per_set[i] = 0;
      end
      while (lines.size() < 256) begin
        line = {8'h5c, 32'(random_next())};
        if (bank_of(line, bench_seed) == 2'd3 && per_set[set_of(line, bench_seed)] < 4 && !taken.exists(line)) begin
          per_set[set_of(line, bench_seed)]++;
          taken[line] = 1'b1;
          lines.push_back(line);
        end
      end
      media_mode = MEDIA_OFF;
      foreach (lines[i]) begin
        push_write(REDO, lines[i], cur_epoch);
      end
      start = count_writes;
      low_run = 0;
      longest = 0;
      waited = 0;
      while (count_writes - start < 256 && waited < 2000) begin
        @(negedge clk);
        waited++;
        low_run = host_wr_ready === 1'b0 ? low_run + 1 : 0;
        if (low_run > longest) begin
          longest = low_run;
        end
      end
      $display("FIGURE hash_fill_longest_ready_low %0d", longest);
      if (count_writes - start < 256) begin
        fail($sformatf("bank 3 took %0d of 256 lines spread four to a set", count_writes - start));
        write_queue.delete();
        flush_offers = 1'b1;
      end else if (longest > 8) begin
        fail($sformatf("host_wr_ready low for %0d cycles while no set of bank 3 was full", longest));
      end
      for (int i = 0; i < 64; i++) begin
        read_queue.push_back(lines[random_below(256)]);
      end
      wait_reads(200);
      cycles(READ_LIMIT + 2);
      drain(4000);
      push_config(REG_HASH_SEED, 64'h0);
      wait_writes(100);
      cycles(ERROR_SET_LATENCY + 2);
      expect_errors(4'b0000, "after the set hash fill");
    end
  endtask

  // Every read hits one bank while its drain catches up after media was held back, so the
  // drain reads get the line port only through read holds. In the second pass writes to the
  // bank stream in as well, so log writes and queued hits count toward the holds too.
  task automatic test_read_hold();
    logic [15:0] epoch;
    int longest;
    epoch = 16'h0c00;
    longest = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int pass = 0; pass < 2; pass++) begin
        logic [39:0] lines [$];
        logic [39:0] waiting [$];
        int waited;
        longint writes0;
        longint media0;
        traffic_defaults();
        media_mode = MEDIA_OFF;
        for (int i = 0; i < 48; i++) begin
          lines.push_back(line_in(bank, (7 * i) % 64, 400 + 4 * bank + i / 32));
          push_write(REDO, lines[i], epoch);
        end
        wait_writes(400);
        cycles(20);
        if (pass == 1) begin
          for (int i = 0; i < 96; i++) begin
            push_write(i % 4 == 3 ? UNDO : REDO, lines[(5 * i) % lines.size()], epoch);
          end
        end
        hold_count = 0;
        hold_longest = 0;
        hold_watch = 1'b1;
        media_mode = MEDIA_ON;
        writes0 = count_writes;
        media0 = count_media;
        waited = 0;
        while ((pending_records > 0 || write_queue.size() > 0 || write_offered) && waited < 3000) begin
          if (read_queue.size() == 0) begin
            waiting = lines.find(line) with (records[serial_t'(last_redo[line])].media_cycle < 0);
            if (waiting.size() > 0) begin
              read_queue.push_back(waiting[random_below(waiting.size())]);
            end
          end
          @(negedge clk);
          waited++;
        end
        wait_reads(100);
        cycles(READ_LIMIT + 2);
        hold_watch = 1'b0;
        $display("read hold bank %0d pass %0d: %0d writes, %0d records drained in %0d cycles, %0d holds, longest %0d",
                 bank, pass, count_writes - writes0, count_media - media0, waited, hold_count, hold_longest);
        if (hold_longest > longest) begin
          longest = hold_longest;
        end
        if (pending_records > 0 || write_queue.size() > 0 || write_offered) begin
          fail($sformatf("bank %0d pass %0d: %0d records not on media and %0d writes waiting after %0d cycles of reads",
                         bank, pass, pending_records, write_queue.size(), waited));
        end
        if (hold_count == 0) begin
          fail($sformatf("bank %0d pass %0d: reads that hit in every cycle never met a read hold", bank, pass));
        end
        drain(2000);
        epoch = epoch + 16'h1;
      end
    end
    $display("FIGURE read_hold_longest %0d", longest);

    // workload with every read on a line just written, so nearly all reads hit
    traffic_defaults();
    pool_random(4096, 1 << 16);
    read_recent_percent = 100;
    epoch_length = 256;
    gen_epoch = epoch;
    auto_writes = 1'b1;
    auto_reads = 1'b1;
    cycles(300);
    begin
      longint start_cycle;
      longint writes0;
      longint media0;
      longint reads0;
      longint hits0;
      longint window;
      start_cycle = cycle;
      writes0 = count_writes;
      media0 = count_media;
      reads0 = count_reads;
      hits0 = count_hits;
      cycles(2400);
      window = cycle - start_cycle;
      $display("FIGURE hits_write_rate_pct %0d", percent(count_writes - writes0, window));
      $display("FIGURE hits_drain_rate_pct %0d", percent(count_media - media0, window));
      $display("FIGURE hits_lookup_rate_pct %0d", percent(count_reads - reads0, window));
      $display("workload with reads on recent lines, %0d cycles: %0d writes, %0d drained, %0d reads, %0d hits",
               window, count_writes - writes0, count_media - media0, count_reads - reads0, count_hits - hits0);
    end

    // the same workload with every read on one of the four redo lines written last
    recent_depth = 4;
    cycles(300);
    begin
      longint start_cycle;
      longint writes0;
      longint media0;
      longint reads0;
      longint hits0;
      longint window;
      start_cycle = cycle;
      writes0 = count_writes;
      media0 = count_media;
      reads0 = count_reads;
      hits0 = count_hits;
      cycles(2400);
      window = cycle - start_cycle;
      $display("FIGURE newest_write_rate_pct %0d", percent(count_writes - writes0, window));
      $display("FIGURE newest_drain_rate_pct %0d", percent(count_media - media0, window));
      $display("FIGURE newest_lookup_rate_pct %0d", percent(count_reads - reads0, window));
      $display("workload with reads on the newest lines, %0d cycles: %0d writes, %0d drained, %0d reads, %0d hits",
               window, count_writes - writes0, count_media - media0, count_reads - reads0, count_hits - hits0);
    end
    drain(4000);
  endtask

  // run
  initial begin
    int unsigned seed_arg;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed_arg)) begin
      seed = seed_arg;
    end
    random_state = mix(seed * 32'h9e3779b9 + 32'h1) | 32'h1;
    foreach (error_settle[i]) begin
      error_settle[i] = 0;
    end
    $display("test %s seed %0d", test_name, seed);

    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_ready(64);

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "errors": test_errors();
      "epochs": test_epochs();
      "capacity": test_capacity();
      "sets": test_sets();
      "protocol": test_protocol();
      "boundaries": test_boundaries();
      "read_hold": test_read_hold();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // every stale write is placed on purpose
    if (count_dropped != longint'(drops_expected)) begin
      fail($sformatf("%0d writes dropped, the test placed %0d", count_dropped, drops_expected));
    end

    cycles(10);
    $display("records %0d (dropped %0d), media %0d, reads %0d (hits %0d, misses %0d), latency hit %0d miss %0d",
             count_records, count_dropped, count_media, count_reads, count_hits, count_misses, hit_latency, miss_latency);
    $display("FIGURE durable_lag_max %0d", durable_lag_max);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", error_count);
    end
    $finish;
  end

endmodule
