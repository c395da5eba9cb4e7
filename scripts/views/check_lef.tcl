# Abstract against the final database
source [file join [file dirname [info script]] .. layout_checks load.tcl]

need_file $::env(VIEW_DB) database
need_file $::env(VIEW_LEF) abstract
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set top [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

set misses {}
proc miss {message} {
    lappend ::misses $message
    puts "FAIL abstract: $message"
}

proc microns {values} {
    lmap value $values {format %.3f $value}
}

# LEF pins, each {direction use shapes}, with shapes as {layer x1 y1 x2 y2}, and obstructions by layer
set handle [open $::env(VIEW_LEF)]
set pins {}
set obstructions {}
set size {}
set pin ""
set obstruction 0
foreach line [split [read $handle] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        MACRO {
            if {[lindex $words 1] ne $top} {
                miss "macro [lindex $words 1], not $top"
            }
        }
        SIZE {
            set size [microns [list [lindex $words 1] [lindex $words 3]]]
        }
        PIN {
            set pin [lindex $words 1]
            dict set pins $pin {"" "" {}}
        }
        DIRECTION {
            if {$pin ne ""} { dict set pins $pin [lreplace [dict get $pins $pin] 0 0 [lindex $words 1]] }
        }
        USE {
            if {$pin ne ""} { dict set pins $pin [lreplace [dict get $pins $pin] 1 1 [lindex $words 1]] }
        }
        OBS {
            set obstruction 1
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            set shape [microns [lrange $words 1 4]]
            if {$pin ne ""} {
                lassign [dict get $pins $pin] direction use shapes
                dict set pins $pin [list $direction $use [linsert $shapes end [list $layer {*}$shape]]]
            } elseif {$obstruction} {
                dict lappend obstructions $layer $shape
            }
        }
        END {
            if {$pin ne "" && [lindex $words 1] eq $pin} {
                set pin ""
            } elseif {$obstruction && [llength $words] == 1} {
                set obstruction 0
            }
        }
    }
}
close $handle

if {$size ne [microns [list $width $height]]} {
    miss "size $size, the die is $width x $height um"
}

# Every port a pin of its own direction and use, with exactly the database's shapes
set sides {}
set supplies {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
        miss "port $name has no pin"
        continue
    }
    lassign [dict get $pins $name] direction use shapes
    dict unset pins $name
    set type [$bterm getSigType]
    set io [$bterm getIoType]
    if {$direction ne $io} {
        miss "$name is $direction, the port is $io"
    }
    if {$type in {POWER GROUND}} {
        if {$use ne $type} {
            miss "$name has USE $use, the net is $type"
        }
    } elseif {$use ne "SIGNAL"} {
        miss "$name has USE $use"
    }
    set expected {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend expected [list [[$box getTechLayer] getName] {*}[microns [lmap value [list [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]]
        }
    }
    if {![llength $shapes] || [lsort $shapes] ne [lsort $expected]} {
        miss "$name has [llength $shapes] shapes, the database [llength $expected], or they differ"
        continue
    }
    if {$type in {POWER GROUND}} {
        dict set supplies $name [list $type [llength $shapes] [lsort -unique [lmap shape $shapes {lindex $shape 0}]]]
        continue
    }
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        set side [expr {$x1 == 0 ? "west" : $x2 == $width ? "east" : $y1 == 0 ? "south" : $y2 == $height ? "north" : ""}]
        if {$side eq ""} {
            miss "$name on $layer at $x1 $y1 does not reach the block's edge"
        }
        dict lappend sides "$side $layer" $name
    }
}
dict for {name fields} $pins {
    miss "pin $name is no port of the database"
}

# Both supplies, on met5 only
foreach type {POWER GROUND} {
    set found [dict filter $supplies script {name fields} {expr {[lindex $fields 0] eq $type}}]
    if {![dict size $found]} {
        miss "no supply pin with USE $type"
    }
    dict for {name fields} $found {
        if {[lindex $fields 2] ne "met5"} {
            miss "supply pin $name on [lindex $fields 2], not met5 alone"
        }
    }
}

# Obstructions over the whole block on met1 to met4, none on met5
foreach layer {met1 met2 met3 met4} {
    if {![dict exists $obstructions $layer] || [list 0.000 0.000 {*}$size] ni [dict get $obstructions $layer]} {
        miss "no obstruction over the whole block on $layer"
    }
}
if {[dict exists $obstructions met5]} {
    miss "an obstruction on met5, where the chip's straps run"
}

set signal_pins 0
dict for {side names} $sides {
    incr signal_pins [llength $names]
    puts [format "abstract: %-12s %3d pins" $side [llength $names]]
}
dict for {name fields} $supplies {
    puts "abstract: $name USE [lindex $fields 0], [lindex $fields 1] straps on [lindex $fields 2]"
}
puts "abstract: obstructions on [dict keys $obstructions]"
if {[llength $misses]} {
    fail "abstract: [llength $misses] misses"
}
puts "abstract: $signal_pins signal pins and [dict size $supplies] supply pins for [llength [$block getBTerms]] ports, size $size um"
