# Fault: tx_valid moved from the east edge to the top centre gap, in a copy of the database
read_db $::env(FAULT_IN)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set x [expr {0.23 + 0.46 * round(([$die xMax] / 2.0 / $dbu + 16.0) / 0.46)}]
place_pin -pin_name tx_valid -layer met2 -location [list $x [expr {[$die yMax] / double($dbu)}]] \
    -pin_size {0.28 1.0} -force_to_die_boundary
write_db $::env(FAULT_OUT)
