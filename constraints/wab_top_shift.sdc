# Write-ahead buffer top level, scan shift mode

set period 10000
source [file join [file dirname [info script]] clock.sdc]

# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

# The tester holds rst_n high while it shifts, so the synchronizer passes no
# reset into the chains.
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] top_ports.sdc]

# rst_n is static in this mode and takes the common input budget.
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
