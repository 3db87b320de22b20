set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by clock domain
set domain [dict create]
foreach clock [lsort -unique [dict values $scan_chains]] {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] eq "NULL"} continue
        if {[dict exists $domain $inst]} { error "[$inst getName] is clocked by [dict get $domain $inst] and $clock" }
        dict set domain $inst $clock
    }
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $domain $inst]} {
        error "scan flop [$inst getName] has no clock of a chain"
    }
}

# order each chain down the west half of its strip and back up the east half, so that
# both ends lie towards the scan pins on the north edge
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {insts band downward} {
    set rows [dict create]
    foreach inst $insts {
        lassign [center $inst] x y
        dict lappend rows [expr {int($y / $band)}] [list $x $inst]
    }
    set order {}
    set bands [lsort -integer [dict keys $rows]]
    if {$downward} { set bands [lreverse $bands] }
    set eastward 1
    foreach index $bands {
        set row [lsort -real -index 0 [dict get $rows $index]]
        if {!$eastward} { set row [lreverse $row] }
        foreach entry $row { lappend order [lindex $entry 1] }
        set eastward [expr {!$eastward}]
    }
    return $order
}

set band [expr {round($scan_band * $dbu)}]
set chains [dict create]
foreach clock [lsort -unique [dict values $scan_chains]] {
    set indices [dict keys [dict filter $scan_chains value $clock]]
    set members {}
    foreach inst [dict keys [dict filter $domain value $clock]] {
        lappend members [list [lindex [center $inst] 0] $inst]
    }
    set members [lsort -integer -index 0 $members]
    set count [llength $members]
    set strips [llength $indices]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set slice [lmap entry [lrange $members $first $last] {lindex $entry 1}]
        set half [expr {[llength $slice] / 2}]
        set order [concat [serpentine [lrange $slice 0 [expr {$half - 1}]] $band 1] \
                          [serpentine [lrange $slice $half end] $band 0]]
        dict set chains [lindex $indices $strip] $order
    }
}

# a chain must not end on a first stage
dict for {index order} $chains {
    set last [expr {[llength $order] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
        if {![first_stage [lindex $order $position] $domain]} break
    }
    if {$position < 0} { error "chain $index holds only first synchronizer stages" }
    if {$position != $last} {
        set tail [lindex $order $position]
        set order [linsert [lreplace $order $position $position] end $tail]
        dict set chains $index $order
    }
}

# stitch
set stream [open $report_dir/scan_chains.txt w]
dict for {index order} $chains {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${index}_[$inst getName]"]
            $output connect $previous
        }
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set constant [$port getNet]
    foreach iterm [$constant getITerms] {
        set tie [$iterm getInst]
        if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
            error "scan_out\[$index\] is driven by [$tie getName], not by a tie"
        }
        odb::dbInst_destroy $tie
    }
    $port disconnect
    odb::dbNet_destroy $constant
    $port connect $previous
    puts $stream "chain $index [dict get $scan_chains $index] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $stream
