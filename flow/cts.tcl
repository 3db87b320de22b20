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

# The builder can leave a small gated branch on one buffer over the fanout limit. Such a net's
# loads are split by x into equal groups, each behind its own buffer at the group's centroid.
set fanout_limit 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if {[llength $loads] <= $fanout_limit} continue

    set name [$net getName]
    set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -real -index 0 $loads]
    puts "clock net $name: [llength $loads] loads split into $groups groups"
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set wanted {}
        set sum_x 0.0
        set sum_y 0.0
        foreach load $members {
            lassign $load x y pin
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend wanted $pin
        }
        set pins {}
        foreach pin [get_pins -of_objects [get_nets $name]] {
            if {[get_full_name $pin] in $wanted} { lappend pins $pin }
        }
        set location [list [expr {$sum_x / [llength $members] / $dbu}] [expr {$sum_y / [llength $members] / $dbu}]]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -load_pins $pins -location $location \
            -buffer_name ${name}_split$group -net_name ${name}_split$group
    }
}
detailed_placement

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement

# A few registers hang far from their tree buffer, alone or in small groups, with clock slews
# near 0.3 ns at the slow corner. Each such group gets a buffer of its own at its centroid.
set slew_limit 0.18
set group_size [expr {150 * $dbu}]
set slow_sinks [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $slew_limit} continue
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
}
set count 0
dict for {name pins} $slow_sinks {
    set net [get_nets -of_objects [lindex $pins 0]]
    set groups [dict create]
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        dict lappend groups "[expr {int($x / $group_size)}] [expr {int($y / $group_size)}]" [list $x $y $pin]
    }
    dict for {key members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        set loads {}
        foreach member $members {
            lassign $member x y pin
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend loads $pin
        }
        set location [list [expr {$sum_x / [llength $members] / $dbu}] [expr {$sum_y / [llength $members] / $dbu}]]
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads -location $location \
            -buffer_name clkfar_$count -net_name clkfar_$count
        incr count
    }
}
puts "far clock sinks: $count buffers"
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Setup repair can string dozens of small buffers in series on one net and then give up on
# that endpoint (-0.77 ns in one run). Every rebuffer next to another is removed, and sizing
# alone recovers the paths.
set chained {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set neighbour 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} { set neighbour 1 }
    }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} { set neighbour 1 }
    }
    if {$neighbour} { lappend chained [$inst getName] }
}
puts "chained rebuffers removed: [llength $chained]"
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -skip_buffering
}
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_check.rpt
global_connect

check_constraints cts
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.txt
report_stage cts
save_stage cts
