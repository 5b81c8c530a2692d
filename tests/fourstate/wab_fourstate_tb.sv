// Four-state reset check: no control output of wab_top is unknown once reset has reached it
module wab_fourstate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_EDGES = 8;
  // The readys and valids are masked by the synchronizer's output, which is
  // low from the second edge at which rst_n is sampled low.
  localparam int MASKED_FROM_EDGE = 2;
  // stat_error is a register of its own, cleared behind the synchronizer, the
  // fan-out and the top's local reset register.
  localparam int ERROR_FROM_EDGE = 5;
  localparam int TRAFFIC_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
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

  wab_top dut (.*);

  always #0.4545 clk = ~clk;

  // unknown control outputs
  int edge_count = 0;
  int unknown = 0;
  int checked = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  task automatic check(string name, bit is_unknown, string value, int from_edge);
    if (edge_count >= from_edge) begin
      checked++;
      if (is_unknown) begin
        unknown++;
        if (unknown <= 20) $display("fourstate: %s is %s after edge %0d", name, value, edge_count);
      end
    end
  endtask

  always @(negedge clk) begin
    check("host_wr_ready", $isunknown(host_wr_ready), $sformatf("%b", host_wr_ready), MASKED_FROM_EDGE);
    check("host_rd_ready", $isunknown(host_rd_ready), $sformatf("%b", host_rd_ready), MASKED_FROM_EDGE);
    check("host_rsp_valid", $isunknown(host_rsp_valid), $sformatf("%b", host_rsp_valid), MASKED_FROM_EDGE);
    check("media_wr_valid", $isunknown(media_wr_valid), $sformatf("%b", media_wr_valid), MASKED_FROM_EDGE);
    check("media_rd_valid", $isunknown(media_rd_valid), $sformatf("%b", media_rd_valid), MASKED_FROM_EDGE);
    check("stat_durable_valid", $isunknown(stat_durable_valid), $sformatf("%b", stat_durable_valid),
          MASKED_FROM_EDGE);
    check("stat_error", $isunknown(stat_error), $sformatf("%b", stat_error), ERROR_FROM_EDGE);
  end

  // light traffic
  int unsigned written = 0;
  int unsigned read = 0;
  logic [15:0] epoch = 16'd1;

  task automatic offer_write(logic [1:0] kind, logic [45:0] address);
    host_wr_valid = 1'b1;
    host_wr_kind = kind;
    host_wr_addr = address;
    host_wr_id = 16'(written);
    host_wr_epoch = epoch;
    host_wr_data = {16{$urandom()}};
    while (host_wr_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    host_wr_valid = 1'b0;
    written++;
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    fork
      begin
        for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
          @(negedge clk);
          media_wr_ready = ($urandom_range(3) != 0);
        end
      end
      begin
        while (edge_count < RESET_EDGES + TRAFFIC_CYCLES - 40) begin
          repeat ($urandom_range(3)) @(negedge clk);
          if ($urandom_range(9) == 0) begin
            offer_write(2'd3, '0);
            epoch++;
          end else begin
            offer_write(2'd0, {28'($urandom_range(63)), 6'd0} + 46'((epoch & 3) << 12));
          end
        end
      end
      begin
        while (edge_count < RESET_EDGES + TRAFFIC_CYCLES - 40) begin
          repeat (2 + $urandom_range(4)) @(negedge clk);
          host_rd_valid = 1'b1;
          host_rd_addr = {28'($urandom_range(63)), 6'd0};
          host_rd_id = 16'(read);
          while (host_rd_ready !== 1'b1) @(negedge clk);
          @(negedge clk);
          host_rd_valid = 1'b0;
          read++;
        end
      end
    join

    media_wr_ready = 1'b1;
    repeat (40) @(negedge clk);
    $display("fourstate: %0d writes, %0d reads, %0d output samples, %0d unknown", written, read, checked,
             unknown);
    if (written < 20 || read < 20) $error("fourstate: FAIL, too little traffic");
    else if (unknown > 0) $error("fourstate: FAIL");
    else $display("fourstate: PASS");
    $finish;
  end

  initial begin
    #5000;
    $error("fourstate: FAIL, the run did not finish");
    $finish;
  end

endmodule
