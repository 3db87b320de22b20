# Deliberate damage for the floorplan check's own test: every line below must make one check fail.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro_orientation: u_ref turned with its pins away from channel B
foreach inst [$block getInsts] {
    if {![string match *u_ref?u_mem [$inst getName]]} continue
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
}

# pin_sides: one result bit on the west edge
set die [$block getDieArea]
place_pin -pin_name {res_tdata[0]} -layer Metal3 -location [list 0.5 [expr {[$die yMax] / 2.0 / $dbu}]] -pin_size {1.0 0.3}

# keepouts: a cell in the pin-side halo of u_hist0
foreach inst [$block getInsts] {
    if {![string match *u_hist0?u_mem [$inst getName]]} continue
    set halo_y [expr {[[$inst getBBox] yMax] + 2 * $dbu}]
    set halo_x [expr {[[$inst getBBox] xMin] + 100 * $dbu}]
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
        $inst setLocation $halo_x $halo_y
        break
    }
}

# scan_chains: one flop taken out of its chain
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
        break
    }
}

# routing_layers: a supply shape on TopMetal2
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer TopMetal2] 0 0 [expr {10 * $dbu}] [expr {10 * $dbu}] STRIPE
