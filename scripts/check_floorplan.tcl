source flow/settings.tcl
source flow/common.tcl

set database [expr {[info exists ::env(PRD_CHECK_DB)] ? $::env(PRD_CHECK_DB) : "$build_dir/place.odb"}]
read_views
read_db $database
read_constraints $flow_sdc
if {[info exists ::env(PRD_DAMAGE)]} { source $::env(PRD_DAMAGE) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures 0

proc result {name passed detail} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name $detail"
    if {!$passed} { incr failures }
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# macros by row
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros $inst [box_of [$inst getBBox]] }
}
set placed_rows {}
set orient_errors {}
foreach {row places} $macro_rows {
    set boxes {}
    foreach {name orient} $places {
        set found {}
        foreach inst [dict keys $macros] {
            if {[string match "*$name?u_mem" [$inst getName]]} { lappend found $inst }
        }
        if {[llength $found] != 1} {
            lappend orient_errors "$name found [llength $found] times"
            continue
        }
        set inst [lindex $found 0]
        if {[$inst getOrient] ne $orient} { lappend orient_errors "$name is [$inst getOrient], not $orient" }
        lappend boxes [dict get $macros $inst]
    }
    lappend placed_rows $row $boxes
}
result macro_orientation [expr {![llength $orient_errors]}] [join $orient_errors "; "]

# rows: west macro on the core edge, the gap, the south row on the core edge
set geometry_errors {}
set row_boxes [dict create {*}$placed_rows]
foreach {row boxes} $placed_rows {
    if {[llength $boxes] != 2} { lappend geometry_errors "$row row incomplete"; continue }
    lassign $boxes west east
    if {[lindex $west 0] != [$core xMin]} { lappend geometry_errors "$row row not on the west core edge" }
    if {[lindex $west 1] != [lindex $east 1]} { lappend geometry_errors "$row row macros at different heights" }
    set gap [microns [expr {[lindex $east 0] - [lindex $west 2]}]]
    if {abs($gap - $macro_gap) > $site_width} { lappend geometry_errors [format "%s row gap %.2f um" $row $gap] }
}
if {![llength $geometry_errors]} {
    if {[lindex [dict get $row_boxes south] 0 1] != [$core yMin]} { lappend geometry_errors "south row not on the south core edge" }
    set south_top [lindex [dict get $row_boxes south] 0 3]
    set middle [lindex [dict get $row_boxes middle] 0]
    set north [lindex [dict get $row_boxes north] 0]
    if {!([lindex $middle 1] > $south_top && [lindex $north 1] > [lindex $middle 3])} {
        lappend geometry_errors "rows out of order"
    }
}
dict for {inst box} $macros {
    lassign $box x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        lappend geometry_errors "[$inst getName] outside the core"
    }
    dict for {other other_box} $macros {
        if {$other ne $inst && [overlap $box $other_box] > 0} { lappend geometry_errors "[$inst getName] overlaps [$other getName]" }
    }
}
result macro_rows [expr {![llength $geometry_errors]}] [join [lsort -unique $geometry_errors] "; "]
if {[llength $geometry_errors]} {
    puts "CHECK stopped: the regions below follow from the macro rows"
    exit 1
}

# regions, derived from the macro rows as the floorplan script derives them
set core_box [box_of $core]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set macro_right [lindex [dict get $row_boxes south] 1 2]
set west_right [lindex [dict get $row_boxes south] 0 2]
set east_left [lindex [dict get $row_boxes south] 1 0]
set a_bottom [lindex [dict get $row_boxes south] 0 3]
set a_top [lindex [dict get $row_boxes middle] 0 1]
set b_bottom [lindex [dict get $row_boxes middle] 0 3]
set b_top [lindex [dict get $row_boxes north] 0 1]
set corridor_bottom [lindex [dict get $row_boxes north] 0 3]
set regions [dict create \
    channel_a [list $core_x0 $a_bottom $macro_right $a_top] \
    channel_b_west [list $core_x0 $b_bottom $east_left $b_top] \
    lanes [list $east_left $b_bottom $core_x1 $b_top] \
    east_south [list $macro_right $core_y0 $core_x1 $b_bottom] \
    east_north [list $macro_right $b_top $core_x1 $corridor_bottom] \
    corridor [list $core_x0 $corridor_bottom $core_x1 $core_y1]]

# utilization and aspect ratio
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [box_of [$inst getBBox]]
    set area [overlap $box $box]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells [list $inst $box $area]
    }
}
set core_area [overlap $core_box $core_box]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
result utilization [expr {$utilization >= $target_utilization - 0.06 && $utilization <= $target_utilization + 0.03}] \
    [format "%.3f (target %.2f)" $utilization $target_utilization]
result aspect_ratio [expr {abs($aspect - $aspect_ratio) <= 0.05}] [format "%.3f (target %.2f)" $aspect $aspect_ratio]

# region densities over the area left by hard blockages
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [box_of [$blockage getBBox]]
    } else {
        lappend hard [box_of [$blockage getBBox]]
    }
}
set lane_flops 0
set lane_flops_inside 0
dict for {name box} $regions {
    set free [overlap $box $box]
    foreach blocked [concat $hard [dict values $macros]] { set free [expr {$free - [overlap $box $blocked]}] }
    set used 0.0
    foreach cell $cells { set used [expr {$used + [overlap $box [lindex $cell 1]]}] }
    set density [expr {$free > 0 ? $used / $free : 1.0}]
    if {$name eq "lanes"} {
        result lane_density [expr {$density <= $lane_max_density}] [format "%.3f (limit %.2f)" $density $lane_max_density]
    } else {
        puts [format "CHECK density %s %.3f" $name $density]
    }
}
foreach cell $cells {
    set inst [lindex $cell 0]
    if {![string match $lane_pattern [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
    incr lane_flops
    lassign [lindex $cell 1] x0 y0 x1 y1
    if {[overlap [list $x0 $y0 $x1 $y1] [dict get $regions lanes]] > 0} { incr lane_flops_inside }
}
puts [format "CHECK lane flops in the lane region %d of %d" $lane_flops_inside $lane_flops]

# keep-outs: nothing in a halo, only buffers and the macros' own ties in the macro gaps
set intruders {}
foreach cell $cells {
    lassign $cell inst box
    set master [[$inst getMaster] getName]
    foreach blocked $hard {
        if {[overlap $box $blocked] > 0} { lappend intruders "[$inst getName] in a halo" }
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate|antennanp|tie)} $master]} continue
    foreach blocked $soft {
        if {[overlap $box $blocked] > 0} { lappend intruders "[$inst getName] ($master) in a macro gap" }
    }
}
result keepouts [expr {![llength $intruders]}] "[llength $intruders] cells [join [lrange $intruders 0 4] {; }]"

# pins by side and span
set spans [dict create \
    channel_a [list $a_bottom $a_top] \
    channel_b [list $b_bottom $b_top] \
    corridor [list $corridor_bottom $core_y1] \
    south_band [list $core_y0 $b_bottom] \
    gap [list $west_right $east_left] \
    east_column [list $macro_right $core_x1]]
set die [$block getDieArea]
set misplaced {}
set grouped {}
foreach {side span ports} $pin_groups {
    lassign [dict get $spans $span] low high
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set bus [regsub {\[[0-9]+\]$} $name {}]
        if {$bus ni $ports} continue
        lappend grouped $name
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                switch $side {
                    west { set on_side [expr {[$box xMin] == [$die xMin]}]; set along [expr {([$box yMin] + [$box yMax]) / 2}] }
                    east { set on_side [expr {[$box xMax] == [$die xMax]}]; set along [expr {([$box yMin] + [$box yMax]) / 2}] }
                    north { set on_side [expr {[$box yMax] == [$die yMax]}]; set along [expr {([$box xMin] + [$box xMax]) / 2}] }
                }
                if {!$on_side || $along < $low || $along > $high} { lappend misplaced "$name not on the $side edge at $span" }
                if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} { lappend misplaced "$name on $layer" }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $grouped} { lappend misplaced "[$bterm getName] in no pin group" }
}
result pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] pins [join [lrange $misplaced 0 4] {; }]"

# routing layers: signals on Metal2 to Metal5, supply pins on TopMetal1, nothing on TopMetal2
proc wire_layers {wire} {
    set layers {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set layer [odb::dbWirePathShape_layer_get $shape]
            if {$layer ne "NULL"} { lappend layers [$layer getName] }
        }
    }
    lsort -unique $layers
}

set layer_errors {}
set signal_layers {Metal2 Metal3 Metal4 Metal5}
if {$min_signal_layer ne [lindex $signal_layers 0] || $max_signal_layer ne [lindex $signal_layers end]} {
    lappend layer_errors "flow routes signals on $min_signal_layer to $max_signal_layer"
}
set routed 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { lappend layer_errors "[$net getName] has a TopMetal2 shape" }
        }
    }
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    incr routed
    foreach layer [wire_layers [$net getWire]] {
        if {$layer ni $signal_layers && $layer ne "Metal1"} { lappend layer_errors "[$net getName] routed on $layer" }
    }
}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply && $layer ne $strap_layer} { lappend layer_errors "supply pin [$bterm getName] on $layer" }
            if {!$supply && $layer ni $signal_layers} { lappend layer_errors "pin [$bterm getName] on $layer" }
        }
    }
}
result routing_layers [expr {![llength $layer_errors]}] "$routed routed nets [join [lrange [lsort -unique $layer_errors] 0 4] {; }]"

# scan chains, followed from scan_in to scan_out through buffers
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads_through_buffers [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] { lappend found $bterm }
    return $found
}

set domain [dict create]
foreach clock [lsort -unique [dict values $scan_chains]] {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [sta::sta_to_db_inst $cell] $clock
    }
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { lappend scan_flops $inst }
}
set chain_errors {}
set chained [dict create]
set stitched 0
dict for {index clock} $scan_chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    while 1 {
        set next {}
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$index\]"} { set next end }
                continue
            }
            if {[[$load getMTerm] getName] eq "SCD"} { lappend next [$load getInst] }
        }
        if {$next eq "end"} break
        if {[llength $next] != 1} {
            lappend chain_errors "chain $index breaks after $length flops"
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $chained $inst]} { lappend chain_errors "chain $index loops at [$inst getName]"; break }
        dict set chained $inst $index
        if {![dict exists $domain $inst] || [dict get $domain $inst] ne $clock} {
            lappend chain_errors "[$inst getName] in chain $index is not on $clock"
        }
        set last $inst
        set net [[$inst findITerm Q] getNet]
        incr length
    }
    if {$length} { incr stitched }
    puts "CHECK chain $index $clock $length flops"
    if {$length && [first_stage $last $domain]} { lappend chain_errors "chain $index ends on the first synchronizer stage [$last getName]" }
}
if {$stitched} {
    foreach inst $scan_flops {
        if {![dict exists $chained $inst]} { lappend chain_errors "[$inst getName] in no chain" }
    }
    result scan_chains [expr {![llength $chain_errors]}] "[llength $chain_errors] errors [join [lrange $chain_errors 0 4] {; }]"
} else {
    puts "CHECK scan chains not stitched yet"
}

if {$failures} {
    puts "CHECK $failures failed"
    exit 1
}
puts "CHECK all passed"
