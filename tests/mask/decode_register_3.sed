# the mask decode compares register 3 instead of 2
s/(cfg_register == CFG_ERROR_MASK)/(cfg_register == 8'd3)/
