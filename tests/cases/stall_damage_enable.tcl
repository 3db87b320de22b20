# Deliberate damage for the stall report's own test: one SRAM enable loses its driver, so no
# register reaches every A_MEN pin.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm A_MEN] disconnect
        break
    }
}
