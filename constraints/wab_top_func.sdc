# Write-ahead buffer top level, functional mode

set period 909
source [file join [file dirname [info script]] clock.sdc]

# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] top_ports.sdc]
source [file join [file dirname [info script]] top_reset.sdc]
