# reset leaves the mask as it was
s/^      mask_q <= '0;$/      mask_q <= mask_q;/
