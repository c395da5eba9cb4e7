# Abstract of the final layout for the chip's floorplan and routing
source [file join [file dirname [info script]] .. layout_checks load.tcl]

need_file $::env(VIEW_DB) database
read_db $::env(VIEW_DB)

set lef $::env(VIEW_LEF)
write_abstract_lef -bloat_occupied_layers $lef.full

# The tool blocks every layer that holds a shape over the whole block, met5 too. The block's met5 holds only the
# supply straps, which are pins and meet the chip's straps on the same tracks, so the met5 obstruction is dropped.
set handle [open $lef.full]
set lines {}
set obstruction 0
set skip 0
set dropped 0
foreach line [split [read -nonewline $handle] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
        set obstruction 0
        set skip 0
    } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set skip [expr {$layer eq "met5"}]
        incr dropped $skip
    }
    if {!$skip} {
        lappend lines $line
    }
}
close $handle
if {$dropped != 1} {
    fail "abstract: expected one met5 obstruction in $lef.full, found $dropped"
}

set handle [open $lef w]
puts $handle [join $lines \n]
close $handle
file delete $lef.full
puts "abstract: $lef written, met5 obstruction dropped"
