# mask bit 0 stuck at 1 where it meets its error event
s/!mask_q\[ERR_STALE_EPOCH\]/!1'b1/
