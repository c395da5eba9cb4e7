# Fault: a placement buffer that drives logic outside the wrappers, with an antenna diode added on its output, moved
# into the channel between tile-store banks 0 and 1, in a copy of the database. The diode must not make it a
# wrapper buffer.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set left [$block findInst {u_tile_store.bank\[0\].ram.macro}]
set right [$block findInst {u_tile_store.bank\[1\].ram.macro}]
if {$left eq "NULL" || $right eq "NULL"} {
    error "no SRAM for tile-store bank 0 or 1"
}
set chosen ""
foreach inst [$block getInsts] {
    if {![string match place* [$inst getName]] || ![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads 0
    set wrapper 0
    foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        incr loads
        if {[string match *.ram.* [[$load getInst] getName]]} {
            set wrapper 1
        }
    }
    if {$loads > 0 && !$wrapper} {
        set chosen $inst
        break
    }
}
if {$chosen eq ""} {
    error "no placement buffer that drives logic outside the wrappers"
}
# The diode stays where the buffer was, and the buffer takes a name that the check's report can be searched for
set diode [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] fault_channel_diode]
[$diode findITerm DIODE] connect [[$chosen findITerm X] getNet]
lassign [$chosen getLocation] old_x old_y
$diode setLocation $old_x $old_y
$diode setPlacementStatus PLACED
puts "moved [$chosen getName] into the L0-L1 channel as fault_channel_buffer"
$chosen rename fault_channel_buffer
set x [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
set y [expr {([[$left getBBox] yMin] + [[$left getBBox] yMax]) / 2}]
$chosen setLocation $x $y
$chosen setPlacementStatus PLACED
write_db $::env(FAULT_OUT)
