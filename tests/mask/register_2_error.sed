# a packet to register 2 sets stat_error[2] again
s/ && !mask_write;$/;/
