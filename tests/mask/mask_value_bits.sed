# the mask loads value bits [4:1]
s/mask_q <= cfg_value\[3:0\];/mask_q <= cfg_value[4:1];/
