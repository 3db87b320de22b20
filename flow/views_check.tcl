source flow/settings.tcl
set_thread_count 2
set views_dir $::env(VIEWS)

# the abstract beside the kit's technology
read_lef $tech_lef
read_lef $views_dir/prd.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { error "prd.lef has no macro $top" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies "[$mterm getName] [$mterm getSigType]"
    } else {
        incr signals
    }
}
puts [format "lef: %s %.2f x %.2f um, %d signal pins, supplies %s" $top \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] $signals [join $supplies ", "]]

# each corner's model in a corner of its own
define_corners slow typ fast
foreach corner {slow typ fast} {
    read_liberty -corner $corner $views_dir/prd_$corner.lib
    puts "lib: $corner read"
}
