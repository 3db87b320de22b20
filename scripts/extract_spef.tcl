source flow/settings.tcl
set_thread_count 2

set database $::env(REPORT_DB)
set prefix $::env(REPORT_RC)
read_db $database

# via resistance per cut as the technology LEF states it
set stream [open $tech_lef]
set layer ""
set cut 0
set vias {}
while {[gets $stream line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set vias $layer $value
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
        set cut 0
    }
}
close $stream
foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {![dict exists $vias $via]} { error "no RESISTANCE for $via in $tech_lef" }
}
dict for {via value} $vias {
    set tech_layer [[ord::get_db_tech] findLayer $via]
    if {$tech_layer eq "NULL"} continue
    $tech_layer setResistance $value
    puts "$via $value ohm per cut"
}

# nominal extraction with the kit's rules
file delete ${prefix}_nominal.spef
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef ${prefix}_nominal.spef
if {![file exists ${prefix}_nominal.spef]} { error "the extraction of $database wrote no SPEF" }

# corners by the capacitance unit of the header
dict for {corner scale} $rc_corner_scale {
    set input [open ${prefix}_nominal.spef]
    set output [open ${prefix}_$corner.spef.new w]
    set found 0
    while {[gets $input line] >= 0} {
        if {$line eq "*C_UNIT 1 PF"} {
            puts $output "*C_UNIT $scale PF"
            set found 1
            break
        }
        puts $output $line
        if {[string match {\*D_NET *} $line]} break
    }
    if {!$found} { error "${prefix}_nominal.spef has no header line *C_UNIT 1 PF" }
    fcopy $input $output
    close $input
    close $output
    file rename -force ${prefix}_$corner.spef.new ${prefix}_$corner.spef
    puts "${prefix}_$corner.spef: capacitance times $scale"
}
