# Functional constraints of the top with a slew limit on the clock tree
source constraints/wab_top_func.sdc
set_max_transition 60 -clock_path [get_clocks clk]
