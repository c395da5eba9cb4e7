# SRAM address, data and mask pins against the transition limit of the flow's SRAM view, at one corner
source [file join [file dirname [info script]] load.tcl]

set corner $::env(CHECK_CORNER)
load_layout func $corner

# Limits by bus, as the SRAM view given to the flow sets them
set buses {addr0 addr1 din0 wmask0}
set handle [open $::env(SRAM_LIB)]
set text [read $handle]
close $handle
set limits {}
foreach bus $buses {
    set pattern [format {bus\(%s\)\s*\{([^\}]*)} $bus]
    if {![regexp $pattern $text -> body]} {
        fail "sram pins: no bus $bus in $::env(SRAM_LIB)"
    }
    if {![regexp {max_transition\s*:\s*([0-9.]+)} $body -> limit]} {
        fail "sram pins: bus $bus has no max_transition in $::env(SRAM_LIB)"
    }
    dict set limits $bus $limit
}

# Every driven pin of those buses on every SRAM
set macros [get_cells -quiet -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *]
if {[llength $macros] != 8} {
    fail "sram pins: [llength $macros] SRAMs found, 8 expected"
}
set checked 0
set over {}
set worst_pin ""
set worst_margin -1e9
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro] {
        set name [get_property $pin lib_pin_name]
        if {![regexp {^([a-z0-9]+)\[\d+\]$} $name -> bus] || ![dict exists $limits $bus]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} continue
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] == 0 || [string match *conb* [get_property [get_cells -of_objects $drivers] ref_name]]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            fail "sram pins: no slew at [get_full_name $pin]"
        }
        set limit [dict get $limits $bus]
        incr checked
        if {$slew - $limit > $worst_margin} {
            set worst_margin [expr {$slew - $limit}]
            set worst_pin [format "%s %.3f ns" [get_full_name $pin] $slew]
        }
        if {$slew > $limit} {
            lappend over [get_full_name $pin]
            puts [format "over %s %.3f ns (at most %s)" [get_full_name $pin] $slew $limit]
        }
    }
}
if {$checked == 0} {
    fail "sram pins: no driven address, data or mask pin found"
}

set limit_text [join [lmap bus $buses {format "%s %s" $bus [dict get $limits $bus]}] ", "]
set result [expr {[llength $over] ? "FAIL" : "pass"}]
set line [format "%-6s %5d pins  %4d over  worst %s  (limits %s ns)  %s" $corner $checked [llength $over] \
              $worst_pin $limit_text $result]
set handle [open $::env(CHECK_OUT) w]
puts $handle $line
close $handle
puts $line
if {[llength $over]} {
    fail "sram pins $corner: [llength $over] pins over their limit, first [lindex $over 0]"
}
