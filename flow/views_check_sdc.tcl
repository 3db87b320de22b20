source flow/settings.tcl
set views_dir $::env(VIEWS)

# the netlist with the kit's slow libraries, under the constraints for the chip top
foreach lib [dict get $corner_libs slow] { read_liberty $lib }
read_verilog $views_dir/prd.v
link_design $top
source $views_dir/prd.sdc
puts "sdc: [llength [all_clocks]] clocks"
