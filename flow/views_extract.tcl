source flow/settings.tcl
source flow/common.tcl
# views are written beside other runs, so each session keeps to two threads
set_thread_count 2

set views_db $::env(VIEWS_DB)
set views_dir $::env(VIEWS)
file delete {*}[glob -nocomplain $views_dir/prd_*.spef]
read_db $views_db
set block [ord::get_db_block]

# routed or placed only
set routed 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] ne "NULL"} {
        incr routed
    } else {
        lappend unrouted [$net getName]
    }
}
if {!$routed} {
    set stream [open $views_dir/parasitics.txt w]
    puts $stream "estimated $views_db"
    close $stream
    puts "parasitics: $views_db has no routed nets, so the timing views will use estimated wires and no SPEF is written"
    exit
}
if {[llength $unrouted]} {
    error "$views_db is partly routed: [llength $unrouted] connected nets have no wires, for example [lrange $unrouted 0 4]"
}

# cut resistance per via as the technology LEF states it, ahead of the database's own values
set layer ""
set cut_layers 0
set stream [open $tech_lef]
while {[gets $stream line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
        set type ""
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s+TYPE\s+(\S+)\s*;} $line -> found]} {
        set type $found
    } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> value]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $value
        puts "cut layer $layer: $value ohm"
        incr cut_layers
    }
}
close $stream
if {!$cut_layers} { error "no cut resistance found in $tech_lef" }

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views_dir/prd_typ.spef

# slow and fast RC corners: the nominal extraction with its capacitance unit scaled
dict for {corner scale} $rc_corner_scale {
    set source [open $views_dir/prd_typ.spef]
    set target [open $views_dir/prd_$corner.spef w]
    set found 0
    while {[gets $source line] >= 0} {
        if {$line eq "*C_UNIT 1 PF"} {
            puts $target "*C_UNIT $scale PF"
            set found 1
            break
        }
        puts $target $line
    }
    if {!$found} { error "prd_typ.spef has no line '*C_UNIT 1 PF' to scale" }
    fcopy $source $target
    close $source
    close $target
}
set stream [open $views_dir/parasitics.txt w]
puts $stream "extracted $views_db"
close $stream
puts "parasitics: extracted from $views_db, [dict keys $rc_corner_scale] scaled from typ by [dict values $rc_corner_scale]"
