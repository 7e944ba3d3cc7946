# Every XOR2 spare is taken out, and one NAND2 spare is resized.
foreach inst [$block getInsts] {
    if {[string match spare_*_xor2_* [$inst getName]]} { odb::dbInst_destroy $inst }
}
foreach inst [$block getInsts] {
    if {[string match spare_*_nand2_* [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_L]
        break
    }
}
