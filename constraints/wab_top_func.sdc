# Write-ahead buffer top level, functional mode

set period 909
source [file join [file dirname [info script]] clock.sdc]

# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] top_ports.sdc]
source [file join [file dirname [info script]] top_reset.sdc]

# Scan inputs carry no data in this mode. With scan_en at 0 every scan flop
# takes D, which the equivalence checks prove with scan_in left free. The
# scan cell's SI check without a condition survives the case analysis, and
# the partitions' views keep it, so setup from these ports is cut. Hold
# stays, and the shift mode times these paths in full.
set_false_path -setup -from [get_ports {scan_in[*]}]
