# Scan chains: sixteen chains by location, each inside one functional clock domain
source [file join [file dirname [info script]] load.tcl]
read_stage $::env(PREVIOUS_DB)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]

# Chains of each domain, numbered as the constraints budget them
set domains {
    clk_core {0 1 2 3 4 5 6 7 8 9 10}
    rxclk0 {11}
    rxclk1 {12}
    rxclk2 {13}
    rxclk3 {14}
    clk_fab {15}
}

# Scan flops by domain, under the timer's names, which drop the database's escapes
set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} {
        dict set scan_flops [string map {\\ {}} [$inst getName]] $inst
    }
}
set members {}
set assigned {}
dict for {clock chains} $domains {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set name [get_full_name $cell]
        if {![dict exists $scan_flops $name]} continue
        if {[dict exists $assigned $name]} {
            error "scan flop $name is clocked by both [dict get $assigned $name] and $clock"
        }
        dict set assigned $name $clock
        set box [[dict get $scan_flops $name] getBBox]
        lappend flops [list [dict get $scan_flops $name] \
                           [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dict set members $clock $flops
}
if {[dict size $assigned] != [dict size $scan_flops]} {
    foreach name [dict keys $scan_flops] {
        if {![dict exists $assigned $name]} {
            puts "no functional clock: $name"
        }
    }
    error "[expr {[dict size $scan_flops] - [dict size $assigned]}] scan flops outside every domain"
}

# Partition
# A domain is cut in two across its longer side, in proportion to the chains that each half gets, until every
# part holds one chain; chain lengths in a domain then differ by one flop at most.
proc partition {flops count} {
    if {$count == 1} {
        return [list $flops]
    }
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $flops]
    set low_count [expr {$count / 2}]
    set cut [expr {round(double([llength $flops]) * $low_count / $count)}]
    return [concat [partition [lrange $sorted 0 $cut-1] $low_count] \
                [partition [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

# Order
# Flops are taken in stripes along the part's longer side, boustrophedon. The stripe count balances the run along
# the stripes against the zigzag across each one.
proc serpentine {flops} {
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $x0, 1)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $y0, 1)}]
    if {$width >= $height} {
        set along 1
        set across 2
        set base $y0
        set span $height
        set length $width
    } else {
        set along 2
        set across 1
        set base $x0
        set span $width
        set length $height
    }
    set stripes [expr {max(1, round(sqrt([llength $flops] * double($span) / (3.0 * $length))))}]
    set pitch [expr {double($span) / $stripes}]
    set bins {}
    foreach flop $flops {
        set stripe [expr {min($stripes - 1, int(([lindex $flop $across] - $base) / $pitch))}]
        dict lappend bins $stripe $flop
    }
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        if {![dict exists $bins $stripe]} continue
        set run [lsort -integer -index $along [dict get $bins $stripe]]
        if {$stripe % 2} {
            set run [lreverse $run]
        }
        lappend order {*}$run
    }
    return $order
}

proc distance {a b} {
    return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

proc port_location {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Parts of a domain take its chain numbers from west to east
set chains {}
dict for {clock numbers} $domains {
    set parts [partition [dict get $members $clock] [llength $numbers]]
    set centres {}
    foreach part $parts {
        set x [expr {[tcl::mathop::+ {*}[lmap flop $part {lindex $flop 1}]] / double([llength $part])}]
        lappend centres [list $x $part]
    }
    foreach number $numbers centre [lsort -real -index 0 $centres] {
        dict set chains $number [list $clock [serpentine [lindex $centre 1]]]
    }
}

# A chain starts at the end nearer its scan_in pin, and never ends on a synchronizer's first stage: the last flop
# drives scan_out in every mode, which would give the first stage a second load outside the synchronizer.
proc first_stage {flop} {
    return [string match *stage1* [[lindex $flop 0] getName]]
}

dict for {number chain} $chains {
    lassign $chain clock order
    set input [port_location "scan_in\[$number\]"]
    if {[distance $input [lindex $order end]] < [distance $input [lindex $order 0]]} {
        set order [lreverse $order]
    }
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [first_stage [lindex $order $last]]} {
        incr last -1
    }
    if {$last < 0} {
        error "chain $number holds only synchronizer first stages"
    }
    if {$last != [llength $order] - 1} {
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }
    dict set chains $number [list $clock $order]
}

# Stitch
# Each SCD leaves its own Q for the Q of the flop before it. scan_in gets a buffer at its pin; scan_out keeps the
# output buffer that synthesis gave it, whose tie cell goes.
proc port_buffer {port name input} {
    set buffer [odb::dbInst_create $::block $::buffer_master $name]
    set core [$::block getCoreArea]
    lassign [port_location $port] - x y
    $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_out]
    [$buffer findITerm X] connect $output
    return $output
}

set report {}
dict for {number chain} $chains {
    lassign $chain clock order
    set input [[$block findBTerm "scan_in\[$number\]"] getNet]
    if {[llength [$input getITerms]]} {
        error "scan_in\[$number\] already has loads"
    }
    set previous [port_buffer "scan_in\[$number\]" scan_in_buffer_$number $input]
    set wire [distance [port_location "scan_in\[$number\]"] [lindex $order 0]]
    set before {}
    foreach flop $order {
        set inst [lindex $flop 0]
        set pin [$inst findITerm SCD]
        $pin disconnect
        $pin connect $previous
        if {$before ne ""} {
            incr wire [distance $before $flop]
        }
        set before $flop
        set previous [[$inst findITerm Q] getNet]
    }

    set output [[$block findBTerm "scan_out\[$number\]"] getNet]
    set driver [$output getFirstOutput]
    if {$driver eq "NULL"} {
        error "scan_out\[$number\] has no driving cell"
    }
    set driver [$driver getInst]
    set driver_input [$driver findITerm A]
    if {$driver_input eq "NULL"} {
        error "scan_out\[$number\] is driven by [[$driver getMaster] getName], not a buffer"
    }
    set tie_net [$driver_input getNet]
    $driver_input disconnect
    $driver_input connect $previous
    foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if {![string match *conb_1 [[$tie getMaster] getName]]} {
            error "scan_out\[$number\] was driven by [[$tie getMaster] getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
    incr wire [distance $before [port_location "scan_out\[$number\]"]]

    lappend report [format "%5d  %-8s %6d %9.0f  %s  %s" $number $clock [llength $order] [expr {$wire / double([[ord::get_db_tech] getDbUnitsPerMicron])}] \
                        [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

set handle [open [file join $stage_dir chains.txt] w]
puts $handle [format "%5s  %-8s %6s %9s  %s  %s" chain domain flops wire_um first last]
puts $handle [join $report \n]
close $handle
puts [join $report \n]

# Electrical repair of the long scan wires to the pins, then legalization
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
hold_strip_cells
repair_design -slew_margin 10 -cap_margin 10
settle_strip_cells

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    error "placement is not legal after stitching: $message"
}
global_connect
require_supplies

set_case_analysis 0 [get_ports {scan_en test_mode}]
require_constrained
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $stage_dir electrical.txt]
write_db [file join $stage_dir $top.odb]
