# Epoch sequencer, functional mode

set period 909
source [file join [file dirname [info script]] clock.sdc]

# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] partition_ports.sdc]
source [file join [file dirname [info script]] seq_media.sdc]
