# Setup repair at placement, slow corner first; hold waits for the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
