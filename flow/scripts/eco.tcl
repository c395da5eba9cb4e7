# ECO: timing repair on the routed database with extracted parasitics, then an incremental route
# One round runs in each mode: setup and hold in func, hold alone in shift, where the test clocks' longer insertion
# makes the reset and scan inputs short.
set script_dir [file dirname [info script]]
source [file join $script_dir load.tcl]
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]

read_db $::env(PREVIOUS_DB)
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB_RUN)
read_liberty -corner fast $::env(LIB_FAST)
read_liberty -corner fast $::env(SRAM_LIB_RUN)
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_constraints
} else {
    set ::env(SIGNOFF_MODE) shift
    set ::env(SIGNOFF_CORNER) ss_100C_1v60
    set ::env(SIGNOFF_ROLE) slow
    read_sdc $::env(SDC_SHIFT)
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal met1-met4 -clock met3-met4
foreach layer {met1 met2 met3 met4} adjustment $::env(ROUTE_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
hold_strip_cells

source [file join $script_dir eco_route.tcl]

extract $::env(PREVIOUS_DB) ${mode}_before

# Slack before
# Each mode keeps its own case analysis. With scan_en left free in func mode, the scan enable tree counted as a
# 12 ns functional path, and the repair crashed on it (signal 11).
report_clock_slack [file join $stage_dir slack_before.txt]
report_worst_slack -min -digits 3 >> [file join $stage_dir slack_before.txt]
report_checks -path_delay min -group_path_count 3 -digits 3 > [file join $stage_dir hold_paths_before.txt]

# Cells as they stand, to find what the repair moves, resizes or adds
set block [ord::get_db_block]
set before [cell_snapshot]

# Every change from here on is routed incrementally
global_route -start_incremental

# Clock tree on extracted wires
# The tree was balanced and held to its slew caps on the placement estimate. On run 15's routed layout that left
# clk_core 0.761 ns of skew at ss against 0.6 (its earliest leaves behind gate copies at the east end, 0.3 to
# 0.5 ns before the reorder buffer's padded leaves in the west), 25 register clock pins over 150 ps at tt (leaves
# whose drivers balancing had taken down to clkbuf_2 and clkbuf_4, 0.24 to 0.26 ns at ss) and two trunks whose far
# feed buffers saw 0.87 ns of slew. Each round therefore first mends the tree on its own extraction at ss:
# - a clock net with a register or macro clock pin over eco_clock_pin_slew, or any load over eco_clock_net_slew,
#   has its driver taken up a size, in up to two passes;
# - then, for each clock, a leaf net of registers and macro pins whose earliest sink lies more than the clock's skew
#   cap less eco_skew_margin ahead of the clock's latest sink gets a pad buffer in front of its loads, where that
#   cannot take the net past the latest sink (eco_pad_reach). Where more than eco_pad_share of a clock's leaf nets
#   are that early, the latest sinks are the fault and none is padded: on a trial whose routed layout had put a
#   trunk onto met1, the shift round padded 898 leaf nets to follow the 0.5 ns late subtree behind it;
# - last, a leaf driver still over the clock pin cap at the largest size is split in two by location, the copy
#   driven from the same inputs. Splits come last since a split net keeps no extracted wire to judge arrivals by;
#   the next round judges them on its own extraction. Trunks are not split: a trial on run 14's routed layout
#   split the two long trunks whose far feeds were over the slew limit, and their subtrees (740 sinks) came out
#   0.6 to 0.7 ns later, past the latest sink.
# The constraints are read again afterwards, so that the port budgets follow the mended tree, as after the tree
# stage.
# The tt slew of a routed clock pin was 0.62 to 0.66 of its ss slew on run 15, so eco_clock_pin_slew at ss holds tt
# under 150 ps.
set eco_clock_pin_slew 0.215
set eco_clock_net_slew 0.75
set eco_skew_margin 0.1
set eco_pad_reach 0.35
set eco_pad_share 0.1
set eco_pad_cell sky130_fd_sc_hd__clkbuf_8
set clock_larger {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2
    sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
}
set clock_pin_names {CLK GATE_N clk0 clk1}

proc eco_sta_pin {iterm} {
    return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Output of a clock tree cell, or "" for any other cell
proc clock_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
        set output GCLK
    } elseif {[string match sky130_fd_sc_hd__clkbuf_* $master]} {
        set output X
    } else {
        return ""
    }
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        return ""
    }
    return $output
}

# Worst ss slew over a net's register and macro clock pins, and over all its loads
proc clock_net_slews {net} {
    set pin_worst 0.0
    set load_worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [eco_sta_pin $iterm]
        if {![llength $pin]} continue
        set slew [get_property $pin slew_max_rise]
        if {![string is double -strict $slew] || $slew > 1e6} continue
        set load_worst [expr {max($load_worst, $slew)}]
        if {[[$iterm getMTerm] getName] in $::clock_pin_names &&
            ([[[$iterm getInst] getMaster] isBlock] || [[[$iterm getInst] getMaster] isSequential])} {
            set pin_worst [expr {max($pin_worst, $slew)}]
        }
    }
    return [list $pin_worst $load_worst]
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of the bounding box of a net's loads, in dbu
proc loads_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [box_centre [$iterm getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc move_to_loads {inst net} {
    lassign [loads_centre $net] x y
    set core [$::block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A driver at the largest size split in two: its loads halved along their longer spread, the copy driven from the
# same inputs
proc split_clock_driver {inst output} {
    set net [[$inst findITerm $output] getNet]
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [box_centre [$iterm getBBox]] x y
        lappend loads [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
    }
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $index $loads]
    set k 0
    while {[$::block findInst [$inst getName]_eco_split$k] ne "NULL"} {
        incr k
    }
    set clone [odb::dbInst_create $::block [$inst getMaster] [$inst getName]_eco_split$k]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set other [odb::dbNet_create $::block [$clone getName]_net]
    $other setSigType CLOCK
    [$clone findITerm $output] connect $other
    foreach entry [lrange $loads [expr {[llength $loads] / 2}] end] {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $other
    }
    move_to_loads $inst $net
    move_to_loads $clone $other
}

# Clock nets over the slew caps: drivers taken up a size in two passes, and drivers already at the largest size
# split once the pads are in (split_clock_drivers)
proc clock_slew_over {} {
    set over {}
    foreach inst [$::block getInsts] {
        set output [clock_output $inst]
        if {$output eq ""} continue
        set net [[$inst findITerm $output] getNet]
        lassign [clock_net_slews $net] pin_worst load_worst
        if {$pin_worst > $::eco_clock_pin_slew || $load_worst > $::eco_clock_net_slew} {
            lappend over [list $inst $output $pin_worst $load_worst]
        }
    }
    return $over
}

proc mend_clock_slew {} {
    set resized 0
    for {set pass 1} {$pass <= 2} {incr pass} {
        foreach entry [clock_slew_over] {
            lassign $entry inst output
            set master [[$inst getMaster] getName]
            if {[dict exists $::clock_larger $master]} {
                $inst swapMaster [[ord::get_db] findMaster [dict get $::clock_larger $master]]
                incr resized
            }
        }
    }
    puts "eco clock slew: $resized drivers taken up a size"
}

proc split_clock_drivers {} {
    set split 0
    foreach entry [clock_slew_over] {
        lassign $entry inst output pin_worst load_worst
        if {$pin_worst > $::eco_clock_pin_slew && [llength [[[$inst findITerm $output] getNet] getITerms]] > 2} {
            split_clock_driver $inst $output
            incr split
        } else {
            puts [format "eco clock slew: left over at %s (%s): clock pins %.3f ns, loads %.3f ns" [$inst getName] \
                      [[$inst getMaster] getName] $pin_worst $load_worst]
        }
    }
    puts "eco clock slew: $split leaf drivers at the largest size split"
}

# Register and macro clock pins of each clock, as the clock check groups them, with its skew cap
proc clock_groups {mode} {
    set groups {}
    if {$mode eq "func"} {
        lappend groups clk_core [all_registers -clock [get_clocks clk_core] -clock_pins] 0.6
        foreach lane {0 1 2 3} {
            lappend groups rxclk$lane [all_registers -clock [get_clocks rxclk$lane] -clock_pins] 0.5
        }
    } else {
        lappend groups scan_clk_core [all_registers -clock [get_clocks scan_clk_core] -clock_pins] 0.6
        set pins [all_registers -clock [get_clocks scan_clk_rx] -clock_pins]
        foreach lane {0 1 2 3} {
            set chosen {}
            foreach pin $pins {
                set name [get_full_name $pin]
                if {[string match "g_lane\\\[$lane\\\].*" $name] || [string match "g_lane_reset\\\[$lane\\\].*" $name]} {
                    lappend chosen $pin
                }
            }
            lappend groups "scan_clk_rx lane $lane" $chosen 0.5
        }
    }
    return $groups
}

proc pad_early_leaves {mode} {
    set padded 0
    foreach {label pins cap} [clock_groups $mode] {
        set leaves {}
        set latest -1e9
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || $arrival > 1e6} {
                error "eco clock: no arrival at [get_full_name $pin]"
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            set latest [expr {max($latest, $arrival)}]
            if {[dict exists $leaves $net]} {
                lassign [dict get $leaves $net] early late
                dict set leaves $net [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
            } else {
                dict set leaves $net [list $arrival $arrival]
            }
        }
        set earliest [tcl::mathfunc::min {*}[lmap entry [dict values $leaves] {lindex $entry 0}]]
        set limit [expr {$latest - $cap + $::eco_skew_margin}]
        set early_nets [llength [lmap entry [dict values $leaves] {expr {[lindex $entry 0] < $limit ? 1 : [continue]}}]]
        if {$early_nets > $::eco_pad_share * [dict size $leaves]} {
            puts [format "eco clock skew %s: latest %.3f ns, earliest %.3f ns, %d of %d leaf nets early, more than\
                          a share of %.2f: none padded" $label $latest $earliest $early_nets [dict size $leaves] \
                      $::eco_pad_share]
            continue
        }
        set count 0
        set left 0
        dict for {net entry} $leaves {
            lassign $entry early late
            if {$early >= $limit} continue
            set sinks 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {![$master isBlock] && ![$master isSequential] && [$master getType] ne "CORE_ANTENNACELL"} {
                    set sinks 0
                }
            }
            if {!$sinks || $late + $::eco_pad_reach > $latest} {
                incr left
                continue
            }
            set loads {}
            set first ""
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads [get_full_name [eco_sta_pin $iterm]]
                    set first $iterm
                }
            }
            lassign [loads_centre $net] x y
            set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
            set name [$net getName]_eco_pad
            insert_buffer -buffer_cell $::eco_pad_cell -load_pins $loads \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $name -net_name ${name}_net
            [$first getNet] setSigType CLOCK
            incr count
        }
        puts [format "eco clock skew %s: latest %.3f ns, earliest %.3f ns, %d leaf nets padded, %d left" $label \
                  $latest $earliest $count $left]
        incr padded $count
    }
    return $padded
}

if {$::env(ECO_CLOCK_REPAIR)} {
    mend_clock_slew
    pad_early_leaves $mode
    split_clock_drivers
    if {$mode eq "func"} {
        read_constraints
    } else {
        read_sdc $::env(SDC_SHIFT)
    }
}

# Repair: slew and capacitance on the extracted wires, setup at ss with a margin, hold at ff
# Nets that placement had buffered within the limits came out of routing longer, some with a dozen antenna diodes
# on them: the routed layout of run 12 had 2,349 pins over the 0.75 ns slew limit at ss (up to 2.6 ns) and 24
# drivers over their capacitance limit, which only a repair on extracted parasitics sees. Resized drivers keep
# their footprint: a trial repair that changed 798 cells left the incremental route stuck at 1,642 shorts. The
# repair runs in both rounds, since the buffers that it adds have no extracted wire yet: the func round took the
# routed layout from 1,667 pins over to 359, but left a buf_1 driving 243 fF (4.7 ns), which only the next round's
# extraction shows. A new net has no extracted wire, so the repair sizes its buffer for the pins alone: buffers below
# buf_4 are kept out of it.
# Both modes hold scan_en and test_mode by case analysis, which leaves their nets without slew, so the repair frees
# them: with them held, 40 scan-enable pins stayed over the limit at sign-off (run 15).
set small_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
set_dont_use $small_buffers
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -match_cell_footprint
set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports {scan_en test_mode}]
unset_dont_use $small_buffers

# Nets still over after the repair, which keeps footprints, get their driver taken up a size where it is a buffer,
# an inverter or a flop: in run 15 the func round left 198 pins over (1.45 ns at worst), though that report reads
# the extraction from before the repair, on which the buffers it added have no wire yet. These are a few dozen
# cells, which legalization moves alone.
set sizes {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(sky130_fd_sc_hd__(?:buf|inv|sdfxtp|sdfrtp|sdfstp|sdfxbp))_(\d+)$} [$master getName] - base size]} {
            dict lappend sizes $base $size
        }
    }
}
proc next_size {name} {
    if {![regexp {^(.*)_(\d+)$} $name - base size] || ![dict exists $::sizes $base]} {
        return ""
    }
    foreach larger [lsort -integer [dict get $::sizes $base]] {
        if {$larger > $size} {
            return ${base}_$larger
        }
    }
    return ""
}
proc upsize_drivers_over {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set drivers {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+)/([^/\s]+)\s.*VIOLATED} $line - inst_name pin_name]} continue
        set inst [$::block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco: no instance $inst_name in the database (from the electrical report)"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && ![dict exists $::strip_masters [[$driver getInst] getName]]} {
            dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
    }
    close $handle
    set upsized 0
    dict for {name inst} $drivers {
        set larger [next_size [[$inst getMaster] getName]]
        if {$larger ne ""} {
            $inst swapMaster [[ord::get_db] findMaster $larger]
            incr upsized
        }
    }
    puts "eco: [dict size $drivers] drivers of nets still over, $upsized taken up a size"
}
upsize_drivers_over [file join $stage_dir electrical_after_footprint_repair.txt]
report_check_types -max_slew -max_capacitance -violators > [file join $stage_dir electrical_after_repair.txt]
if {$mode eq "func"} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
}
# Hold buffers keep the setup margin too: on the first routed run they took a port path (tx_ready to the output
# register enables) from +0.154 ns to -0.018 ns once routed
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)

# Scan inputs that the repair leaves short (RSZ-0064) get a delay cell of their own. The repair would not buffer a
# flop output that also feeds a tight functional path (an SRAM address register's Q, which also drives the next
# flop's SCD), while a cell in front of the SCD pin alone touches no functional path.
unset_dont_use {sky130_fd_sc_hd__dlygate4sd3_1}
set delay_cells 0
foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_MARGIN) -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "SCD"} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [list [get_full_name $pin]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_scan_delay_$delay_cells -net_name eco_scan_delay_net_$delay_cells
    incr delay_cells
}
puts "eco: $delay_cells delay cells in front of scan inputs"


route_changes $before

# Electrical repair after the last diode
# The antenna rounds put diodes on nets that the repair had left just within the slew limit: 62 of the 87 pins
# over at sign-off in run 17 were diodes on nets into the SRAM strips. In the last round the written database is
# extracted again, and while pins are over, the repair runs once more on that extraction and its changes are routed
# and repaired for antennas, at most ECO_ELECTRICAL_PASSES times. An earlier round leaves this to the next one,
# whose own repair starts from a fresh extraction. Each pass first takes the drivers of nets still over up a size:
# on run 17's routed layout the repair alone left 88 of 216 pins over, on nets such as a buf_4 long-wire buffer
# with a dozen diodes (0.81 ns at its own output), which it neither resized nor buffered.
set electrical_pass 0
while {$::env(ECO_ELECTRICAL_PASSES) > 0} {
    write_db [file join $stage_dir $top.odb]
    extract [file join $stage_dir $top.odb] ${mode}_pass[incr electrical_pass]
    unset_case_analysis [get_ports {scan_en test_mode}]
    set slew_over [sta::max_slew_violation_count]
    set cap_over [sta::max_capacitance_violation_count]
    puts "eco: electrical pass $electrical_pass: $slew_over slew and $cap_over capacitance violations"
    if {($slew_over == 0 && $cap_over == 0) || $electrical_pass > $::env(ECO_ELECTRICAL_PASSES)} {
        set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports {scan_en test_mode}]
        break
    }
    set before [cell_snapshot]
    global_route -start_incremental
    upsize_drivers_over [file join $stage_dir electrical_pass$electrical_pass.txt]
    set_dont_use $small_buffers
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -match_cell_footprint
    unset_dont_use $small_buffers
    set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports {scan_en test_mode}]
    # The larger drivers speed short paths too: in run 19 the shift round ended with a removal check from
    # rst_rx1_n 0.081 ns short after its pass, so hold is repaired again before the route
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
    route_changes $before
}

# Slack after, on a fresh extraction of the written database
write_db [file join $stage_dir $top.odb]
extract [file join $stage_dir $top.odb] ${mode}_after
report_clock_slack [file join $stage_dir slack.txt]
report_worst_slack -min -digits 3 >> [file join $stage_dir slack.txt]
report_tns -min -digits 3 >> [file join $stage_dir slack.txt]
report_checks -path_delay max -group_path_count 3 -digits 3 > [file join $stage_dir setup_paths.txt]
report_checks -path_delay min -group_path_count 3 -digits 3 > [file join $stage_dir hold_paths.txt]
report_check_types -max_slew -max_capacitance -violators > [file join $stage_dir electrical.txt]
set handle [open [file join $stage_dir trunks.txt] w]
dict for {name length} [trunk_low_wire] {
    puts $handle [format "%-50s %8.1f um on met1 and met2" $name $length]
}
close $handle
