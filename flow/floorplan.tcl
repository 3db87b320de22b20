source flow/settings.tcl
source flow/common.tcl

read_views
read_verilog $build_dir/prd_synth.v
link_design $top
read_constraints $flow_sdc
check_constraints floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# abc buffers
# remove_buffers without names strips every buffer, so the names are given and never empty
set buffers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend buffers [$inst getName] }
}
if {[llength $buffers]} { remove_buffers {*}$buffers }

# one tie per load
repair_tie_fanout [lindex [get_lib_pins [lindex $tie_low 0]/[lindex $tie_low 1]] 0]
repair_tie_fanout [lindex [get_lib_pins [lindex $tie_high 0]/[lindex $tie_high 1]] 0]

# scan flops and their enable
scan_replace
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
}

# core size from the mapped area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_area [expr {($cell_area * $growth_after_scan + $macro_area) / $target_utilization}]
    set core_width [expr {sqrt($core_area * $aspect_ratio)}]
    set core_height [expr {$core_width / $aspect_ratio}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# the core snaps to the site grid, so everything below counts from where it landed
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# macro rows, channels and corridor
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [expr {double([$sram getWidth]) / $dbu}]
set macro_height [expr {double([$sram getHeight]) / $dbu}]
set bus_pins [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] pt_in_*]]
set corridor [expr {max($corridor_min, $bus_pins * $pin_pitch_tracks * $track_pitch_horizontal + 2 * $row_height)}]
set free_height [expr {$core_height - 3 * $macro_height - $corridor}]
set y_middle [expr {ceil(($macro_height + $free_height * $channel_a_share) / $row_height) * $row_height}]
set y_north [expr {floor(($core_height - $corridor - $macro_height) / $row_height) * $row_height}]
set x_east [expr {ceil(($macro_width + $macro_gap) / $site_width) * $site_width}]
set macro_right [expr {$x_east + $macro_width}]
set channel_a [expr {$y_middle - $macro_height}]
set channel_b [expr {$y_north - $y_middle - $macro_height}]
set corridor [expr {$core_height - $y_north - $macro_height}]
set east_column [expr {$core_width - $macro_right}]
if {$channel_a < $channel_min || $channel_b < $channel_min || $east_column < $east_column_min} {
    error [format "core %.1f x %.1f um is too small for the macro rows (channels %.1f and %.1f, east column %.1f)" \
        $core_width $core_height $channel_a $channel_b $east_column]
}

foreach {layer x_offset x_pitch y_offset y_pitch} $tracks {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# macros
set row_base [dict create south 0.0 middle $y_middle north $y_north]
foreach {row places} $macro_rows {
    foreach {name orient} $places x [list 0.0 $x_east] {
        set found {}
        foreach inst $macros {
            if {[[$inst getMaster] getName] eq $sram_master && [string match "*$name?u_mem" [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} { error "$name: [llength $found] macros match *$name?u_mem" }
        set inst [lindex $found 0]
        $inst setOrient $orient
        $inst setLocation [expr {round(($core_x + $x) * $dbu)}] [expr {round(($core_y + [dict get $row_base $row]) * $dbu)}]
        $inst setPlacementStatus FIRM
        set macros [lsearch -all -inline -not -exact $macros $inst]
    }
}
if {[llength $macros]} { error "macros without a place: [lmap inst $macros {$inst getName}]" }

# a legal macro lies in the core, on the manufacturing grid and clear of the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set taken {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { error "[$inst getName] is off the manufacturing grid" }
    foreach other $taken {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "[$inst getName] overlaps another macro"
        }
    }
    lappend taken $box
}

# keep-outs: wider on the pin edge, none beyond the core
cut_rows -halo_width_x $halo_other -halo_width_y $halo_other
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pins_up [expr {[$inst getOrient] eq "MX"}]
    set below [expr {round(($pins_up ? $halo_other : $halo_pin_side) * $dbu)}]
    set above [expr {round(($pins_up ? $halo_pin_side : $halo_other) * $dbu)}]
    set halo [expr {round($halo_other * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $below)}] \
        [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $above)}]
}

# the gaps between the macros of a row carry the clock trunk and the stall, so only buffers go there
foreach base [dict values $row_base] {
    set blockage [odb::dbBlockage_create $block \
        [expr {round(($core_x + $macro_width) * $dbu)}] [expr {round(($core_y + $base) * $dbu)}] \
        [expr {round(($core_x + $x_east) * $dbu)}] [expr {round(($core_y + $base + $macro_height) * $dbu)}]]
    $blockage setSoft
}

# pins
set spans [dict create \
    channel_a [list $macro_height $y_middle] \
    channel_b [list [expr {$y_middle + $macro_height}] $y_north] \
    corridor [list [expr {$y_north + $macro_height}] $core_height] \
    south_band [list 0.0 [expr {$y_middle + $macro_height}]] \
    gap [list $macro_width $x_east] \
    east_column [list $macro_right $core_width]]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set buses [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    dict lappend buses [regsub {\[[0-9]+\]$} $name {}] $name
}
foreach {side span ports} $pin_groups {
    set names {}
    foreach port $ports {
        if {![dict exists $buses $port]} { error "pin group $side $span: no port $port" }
        lappend names {*}[lsort -dictionary [dict get $buses $port]]
        dict unset buses $port
    }
    lassign [dict get $spans $span] low high
    set origin [expr {$side eq "north" ? $core_x : $core_y}]
    set step [expr {($high - $low) / [llength $names]}]
    if {$side eq "north"} {
        set layer $pin_layer_vertical
        set pitch $track_pitch_vertical
        set size [list $pin_width $pin_length]
    } else {
        set layer $pin_layer_horizontal
        set pitch $track_pitch_horizontal
        set size [list $pin_length $pin_width]
    }
    if {$step < $pin_pitch_tracks * $pitch} { error "pin group $side $span: [llength $names] pins in [expr {$high - $low}] um" }
    set index 0
    foreach name $names {
        set along [expr {round(($origin + $low + ($index + 0.5) * $step) / $pitch) * $pitch}]
        switch $side {
            west { set location [list [expr {$pin_length / 2}] $along] }
            east { set location [list [expr {$die_width - $pin_length / 2}] $along] }
            north { set location [list $along [expr {$die_height - $pin_length / 2}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}
if {[dict size $buses]} { error "ports without a pin group: [dict keys $buses]" }

set stream [open $report_dir/floorplan.txt w]
puts $stream [format "core_um %.2f %.2f" $core_width $core_height]
puts $stream [format "cell_area_um2 %.0f" $cell_area]
puts $stream [format "macro_area_um2 %.0f" $macro_area]
puts $stream [format "utilization_now %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $stream [format "utilization_expected %.3f" [expr {($cell_area * $growth_after_scan + $macro_area) / ($core_width * $core_height)}]]
puts $stream [format "channel_a_um %.2f" $channel_a]
puts $stream [format "channel_b_um %.2f" $channel_b]
puts $stream [format "corridor_um %.2f" $corridor]
puts $stream [format "east_column_um %.2f" $east_column]
puts $stream "scan_flops $scan_flops"
close $stream

save_stage floorplan
