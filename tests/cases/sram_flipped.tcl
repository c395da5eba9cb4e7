# Fault: local bank 2 upright (R0) instead of mirrored (MX) on the same spot, in a copy of the database
read_db $::env(FAULT_IN)
set inst [[ord::get_db_block] findInst {u_tile_store.bank\[2\].ram.macro}]
if {$inst eq "NULL"} {
    error "no SRAM for local bank 2"
}
set left [[$inst getBBox] xMin]
set bottom [[$inst getBBox] yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $left - [[$inst getBBox] xMin]}] [expr {$y + $bottom - [[$inst getBBox] yMin]}]
$inst setPlacementStatus FIRM
write_db $::env(FAULT_OUT)
