# mask bit 1 stuck at 0 where it meets its error event
s/!mask_q\[ERR_SEED_BUSY\]/!1'b0/
