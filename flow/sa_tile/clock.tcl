# After the clock tree: port budgets move to the tree's mean arrival

# Timing repair waits for this hook (SKIP_CTS_REPAIR_TIMING), because the SDC
# has to be read again once the tree exists: at_mean_arrival then gives every
# port delay a reference pin at the mean arrival of the registers.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# Setup and hold repair
repair_timing_helper
detailed_placement
estimate_parasitics -placement
