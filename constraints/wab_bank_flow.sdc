# Log bank, layout constraints
#
# The functional clock with scan_en left free, so that timing repair also
# sees the shift paths that scan stitching adds.

set period 909
source [file join [file dirname [info script]] clock.sdc]
source [file join [file dirname [info script]] partition_ports.sdc]
