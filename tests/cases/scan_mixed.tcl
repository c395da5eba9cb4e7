# Fault: one flop's scan input taken from another flop's output while the rest are unstitched, in a copy of the database
read_db $::env(FAULT_IN)
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} {
        lappend flops $inst
        if {[llength $flops] == 2} break
    }
}
lassign $flops first second
set pin [$second findITerm SCD]
$pin disconnect
$pin connect [[$first findITerm Q] getNet]
puts "[$second getName] SCD from [$first getName] Q"
write_db $::env(FAULT_OUT)
