# chains by clock port: clk drives every register of the partition
set scan_chains {clk {0 1 2 3 4 5 6 7}}

# first stages of gsd_sync and gsd_reset_sync instances, kept off chain ends
set synchronizer_first_stages {*_sync?first* u_reset_sync?stage*}
