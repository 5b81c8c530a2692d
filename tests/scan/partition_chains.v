// Chains that cross two placed partitions, for the scan flush's tracing through a hierarchy
module partition_chains (clk, rst_n, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire [1:0] bank_scan_out;
 wire [1:0] seq_scan_in;
 wire [1:0] seq_scan_out;
 wire bank_inverted;
 wire top_qn;

 wab_bank u_bank0 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(bank_scan_out));
 wab_seq u_seq (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(seq_scan_in),
    .scan_out(seq_scan_out));

 // chain 0 leaves the bank straight, chain 1 through an inverter
 assign scan_out[0] = bank_scan_out[0];
 INVx1_ASAP7_75t_R u_invert (.A(bank_scan_out[1]),
    .Y(bank_inverted));
 BUFx2_ASAP7_75t_R u_out1 (.A(bank_inverted),
    .Y(scan_out[1]));

 // chain 2 runs through both chains of the sequencer
 assign seq_scan_in[0] = scan_in[2];
 BUFx2_ASAP7_75t_R u_between (.A(seq_scan_out[0]),
    .Y(seq_scan_in[1]));
 assign scan_out[2] = seq_scan_out[1];

 // chain 3 holds one flop of the top
 SDFHx1_ASAP7_75t_L u_top_flop (.CLK(clk),
    .QN(top_qn),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[3]));
 assign scan_out[3] = top_qn;
endmodule
