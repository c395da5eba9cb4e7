# Slew at every pin of every clock tree, one mode at one corner, against the constraints' clock-path limit
source [file join [file dirname [info script]] load.tcl]

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set label "clock slew $mode $corner"
load_layout $mode $corner

# Clock-path limits as the timer holds them
# The timer writes its constraints back out, so the limit is read as loaded, whatever form the SDC gave it in.
# OpenSTA applies -clock_path limits to ideal clocks only and ignores them on propagated trees, which is why
# this check reads the slews itself.
set written [file rootname $::env(CHECK_OUT)].sdc
write_sdc $written
set handle [open $written]
set lines [split [read $handle] \n]
close $handle
set limits {}
foreach line $lines {
    if {![regexp {^set_max_transition\s+((?:-\S+\s+)*)([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\}\]]*)\}?\]} $line \
              -> flags value names]} continue
    if {"-clock_path" ni $flags} continue
    set edges {rise fall}
    if {"-rise" in $flags} {
        set edges rise
    } elseif {"-fall" in $flags} {
        set edges fall
    }
    foreach name $names {
        foreach edge $edges {
            if {![dict exists $limits $name $edge] || $value < [dict get $limits $name $edge]} {
                dict set limits $name $edge $value
            }
        }
    }
}

# Clock networks
# The timer's clock network runs from each clock's source through the root mux, buffers, inverters and gates
# to the register, gate and macro clock pins. Every pin on those nets is checked, antenna diodes included.
set checked {}
set rows {}
set worst_slew -1.0
set worst_pin ""
set over {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    foreach edge {rise fall} {
        if {![dict exists $limits $name $edge]} {
            fail "$label: no $edge clock-path transition limit on $name in the constraints"
        }
    }
    set limit_rise [dict get $limits $name rise]
    set limit_fall [dict get $limits $name fall]

    set nets {}
    foreach db_net [sta::find_clk_nets $clock] {
        set net [get_nets -quiet [$db_net getName]]
        if {[llength $net] != 1} {
            fail "$label: clock net [$db_net getName] of $name not found by the timer"
        }
        dict set nets [get_full_name $net] $net
    }
    if {![dict size $nets]} {
        fail "$label: no clock net on $name"
    }

    dict for {net_name net} $nets {
        # Each net is reached from the clock's source, so its driver is the source port or a cell with an input on
        # another net of the same clock
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers]} {
            set driver [lindex $drivers 0]
            set driver_name [get_full_name [get_cells -of_objects $driver]]
            set fed 0
            foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
                set input_net [get_nets -quiet -of_objects $input]
                if {[llength $input_net] && [dict exists $nets [get_full_name $input_net]]} {
                    set fed 1
                    break
                }
            }
            if {!$fed} {
                fail "$label: $net_name is on $name, but its driver $driver_name has no input on $name"
            }
        } elseif {[llength [get_ports -quiet -of_objects $net]]} {
            set driver_name [get_full_name [get_ports -of_objects $net]]
        } else {
            fail "$label: $net_name on $name has no driver"
        }

        foreach pin [get_pins -of_objects $net] {
            set pin_name [get_full_name $pin]
            set rise [get_property $pin slew_max_rise]
            set fall [get_property $pin slew_max_fall]
            if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise > 1e6 || $fall > 1e6} {
                fail "$label: no slew at $pin_name on $name"
            }
            set slew [expr {max($rise, $fall)}]
            dict set checked $pin_name 1
            lappend rows [list $slew $rise $fall $pin_name $name $driver_name]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin $pin_name
                set worst_driver $driver_name
                set worst_limit [expr {$rise >= $fall ? $limit_rise : $limit_fall}]
            }
            if {$rise > $limit_rise || $fall > $limit_fall} {
                lappend over [list $slew [expr {$rise > $limit_rise ? $limit_rise : $limit_fall}] $pin_name $name $driver_name]
            }
        }
    }
}

if {![dict size $checked]} {
    fail "$label: no clock pin found"
}

# Every register and macro clock pin lies in some clock network
foreach pin [all_registers -clock_pins] {
    if {![dict exists $checked [get_full_name $pin]]} {
        fail "$label: [get_full_name $pin] is on no clock network"
    }
}

# Every pin with its slew, worst first
set handle [open [file rootname $::env(CHECK_OUT)].pins w]
puts $handle [format "%-8s %-8s %-14s %-40s %s" rise_ns fall_ns clock driver pin]
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row slew rise fall pin_name clock_name driver_name
    puts $handle [format "%8.3f %8.3f %-14s %-40s %s" $rise $fall $clock_name $driver_name $pin_name]
}
close $handle

# Pins over their limit, worst first
foreach item [lsort -real -decreasing -index 0 $over] {
    lassign $item slew limit pin_name clock_name driver_name
    puts [format "over %7.3f %6.3f %-14s %s driven by %s" $slew $limit $clock_name $pin_name $driver_name]
}

set verdict [expr {[llength $over] ? "FAIL" : "pass"}]
set row [format "%-5s %-6s %6d %7.3f %7.3f %6d  %-6s %s" $mode $corner [dict size $checked] $worst_limit $worst_slew \
             [llength $over] $verdict $worst_pin]
set handle [open $::env(CHECK_OUT) w]
puts $handle $row
close $handle
puts $row
if {[llength $over]} {
    puts "FAIL $label: [llength $over] clock-network pins over the clock-path limit, worst [format %.3f $worst_slew] ns at\
          $worst_pin driven by $worst_driver"
    exit 1
}
