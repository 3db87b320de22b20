source flow/settings.tcl
source flow/common.tcl

read_views
read_db $build_dir/route.odb

# wires of the routed database, for the repair that follows in a session of its own
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build_dir/route.spef
