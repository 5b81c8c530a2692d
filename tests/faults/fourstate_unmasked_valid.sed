# media_wr_valid leaves the synchronizer's mask and follows the sequencer's register alone.
s/assign media_wr_valid = seq_media_wr_valid && rst_sync;/assign media_wr_valid = seq_media_wr_valid;/
