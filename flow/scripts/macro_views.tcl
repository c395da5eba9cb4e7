# Run-time copies of the SRAM views for the flow: tclsh macro_views.tcl LIB LEF OUT_DIR

lassign $argv liberty lef out
file mkdir $out

proc slurp {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc spill {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Liberty with the specification's 0.10 ns limit on the address, data and mask pins in place of the view's 0.04 ns,
# which no cell meets at ss and which stops repair_design there (RSZ-0090). OpenSTA takes set_max_transition only on
# clocks, ports and the design, so the SDC cannot hold these pins, and the flow repairs to this copy.
set text [slurp $liberty]
set replaced [regsub -all -line {^(\s*max_transition\s*:\s*)0\.04(\s*;)} $text {\10.10\2} text]
if {$replaced == 0} {
    error "no 0.04 ns max_transition found in $liberty"
}
set data_limit "        max_transition       : 0.10;"
set added [regsub -all {(\n\s*bus\(din0\)\s*\{[^\n]*\n(?:[^\n]*\n){0,4}?\s*capacitance\s*:[^\n]*\n)} $text "\\1$data_limit\n" text]
if {$added != 1} {
    error "no din0 bus found in $liberty"
}
spill [file join $out [file tail $liberty]] $text

# LEF with a gate area on every input pin: the kit's LEF has none, so check_antennas and repair_antennas
# would pass long nets into the macro that break the rule in the GDS
set lines {}
set inputs 0
foreach line [split [slurp $lef] \n] {
    lappend lines $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        lappend lines "      ANTENNAGATEAREA 0.06 ;"
        incr inputs
    }
}
if {$inputs == 0} {
    error "no input pins found in $lef"
}
spill [file join $out [file tail $lef]] [join $lines \n]
puts "macro views: $replaced pin limits set to 0.10 ns and the data bus given one, $inputs input pins given a gate area"
