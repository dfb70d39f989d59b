# Clock tree, then setup and hold repair at both corners on the built tree

set ::clock_tree_built 0
source flow/open_corners.tcl
estimate_parasitics -placement

# Port buffers
# Every port that switches gets a buffer of its own, so the level above
# never drives or loads this one's logic directly. Clock and case-analysis
# inputs are left out.
buffer_ports -inputs -outputs

# Clock tree
# The kit's fanout limit of 8 binds clock nets too, so no cluster holds
# more sinks than that. The skew bound keeps the tree from trading skew for
# slack, which the port budgets would pay for.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) \
    -sink_clustering_buffer $::env(CTS_SINK_BUFFER)

# Port budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose

write_db $::env(OUTPUT_NAME).odb
write_def $::env(OUTPUT_NAME).def

# Report
estimate_parasitics -placement
source flow/report.tcl
