# no packet writes the mask
s/^  assign mask_write = .*;$/  assign mask_write = 1'b0;/
