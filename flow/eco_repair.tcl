source flow/settings.tcl
source flow/common.tcl

read_views
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_parasitics_model $global_route_cap_scale
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
read_corner_parasitics route
set eco $::env(PRD_ECO)
report_stage ${eco}_before

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

set block [ord::get_db_block]
set before {}
set origin {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    dict set origin [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set connected {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connected [$net getName] [net_pins $net]
}

global_route -start_incremental

# Repairs act only on what the patch broke. The start met every limit on this extraction (1.1 at
# setup +0.051 ns and hold +0.044 ns, 1.2 at +0.051 and +0.049 ns), so timing is repaired only below
# a margin of zero, and a limit only on the nets that the splice routed again. The flow counts
# antenna diodes as fanout, so a few nets of the start read over the fanout limit here that sign-off
# passes.
# An ECO of antenna diodes (PRD_ECO_DIODES) counts a net's fanout without them, as sign-off does,
# since the diodes that it adds beside the gates that an SRAM drives would otherwise put SRAM
# outputs over the limit, and an SRAM has no stronger size.
set diode_eco [expr {[info exists ::env(PRD_ECO_DIODES)] && $::env(PRD_ECO_DIODES)}]
set diode_eco_buffers 0
proc limit_violators {} {
    if {$::diode_eco} {
        with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    } else {
        with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    }
    set pins {}
    foreach line [split $text \n] {
        if {[string match "*(VIOLATED)" [string trim $line]]} { lappend pins [lindex $line 0] }
    }
    if {$::diode_eco} {
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial]} continue
            set driver ""
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                } elseif {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                    incr loads
                }
            }
            if {$driver ne "" && $loads > 8} { lappend pins $driver }
        }
    }
    return [lsort -unique $pins]
}
set spliced {}
set stream [open $report_dir/${eco}_changes.txt]
foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "rerouted"} { dict set spliced [lindex $line 1] 1 }
}
close $stream
# An ECO whose new cones join units far apart (PRD_ECO_BUFFER, ECO 4) has its spliced nets
# buffered by repair_design, and its setup repair may buffer them too. Every other net is kept
# from both, and the marks are taken off before the database is saved. Drivers of spliced nets
# may be sized, as in every repair, and a moved one is put back below. The extraction of the
# splice no longer fits the buffered nets, so these repairs time with placement estimates.
set buffering [expr {[info exists ::env(PRD_ECO_BUFFER)] && $::env(PRD_ECO_BUFFER)}]
# ECO 5 (PRD_ECO_WIRE, a length in um) also splits longer spliced wires, times them with the
# layers' full capacitance, and estimates again in every round, since cells that a round puts
# back keep the estimates of their sized versions otherwise.
set wire_limit [expr {[info exists ::env(PRD_ECO_WIRE)] ? $::env(PRD_ECO_WIRE) : 0}]
if {$buffering} {
    set kept_out {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $spliced [$net getName]]} continue
        $net setDoNotTouch 1
        lappend kept_out $net
    }
    if {$wire_limit} {
        set_parasitics_model
        estimate_parasitics -placement
        repair_design -max_wire_length $wire_limit
    } else {
        estimate_parasitics -placement
        repair_design
    }
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || [dict exists $before [$inst getName]]} continue
        puts "$eco repair: [$inst getName] [[$inst getMaster] getName] added by repair_design"
    }
}

set own {}
foreach name [limit_violators] {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] && [dict exists $spliced [get_full_name $net]]} {
        lappend own $name
    } else {
        puts "$eco repair: $name over a limit on a net of the start, left as it is"
    }
}
puts "$eco repair: [llength $own] pins over a limit on the ECO's nets: $own"
proc stronger {master} {
    if {![regexp {^(sg13g2_.*_)([0-9]+)$} $master -> family size]} { return "" }
    foreach next {2 4 8 16} {
        if {$next <= $size || "$family$next" in $::dont_use_cells} continue
        if {[llength [get_lib_cells -quiet */$family$next]]} { return $family$next }
    }
    return ""
}
foreach name $own {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    set cell [get_cells -of_objects $pin]
    set next [stronger [get_property $cell ref_name]]
    if {$next eq "" && $diode_eco} {
        # In an ECO of diodes a driver with no stronger size, such as a hold delay cell, keeps its
        # input and gets a buf_4 beside it for all its loads. In ECO 7 a delay cell drove an SRAM
        # input 250 um away whose diode found its free column 49 um beyond the pin.
        set net [get_nets -of_objects $pin]
        set loads [get_pins -of_objects $net -filter "direction==input"]
        set dbu [$block getDbUnitsPerMicron]
        lassign [[$block findInst [get_full_name $cell]] getLocation] x y
        set count [incr diode_eco_buffers]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${eco}_buffer_$count -net_name ${eco}_buffer_net_$count
        puts "$eco repair: $name over a limit, and [get_full_name $cell] has no stronger size: ${eco}_buffer_$count (buf_4) drives its [llength $loads] loads"
        continue
    }
    if {$next eq ""} { error "$name: over a limit, and [get_full_name $cell] has no stronger size" }
    replace_cell $cell [lindex [get_lib_cells */$next] 0]
}

# A cell of the start that a repair sized up and the legalizer then moved is put back at its old
# size and place, and kept from the next round of repairs, because the start's placement is frozen.
for {set round 1} {1} {incr round} {
    if {$wire_limit} {
        estimate_parasitics -placement
    }
    if {[worst_slack slow max] < 0 && $buffering} {
        repair_timing -setup -setup_margin 0 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
    } elseif {[worst_slack slow max] < 0} {
        repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
    }
    if {[worst_slack fast min] < 0 || [worst_slack slow min] < 0} {
        repair_timing -hold -hold_margin 0
    }
    report_stage ${eco}_repaired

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

    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match ${eco}_* $name] || ![dict exists $origin $name]} continue
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $origin $name]} { lappend moved $inst }
    }
    if {![llength $moved]} break
    if {$round == 5} { error "$eco repair: cells of the start still moved after $round rounds" }
    foreach inst $moved {
        set name [$inst getName]
        puts "$eco repair: $name moved by the legalizer after sizing, put back as [dict get $before $name]"
        replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $before $name]] 0]
        lassign [dict get $origin $name] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        set_dont_touch [get_cells $name]
    }
}
if {$buffering} {
    foreach object $kept_out { $object setDoNotTouch 0 }
}
set changed [expr {[llength [$block getInsts]] - [dict size $kept]}]
puts "$eco repair: $changed cells new or resized"

set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $kept [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "$eco repair: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/${eco}_repair_congestion.rpt

set diode sg13g2_antennanp
if {[dict size $touched]} {
    detailed_route -output_drc $report_dir/${eco}_repair_drc.rpt -verbose 1
    for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
        repair_antennas $diode
        detailed_route -output_drc $report_dir/${eco}_repair_drc.rpt -verbose 1
    }
}

# fill once, with the filler placement of the flow's route stage
filler_placement $fill_cells
global_connect
check_antennas -report_file $report_dir/${eco}_antenna.rpt
set violations [expr {[dict size $touched] ? [drt::detailed_route_num_drvs] : 0}]
set antennas [ant::antenna_violation_count]
if {$violations || $antennas} {
    write_db $build_dir/eco_failed.odb
    error "after the $eco repair: $violations DRC violations, $antennas antenna violations"
}

set stream [open $report_dir/${eco}_repair_changes.txt w]
puts $stream "cells_new_or_resized $changed"
puts $stream "nets_rerouted [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $stream "rerouted $name" }
close $stream

estimate_parasitics -global_routing
report_stage eco
save_stage eco
