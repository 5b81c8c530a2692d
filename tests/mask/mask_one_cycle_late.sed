# the error bits see the mask one cycle after it loads
s/!mask_q\[/!mask_late_q[/
/^  logic \[3:0\] mask_q;$/a\
  logic [3:0] mask_late_q;\
\
  always_ff @(posedge clk) begin\
    mask_late_q <= mask_q;\
  end
