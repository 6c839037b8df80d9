read_db $::env(OUT_DIR)/place.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/parasitics.tcl
read_sdc $::env(SDC_FILE)

# CLOCK TREE
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take
# 8 sinks at most. The builder's own latency balancing between clock gates
# and registers is turned off: it chained up to 28 delay buffers into some
# branches, left 3.5 ns of skew and a hold repair that did not converge.
# Without it every gated net gets its own tree behind its gate, and hold
# repair meets both corners. The root nets get no non-default rule, which
# can stop repair_timing with ODB-0445. Dummy loads are off because the
# builder finds no layout for its inverter.
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 -balance_levels -no_insertion_delay -delay_buffer_derate 0 \
    -apply_ndr none -dont_use_dummy_load
estimate_parasitics -placement
repair_clock_nets
source $::env(FLOW_DIR)/clock_fanout.tcl
detailed_placement

# LATENCY BALANCE
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/clock_balance.tcl
write_db $::env(OUT_DIR)/tree.odb

