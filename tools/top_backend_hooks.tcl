# Repair settings of the top's clock tree and routing stages, beyond the partitions'

source [file join [file dirname [file normalize [info script]]] backend_hooks.tcl]
rename backend_repair_settings partition_repair_settings

# laypnr buffers nets over and into hardened blocks against crosstalk, which
# no limit of ours asks for. At the top that put 27,158 buffers on the
# global routes and slowed the lookup and drain buses by up to 250 ps, so
# those cures are turned off (set_signoff_parts -noise_cures 0).
proc backend_repair_settings {} {
  partition_repair_settings
  set_signoff_parts -noise_cures 0
}
