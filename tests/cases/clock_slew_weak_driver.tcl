# Fault: the root clock buffer of lane 0 taken down to clkbuf_1, in a copy of the database
read_db $::env(FAULT_IN)
set inst [[ord::get_db_block] findInst clock_rx0_root]
if {$inst eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
    error "no clock buffer clock_rx0_root"
}
puts "clock_rx0_root: [[$inst getMaster] getName] taken down to sky130_fd_sc_hd__clkbuf_1"
$inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
write_db $::env(FAULT_OUT)
