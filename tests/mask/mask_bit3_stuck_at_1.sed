# mask bit 3 stuck at 1 where it meets its error event
s/!mask_q\[ERR_BAD_CLOSE\]/!1'b1/
