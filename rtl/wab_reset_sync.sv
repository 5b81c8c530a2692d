// Two-stage synchronizer for the external reset
module wab_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic rst_meta_q;
  logic rst_sync_q;

  always_ff @(posedge clk) begin
    rst_meta_q <= rst_async_n;
    rst_sync_q <= rst_meta_q;
  end

  assign rst_sync_n = rst_sync_q;

endmodule
