source flow/settings.tcl
source flow/common.tcl

read_views
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# a strap pair is centered in the gap between the macros of a row, where cut rows leave short rails
set west_edges {}
set east_edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend west_edges [[$inst getBBox] xMin]
    lappend east_edges [[$inst getBBox] xMax]
}
set gap_center [expr {([tcl::mathfunc::min {*}$east_edges] + [tcl::mathfunc::max {*}$west_edges]) / 2.0 / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set pair_start [expr {$gap_center - $strap_width - $strap_spacing / 2 - $core_left}]
set strap_offset [expr {$pair_start - floor($pair_start / $strap_pitch) * $strap_pitch}]

# core grid: Metal1 rails, TopMetal1 straps as the block pins
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# SRAM grid: Metal5 straps across the Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer $sram_strap_layer -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram -layers [list $sram_strap_layer $strap_layer]

pdngen

# every macro supply pin needs a via from its own net
set pin_vias [dict create]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] ne "Metal4"} continue
            dict lappend pin_vias [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set unconnected {}
set stream [open $report_dir/pdn_macro_pins.txt w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        set vias 0
        if {$net ne "NULL" && [dict exists $pin_vias [$net getName]]} {
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer pin_box
                foreach box [dict get $pin_vias [$net getName]] {
                    lassign $box x0 y0 x1 y1
                    if {$x1 >= [$pin_box xMin] && $x0 <= [$pin_box xMax] && $y1 >= [$pin_box yMin] && $y0 <= [$pin_box yMax]} {
                        incr vias
                    }
                }
            }
        }
        puts $stream "$pin $vias"
        if {!$vias} { lappend unconnected $pin }
    }
}
close $stream
if {[llength $unconnected]} { error "unconnected macro supply pins: $unconnected" }

check_power_grid -net VDD -floorplanning -error_file $report_dir/pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $report_dir/pdn_VSS.rpt

save_stage pdn
