source flow/settings.tcl
set_thread_count 2

set corner $::env(REPORT_CORNER)
set database $::env(REPORT_DB)
set parasitics $::env(REPORT_SPEF)
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/reports"}]
file mkdir $report_dir

if {![dict exists $corner_libs $corner]} { error "unknown corner $corner, not one of [dict keys $corner_libs]" }
if {$parasitics ne "none" && ![file isfile $parasitics]} { error "no SPEF for the $corner corner: $parasitics" }

# views of this corner
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $database
if {[info exists ::env(REPORT_DAMAGE)]} { source $::env(REPORT_DAMAGE) }

# every line of a report on estimated wires starts with "estimated", so that no grep for the
# extracted figures can pick it up
if {$parasitics eq "none"} {
    set line_head "estimated "
    set scale [dict get $rc_corner_scale $corner]
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $via_resistance {
        set_layer_rc -via $via -resistance $resistance
    }
    set_wire_rc -signal -layers {Metal2 Metal3 Metal4 Metal5}
    set_wire_rc -clock -layers {Metal4 Metal5}
} else {
    set line_head ""
}

proc load_parasitics {} {
    global parasitics
    if {$parasitics eq "none"} {
        estimate_parasitics -placement
    } else {
        read_spef $parasitics
    }
}

# constraints as sign-off reads them
# The parasitics are loaded again after the SDC, because OpenSTA times a port load set after
# read_spef wrongly until the SPEF is read once more. The first load lets the SDC pick the
# reference register of its port budgets on these wires.
load_parasitics
set_operating_conditions -analysis_type on_chip_variation
set ::sta_gated_clock_checks_enabled 1
set ::clock_tree_built 1
source constraints/prd_func.sdc
set_propagated_clock [all_clocks]
load_parasitics

# arrivals everywhere, which the clock pin queries below read
worst_slack -max

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

# clock arrival of the rising edge at a clock pin, in seconds, midway between the early and
# late arrival so that the OCV derates cancel
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} { error "no clock arrives at [get_full_name $pin]" }
        lappend times [$path arrival]
    }
    expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

set summary {}
proc say {line} {
    global line_head summary
    puts "$line_head$line"
    lappend summary "$line_head$line"
}

proc write_header {stream} {
    global database parasitics corner line_head
    if {$parasitics eq "none"} {
        puts $stream "${line_head}parasitics from placement, not extracted"
    } else {
        puts $stream "parasitics $parasitics"
    }
    puts $stream "${line_head}database $database"
    puts $stream "${line_head}corner $corner, constraints/prd_func.sdc, propagated clocks, on-chip variation\n"
    with_output_to_variable annotation { report_parasitic_annotation }
    puts $stream "$annotation\n"
}
