# Fault: the first flop of chain 5 takes its SCE from a tie cell, in a copy of the database
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# First flop behind the scan_in buffer
set net [[$block findBTerm "scan_in\[5\]"] getNet]
set flop ""
while {$flop eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set flop [$iterm getInst]
        } else {
            set next [[[$iterm getInst] findITerm X] getNet]
        }
    }
    if {$flop eq "" && $next eq ""} {
        error "no scan flop behind scan_in\[5\]"
    }
    set net $next
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] scan_fault_tie]
set low [odb::dbNet_create $block scan_fault_low]
[$tie findITerm LO] connect $low
set enable [$flop findITerm SCE]
$enable disconnect
$enable connect $low
puts "[$flop getName] SCE tied low"
write_db $::env(FAULT_OUT)
