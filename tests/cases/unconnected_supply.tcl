# one flop loses its power pin
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *sdfrtp* [[$inst getMaster] getName]]} {
        [$inst findITerm VPWR] disconnect
        break
    }
}
