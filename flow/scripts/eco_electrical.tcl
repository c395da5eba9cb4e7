# ECO: the last electrical repair on the routed database, after the func and shift rounds
# The rounds before repair with repair_design on extracted parasitics, but once it has changed a net it judges that
# net on an estimate, so long routed nets came out of the shift round of run 20 still over the slew limit: 186 pins
# at sign-off at ss, on 25 nets. They are of three kinds:
# - long nets from the logic to a wrapper register (u_tile_store.bank[1].ram.write_data[18]: a nand2_8 435 um below
#   its register, 287 fF of wire and 11 antenna diodes, 0.95 ns at the far pins);
# - read-data and address registers in the strips (sdfxtp_1, held in place and with no room to grow) driving
#   180 to 300 um of wire to the logic, 0.75 to 1.14 ns;
# - one strip register whose 30 um scan net carries 144 fF of router detour (2.26 ns).
# Each round here extracts the routed database as sign-off does, takes every signal net with a pin over the slew
# target (below the limit, so that diodes put in by the antenna repair afterwards keep it within), and puts one
# buffer half way between the driver and its loads, which then drives the loads; a strip cell within reach of the
# driver (the pin driver beside a wrapper register) stays on the driver's side. The new cells alone are legalized
# and routed, and their antennas repaired, as in the rounds before. Nets of SRAM pins are left to their own
# repairs; a clock net over the target gets a second driver where its driver is a clkbuf_16 (split_clock_net), and
# is left to the clock repair otherwise. What is left after the last round is reported (summary.txt,
# electrical.txt) and left to sign-off's electrical check.
set script_dir [file dirname [info script]]
source [file join $script_dir load.tcl]

read_db $::env(PREVIOUS_DB)
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB_RUN)
read_liberty -corner fast $::env(LIB_FAST)
read_liberty -corner fast $::env(SRAM_LIB_RUN)
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal met1-met4 -clock met3-met4
foreach layer {met1 met2 met3 met4} adjustment $::env(ROUTE_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
hold_strip_cells
set block [ord::get_db_block]
source [file join $script_dir eco_route.tcl]

# Slew target at ss, in ns, and rounds
set slew_limit 0.75
set slew_target $::env(ELECTRICAL_SLEW_TARGET)
set rounds $::env(ELECTRICAL_ROUNDS)
# SRAM pin drivers within this reach of the driver (um) stay on its side
set strip_reach 30.0
# Buffers: the larger for a load side over this estimated capacitance (fF), at 0.2 fF per um of half-perimeter,
set buffer_small sky130_fd_sc_hd__buf_8
set buffer_large sky130_fd_sc_hd__buf_16
set large_load 120.0
# or for more loads than this, or behind a driver of drive 12 or 16: in a trial a buf_8 put half way along a
# buf_16's scan-enable net of 24 flops left them at 0.79 ns, and a second buf_8 behind it at 0.78 ns
set large_fanout 8
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Areas a new buffer may not be put in: the SRAMs with 2 um around them, and the channel blockages
set keep_out {}
set margin [expr {2 * $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
proc free_point {x y} {
    if {$x < [$::core xMin] || $x > [$::core xMax] - 10 * $::dbu || $y < [$::core yMin] || $y > [$::core yMax] - 3 * $::dbu} {
        return 0
    }
    foreach area $::keep_out {
        lassign $area x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

# Distances around the SRAMs
# A net from the logic to a register beyond an SRAM is routed round the SRAM, so the point half way along it is
# found on a grid of 20 um over the core: the SRAMs are walls, and distances run along the grid from the driver and
# from the loads. A straight line from driver to loads crossed an SRAM on most of the nets of run 20.
set grid [expr {20 * $dbu}]
set grid_x0 [$core xMin]
set grid_y0 [$core yMin]
set nx [expr {([$core xMax] - $grid_x0) / $grid + 1}]
set ny [expr {([$core yMax] - $grid_y0) / $grid + 1}]
set wall [lrepeat [expr {$nx * $ny}] 0]
set placeable [lrepeat [expr {$nx * $ny}] 0]
for {set iy 0} {$iy < $ny} {incr iy} {
    for {set ix 0} {$ix < $nx} {incr ix} {
        set x [expr {$grid_x0 + $ix * $grid + $grid / 2}]
        set y [expr {$grid_y0 + $iy * $grid + $grid / 2}]
        lset placeable [expr {$iy * $nx + $ix}] [free_point $x $y]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set iy 0} {$iy < $ny} {incr iy} {
        set y [expr {$grid_y0 + $iy * $grid + $grid / 2}]
        if {$y < [$box yMin] || $y > [$box yMax]} continue
        for {set ix 0} {$ix < $nx} {incr ix} {
            set x [expr {$grid_x0 + $ix * $grid + $grid / 2}]
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                lset wall [expr {$iy * $nx + $ix}] 1
            }
        }
    }
}

proc grid_cell {x y} {
    set ix [expr {max(0, min($::nx - 1, int($x - $::grid_x0) / $::grid))}]
    set iy [expr {max(0, min($::ny - 1, int($y - $::grid_y0) / $::grid))}]
    return [expr {$iy * $::nx + $ix}]
}

# Grid steps from a point to every cell, around the walls; from a start on a wall (loads on both sides of an SRAM,
# or a driver at its edge) the steps leave the wall by the shortest way
proc grid_distances {x y} {
    set distance [lrepeat [expr {$::nx * $::ny}] -1]
    set start [grid_cell $x $y]
    lset distance $start 0
    set queue [list $start]
    set head 0
    while {$head < [llength $queue]} {
        set cell [lindex $queue $head]
        incr head
        set d [expr {[lindex $distance $cell] + 1}]
        set ix [expr {$cell % $::nx}]
        set neighbours {}
        if {$ix > 0} {lappend neighbours [expr {$cell - 1}]}
        if {$ix < $::nx - 1} {lappend neighbours [expr {$cell + 1}]}
        if {$cell >= $::nx} {lappend neighbours [expr {$cell - $::nx}]}
        if {$cell < ($::ny - 1) * $::nx} {lappend neighbours [expr {$cell + $::nx}]}
        set inside [lindex $::wall $cell]
        foreach next $neighbours {
            if {[lindex $distance $next] >= 0 || ([lindex $::wall $next] && !$inside)} continue
            lset distance $next $d
            lappend queue $next
        }
    }
    return $distance
}

# The placeable cell half way between two points along the grid: the least of the longer leg, then of the sum
proc half_way {dx dy lx ly} {
    set from_driver [grid_distances $dx $dy]
    set from_loads [grid_distances $lx $ly]
    set best ""
    set best_key ""
    for {set cell 0} {$cell < $::nx * $::ny} {incr cell} {
        if {![lindex $::placeable $cell]} continue
        set a [lindex $from_driver $cell]
        set b [lindex $from_loads $cell]
        if {$a < 0 || $b < 0} continue
        set key [list [expr {max($a, $b)}] [expr {$a + $b}]]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
            ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
            set best $cell
            set best_key $key
        }
    }
    if {$best eq ""} {
        return ""
    }
    return [list [expr {$::grid_x0 + ($best % $::nx) * $::grid + $::grid / 2}] \
                 [expr {$::grid_y0 + ($best / $::nx) * $::grid + $::grid / 2}]]
}

# Signal nets with a pin over the target: names from the report of violators against the target
proc nets_over {report} {
    set_max_transition $::slew_target [current_design]
    report_check_types -max_slew -max_capacitance -violators > $report
    set_max_transition $::slew_limit [current_design]
    set nets {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line - pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin]} {
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        } elseif {[set bterm [$::block findBTerm $pin_name]] ne "NULL"} {
            set net [$bterm getNet]
        } else {
            error "eco_electrical: no pin or port $pin_name in the design (from the electrical report)"
        }
        dict set nets [$net getName] $net
    }
    close $handle
    return [dict values $nets]
}

# A clock net over the target whose driver is already the largest clock buffer gets a second driver of that cell
# beside it, from the same input, which takes the load farthest from the driver and the diodes within 30 um of that
# load (a trial with 10 um left the far feed's diode, 16 um from its pin, on the old net, and so its wire). Both drivers stay where the first stands, so that the net into them keeps its length: a trial that moved
# split trunk drivers to their loads made their subtrees 0.6 to 0.7 ns later (eco.tcl). In run 20 the one such net
# was the clk_core trunk clock_core_east_1_0_net (476 fF of wire to four feeds up to 1,276 um away, 0.85 ns at
# the farthest).
proc split_clock_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return "a clock net from a port"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
        return "a clock net whose driver is not a clkbuf_16, left to the clock repair"
    }
    lassign [iterm_centre $driver] dx dy
    set far ""
    set far_distance -1
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        incr count
        lassign [iterm_centre $iterm] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance > $far_distance} {
            set far $iterm
            set far_distance $distance
        }
    }
    if {$count < 2} {
        return "a clock net with one load"
    }
    lassign [iterm_centre $far] fx fy
    set moved [list $far]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} continue
        lassign [iterm_centre $iterm] x y
        if {abs($x - $fx) + abs($y - $fy) < 30 * $::dbu} {
            lappend moved $iterm
        }
    }
    set k 0
    while {[$::block findInst [$inst getName]_split$k] ne "NULL"} {
        incr k
    }
    set clone [odb::dbInst_create $::block [$inst getMaster] [$inst getName]_split$k]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set other [odb::dbNet_create $::block [$net getName]_split$k]
    $other setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $other setNonDefaultRule [$net getNonDefaultRule]
    }
    [$clone findITerm X] connect $other
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $other
    }
    lassign [$inst getLocation] x y
    $clone setOrient [$inst getOrient]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    # The old wire still reaches the loads that moved
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    return ""
}

# Clock leaves over the clock-pin cap
# The ECO rounds judge each leaf net on the next round's extraction, so the pads that the last of them puts in front
# of early leaves (clkbuf_8) are never judged: in run 29 two such pads of the shift round drove 20 and 23 registers
# at 0.246 ns at ss and 156 ps at tt, over sign-off's 150 ps. A clock net with a register or macro clock pin over
# the rounds' cap at ss has its driver taken up a size here; one at the largest size is reported and left.
set clock_pin_slew 0.215
set clock_larger {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2
    sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
}

proc clock_drivers_over {} {
    set over {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] ni {CLK GATE_N clk0 clk1} || (![$master isBlock] && ![$master isSequential])} {
                continue
            }
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {![llength $pin]} {
                error "eco_electrical: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            set slew [get_property $pin slew_max_rise]
            if {[string is double -strict $slew] && $slew < 1e6} {
                set worst [expr {max($worst, $slew)}]
            }
        }
        if {$worst > $::clock_pin_slew} {
            lappend over [list [$driver getInst] $worst]
        }
    }
    return $over
}

# One buffer half way between a net's driver and its loads
proc buffer_net {net index} {
    global dbu
    if {[$net getSigType] ne "SIGNAL"} {
        return "a [string tolower [$net getSigType]] net"
    }
    # The driver is a cell or an input port; an output port stays on the driver's side, so its net is left
    set driver [$net getFirstOutput]
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            return "a net to an output port"
        }
        set port $bterm
    }
    if {$driver ne "NULL"} {
        lassign [iterm_centre $driver] dx dy
    } elseif {$port ne ""} {
        set box [$port getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        return "no driver"
    }
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return "an SRAM pin net"
        }
        lassign [iterm_centre $iterm] x y
        if {[is_strip_cell $inst] && ![[$inst getMaster] isSequential] &&
            abs($x - $dx) + abs($y - $dy) < $::strip_reach * $dbu} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {![llength $pin]} {
            error "eco_electrical: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        lappend loads [get_full_name $pin]
        lappend xs $x
        lappend ys $y
    }
    if {![llength $loads]} {
        return "no load away from the driver"
    }
    set lx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set ly [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set place [half_way $dx $dy $lx $ly]
    if {$place eq ""} {
        return "no free place between driver and loads"
    }
    lassign $place x y
    set reach [expr {([tcl::mathfunc::max $x {*}$xs] - [tcl::mathfunc::min $x {*}$xs] +
                      [tcl::mathfunc::max $y {*}$ys] - [tcl::mathfunc::min $y {*}$ys]) / $dbu}]
    set strong [expr {$driver ne "NULL" && [regexp {_(12|16)$} [[[$driver getInst] getMaster] getName]]}]
    set cell [expr {$strong || 0.2 * $reach > $::large_load || [llength $loads] > $::large_fanout ?
                    $::buffer_large : $::buffer_small}]
    insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name eco_electrical_$index -net_name eco_electrical_net_$index
    return ""
}

unset_case_analysis [get_ports {scan_en test_mode}]
set index 0
set db $::env(PREVIOUS_DB)
set summary {}
for {set round 1} {1} {incr round} {
    extract $db round$round
    unset_case_analysis [get_ports {scan_en test_mode}]
    set slew_over [sta::max_slew_violation_count]
    set cap_over [sta::max_capacitance_violation_count]
    set nets [nets_over [file join $stage_dir electrical_round$round.txt]]
    set clock_over [clock_drivers_over]
    set line [format "round %d: %d pins over the slew limit, %d over capacitance; %d nets with a pin over %.2f ns;\
                      %d clock nets with a clock pin over %.3f ns" \
                  $round $slew_over $cap_over [llength $nets] $slew_target [llength $clock_over] $clock_pin_slew]
    puts "eco_electrical: $line"
    lappend summary $line
    set resizable [lmap entry $clock_over {
        expr {[dict exists $clock_larger [[[lindex $entry 0] getMaster] getName]] ? 1 : [continue]}
    }]
    if {(![llength $nets] && ![llength $resizable]) || $round > $rounds} {
        break
    }
    set before [cell_snapshot]
    global_route -start_incremental
    set buffered 0
    set resized 0
    foreach entry $clock_over {
        lassign $entry inst worst
        set master [[$inst getMaster] getName]
        if {[dict exists $clock_larger $master]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $clock_larger $master]]
            puts [format "eco_electrical: %s (%s) taken up a size, clock pins at %.3f ns" [$inst getName] $master $worst]
            incr resized
        } else {
            puts [format "eco_electrical: %s (%s) left at the largest size, clock pins at %.3f ns" [$inst getName] \
                      $master $worst]
        }
    }
    foreach net $nets {
        if {[$net getSigType] eq "CLOCK"} {
            set why [split_clock_net $net]
            if {$why eq ""} {
                puts "eco_electrical: [$net getName] split"
                incr buffered
            } else {
                puts "eco_electrical: [$net getName] left: $why"
            }
            continue
        }
        set why [buffer_net $net $index]
        if {$why eq ""} {
            incr index
            incr buffered
        } else {
            puts "eco_electrical: [$net getName] left: $why"
        }
    }
    puts "eco_electrical: round $round: $buffered buffers, $resized clock drivers resized"
    lappend summary "round $round: $buffered buffers, $resized clock drivers resized"
    route_changes $before
    # The extraction reads a written database. It takes a working name: the stage's own database, which make
    # takes as the stage's result, is written only at the end, so a stage stopped between rounds reruns.
    set db [file join $stage_dir $top.round$round.odb]
    write_db $db
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Slack after, on the last extraction
write_db [file join $stage_dir $top.odb]
report_clock_slack [file join $stage_dir slack.txt]
report_worst_slack -min -digits 3 >> [file join $stage_dir slack.txt]
report_tns -min -digits 3 >> [file join $stage_dir slack.txt]
report_checks -path_delay max -group_path_count 3 -digits 3 > [file join $stage_dir setup_paths.txt]
report_checks -path_delay min -group_path_count 3 -digits 3 > [file join $stage_dir hold_paths.txt]
report_check_types -max_slew -max_capacitance -violators > [file join $stage_dir electrical.txt]
set handle [open [file join $stage_dir summary.txt] w]
puts $handle [join $summary \n]
close $handle
puts "eco_electrical: $slew_over pins over the slew limit and $cap_over over capacitance at the end"
set handle [open [file join $stage_dir trunks.txt] w]
dict for {name length} [trunk_low_wire] {
    puts $handle [format "%-50s %8.1f um on met1 and met2" $name $length]
}
close $handle
