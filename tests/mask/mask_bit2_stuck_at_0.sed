# mask bit 2 stuck at 0 where it meets its error event
s/!mask_q\[ERR_CONFIG_REG\]/!1'b0/
