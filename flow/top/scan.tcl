# chains by clock port; chains 0 to 7 also run through u_part0 to u_part3 in
# the netlist
set scan_chains {clk {0 1 2 3 4 5 6 7 8} ring_clk 9}

# the partition's stitch, whose chain lengths count towards the top's chains
set partition_results [setting PARTITION_RESULTS [file join $root build pnr gsd_partition]]

# first stages of gsd_sync and gsd_reset_sync instances, kept off chain ends
set synchronizer_first_stages {*_sync?first* u_core_reset?stage?0?* u_ring_reset?stage?0?*}

# chain 8 is cut between the west and east columns
set split_columns 1
