# Timing model read alone, against the abstract's pins
proc fail {message} {
    puts "FAIL timing model: $message"
    exit 1
}

set top $::env(VIEW_TOP)
set model $::env(VIEW_MODEL)
foreach path [list $model $::env(VIEW_LEF)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

sta::redirect_string_begin
set failed [catch {read_liberty $model} message]
set report [sta::redirect_string_end]
if {$failed || [regexp -line {^(Warning|Error).*$} $report line]} {
    fail "$model does not read cleanly: [expr {$failed ? $message : $line}]"
}
set library [file rootname [file tail $model]]
if {![llength [get_lib_cells -quiet $library/$top]]} {
    fail "no cell $library/$top in $model"
}
set pins {}
foreach port [get_lib_pins $library/$top/*] {
    if {![$port is_bus]} {
        lappend pins [get_name $port]
    }
}

# The abstract's pins by use
set handle [open $::env(VIEW_LEF)]
set signals {}
set supplies {}
set pin ""
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
        if {$use eq "SIGNAL"} { lappend signals $pin } else { lappend supplies $pin }
        set pin ""
    }
}
close $handle

set handle [open $model]
set supply_pins [regexp -all -inline {pg_pin\("([^"]+)"\)} [read $handle]]
close $handle
set supply_pins [lmap {match name} $supply_pins {set name}]

if {[lsort $pins] ne [lsort $signals]} {
    set missing {}
    foreach name $signals {
        if {$name ni $pins} { lappend missing $name }
    }
    set extra {}
    foreach name $pins {
        if {$name ni $signals} { lappend extra $name }
    }
    fail "pins differ from the abstract: [llength $missing] missing (first [lindex $missing 0]), [llength $extra] extra (first [lindex $extra 0])"
}
if {[lsort $supply_pins] ne [lsort $supplies]} {
    fail "supply pins [lsort $supply_pins], the abstract has [lsort $supplies]"
}
puts "timing model: $library reads back with [llength $pins] pins and supply pins [lsort $supply_pins], as the abstract"
