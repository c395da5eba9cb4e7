# Gray pointer buses of every elastic buffer at one corner: launch flop to first synchronizer stage, and arrival spread
source [file join [file dirname [info script]] load.tcl]

set corner $::env(CHECK_CORNER)
load_layout func $corner

set delay_cap 6.0
set spread_cap 1.0
set lanes {0 1 2 3}

# Pointers count through 2 x EB_DEPTH positions
set width 0
while {(1 << $width) < 2 * $::env(EB_DEPTH)} {
    incr width
}

# Write pointer into clk_core and read pointer into the lane clock, by their RTL names in elastic_buffer and sync_2ff
set buses {}
foreach lane $lanes {
    set prefix "g_lane\[$lane\].u_elastic_buffer"
    lappend buses "lane $lane write" rxclk$lane clk_core $prefix.write_code $prefix.write_pointer_sync.stage1
    lappend buses "lane $lane read" clk_core rxclk$lane $prefix.read_code $prefix.read_pointer_sync.stage1
}

# The bit index of a flop named after a vector register, such as write_code[3] or write_code[3]$_DFFE_PN0P_
proc bit_of {name base} {
    if {![regexp {^(.*)\[(\d+)\](\$[^.]*)?$} $name -> stem bit] || $stem ne $base} {
        return -1
    }
    return $bit
}

set rows {}
set misses 0
set failed {}
foreach {label launch_clock capture_clock launch capture} $buses {
    # First stages, found by name and numbered by bit
    set stages {}
    foreach cell [get_cells -quiet $capture\[*\]*] {
        set bit [bit_of [get_full_name $cell] $capture]
        if {$bit >= 0} {
            dict set stages $bit $cell
        }
    }
    if {[dict size $stages] != $width} {
        fail "gray $corner: $label has [dict size $stages] first-stage flops, expected $width"
    }

    set worst_delay -1e9
    set arrivals {}
    foreach bit [lsort -integer [dict keys $stages]] {
        set cell [dict get $stages $bit]
        set data_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
        set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        if {[llength $data_pin] != 1 || [llength $clock_pin] != 1} {
            fail "gray $corner: $label bit $bit has no D or CLK pin on [get_full_name $cell]"
        }

        # The launch flop is the startpoint of a path into D that carries the same bit, by its own name or by the name
        # of the net on its output. Synthesis merges the top bit of a Gray code with the binary pointer's, since the
        # two are equal, and that flop then takes the binary name.
        set data_arrival ""
        foreach path [find_timing_paths -to $data_pin -path_delay max -group_path_count 20 -endpoint_path_count 20] {
            set start_cell [get_cells -of_objects [get_property $path startpoint]]
            set names [list [get_full_name $start_cell]]
            foreach output [get_pins -of_objects $start_cell -filter "direction == output"] {
                set net [get_nets -quiet -of_objects $output]
                if {[llength $net] == 1 && $net ne "NULL"} {
                    lappend names [get_full_name $net]
                }
            }
            if {[lsearch -exact [lmap name $names {bit_of $name $launch}] $bit] < 0} continue
            if {[get_full_name [get_property $path startpoint_clock]] ne $launch_clock} continue
            if {[get_full_name [get_property $path endpoint_clock]] ne $capture_clock} continue
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            if {$data_arrival eq "" || $arrival > $data_arrival} {
                set data_arrival $arrival
                set launch_pin [get_pins -of_objects $start_cell -filter "lib_pin_name == CLK"]
            }
        }
        if {$data_arrival eq ""} {
            fail "gray $corner: $label bit $bit: no path from $launch\[$bit\] to [get_full_name $data_pin]"
        }

        # Data path delay from the launch clock pin, and arrival against the capturing flop's own clock pin. Path
        # arrivals count from the clock port, latency included.
        set launch_arrival [get_property $launch_pin arrival_max_rise]
        set capture_arrival [get_property $clock_pin arrival_max_rise]
        foreach value [list $launch_arrival $data_arrival $capture_arrival] {
            if {![string is double -strict $value]} {
                fail "gray $corner: $label bit $bit: no arrival read"
            }
        }
        set delay [expr {$data_arrival - $launch_arrival}]
        if {$delay > $worst_delay} {
            set worst_delay $delay
            set worst_bit $bit
        }
        lappend arrivals [expr {$data_arrival - $capture_arrival}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set verdict [expr {$worst_delay <= $delay_cap && $spread <= $spread_cap ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr misses
        lappend failed [format "FAIL gray %s: %s over its caps, bit %d at %.3f ns, spread %.3f ns" $corner $label \
                            $worst_bit $worst_delay $spread]
    }
    lappend rows [format "%-6s %-14s %-9s %-9s %4d %9.3f %4d %9.3f %6.2f %6.2f  %s" $corner $label $launch_clock \
                      $capture_clock $width $worst_delay $worst_bit $spread $delay_cap $spread_cap $verdict]
}

set handle [open $::env(CHECK_OUT) w]
foreach row $rows {
    puts $handle $row
    puts $row
}
close $handle
if {$misses} {
    puts [join $failed \n]
    puts "FAIL gray $corner: $misses buses over their caps"
    exit 1
}
