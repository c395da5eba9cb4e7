# Fault: the write enable register of reorder bank 1 moved 100 um into the band, out of its strip, in a copy of the database
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set macro [$block findInst {u_reorder_buffer.bank\[1\].ram.macro}]
set register [$block findInst {u_reorder_buffer.bank\[1\].ram.write_enable_q$_DFF_PN0_}]
if {$macro eq "NULL" || $register eq "NULL"} {
    error "no SRAM or write enable register for reorder bank 1"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set box [$macro getBBox]
$register setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 100 * $dbu}]
write_db $::env(FAULT_OUT)
