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

# Estimates on the global routes foretell extraction from its rules. With the
# kit's layer values alone, the top's routing stage timed the register tree's
# upper nets (non-default rule) at about twice their extracted delay: on the
# layout of 435246e the read return's registers were clocked at 374.9 ps at
# FF against 302.5 ps extracted, and the partitions' clock pins 22 ps early.
# Its setup repair then started at -132.8 ps (301 ends) and resized 10,026
# cells, and its hold repairs put 1,866 buffers before the lookup data and the
# media write outputs, where the extraction showed hold met by up to 76 ps.
# With the rules, the same stage started at -26.7 ps (12 ends), inserted 8
# hold buffers and ended at +5.9 ps.
proc route_estimate_settings {rules} {
  set_extraction_rules_file $rules
}
