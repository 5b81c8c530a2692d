# Timing views of the routed partitions at each corner, for the top's stages

# PARTITION_VIEWS names each view without its corner, as in
# build/wab_bank/views/wab_bank, which holds wab_bank_slow.lib and its kin.
proc read_partition_views {corners} {
  foreach corner $corners {
    foreach view $::env(PARTITION_VIEWS) {
      read_liberty -corner $corner ${view}_${corner}.lib
    }
  }
}
