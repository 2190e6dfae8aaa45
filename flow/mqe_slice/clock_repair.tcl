# Cloquet-MQE slice repair after the clock tree

# Reread the constraints
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(MQE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
