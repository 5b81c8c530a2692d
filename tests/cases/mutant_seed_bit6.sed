# Bit 6 of the bank's registered hash seed reaches every set hash of the bank inverted (rtl/wab_bank.sv).
s/\.seed(seed_q),/.seed(seed_q ^ 16'h0040),/
