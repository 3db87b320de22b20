source scripts/report_corner.tcl

proc statistics {times} {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    list $low $mean $high [expr {$high - $low}]
}

# sinks
# clock gates are no sinks, and the SRAM clocks are kept apart
set macro_clocks [get_pins -hierarchical */A_CLK]
set arrival {}
set register_of {}
set sinks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set time [clock_arrival $pin]
        dict set arrival $pin $time
        dict set register_of [get_full_name [$pin instance]] $pin
        lappend times $time
    }
    if {![llength $times]} { error "$name reaches no register at the $corner corner" }
    dict set sinks $name registers $times
    set times {}
    foreach pin $macro_clocks {
        if {$name ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
        lappend times [clock_arrival $pin]
    }
    dict set sinks $name srams $times
}

set table [list [format "%-8s %-9s %6s %8s %8s %8s %8s" clock sinks count min_ns mean_ns max_ns skew_ns]]
dict for {name kinds} $sinks {
    dict for {kind times} $kinds {
        if {![llength $times]} {
            say "clocks $corner $name $kind 0"
            continue
        }
        lassign [statistics $times] low mean high skew
        lappend table [format "%-8s %-9s %6d %8s %8s %8s %8s" $name $kind [llength $times] \
            [ns $low] [ns $mean] [ns $high] [ns $skew]]
        say "clocks $corner $name $kind [llength $times] min_ns [ns $low] mean_ns [ns $mean] max_ns [ns $high] skew_ns [ns $skew]"
        if {$kind eq "registers"} { dict set reference $name $mean }
    }
}

# port registers by interface
set interfaces {
    sample {smp_tdata* smp_tvalid smp_tready}
    fft_output {fft_out_tdata* fft_out_tuser* fft_out_tlast fft_out_tvalid fft_out_tready}
    fft_input {fft_in_tdata* fft_in_tuser* fft_in_tlast fft_in_tvalid fft_in_tready}
    passthrough_in {pt_in_data* pt_in_valid}
    passthrough_out {pt_out_data* pt_out_valid}
    results {res_tdata* res_tlast res_tvalid res_tready}
    apb {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}
}
set rows {}
foreach {interface patterns} $interfaces {
    set inputs {}
    set outputs {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} { error "no port matches $pattern" }
        foreach port $ports {
            if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
        }
    }
    set registers {}
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
            set inst [get_full_name [$pin instance]]
            if {[dict exists $register_of $inst]} { dict set registers [dict get $register_of $inst] 1 }
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
            if {[dict exists $arrival $pin]} { dict set registers $pin 1 }
        }
    }
    if {![dict size $registers]} { error "no port register found for $interface" }
    set by_clock {}
    dict for {pin unused} $registers {
        foreach clock [get_property $pin clocks] { dict lappend by_clock [get_name $clock] $pin }
    }
    dict for {name pins} $by_clock {
        set times [lmap pin $pins { dict get $arrival $pin }]
        set mean [dict get $reference $name]
        set worst ""
        set deviation -1
        foreach pin $pins time $times {
            if {abs($time - $mean) > $deviation} {
                set deviation [expr {abs($time - $mean)}]
                set worst [get_full_name [$pin instance]]
            }
        }
        lassign [statistics $times] low interface_mean high
        lappend rows [list $name $interface [llength $pins] $interface_mean $low $high $deviation $worst]
    }
}

# deviation from the mean arrival of every register of the clock, from which the port
# budgets count
lappend table "" [format "%-8s %-16s %6s %8s %8s %8s %12s  %s" clock interface count mean_ns min_ns max_ns deviation_ns worst]
foreach row $rows {
    lassign $row name interface count mean low high deviation worst
    lappend table [format "%-8s %-16s %6d %8s %8s %8s %12s  %s" $name $interface $count \
        [ns $mean] [ns $low] [ns $high] [ns $deviation] $worst]
}
foreach row $rows {
    lassign $row name interface count mean low high deviation worst
    say "ports $corner $name $interface registers $count mean_ns [ns $mean] deviation_ns [ns $deviation] at $worst"
}

# report file, with opensta's own view of the latencies
set report [open $report_dir/clocks_$corner.txt w]
write_header $report
puts $report "[join $table \n]\n"
puts $report "[join $summary \n]\n"
close $report
report_clock_latency -digits 3 >> $report_dir/clocks_$corner.txt
