# Epoch sequencer, scan shift mode

set period 10000
source [file join [file dirname [info script]] clock.sdc]

# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] partition_ports.sdc]
source [file join [file dirname [info script]] seq_media.sdc]
