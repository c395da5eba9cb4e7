# Fault: the first flops of chains 0 and 1 trade their SCD nets, in a copy of the database
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# SCD pin of a chain's first flop, behind the scan_in buffer
proc first_scan_pin {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            set next [[[$iterm getInst] findITerm X] getNet]
        }
        if {$next eq ""} {
            error "no scan flop behind scan_in\[$chain\]"
        }
        set net $next
    }
}

set first [first_scan_pin 0]
set second [first_scan_pin 1]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "[[$first getInst] getName] SCD from [$second_net getName], [[$second getInst] getName] SCD from [$first_net getName]"
write_db $::env(FAULT_OUT)
