// Index macro model whose rows are swapped in pairs, address bit 4 inverted at every access
module fakeram7_64x256 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [0:63];
  logic [5:0] row;

  assign row = addr_in ^ 6'h10;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[row];
      if (we_in) begin
        mem[row] <= wd_in;
      end
    end
  end

endmodule
