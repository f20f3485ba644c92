# Breaks a copy of a bte floorplan for the expected-failure test of scripts/check_floorplan.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc first_of {master} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            return $inst
        }
    }
    error "no $master"
}

# a reorder buffer slice moved across the mouth
set slice [first_of fakeregfile_64x64]
$slice setPlacementStatus PLACED
$slice setLocation [expr {160 * $dbu}] [expr {10 * $dbu}]
$slice setPlacementStatus FIRM

# a translation macro turned on its side
set table [first_of fakeram_256x64]
$table setPlacementStatus PLACED
$table setOrient R90
$table setPlacementStatus FIRM

# a buffer in the notch
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] broken_notch_buffer]
$buffer setLocation [expr {200 * $dbu}] [expr {100 * $dbu}]
$buffer setPlacementStatus PLACED

# an obstruction on M8
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] 0 0 [expr {10 * $dbu}] [expr {10 * $dbu}]

write_db $::env(BROKEN_DB)
