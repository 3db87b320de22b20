source flow/settings.tcl
source flow/common.tcl
# views are written beside other runs, so each session keeps to two threads
set_thread_count 2

set views_db $::env(VIEWS_DB)
set views_dir $::env(VIEWS)
set corner $::env(VIEWS_CORNER)

# this corner's libraries alone, so that every arc of the model is this corner's
set view_libs [dict merge $corner_libs [dict create typ [list \
    $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib $sram_lib_dir/${sram_master}_typ_1p20V_25C.lib]]]
set rc_scale [dict merge {typ 1.0} $rc_corner_scale]
read_db $views_db
foreach lib [dict get $view_libs $corner] { read_liberty $lib }
read_constraints constraints/prd_views.sdc
with_output_to_variable found { check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks }
if {[string trim $found] ne ""} { error "check_setup on the views constraints:\n$found" }

# parasitics of this corner
set stream [open $views_dir/parasitics.txt]
lassign [gets $stream] parasitics source_db
close $stream
if {$source_db ne $views_db} { error "$views_dir/parasitics.txt belongs to $source_db, not $views_db" }
if {$parasitics eq "extracted"} {
    read_spef $views_dir/prd_$corner.spef

    # every driver with a load has its parasitics; unread inputs and the tree's dummy loads have none
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found \d+ unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> names partial]} {
        error "report_parasitic_annotation gave no count:\n$annotation"
    }
    set block [ord::get_db_block]
    set missing {}
    set unloaded 0
    foreach name [regexp -all -inline {\S+} $names] {
        if {[regexp {^(.+)/([^/]+)$} $name -> instance pin] && [$block findInst $instance] ne "NULL"} {
            set net [[[$block findInst $instance] findITerm $pin] getNet]
        } elseif {[$block findBTerm $name] ne "NULL"} {
            set net [[$block findBTerm $name] getNet]
        } else {
            error "prd_$corner.spef: no driver $name in the database"
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend missing $name
        } else {
            incr unloaded
        }
    }
    if {[llength $missing] || $partial} {
        error "prd_$corner.spef leaves [llength $missing] loaded drivers and $partial in part without parasitics: [lrange $missing 0 9]"
    }
    puts "$corner: parasitics from $views_dir/prd_$corner.spef, $unloaded drivers without a load"
} else {
    set scale [dict get $rc_scale $corner]
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $via_resistance {
        set_layer_rc -via $via -resistance $resistance
    }
    set_wire_rc -signal -layers {Metal2 Metal3 Metal4 Metal5}
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
    puts "$corner: ESTIMATED parasitics from placement (capacitance x $scale), $views_db is not routed"
}

write_timing_model -library_name prd_$corner -cell_name $top $views_dir/prd_$corner.lib.new

# the model lists the supply ports as plain inputs. They become supply pins at the corner's voltage,
# as in the kit's own macros.
set stream [open $views_dir/prd_$corner.lib.new]
set model [read $stream]
close $stream
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+)\s*;} $model -> volts]} { error "prd_$corner.lib: no nom_voltage" }
foreach {net type} {VDD primary_power VSS primary_ground} {
    set pattern [format {\n    pin\("%s"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}} $net]
    set supply [format "\n    pg_pin(\"%s\") {\n      pg_type : %s;\n      voltage_name : %s;\n    }" $net $type $net]
    if {[regsub $pattern $model $supply model] != 1} { error "prd_$corner.lib: no plain input pin $net to make a supply pin" }
}
regsub {\n  nom_voltage[^\n]*} $model "&\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);" model
set stream [open $views_dir/prd_$corner.lib w]
puts -nonewline $stream $model
close $stream
file delete $views_dir/prd_$corner.lib.new

# clock arrival at the port registers against the mean of all registers, and the spread of all registers
# scan_en and test_mode reach every scan flop and clock gate, and the resets are bounded without
# clock latency, so these ports have no port registers here.
source /opt/signoff/sdc.tcl
set skipped {core_clk apb_clk scan_en test_mode core_rst_n apb_rst_n}
set sinks [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $skipped} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } elseif {$direction eq "output"} {
        set pins [get_fanin -to $port -startpoints_only -flat]
    } else {
        continue
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        # registers only, since the clock gates at the ports take their clock earlier by design and
        # the budgets' mean leaves them out too
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $clock_pin is_register_clock]} { dict lappend sinks $clock_pin $name }
        }
    }
}

set stream [open $views_dir/prd_${corner}_clocks.txt w]
puts $stream "database $views_db"
puts $stream "parasitics $parasitics"
foreach clock {core_clk apb_clk} {
    set mean [mean_clock_arrival $clock]
    set arrivals {}
    dict for {pin ports} $sinks {
        if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} { error "[get_full_name $pin] has no arrival of $clock" }
        lappend arrivals [list [sta::time_sta_ui [$path arrival]] [lindex $ports 0] [get_full_name $pin]]
    }
    if {![llength $arrivals]} { error "$clock reaches no port register" }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest early_port early_pin
    lassign [lindex $arrivals end] latest late_port late_pin
    puts $stream [format "clock %s mean %.3f earliest %.3f %s latest %.3f %s registers %d" \
        $clock $mean $earliest $early_port $latest $late_port [llength $arrivals]]

    # insertion delay and skew over every register of the clock, the set whose mean the budgets use
    lassign [::clock_arrival::measure $clock] name register_pins means
    set spread {}
    dict for {pin corners} $register_pins {
        if {[dict size $corners] != 1} { error "[get_full_name $pin] has arrivals at [dict size $corners] corners, not one" }
        lappend spread [list [sta::time_sta_ui [lindex [dict values $corners] 0]] [get_full_name $pin]]
    }
    if {![llength $spread]} { error "$clock has no register arrivals" }
    set spread [lsort -real -index 0 $spread]
    lassign [lindex $spread 0] first first_pin
    lassign [lindex $spread end] last last_pin
    puts $stream [format "spread %s earliest %.3f %s latest %.3f %s registers %d" \
        $clock $first $first_pin $last $last_pin [llength $spread]]
    puts [format "%s %s: %d registers from %.3f ns (%s) to %.3f ns (%s)" \
        $corner $clock [llength $spread] $first $first_pin $last $last_pin]
    puts [format "%s %s: mean arrival %.3f ns, port registers %.3f ns (%s) to %.3f ns (%s)" \
        $corner $clock $mean $earliest $early_pin $latest $late_pin]
}
close $stream
