# Run-time copies of the SRAM and cell views for the flow: tclsh macro_views.tcl LIB LEF CELL_LEF OUT_DIR

lassign $argv liberty lef cell_lef out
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

# Cell LEF without a gate area on the antenna diode's pin
# The kit gives the DIODE pin of diode_2 an ANTENNAGATEAREA equal to its diffusion area, and check_antennas and
# repair_antennas add it to the gate area of the net, so that each diode lowered the net's ratio as well as raising
# its limit. The diode has no gate. An input pin of any other cell without a gate area gets 0.06 um2, as the SRAM's.
set lines {}
set antenna_cell 0
set dropped 0
set given 0
set pin ""
foreach line [split [slurp $cell_lef] \n] {
    if {[regexp {^MACRO\s} $line]} {
        set antenna_cell 0
    } elseif {[regexp {^\s*CLASS\s+CORE\s+ANTENNACELL\s*;} $line]} {
        set antenna_cell 1
    } elseif {$pin eq "" && [regexp {^\s*PIN\s+(\S+)} $line - pin]} {
        set pin_lines [list $line]
        continue
    }
    if {$pin eq ""} {
        lappend lines $line
        continue
    }
    if {[regexp {^\s*ANTENNAGATEAREA\s} $line] && $antenna_cell} {
        incr dropped
        continue
    }
    lappend pin_lines $line
    if {[regexp "^\\s*END\\s+[string map {\[ \\\[ \] \\\]} $pin]\\s*\$" $line]} {
        set direction [lsearch -regexp $pin_lines {^\s*DIRECTION\s+INPUT\s*;}]
        if {$direction >= 0 && !$antenna_cell && [lsearch -regexp $pin_lines {^\s*ANTENNAGATEAREA\s}] < 0} {
            set pin_lines [linsert $pin_lines [expr {$direction + 1}] "    ANTENNAGATEAREA 0.06 ;"]
            incr given
        }
        lappend lines {*}$pin_lines
        set pin ""
    }
}
if {$dropped == 0} {
    error "no antenna cell with a gate area found in $cell_lef"
}
spill [file join $out [file tail $cell_lef]] [join $lines \n]
puts "cell views: gate area taken off $dropped antenna cell pins, given to $given input pins"
