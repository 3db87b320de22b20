source flow/settings.tcl
source flow/common.tcl

read_views
read_db $build_dir/place.odb
read_constraints $flow_sdc
set_parasitics_model
estimate_parasitics -placement

# vectorless estimate: every net toggles in a fifth of the cycles, and the grid is fed over the whole
# of its TopMetal1 pins; activity propagated from the inputs runs away in the correlators' adder trees
set_power_activity -global -activity 0.2
report_power -corner slow > $report_dir/ir_power.txt
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 1.08 : 0.0}] -corner slow
    analyze_power_grid -net $net -corner slow -source_type FULL \
        -voltage_file $report_dir/ir_$net.csv -error_file $report_dir/ir_$net.rpt
}
