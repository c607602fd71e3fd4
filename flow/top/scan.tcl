# chains 0 to 7 run through the partitions in the netlist; the top's own
# registers form one chain for each clock
set scan_chains {clk 8 ring_clk 9}

# first stages of gsd_sync and gsd_reset_sync instances, kept off chain ends
set synchronizer_first_stages {*_sync?first* u_core_reset?stage?0?* u_ring_reset?stage?0?*}

# the chain is cut between the west and east columns
set split_columns 1
