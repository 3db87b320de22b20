source flow/settings.tcl
source flow/common.tcl

read_views
read_db $build_dir/route.odb

# wires of the routed database, for the repair that follows in a session of its own
extract_corners route
