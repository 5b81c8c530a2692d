# Write-ahead buffer top level, layout constraints
#
# The functional clock with scan_en left free, so that timing repair also
# sees the shift paths that scan stitching adds.

set period 909
source [file join [file dirname [info script]] clock.sdc]
source [file join [file dirname [info script]] top_ports.sdc]
source [file join [file dirname [info script]] top_reset.sdc]

# Output padding. The output budgets count from the register nearest the
# mean clock arrival of the top's own registers, and the flat check across
# the levels counts from that same register (scripts/flat_design.tcl). Over
# the whole design, partitions included, the mean lies 12.0 ps before the
# top's own at SS and 0.45 ps after it at FF (runs/clock_arrival.rst), so
# the layout meets the output budgets against the whole design's mean too
# by padding setup by 12.0 ps and hold by 0.45 ps.
set_output_delay {*}$outside -min -0.45 [all_outputs]
set_output_delay {*}$outside -max [expr {$output_max + 12.0}] [all_outputs]
