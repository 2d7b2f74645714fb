# One reset copy stands beside each lane, and the top's first stage apart from
# them. They all load rst_sync_n, so opt_merge would fold them into one flop:
# mark their processes keep, which proc hands on to the flops.
setattr -set keep 1 {top_reset*/$driver$g_lane*copy_n} {top_reset*/$driver$top_rst_early_n}
