source flow/settings.tcl
source flow/common.tcl

read_views
read_db $build_dir/pdn.odb
read_constraints $flow_sdc
set_parasitics_model
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells

global_placement -timing_driven -routability_driven -density $place_density

source flow/scan.tcl

# port buffers and electrical repair
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 20
global_connect

detailed_placement
optimize_mirroring

# setup on the placed cells, so that the tree starts from a placement that meets its targets
estimate_parasitics -placement
repair_setup
detailed_placement
check_placement -verbose -report_file_name $report_dir/place_check.rpt

check_constraints place
check_power_grid -net VDD -error_file $report_dir/place_VDD.rpt
check_power_grid -net VSS -error_file $report_dir/place_VSS.rpt

estimate_parasitics -placement
report_stage place
save_stage place
