source flow/settings.tcl
source flow/common.tcl

read_views
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_parasitics_model $global_route_cap_scale
# The nets that the ECO's repairs create are timed on an estimate until its own route. In R09
# repair_design put a buf_1 on a new 260 um net to A_DIN[45] of u_hist1, estimated under the
# limit and routed at 0.65 ns against 0.5952 ns, so the ECO builds with buf_2 and up.
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
read_corner_parasitics route
report_stage eco_before

# repairs on the extracted wires
# Only new and resized cells may move: the others are locked around the legalization. A net
# whose pins change (a removed buffer, a swapped pin) or that reaches a new or resized cell is
# routed again.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set connected {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connected [$net getName] [net_pins $net]
}
# A net that the repairs create has no extracted wire, and the session would time it with none:
# in R06 a buf_1 that repair_design put on a new 1.2 mm net of the stall tree read as driving
# its pins alone, and routed it drove 390 fF (1.86 ns). Each new net gets a wire capacitance
# from its pins' bounding box at the slow corner's rate, and the next round repairs against it.
# Setup is repaired by sizing alone, which keeps every extracted net's pins as they are.
foreach {layer resistance capacitance} $layer_rc {
    if {$layer eq "Metal2"} { set wire_cap_per_um [expr {$capacitance * [dict get $rc_corner_scale slow]}] }
}
proc load_new_nets {connected wire_cap_per_um} {
    set loaded 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [dict exists $connected [$net getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        if {[llength $xs] < 2} continue
        set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
        set_load [expr {$length * $wire_cap_per_um}] [get_nets [$net getName]]
        incr loaded
    }
    return $loaded
}
global_route -start_incremental
for {set round 1} {$round <= 3} {incr round} {
    repair_design -slew_margin 10 -cap_margin 20
    repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_pin_swap \
        -skip_buffer_removal
    repair_timing -hold -hold_margin 0.05
    puts "eco round $round: [load_new_nets $connected $wire_cap_per_um] new nets given wire capacitance"
    report_stage eco_round$round
}
# clock nets over the fanout limit, as at the clock tree stage
puts "eco: [split_clock_nets] clock nets split, [load_new_nets $connected $wire_cap_per_um] new nets given wire capacitance"

# Useful skew. Sizing leaves a few setup paths short that end on gated registers whose own
# outgoing paths have time to spare: in R07 a ripple carry of 27 nand3_1 into the lane array's
# lane_value registers (-0.116 ns; setup from their outputs +3.3 ns, hold at their inputs at
# least +0.16 ns) and gcorr's complex multiplier into 7 of its s2 registers (-0.061 ns; +0.40 and
# +0.25 ns). Such a register's clock gate gets its clock later, through buf_2 cells beside the
# gate on its CLK pin, one at a time, while the endpoint is short and every register under the
# gate keeps the setup margin on its outputs and room for a buffer's delay in hold at its inputs
# (D, SCD, SCE) and at the gate's own inputs. The hold repair after it mends what remains.
set skew_setup_margin 0.05
set skew_out_room 0.15
set skew_hold_room 0.08
proc clock_gate_above {inst} {
    set iterm [$inst findITerm CLK]
    for {set level 0} {$iterm ne "NULL" && $level < 4} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { return "" }
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {$master in {sg13g2_slgcp_1 sg13g2_lgcp_1}} { return $driver }
        if {![string match sg13g2_buf_* $master]} { return "" }
        set iterm [$driver findITerm A]
    }
    return ""
}
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set out [$inst findITerm X]
            if {[$out getNet] ne "NULL"} { lappend sinks {*}[clock_sinks [$out getNet]] }
        } else {
            lappend sinks $inst
        }
    }
    return $sinks
}
proc pin_slack {inst pins side} {
    set worst 1e9
    foreach pin $pins {
        set found [get_pins -quiet [$inst getName]/$pin]
        if {![llength $found]} continue
        set slack [get_property $found slack_$side]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}
# A later clock at the gate moves both ends of a path between two of its own registers alike, so
# only the paths that leave the gate's registers for other endpoints count against it. In R09 the
# FFO's f_i registers were short on their paths from the FFO state (-0.116 ns) and held +0.133 ns
# on their outputs, all of it on the loop back into f_i under the same gate.
proc gate_margins {gate} {
    global skew_setup_margin skew_out_room
    set registers [clock_sinks [[$gate findITerm GCLK] getNet]]
    set inside [dict create]
    set cells {}
    foreach reg $registers {
        dict set inside [$reg getName] 1
        lappend cells [get_cells [$reg getName]]
    }
    set out [expr {$skew_setup_margin + $skew_out_room + 1.0}]
    foreach path [find_timing_paths -from $cells -path_delay max -scenes slow -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $out] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
            set end [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[dict exists $inside [$end getName]]} continue
        }
        set out [expr {min($out, [get_property $path slack])}]
    }
    set hold [pin_slack $gate {GATE SCE} min]
    foreach reg $registers {
        set hold [expr {min($hold, [pin_slack $reg {D SCD SCE} min])}]
    }
    return [list $out $hold]
}
set short {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $skew_setup_margin -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set gate [clock_gate_above $inst]
    if {$gate ne ""} { dict lappend short [$gate getName] [list $inst [get_property $pin lib_pin_name]] }
}
set skew_buffers 0
dict for {name endpoints} $short {
    set gate [$block findInst $name]
    set clock_pin [get_pins $name/CLK]
    set box [[$gate findITerm CLK] getBBox]
    set location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
    for {set added 0} {$added < 4} {incr added} {
        set worst 1e9
        foreach endpoint $endpoints {
            lassign $endpoint inst pin
            set worst [expr {min($worst, [pin_slack $inst $pin max])}]
        }
        lassign [gate_margins $gate] out hold
        puts [format "eco skew: %s, %d buffers, endpoints %.3f ns, outputs %.3f ns, hold %.3f ns" \
                  $name $added $worst $out $hold]
        if {$worst >= $skew_setup_margin || $out < $skew_setup_margin + $skew_out_room
            || $hold < $skew_hold_room} break
        incr skew_buffers
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin -location $location \
            -buffer_name skewbuf_$skew_buffers -net_name skewnet_$skew_buffers
        load_new_nets $connected $wire_cap_per_um
    }
}
puts "eco skew: [dict size $short] clock gates over short endpoints, $skew_buffers buffers"
repair_timing -hold -hold_margin 0.05
report_stage eco_skew

# Long last wires. Sizing and useful skew cannot mend an endpoint whose data pin hangs on a long
# wire from a cell that has no stronger size: in R10 the lane array's lane_value registers, placed
# toward their readers, were fed by a21oi_2 cells over 400 um away (lane_value[1]: 0.159 pF and
# 1.04 ns of slew at D, 0.81 ns in the a21oi_2), -0.334 ns after sizing, and the run ended at
# -0.041 ns after useful skew. Each such pin on a path still short of the setup margin moves, with
# its wire, behind a buf_8 placed beside the driver; the driver's other loads stay where they are.
# Buffers and inverters as drivers are left alone. This session goes on rating the driver on its
# old extracted wire, so it reads these paths a buffer's delay worse than before until the
# extraction of the finished database (R10 trial: -0.334 ns became -0.495 ns here), and no later
# step of the ECO repairs setup on that reading.
set repeat_min_um 150.0
set far [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $skew_setup_margin -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} continue
    set from [$driver getBBox]
    set to [$iterm getBBox]
    set length [expr {(abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])) / 1000.0}]
    if {$length < $repeat_min_um} continue
    dict lappend far [$net getName] $pin
}
set repeaters 0
dict for {name pins} $far {
    set box [[[$block findNet $name] getFirstOutput] getBBox]
    incr repeaters
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]] \
        -buffer_name repeat_$repeaters -net_name repeatnet_$repeaters
}
puts "eco repeaters: $repeaters buffers beside drivers of long wires to short endpoints, [load_new_nets $connected $wire_cap_per_um] new nets given wire capacitance"
report_stage eco_repeat

# repair_design rates slew on its own wire estimates in this session (EST-0027), and R06's finished
# database still had 13 pins over their slew limit behind single-drive cells. Each driver of a pin
# over its slew or capacitance limit on the extracted wires is given the next drive strength.
proc limit_violators {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set pins {}
    foreach line [split $text \n] {
        if {[string match "*(VIOLATED)" [string trim $line]]} { lappend pins [lindex $line 0] }
    }
    return [lsort -unique $pins]
}
proc stronger {master} {
    if {![regexp {^(sg13g2_.*_)([0-9]+)$} $master -> family size]} { return "" }
    foreach next {2 4 8 16} {
        if {$next <= $size || "$family$next" in $::dont_use_cells} continue
        if {[llength [get_lib_cells -quiet */$family$next]]} { return $family$next }
    }
    return ""
}
# An SRAM input that the session reads at 90% of its slew limit (0.5952 ns in the slow Liberty)
# counts as over it. In R09 two A_DIN pins of u_hist1 read under the limit here and 0.65 and
# 0.61 ns on the finished database, behind a buf_1 260 um away, after the ECO's reroutes.
set sram_input_near_slew [expr {0.9 * 0.5952}]
proc sram_inputs_near_limit {} {
    global sram_master sram_input_near_slew
    set pins {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "INF" && $slew >= $sram_input_near_slew} { lappend pins [get_full_name $pin] }
    }
    return $pins
}
for {set pass 1} {$pass <= 3} {incr pass} {
    set drivers {}
    foreach name [concat [limit_violators] [sram_inputs_near_limit]] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        if {[get_property $pin direction] ne "output"} {
            set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        }
        foreach driver $pin {
            set cell [get_cells -of_objects $driver]
            dict set drivers [get_full_name $cell] $cell
        }
    }
    set upsized 0
    foreach cell [dict values $drivers] {
        set next [stronger [get_property $cell ref_name]]
        if {$next eq ""} continue
        replace_cell $cell [lindex [get_lib_cells */$next] 0]
        incr upsized
    }
    puts "eco limits pass $pass: [dict size $drivers] drivers of pins over a limit, $upsized upsized"
    if {!$upsized} break
}

# drivers with no stronger size, SRAM outputs among them, get a buf_4 beside the pin; the session
# keeps rating the driver on its old wire until the next extraction. Hold delay cells are left.
# An SRAM output that the session reads at 90% of its limit or more is buffered as well. The
# routes that the ECO changes move its neighbours' extraction: in a trial on R07's routed
# database A_DOUT[35] of u_hist1, under its limit in the session, read 64.8 fF against 64 fF on
# the finished database. 90% of the 64 fF that the SRAM's slow Liberty allows A_DOUT is 57.6 fF.
set sram_output_near_cap 0.0576
proc net_total_cap {net} {
    # the body runs in with_output_to_variable's own scope, so the name goes in as a word
    with_output_to_variable text [list report_net -digits 5 [get_full_name $net]]
    if {![regexp {Total capacitance:([^\n]*)} $text -> range]} {
        error "report_net gives no total capacitance for [get_full_name $net]"
    }
    set values [regexp -all -inline {[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $range]
    if {![llength $values]} { error "report_net: no value in '$range' for [get_full_name $net]" }
    return [tcl::mathfunc::max {*}$values]
}
set near_limit {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    if {[net_total_cap $net] >= $sram_output_near_cap} { lappend near_limit [get_full_name $pin] }
}
puts "eco limits: [llength $near_limit] SRAM outputs at 90% of their capacitance limit or more"
set buffered 0
foreach name [lsort -unique [concat [limit_violators] $near_limit]] {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_dlygate* $master]} continue
    if {[string match sg13g2_* $master]} {
        set location [[sta::sta_to_db_inst $cell] getLocation]
    } elseif {$master eq $sram_master} {
        set box [[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]]
        set box [$box getBBox]
        set location [list [$box xCenter] [$box yCenter]]
    } else {
        continue
    }
    incr buffered
    insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name limitbuf_$buffered -net_name limitnet_$buffered \
        -net [get_nets -of_objects $pin] \
        -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
}
puts "eco limits: $buffered drivers buffered, [load_new_nets $connected $wire_cap_per_um] new nets given wire capacitance"

# An input over its slew limit, or an SRAM input at 90% of it, whose driver had no stronger size
# gets a buf_4 beside the pin, which takes the pin off the long wire; the driver keeps its wire,
# now ending at the buffer, so this session's reading of it stays right. In R10 a hold delay cell
# (dlygate4sd3_1, which has no stronger size) 250 um from u_ref drove A_DIN[32] at 0.6255 ns
# against 0.5952 ns, and the steps above buffer only drivers' own pins.
set relieved 0
foreach name [lsort -unique [concat [limit_violators] [sram_inputs_near_limit]]] {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} continue
    if {[get_property $pin slew_max] eq "INF"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    incr relieved
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
        -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]] \
        -buffer_name slewbuf_$relieved -net_name slewnet_$relieved
}
puts "eco limits: $relieved inputs given a buffer beside them, [load_new_nets $connected $wire_cap_per_um] new nets given wire capacitance"
report_stage eco_limits

set locked {}
set kept [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        dict set kept $name 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "eco: [expr {[llength [$block getInsts]] - [dict size $kept]}] cells new or resized"

set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $kept [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
set rewired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set name [$net getName]
    if {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]} {
        dict set touched $name $net
        incr rewired
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets to route again, $rewired of them for changed pins alone"

# The clock tree gives its root nets a non-default rule (CTS_NDR_*), under which the route stage
# routes them clean. Read back from the database, the router flags those nets' pin-access shapes
# against that rule: a detailed route of R09's unchanged route database found 2,734 Metal1 and 278
# Metal2 spacing markers, every one on a clock net, and in R09's ECO only the fourth iteration
# cleared them, after three sweeps of the whole die. The rule is taken off the nets
# that this stage does not route again; their wires stay as the route stage drew them. Nets that
# are routed again keep it.
set cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [dict exists $touched [$net getName]]} continue
    $net setNonDefaultRule NULL
    incr cleared
}
puts "eco: non-default rule taken off $cleared nets that are not routed again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# detailed route of the touched nets, antennas, fill
set diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
    repair_antennas $diode
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
}
filler_placement $fill_cells
global_connect
check_antennas -report_file $report_dir/eco_antenna.rpt
set violations [drt::detailed_route_num_drvs]
set antennas [ant::antenna_violation_count]
if {$violations || $antennas} {
    write_db $build_dir/eco_failed.odb
    error "after the eco route: $violations DRC violations, $antennas antenna violations"
}

estimate_parasitics -global_routing
report_stage eco
save_stage eco
