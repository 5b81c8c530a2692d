# Write-ahead buffer top level, layout constraints
#
# The functional clock with scan_en left free, so that timing repair also
# sees the shift paths that scan stitching adds.

set period 909
source [file join [file dirname [info script]] clock.sdc]
source [file join [file dirname [info script]] top_ports.sdc]
source [file join [file dirname [info script]] top_reset.sdc]

# Hold padding at the outputs. The output budgets count from the mean clock
# arrival at the registers, and over the whole design, partitions included,
# that mean lies up to 15 ps after the mean of the top's own registers at FF.
# Flat timing missed hold at the scan outputs by 10 ps for it, so the layout
# pads output hold by 15 ps more than the sign-off constraints ask.
set_output_delay {*}$outside -min -15 [all_outputs]

# Setup padding at the outputs, for the same reason: at SS the mean over the
# whole design lies up to 30 ps before that of the top's own registers, and
# flat timing missed the reset masks at the west edge by 22 ps for it.
set_output_delay {*}$outside -max [expr {$output_max + 30}] [all_outputs]
