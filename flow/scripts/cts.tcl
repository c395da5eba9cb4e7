# Clock tree: root muxes at the ports, own trunks to hubs, gates and register groups fed from the hubs
source [file join [file dirname [info script]] load.tcl]

# Both corners; the SRAM has a typical view only, which stands for both
read_db $::env(PREVIOUS_DB)
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB_RUN)
read_liberty -corner fast $::env(LIB_FAST)
read_liberty -corner fast $::env(SRAM_LIB_RUN)
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_routing_layers -signal met1-met4 -clock met3-met4
hold_strip_cells
# Clock wires take the resistance and capacitance per micron that the kit's max-RC extraction gave run 12's routed
# trunks on met3 and met4 (54 nets, 84 mm: 0.30 ohm and 0.155 fF per um without pins). The platform's met3 and met4
# values (0.157 ohm, 0.215 and 0.148 fF) made the far trunks 0.15 ns slower than routed, so balancing padded the
# near hubs against a latest sink that the routed tree never had.
proc clock_wire_rc {} {
    set_wire_rc -clock -resistance 3.0e-4 -capacitance 1.55e-4
}
clock_wire_rc

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
# sdlclkp_1 took 0.66 ns into one buffer at ss; the _4 takes about half
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc centre {box} {
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

# A point inside the core rows, for cells placed by hand before legalization
proc inside {x y} {
    set x [expr {min(max($x, $::core_left + 2.0), $::core_right - 12.0)}]
    set y [expr {min(max($y, $::core_bottom + 2.0), $::core_top - 5.0)}]
    return [list $x $y]
}

proc place_at {inst x y} {
    lassign [inside $x $y] x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

# Pin edges of the SRAMs
# The first cell rows beside an SRAM's pin edge hold its wrapper registers and the drivers of its pins. Tree cells
# and repair buffers that legalization put there crowd the wires down to the pins: with a post-tree buf_16, a
# trunk diode and a gate pad in the first row above the north-east SRAM, two gcells there stayed over capacity
# after 100 iterations of global routing (run 14). At the end of the stage, the other cells in a band of
# pin_edge_band um beside each pin edge move just out of it, and detailed placement legalizes them with a hard
# blockage over the band, the cells that belong there held fixed. On run 14's tree that moved 83 cells, and
# global routing then ended with no gcell over capacity.
set pin_edge_band 8.0
proc pin_edge_bands {} {
    set bands {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set sum 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            if {[$iterm getNet] eq "NULL"} continue
            set sum [expr {$sum + ([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0}]
            incr count
        }
        if {$count == 0} continue
        set band [dbu $::pin_edge_band]
        if {$sum / $count > ([$box yMin] + [$box yMax]) / 2.0} {
            lappend bands [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}] 1]
        } else {
            lappend bands [list [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin] -1]
        }
    }
    return $bands
}

proc drives_macro {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                return 1
            }
        }
    }
    return 0
}

proc belongs_at_pin_edge {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 1
    }
    set name [$master getName]
    if {[regexp {__s?e?df|__conb} $name]} {
        return 1
    }
    return [drives_macro $inst]
}

proc clear_pin_edges {} {
    set bands [pin_edge_bands]
    set held {}
    set moved 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} continue
        set box [$inst getBBox]
        foreach band $bands {
            lassign $band x0 y0 x1 y1 side
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
            if {[belongs_at_pin_edge $inst]} {
                $inst setPlacementStatus FIRM
                lappend held $inst
            } else {
                set height [expr {[$box yMax] - [$box yMin]}]
                if {$side > 0} {
                    $inst setLocation [$box xMin] $y1
                } else {
                    $inst setLocation [$box xMin] [expr {$y0 - $height}]
                }
                incr moved
            }
            break
        }
    }
    set blockages {}
    foreach band $bands {
        lassign $band x0 y0 x1 y1
        lappend blockages [odb::dbBlockage_create $::block $x0 $y0 $x1 $y1]
    }
    detailed_placement
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    puts "pin edges: $moved cells moved out, [llength $held] held"
}

# A clkbuf_16 at (x, y) driven by net input; returns its new output net
set trunk_nets {}
proc trunk_buffer {name input x y} {
    set inst [odb::dbInst_create $::block $::buffer_master $name]
    place_at $inst $x $y
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    lappend ::trunk_nets [$output getName]
    return $output
}

# Loads of a net (everything but its driver), disconnected from it
proc take_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    return $loads
}

# Register and macro clock pins of a net, disconnected from it
proc take_sinks {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    return $loads
}

# A clkbuf_16 at the centre of a net's loads (or of its register and macro pins only), which it then drives
proc buffer_loads {net name {sinks 0}} {
    set loads [expr {$sinks ? [take_sinks $net] : [take_loads $net]}]
    set buffer [odb::dbInst_create $::block $::buffer_master $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $loads {
        $iterm connect $output
    }
    place_at_loads $buffer X
    return $buffer
}

proc is_gate {iterm} {
    return [string match sky130_fd_sc_hd__sdlclkp* [[[$iterm getInst] getMaster] getName]]
}

# Sinks in groups of about leaf_group_size within leaf_reach of their centre, so that one cell drives each group
# without a tree below it. A leaf tree from the tree builder took two levels and 0.7 to 0.9 ns at ss below each gate.
set leaf_group_size 20
set leaf_reach 60.0
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
proc leaf_groups {loads} {
    set points [lmap iterm $loads {centre [$iterm getBBox]}]
    set count [expr {([llength $loads] + $::leaf_group_size - 1) / $::leaf_group_size}]
    lassign [cluster $points $count $::leaf_reach] members
    set groups {}
    foreach group $members {
        if {[llength $group]} {
            lappend groups [lmap i $group {lindex $loads $i}]
        }
    }
    return $groups
}

# Each load goes to its nearest hub: clock gates onto the hub's feed, and registers and macros in groups onto
# buffers of their own on the feed, so that every sink lies one cell below a feed, behind a gate or not
proc hang_loads {loads hubs} {
    set free {}
    foreach iterm $loads {
        lassign [centre [$iterm getBBox]] x y
        lassign [nearest_hub $x $y $hubs] - - feed name
        if {[is_gate $iterm]} {
            $iterm connect $feed
        } else {
            dict lappend free $name $iterm
        }
    }
    foreach hub $hubs {
        lassign $hub - - feed name
        if {![dict exists $free $name]} continue
        set k 0
        foreach group [leaf_groups [dict get $free $name]] {
            set buffer [odb::dbInst_create $::block $::leaf_master ${name}_leaf$k]
            set net [odb::dbNet_create $::block ${name}_leaf${k}_net]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm X] connect $net
            foreach iterm $group {
                $iterm connect $net
            }
            place_at_loads $buffer X
            incr k
        }
    }
}

proc nearest_hub {x y hubs} {
    set best {}
    foreach hub $hubs {
        lassign $hub hx hy
        set distance [expr {abs($hx - $x) + abs($hy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $hub]
        }
    }
    return [lindex $best 1]
}

proc place_at_loads {inst {pin GCLK}} {
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [$iterm getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    place_at $inst $x $y
}

# Clock gates among the loads: each gate's registers and macro pins are grouped by hub, by kind and then by
# location, and each group gets a copy of the gate with the same enables at its centre, so that no gated branch
# crosses the band and no gate needs a tree below it. Returns the loads with the copies' clock pins added.
set grouped_nets {}
proc split_gates {loads hubs} {
    set result {}
    foreach iterm $loads {
        lappend result $iterm
        if {![is_gate $iterm]} continue
        set gate [$iterm getInst]
        $gate swapMaster $::gate_master
        set gated [[$gate findITerm GCLK] getNet]
        set groups {}
        foreach load [take_loads $gated] {
            lassign [centre [$load getBBox]] x y
            set kind [expr {[[[$load getInst] getMaster] isBlock] ? "macro" : "registers"}]
            dict lappend groups [list [lindex [nearest_hub $x $y $hubs] 3] $kind] $load
        }
        set copy 0
        dict for {key members} $groups {
            foreach group [leaf_groups $members] {
                if {$copy == 0} {
                    set clone $gate
                    set net $gated
                } else {
                    set name [$gate getName]_branch$copy
                    set clone [odb::dbInst_create $::block [$gate getMaster] $name]
                    foreach pin {GATE SCE} {
                        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
                    }
                    set net [odb::dbNet_create $::block ${name}_net]
                    $net setSigType CLOCK
                    [$clone findITerm GCLK] connect $net
                    lappend result [$clone findITerm CLK]
                }
                foreach load $group {
                    $load connect $net
                }
                place_at_loads $clone
                lappend ::grouped_nets [$net getName]
                incr copy
            }
        }
    }
    return $result
}

# A hub: a feed buffer, later split by location, for its gates and register groups
proc hub {name input x y} {
    set feed [trunk_buffer ${name}_feed $input $x $y]
    return [list $x $y $feed $name]
}

# Groups of nearby points: k-means from evenly spaced seeds in x order, with more groups until every point lies
# within reach of its group's centre. Returns the members (indices) and the centre of each group.
proc cluster {points groups reach} {
    set count [llength $points]
    while 1 {
        set order [lsort -real -index 0 $points]
        set seeds {}
        for {set k 0} {$k < $groups} {incr k} {
            lappend seeds [lindex $order [expr {int(($k + 0.5) * $count / $groups)}]]
        }
        for {set round 0} {$round < 20} {incr round} {
            set members [lrepeat $groups {}]
            set index 0
            foreach point $points {
                lassign $point x y
                set best 0
                set best_distance 1e12
                set k 0
                foreach seed $seeds {
                    lassign $seed sx sy
                    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
                    if {$distance < $best_distance} {
                        set best $k
                        set best_distance $distance
                    }
                    incr k
                }
                lset members $best [concat [lindex $members $best] $index]
                incr index
            }
            set seeds {}
            foreach group $members {
                if {![llength $group]} {
                    lappend seeds {1e9 1e9}
                    continue
                }
                set sx 0.0
                set sy 0.0
                foreach i $group {
                    lassign [lindex $points $i] x y
                    set sx [expr {$sx + $x}]
                    set sy [expr {$sy + $y}]
                }
                lappend seeds [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
            }
        }
        set farthest 0.0
        foreach group $members seed $seeds {
            lassign $seed sx sy
            foreach i $group {
                lassign [lindex $points $i] x y
                set farthest [expr {max($farthest, abs($sx - $x) + abs($sy - $y))}]
            }
        }
        if {$farthest <= $reach || $groups >= $count} {
            return [list $members $seeds]
        }
        incr groups
    }
}

# Branch buffers between a root and its loads, each at the centre of up to size loads grouped by location
proc branch_out {net name size} {
    set loads [take_loads $net]
    set points [lmap iterm $loads {centre [$iterm getBBox]}]
    lassign [cluster $points [expr {([llength $loads] + $size - 1) / $size}] 1e9] members seeds
    set k 0
    foreach group $members seed $seeds {
        if {![llength $group]} continue
        set branch [trunk_buffer ${name}$k $net {*}$seed]
        foreach i $group {
            [lindex $loads $i] connect $branch
        }
        incr k
    }
}

# Feed buffers by cluster
# A hub's gates and register group buffers are grouped by location, and each group gets its own feed buffer at its
# centre, driven straight from the hub's trunk net. A group spans at most feed_reach um from its centre, since one
# that k-means made 856 um wide took 0.8 ns at ss.
set feed_group_size 12
set feed_reach 150.0
proc split_feed {hub} {
    lassign $hub hx hy feed name
    set driver [[$feed getFirstOutput] getInst]
    set gates [take_loads $feed]
    set trunk [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    set ::trunk_nets [lsearch -all -inline -exact -not $::trunk_nets [$feed getName]]
    odb::dbNet_destroy $feed
    set count [llength $gates]
    # A hub without loads loses its trunk driver too
    if {$count == 0} {
        if {[llength [$trunk getITerms]] <= 1} {
            set ::trunk_nets [lsearch -all -inline -exact -not $::trunk_nets [$trunk getName]]
            set driver [driver_of $trunk]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $trunk
        }
        return
    }
    set points {}
    foreach iterm $gates {
        lappend points [centre [$iterm getBBox]]
    }
    lassign [cluster $points [expr {($count + $::feed_group_size - 1) / $::feed_group_size}] $::feed_reach] \
        members seeds
    # A clk_core hub with more than four groups (two beyond 1000 um from the middle) gets one more trunk driver
    # beside its own for each further four (two), since a single driver then carried 0.5 pF to its far feeds (1 ns)
    set drivers [list $trunk]
    set occupied [expr {[llength [lsearch -all -not -exact $members {}]]}]
    set share [expr {abs($hx - $::middle) > 1000.0 ? 2 : 4}]
    if {[string match clock_core_* $name] && $occupied > $share} {
        set trunk_driver [[$trunk getFirstOutput] getInst]
        set source [[$trunk_driver findITerm A] getNet]
        set location [$trunk_driver getLocation]
        for {set extra 1} {$extra < ($occupied + $share - 1) / $share} {incr extra} {
            lappend drivers [trunk_buffer ${name}_$extra $source [um [lindex $location 0]] \
                                 [expr {[um [lindex $location 1]] + 6.0 * $extra}]]
        }
    }
    set order {}
    set k 0
    foreach group $members seed $seeds {
        if {[llength $group]} {
            lappend order [list $k {*}$seed]
        }
        incr k
    }
    set order [lsort -real -index 1 $order]
    set per_driver [expr {([llength $order] + [llength $drivers] - 1) / [llength $drivers]}]
    set position 0
    foreach entry $order {
        lassign $entry k x y
        set net [trunk_buffer ${name}_feed$k [lindex $drivers [expr {$position / $per_driver}]] $x $y]
        foreach i [lindex $members $k] {
            [lindex $gates $i] connect $net
        }
        incr position
    }
}

# Root clock muxes at their ports
# Each functional clock and its test clock meet in one mux, placed at the functional pin. Port buffering and
# placement repair left two buffers in series on each test clock (0.4 ns on scan_clk_core and 0.6 ns on
# scan_clk_rx in shift mode), so they are removed. scan_clk_core and scan_clk_fab then drive their mux straight
# from the pin, as the functional clocks do, and scan_clk_rx drives its four lane muxes through one clkbuf_16 at
# its pin.
proc port_location {name} {
    set bterm [$::block findBTerm $name]
    return [centre [[lindex [$bterm getBPins] 0] getBBox]]
}

proc mux_output {mux} {
    return [[[$::block findInst $mux] findITerm X] getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Buffers between a test clock pin and a mux input
proc port_buffers {net port} {
    set chain {}
    while {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] < 0} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {__(clk)?buf_\d+$} [[$driver getMaster] getName]]} {
            error "no buffer chain from $port to its clock mux"
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

set roots {u_core_clock_mux.mux clk_core scan_clk_core u_fab_clock_mux.mux clk_fab scan_clk_fab}
foreach lane {0 1 2 3} {
    lappend roots "g_lane_clock\\\[$lane\\\].u_lane_clock_mux.mux" rxclk$lane scan_clk_rx
}
set test_inputs {}
set port_buffers {}
foreach {mux port test_port} $roots {
    set inst [$block findInst $mux]
    if {$inst eq "NULL"} {
        error "no root clock mux $mux"
    }
    place_at $inst {*}[port_location $port]
    set input [$inst findITerm A1]
    foreach buffer [port_buffers [$input getNet] $test_port] {
        dict set port_buffers [$buffer getName] $buffer
    }
    $input disconnect
    dict lappend test_inputs $test_port $input
}
set chain_nets {}
dict for {name buffer} $port_buffers {
    foreach pin {A X} {
        set net [[$buffer findITerm $pin] getNet]
        dict set chain_nets [$net getName] $net
        if {$pin eq "A"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && ![dict exists $port_buffers [[$iterm getInst] getName]]} {
                error "test clock buffer $name also drives [[$iterm getInst] getName]"
            }
        }
    }
}
dict for {name buffer} $port_buffers {
    odb::dbInst_destroy $buffer
}
dict for {name net} $chain_nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
dict for {test_port inputs} $test_inputs {
    set net [[$block findBTerm $test_port] getNet]
    if {[llength $inputs] > 1} {
        lassign [port_location $test_port] x y
        set net [trunk_buffer clock_[string map {scan_clk_ scan_} $test_port]_root $net [expr {$x + 12.0}] $y]
    }
    foreach input $inputs {
        $input connect $net
    }
}
puts "test clock port buffers removed: [dict size $port_buffers]"

# Band between the SRAM rows
set band_bottom $core_bottom
set band_top $core_top
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[um [$box yMax]] < $core_top / 2} {
        set band_bottom [expr {max($band_bottom, [um [$box yMax]])}]
    } else {
        set band_top [expr {min($band_top, [um [$box yMin]])}]
    }
}
set band_centre [expr {($band_bottom + $band_top) / 2}]
set width [expr {$core_right - $core_left}]
puts [format "band %.1f to %.1f um" $band_bottom $band_top]

# clk_core trunk
# Root buffers at the mux drive down the centre gap to branch buffers in the middle of the band, the branches drive
# the trunk drivers beside them, and each trunk driver runs along the band to its hub. The hubs stand in eight
# columns and two rows over the band.
set core_net [mux_output u_core_clock_mux.mux]
set loads [take_loads $core_net]
lassign [port_location clk_core] x y
# One root buffer for each half: a single one drove 18 trunk drivers down the centre gap (0.62 ns, 0.56 ns slew),
# and four loaded the root mux (mux2_2) to 0.52 ns
set roots {}
foreach side {west east} direction {-1 1} {
    set root [trunk_buffer clock_core_root_$side $core_net [expr {$x + 6.0 * $direction}] [expr {$y - 20.0}]]
    dict set roots $side $root
}
set middle [expr {$core_left + $width / 2}]
set hubs {}
set columns 8
set rows 2
foreach side {west east} direction {-1 1} {
    for {set column 0} {$column < $columns / 2} {incr column} {
        set x [expr {$middle + $direction * $width * (2 * $column + 1) / (2.0 * $columns)}]
        for {set row 0} {$row < $rows} {incr row} {
            set offset [expr {(6.0 + 12.0 * ($column * $rows + $row)) * $direction}]
            set root [dict get $roots $side]
            set driver [trunk_buffer clock_core_${side}_${column}_$row $root [expr {$middle + $offset}] $band_centre]
            set y [expr {$band_bottom + ($band_top - $band_bottom) * (2 * $row + 1) / (2.0 * $rows)}]
            lappend hubs [hub clock_core_${side}_${column}_$row $driver $x $y]
        }
    }
}
set loads [split_gates $loads $hubs]
hang_loads $loads $hubs
foreach hub $hubs {
    split_feed $hub
}
# The extra trunk drivers put up to 56 loads on one root buffer (1.3 ns and 0.95 ns of slew at ss), so each root
# drives branch buffers at the band centre, each for up to six trunk drivers
foreach side {west east} {
    branch_out [dict get $roots $side] clock_core_${side}_branch 6
}

# rxclk trunks: one hub at the centre of each lane's loads, its feeds behind branch buffers
foreach lane {0 1 2 3} {
    set lane_net [mux_output "g_lane_clock\\\[$lane\\\].u_lane_clock_mux.mux"]
    set loads [take_loads $lane_net]
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [centre [$iterm getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [port_location rxclk$lane] px py
    set root [trunk_buffer clock_rx${lane}_root $lane_net [expr {$px + 12.0}] $py]
    set hubs [list [hub clock_rx${lane} $root $x $y]]
    hang_loads [split_gates $loads $hubs] $hubs
    split_feed [lindex $hubs 0]
    branch_out $root clock_rx${lane}_branch 5
}

# Gated branches that are not grouped keep the tree builder's trees
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} continue
    set name [[[$inst findITerm GCLK] getNet] getName]
    if {$name ni $grouped_nets} {
        lappend gated_nets $name
    }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# clk_fab tree
# Dummy loads are left out, because with two corners the tree builder finds no physical cell for them (CTS-0118).
set fab_net [[mux_output u_fab_clock_mux.mux] getName]
clock_tree_synthesis -clk_nets [join [concat $gated_nets [list $fab_net]] " "] \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_max_diameter 60 -sink_clustering_size 20 -dont_use_dummy_load

# SRAM gate copies
# A gate copy that clocks only macro pins has no leaf tree and reached its SRAM up to 0.6 ns before the registers,
# so it drives the pins through one buffer at the macro.
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set macros 1
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            set macros 0
        }
    }
    if {$macros} {
        buffer_loads $gated [$gated getName]_macro
    }
}

# Gates and feeds to their loads
# Each gate moves to the centre of its loads (its macro buffer, where it has one), and each feed buffer then to the
# centre of its gates and register groups.
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} {
        place_at_loads $inst
    }
}
foreach inst [$block getInsts] {
    if {[string match clock_*_feed* [$inst getName]]} {
        place_at_loads $inst X
    }
}

# Repeaters on long trunks
# Trunks of 1.9 to 2.4 mm from the band centre to the far hubs broke the antenna rule on met3 with a diode at each
# far load, and the antenna repair after detailed routing then rerouted them: one onto 1,550 um of met1 (run 16),
# where its far feeds saw up to 1.7 ns of slew at ss. A trunk load farther than repeat_span from its driver is
# driven through a clkbuf_16 halfway along the path to the centre of such loads, first along the band at the
# driver's height and then across, so that the repeater stands in the band or beside the hub.
set repeat_span 1500.0
set repeaters 0
foreach name $trunk_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    lassign [centre [$driver getBBox]] dx dy
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [$iterm getBBox]] x y
        if {abs($x - $dx) + abs($y - $dy) > $repeat_span} {
            lappend far $iterm
        }
    }
    if {![llength $far]} continue
    set xs [lmap iterm $far {lindex [centre [$iterm getBBox]] 0}]
    set ys [lmap iterm $far {lindex [centre [$iterm getBBox]] 1}]
    set fx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set fy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set half [expr {(abs($fx - $dx) + abs($fy - $dy)) / 2}]
    if {$half <= abs($fx - $dx)} {
        set rx [expr {$dx + ($fx > $dx ? $half : -$half)}]
        set ry $dy
    } else {
        set rx $fx
        set ry [expr {$dy + ($fy > $dy ? 1 : -1) * ($half - abs($fx - $dx))}]
    }
    foreach iterm $far {
        $iterm disconnect
    }
    set output [trunk_buffer [$driver getName]_repeater $net $rx $ry]
    foreach iterm $far {
        $iterm connect $output
    }
    incr repeaters
}
puts "trunk repeaters: $repeaters"

# Diodes on long trunks
# Trunks of 1,500 to 2,400 um broke the met3 side-area ratio at their far buffers' inputs once detailed routed, and
# the antenna repair's reroute then took one of them onto 1,321 um of met1, 0.57 ns later than the placement
# estimate (run 12). Each load of a trunk longer than diode_span gets a diode beside it before routing, so that
# the trunks keep the wires that global routing gave them.
set diode_span 600.0
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
foreach name $trunk_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    lassign [centre [$driver getBBox]] dx dy
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [$iterm getBBox]] x y
        if {abs($x - $dx) + abs($y - $dy) <= $diode_span} continue
        set diode [odb::dbInst_create $block $diode_master [[$iterm getInst] getName]_diode]
        [$diode findITerm DIODE] connect $net
        place_at $diode [expr {$x + 3.0}] $y
        incr diodes
    }
}
puts "trunk diodes: $diodes"

detailed_placement
if {[catch {check_placement -verbose} message]} {
    error "placement is not legal after the tree: $message"
}


# Trunk wiring at double width and spacing
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}

# Propagated clocks, port budgets moved to the tree's mean arrival
set ::clock_tree_built 1
read_constraints
clock_wire_rc
estimate_parasitics -placement

# Clock pin slew
# Sign-off holds every register and macro clock pin to 150 ps at tt. On run 12's routed layout that slew was 0.62
# to 0.66 of the placement estimate at ss, and 2,572 pins were over: behind gate copies with 9 to 26 registers
# and behind leaf drivers that balancing had taken down to clkbuf_2 and clkbuf_4. The tree is now held to
# slew_cap at ss on the estimate, before balancing and again after it: a net with a clock pin over the cap has
# its driver taken up a size, and a gate copy or clkbuf_16 already at the largest size is split in two by
# location, the copy driven from the same clock and enables.
set slew_cap 0.21
set larger {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2
    sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
}

proc sta_pin {iterm} {
    return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Worst slew at ss over a net's clock pins (register, latch, gate and macro clock inputs); -1 without one
proc clock_pin_slew {net} {
    set worst -1.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] ni {CLK GATE_N clk0 clk1}} continue
        set pin [sta_pin $iterm]
        if {![llength $pin]} continue
        set slew [get_property $pin slew_max_rise]
        if {$slew ne "" && $slew < 1e6} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

proc split_driver {inst output} {
    set master [$inst getMaster]
    set net [[$inst findITerm $output] getNet]
    set loads [take_loads $net]
    set points [lmap iterm $loads {centre [$iterm getBBox]}]
    lassign [cluster $points 2 1e9] members
    set k 0
    while {[$::block findInst [$inst getName]_split$k] ne "NULL"} {
        incr k
    }
    set clone [odb::dbInst_create $::block $master [$inst getName]_split$k]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set other [odb::dbNet_create $::block [$clone getName]_net]
    $other setSigType CLOCK
    [$clone findITerm $output] connect $other
    foreach group $members target [list $net $other] {
        foreach i $group {
            [lindex $loads $i] connect $target
        }
    }
    place_at_loads $inst $output
    place_at_loads $clone $output
}

proc guard_slew {label} {
    set resized 0
    set split 0
    for {set round 1} {$round <= 6} {incr round} {
        estimate_parasitics -placement
        set changed 0
        foreach inst [$::block getInsts] {
            set master [[$inst getMaster] getName]
            if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
                set output GCLK
            } elseif {[string match sky130_fd_sc_hd__clkbuf_* $master]} {
                set output X
            } else {
                continue
            }
            set net [[$inst findITerm $output] getNet]
            if {$net eq "NULL" || [clock_pin_slew $net] <= $::slew_cap} continue
            if {[dict exists $::larger $master]} {
                $inst swapMaster [[ord::get_db] findMaster [dict get $::larger $master]]
                incr resized
            } elseif {[llength [$net getITerms]] > 2} {
                split_driver $inst $output
                incr split
            } else {
                continue
            }
            incr changed
        }
        if {!$changed} break
    }
    estimate_parasitics -placement
    set over 0
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        set output [expr {[string match sky130_fd_sc_hd__sdlclkp_* $master] ? "GCLK" : "X"}]
        if {![string match sky130_fd_sc_hd__sdlclkp_* $master] && ![string match sky130_fd_sc_hd__clkbuf_* $master]} continue
        set net [[$inst findITerm $output] getNet]
        if {$net ne "NULL" && [clock_pin_slew $net] > $::slew_cap} {
            incr over
        }
    }
    puts "clock slew $label: $resized drivers taken up a size, $split split, $over nets still over $::slew_cap ns"
}
guard_slew "before balancing"

# Early leaves padded and trimmed
# Register groups near the roots and SRAM pins behind their macro buffers reach their sinks well before the far
# hubs' groups. In each round, a leaf net of registers and macro pins whose latest sink at ss lies more than
# pad_step ahead of its clock's latest sink gets one more clkbuf_16 in front of its loads (0.2 to 0.3 ns), and one
# that lies more than trim_step ahead has its driver taken down one size (0.05 to 0.2 ns). A pad or trim that
# passes the clock's latest sink, or a trim that leaves a clock pin slower than trim_slew, is taken back, and a net
# whose pad was taken back gets another only once it lies 0.05 ns further ahead. The four lanes are balanced to a
# common latest sink, since scan_clk_rx clocks them all in shift mode.
set pad_step 0.18
set trim_step 0.03
set trim_slew $slew_cap
set smaller {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2
    sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1
}
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] \
                     -filter "name =~ clk*"]
set clock_sinks [dict create clk_core [concat [all_registers -clock clk_core -clock_pins] $sram_clocks] \
                     lanes [all_registers -clock {rxclk0 rxclk1 rxclk2 rxclk3} -clock_pins] \
                     clk_fab [all_registers -clock clk_fab -clock_pins]]

proc sinks_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![$master isSequential]} {
            return 0
        }
    }
    return 1
}

# Latest arrival and worst slew over each leaf net's sinks, by clock
proc leaf_arrivals {pins} {
    set leaves {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e6} continue
        set slew [get_property $pin slew_max_rise]
        set net [[sta::sta_to_db_pin $pin] getNet]
        set members [list $pin]
        if {[dict exists $leaves $net]} {
            lassign [dict get $leaves $net] latest worst members
            set arrival [expr {max($arrival, $latest)}]
            set slew [expr {max($slew, $worst)}]
            lappend members $pin
        }
        dict set leaves $net [list $arrival $slew $members]
    }
    return $leaves
}

set fixed {}
for {set round 1} {$round <= 10} {incr round} {
    set padded 0
    set pads {}
    set trims {}
    dict for {clock pins} $clock_sinks {
        set leaves [leaf_arrivals $pins]
        set clock_latest [tcl::mathfunc::max {*}[lmap entry [dict values $leaves] {lindex $entry 0}]]
        dict for {net entry} $leaves {
            set gap [expr {$clock_latest - [lindex $entry 0]}]
            if {$gap < $trim_step} continue
            if {$gap > $pad_step && (![dict exists $fixed $net] || $gap > [dict get $fixed $net] + 0.05)} {
                lappend pads [list $net [buffer_loads $net [$net getName]_pad 1] $clock_latest [lindex $entry 2] $gap]
                incr padded
                continue
            }
            if {![sinks_only $net]} continue
            set driver [driver_of $net]
            set master [[$driver getMaster] getName]
            if {[dict exists $fixed $driver] || ![dict exists $smaller $master]} continue
            $driver swapMaster [[ord::get_db] findMaster [dict get $smaller $master]]
            lappend trims [list $driver $master $net $clock_latest [lindex $entry 2]]
        }
    }
    estimate_parasitics -placement
    set undone 0
    set kept {}
    foreach pad $pads {
        lassign $pad net buffer clock_latest pins gap
        set output [[$buffer findITerm X] getNet]
        lassign [dict get [leaf_arrivals $pins] $output] arrival slew
        if {$arrival <= $clock_latest + 0.005} {
            lappend kept $pad
        } else {
            set loads [take_loads $output]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            foreach iterm $loads {
                $iterm connect $net
            }
            dict set fixed $net $gap
            incr undone
        }
    }
    if {$undone} {
        estimate_parasitics -placement
    }

    # Each pad kept is taken down to the smallest clock buffer that still keeps its sinks within the clock's latest
    # sink and the slew cap, since a clkbuf_16 pad toggles its own load every cycle, in idle too
    foreach size {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} {
        set trial {}
        foreach pad $kept {
            set buffer [lindex $pad 1]
            set master [[$buffer getMaster] getName]
            $buffer swapMaster [[ord::get_db] findMaster $size]
            lappend trial [list $pad $master]
        }
        if {![llength $trial]} break
        estimate_parasitics -placement
        set kept {}
        set restored 0
        foreach entry $trial {
            lassign $entry pad master
            lassign $pad net buffer clock_latest pins
            set output [[$buffer findITerm X] getNet]
            lassign [dict get [leaf_arrivals $pins] $output] arrival slew
            if {$arrival > $clock_latest + 0.005 || $slew > $::slew_cap} {
                $buffer swapMaster [[ord::get_db] findMaster $master]
                lappend kept $pad
                incr restored
            }
        }
        if {$restored} {
            estimate_parasitics -placement
        }
    }

    foreach trim $trims {
        lassign $trim driver master net clock_latest pins
        lassign [dict get [leaf_arrivals $pins] $net] arrival slew
        if {$arrival > $clock_latest + 0.005 || $slew > $trim_slew} {
            $driver swapMaster [[ord::get_db] findMaster $master]
            dict set fixed $driver 1
            incr undone
        }
    }
    if {$undone} {
        estimate_parasitics -placement
    }
    puts [format "balance round %d: %d leaf nets padded, %d drivers trimmed, %d taken back" $round $padded \
              [llength $trims] $undone]
    if {$padded + [llength $trims] == $undone} break
}
guard_slew "after balancing"
detailed_placement
estimate_parasitics -placement

set cells_tree [llength [$block getInsts]]
puts "cells added by the tree: [expr {$cells_tree - $cells_before}]"

# Repair: setup at the worse corner (ss), hold at the worse corner (ff) with a margin
# scan_en and test_mode are left free, as in placement, so that the shift paths get hold repair too
unset_case_analysis [get_ports {scan_en test_mode}]
# The split gates' enables are new long nets that placement never buffered (7 ns slew on the merge and write-back
# gates without this step). The margins leave room for routing: nets within 10% of their limits here came out of
# routing with up to 2.6 ns of slew and 1.7 times their capacitance limit (run 12).
repair_design -slew_margin 40 -cap_margin 40
repair_timing -setup -repair_tns 100
unset_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
settle_strip_cells
detailed_placement
optimize_mirroring
clear_pin_edges
if {[catch {check_placement -verbose} message]} {
    error "placement is not legal after repair: $message"
}
global_connect
require_supplies
puts "cells added by repair: [expr {[llength [$block getInsts]] - $cells_tree}]"

set partial [file join $stage_dir $top.partial.odb]
write_db $partial

# Reports, func mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# Insertion delay: latest and earliest arrival of the rising edge at the clock pins of registers and SRAMs, from the
# clock port, at each corner
proc insertion {pins} {
    set found {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        foreach side {max min} {
            dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                lassign $key clock corner edge
                if {$edge ne "rise"} continue
                set time [expr {$time * 1e9}]
                if {![dict exists $found $clock $corner $side]} {
                    dict set found $clock $corner $side $time
                } else {
                    dict set found $clock $corner $side [tcl::mathfunc::$side [dict get $found $clock $corner $side] $time]
                }
            }
        }
    }
    return $found
}

# One row for each clock and corner: sinks are the clock's registers, and for the core clock its SRAM clock pins
proc report_insertion {handle mode clocks} {
    set caps {
        clk_core {3.5 0.6} scan_clk_core {3.5 0.6} clk_fab {3.5 0.6} scan_clk_fab {3.5 0.6} scan_clk_rx {3.0 0.5}
        rxclk0 {3.0 0.5} rxclk1 {3.0 0.5} rxclk2 {3.0 0.5} rxclk3 {3.0 0.5}
    }
    foreach name $clocks {
        set pins [all_registers -clock $name -clock_pins]
        if {[string match *clk_core $name]} {
            set pins [concat $pins $::sram_clocks]
        }
        set found [insertion $pins]
        lassign [dict get $caps $name] cap skew_cap
        foreach corner {slow fast} {
            if {![dict exists $found $name $corner]} continue
            set latest [dict get $found $name $corner max]
            set earliest [dict get $found $name $corner min]
            set line [format "%-13s %-5s %-6s %8.3f %8.3f %8.3f %8.2f %8.2f %6d" $name $mode $corner $latest \
                          $earliest [expr {$latest - $earliest}] $cap $skew_cap [llength $pins]]
            puts $handle $line
            puts "insertion $line"
        }
    }
}

sta::worst_slack_cmd max
set handle [open [file join $stage_dir insertion.txt] w]
puts $handle [format "%-13s %-5s %-6s %8s %8s %8s %8s %8s %6s" clock mode corner max_ns min_ns skew_ns cap_ns skew_cap \
                  sinks]
report_insertion $handle func [lmap clock [all_clocks] {get_name $clock}]
set found [insertion $sram_clocks]
foreach corner {slow fast} {
    set latest [dict get $found clk_core $corner max]
    set earliest [dict get $found clk_core $corner min]
    set line [format "%-13s %-5s %-6s %8.3f %8.3f %8.3f %8.2f %8s %6d" sram_clk func $corner $latest $earliest \
                  [expr {$latest - $earliest}] 3.5 - [llength $sram_clocks]]
    puts $handle $line
    puts "insertion $line"
}

report_clock_slack [file join $stage_dir slack.txt]
report_worst_slack -min -digits 3 >> [file join $stage_dir slack.txt]
report_tns -min -digits 3 >> [file join $stage_dir slack.txt]
report_clock_latency > [file join $stage_dir latency.txt]
report_checks -path_delay max -group_path_count 5 -digits 3 > [file join $stage_dir setup_paths.txt]
report_checks -path_delay min -group_path_count 5 -digits 3 > [file join $stage_dir hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $stage_dir electrical.txt]
report_design_area

# Shift mode
# The test clocks as the shift-mode constraints define them, with the muxes and gates switched by case analysis
set_case_analysis 1 [get_ports {scan_en test_mode}]
foreach name {scan_clk_core scan_clk_rx scan_clk_fab} {
    create_clock -name $name -period 40.0 [get_ports $name]
    set_propagated_clock [get_clocks $name]
}
sta::worst_slack_cmd max
report_insertion $handle shift {scan_clk_core scan_clk_rx scan_clk_fab}
close $handle

file rename -force $partial [file join $stage_dir $top.odb]
