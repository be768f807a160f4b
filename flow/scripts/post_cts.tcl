# Constraints after the clock tree

# Port budgets count from the registers' mean clock arrival, which exists only now
set ::clock_tree_built 1
source $::env(FLOW_SDC)
repair_timing_helper
detailed_placement
