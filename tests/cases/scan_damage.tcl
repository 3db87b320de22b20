# Deliberate damage for the scan shift check's own test, one fault on each chain.
set block [ord::get_db_block]
set db [ord::get_db]

proc next_flop {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} { return $inst }
            set master [[$inst getMaster] getName]
            if {$pin eq "A" && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    error "no scan flop behind [$net getName]"
}

proc chain_flop {index position} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    for {set count 0} {$count < $position} {incr count} {
        set flop [next_flop $net]
        set net [[$flop findITerm Q] getNet]
    }
    return $flop
}

# chain 0: scan enable of one flop tied low
set flop [chain_flop 0 10]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] damage_tie]
set low [odb::dbNet_create $block damage_low]
[$tie findITerm L_LO] connect $low
[$flop findITerm SCE] disconnect
[$flop findITerm SCE] connect $low

# chain 0: the first stage of the apb reset synchronizer moved to the end of the chain
foreach inst [$block getInsts] {
    if {[string match u_apb_reset.stage1* [$inst getName]]} { set stage $inst }
}
set after [next_flop [[$stage findITerm Q] getNet]]
set net [[$stage findITerm SCD] getNet]
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect $net
foreach iterm [[[$block findBTerm "scan_out\[0\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set output [$iterm getInst] }
}
set tail [[$output findITerm A] getNet]
[$stage findITerm SCD] disconnect
[$stage findITerm SCD] connect $tail
[$output findITerm A] disconnect
[$output findITerm A] connect [[$stage findITerm Q] getNet]

# chain 1: one flop taken out and bypassed
set skipped [chain_flop 1 10]
set after [chain_flop 1 11]
set net [[$skipped findITerm SCD] getNet]
[$skipped findITerm SCD] disconnect
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect $net

# chain 2: an inverter between two flops
set flop [chain_flop 2 11]
set net [[$flop findITerm SCD] getNet]
set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] damage_inverter]
set inverted [odb::dbNet_create $block damage_inverted]
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
[$flop findITerm SCD] disconnect
[$flop findITerm SCD] connect $inverted

# chain 3: scan input of one flop left open
[[chain_flop 3 10] findITerm SCD] disconnect
