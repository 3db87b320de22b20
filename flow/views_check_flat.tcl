source flow/settings.tcl

# the netlist with the kit's slow libraries, under the flat SDC, written back as STA holds it
foreach lib [dict get $corner_libs slow] { read_liberty $lib }
read_verilog $::env(VIEWS)/prd.v
link_design $top
source $::env(FLAT_SDC)
write_sdc -no_timestamp $::env(READBACK)
puts "flat sdc: [llength [all_clocks]] clocks, written back to $::env(READBACK)"
