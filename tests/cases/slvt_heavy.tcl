# Swaps two cells in five to SLVT in a copy of a bte database, for the expected-failure test of the SLVT limit

source $::env(FLOW_DIR)/lib/openroad.tcl
read_db $::env(CHECK_DB)
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[incr index] % 5 >= 2} continue
    set slvt [$db findMaster ${base}_ASAP7_75t_SL]
    if {$slvt ne "NULL"} {
        $inst swapMaster $slvt
    }
}
write_db $::env(BROKEN_DB)
