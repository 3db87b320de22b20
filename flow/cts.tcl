source flow/settings.tcl
source flow/common.tcl

read_views
read_db $build_dir/place.odb
read_constraints $flow_sdc
set_parasitics_model
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells

# the kit's fanout limit of 8 binds the tree as well
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets
detailed_placement

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_check.rpt
global_connect

check_constraints cts
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.txt
report_stage cts
save_stage cts
