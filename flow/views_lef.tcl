source flow/settings.tcl
source flow/common.tcl
# views are written beside other runs, so each session keeps to two threads
set_thread_count 2

set views_db $::env(VIEWS_DB)
set views_dir $::env(VIEWS)
read_db $views_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every layer that the block uses is obstructed over the whole outline, because the block owns
# Metal1 to TopMetal1. An obstruction traced from the routed shapes would leave gaps between
# wires open to the top's router and would change with every routing run.
write_abstract_lef -bloat_occupied_layers $views_dir/prd.lef

# supply pins: every TopMetal1 strap of the database is a pin rectangle of its net
set stream [open $views_dir/prd.lef]
set abstract [read $stream]
close $stream
foreach {net use} {VDD POWER VSS GROUND} {
    if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $abstract -> pin]} { error "prd.lef has no pin $net" }
    if {![regexp "\n *USE $use ;" $pin]} { error "prd.lef: pin $net is not USE $use" }
    set rects {}
    set layer ""
    foreach line [split $pin \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
        if {$layer eq $strap_layer && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            lappend rects [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        }
    }
    set straps 0
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
            set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$strap ni $rects} { error "prd.lef: $net strap $strap on $strap_layer is no pin rectangle" }
            incr straps
        }
    }
    if {!$straps} { error "$views_db has no $net straps on $strap_layer" }
    puts "prd.lef: $net USE $use, $straps straps on $strap_layer"
}

# signal pins
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[string first "\n  PIN $name\n" $abstract] < 0} { lappend missing $name }
}
if {[llength $missing]} { error "prd.lef lacks [llength $missing] signal pins, for example [lrange $missing 0 4]" }

write_verilog $views_dir/prd.v
write_verilog -include_pwr_gnd $views_dir/prd_pg.v
