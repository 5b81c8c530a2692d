// Reset synchronizer, partition fan-out and the top's own reset register
module wab_top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync,
  output logic rst_fanout_q,
  output logic rst_q
);

  wab_reset_sync u_reset_sync (
    .clk(clk),
    .rst_async_n(rst_n),
    .rst_sync_n(rst_sync)
  );

  // The local register matches the partitions' own input register, so the
  // top's flops and every partition's flops leave reset at the same edge.
  always_ff @(posedge clk) begin
    rst_fanout_q <= rst_sync;
    rst_q <= rst_fanout_q;
  end

endmodule
