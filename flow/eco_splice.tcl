source flow/settings.tcl
source flow/common.tcl

read_views
read_db $::env(PRD_ECO_START)
set ::clock_tree_built 1
read_constraints $flow_sdc
set_parasitics_model $global_route_cap_scale
set eco $::env(PRD_ECO)
source $build_dir/${eco}_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# names in the plan are the netlist's; the database escapes brackets of names that are not buses
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} { return $object }
    }
    return "NULL"
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

# Fill is taken out here and put back once, at the end of the repair stage, where the same filler
# placement gives the fill of the start wherever nothing changed. The antenna diodes and the repairs
# need free sites next to the pins that they serve, which windows around the new cells missed
# (DPL-0036 on two diodes in a trial).
remove_fillers

set connected {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connected [$net getName] [net_pins $net]
}
set start_cells [llength [$block getInsts]]

global_route -start_incremental

# cells of the new cones
set added {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    dict set added $name $inst
    foreach {pin name} $pins {
        set net [find_object Net $name]
        if {$net eq "NULL"} {
            if {![string match ${eco}_net_* $name]} { error "net $name of the plan is not in the database" }
            set net [odb::dbNet_create $block $name]
        }
        [$inst findITerm $pin] connect $net
    }
}

# changed registers onto their new cones
set released {}
foreach rewire $eco_rewired {
    lassign $rewire inst_name pin net_name old_name
    set inst [find_object Inst $inst_name]
    if {$inst eq "NULL"} { error "register $inst_name of the plan is not in the database" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || $old ne [find_object Net $old_name]} {
        error "$inst_name/$pin is on [expr {$old eq "NULL" ? "no net" : [$old getName]}], the plan expects $old_name"
    }
    $iterm disconnect
    $iterm connect [find_object Net $net_name]
    lappend released $old
}

# cells that drove only the old cones
set removed {}
while {[llength $released]} {
    set net [lindex $released 0]
    set released [lrange $released 1 end]
    if {[llength [$net getBTerms]]} continue
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(s?df|s?lgcp|dll|tie)} [$master getName]]} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} { lappend released $input }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "$eco: [dict size $added] cells added, [llength $removed] cells removed"

# Each new cell goes to the mean of the pins that it shares with placed cells, repeated so that
# cells between new cells settle between their neighbours.
set locations [dict create]
for {set round 0} {$round < 8} {incr round} {
    dict for {name inst} $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[dict exists $added [$peer getName]]} {
                    if {![dict exists $locations [$peer getName]]} continue
                    lassign [dict get $locations [$peer getName]] x y
                } else {
                    set box [$other getBBox]
                    set x [$box xCenter]
                    set y [$box yCenter]
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        dict set locations $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                       [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
}

dict for {name inst} $added {
    if {![dict exists $locations $name]} { error "new cell $name shares no net with a placed cell" }
    lassign [dict get $locations $name] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set moved 0
dict for {name inst} $added {
    lassign [dict get $locations $name] x y
    lassign [$inst getLocation] placed_x placed_y
    set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
    puts [format "%s: %s %s at (%.2f, %.2f), %.1f um from its target" $eco $name [[$inst getMaster] getName] \
              [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] $distance]
}

# nets whose pins changed are routed again, with every other wire kept
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# the clock tree's non-default rule stays only on nets that are routed again, as in the flow's eco stage
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $touched [$net getName]]} { $net setNonDefaultRule NULL }
}
puts "$eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/${eco}_congestion.rpt

set diode sg13g2_antennanp
detailed_route -output_drc $report_dir/${eco}_drc.rpt -verbose 1
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
    repair_antennas $diode
    detailed_route -output_drc $report_dir/${eco}_drc.rpt -verbose 1
}
set violations [drt::detailed_route_num_drvs]
set antennas [ant::antenna_violation_count]
if {$violations || $antennas} {
    write_db $build_dir/${eco}_failed.odb
    error "after the $eco route: $violations DRC violations, $antennas antenna violations"
}

set stream [open $report_dir/${eco}_changes.txt w]
puts $stream "start $::env(PRD_ECO_START)"
puts $stream "cells_added [dict size $added]"
puts $stream "cells_removed [llength $removed]"
puts $stream "nets_rerouted [dict size $touched]"
foreach name $removed { puts $stream "removed $name" }
foreach name [lsort [dict keys $touched]] { puts $stream "rerouted $name" }
close $stream

estimate_parasitics -global_routing
report_stage ${eco}_route
write_db $build_dir/route.odb
