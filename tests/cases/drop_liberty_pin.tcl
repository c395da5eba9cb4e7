# Fault: a Liberty model without one pin group. tclsh drop_liberty_pin.tcl IN OUT PIN
lassign $argv input output pin

set handle [open $input]
set text [read $handle]
close $handle

set start [string first "pin(\"$pin\")" $text]
if {$start < 0} {
    puts "no pin $pin in $input"
    exit 1
}
set start [string last \n $text $start]
set depth 0
for {set index [string first \{ $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
        \{ { incr depth }
        \} { if {[incr depth -1] == 0} break }
    }
}

set handle [open $output w]
puts -nonewline $handle [string replace $text $start $index]
close $handle
