# One flop of the bank captures its functional input while the chain shifts.
/u_lookup\.lk_data_q\[100\]\$_SDFF_PP0_  (/,/;/ s/\.SE([^)]*)/.SE(1'b0)/
