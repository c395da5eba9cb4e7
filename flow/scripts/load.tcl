# Views, constraints and checks shared by the OpenROAD stages

set_thread_count 8
set stage_dir $::env(STAGE_DIR)
set top coltsfoot_cmp

proc read_libraries {} {
    read_liberty $::env(LIB_SLOW)
    read_liberty $::env(SRAM_LIB_RUN)
}

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF_RUN)
}

proc read_stage {db} {
    read_db $db
    read_libraries
}

# Wrapper registers and SRAM pin drivers
# Placement puts them in their strips beside the SRAM pins, and every later stage keeps them there: they stay locked
# through each legalization and are resized only in place. In run 17 one register taken up a size by the ECO, and
# another beside a diode that the antenna repair placed, were moved 36 and 23 um out of their strips. dont_touch
# would hold them too, but it also stops the tree and the repairs from reconnecting their pins (ODB-0370).
proc is_strip_cell {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 0
    }
    if {[string match {*.ram.*} [$inst getName]] && [regexp {__s?e?df} [$master getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock] && ![string match clk* [[$load getMTerm] getName]]} {
                return 1
            }
        }
    }
    return 0
}

proc hold_strip_cells {} {
    set ::strip_masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED LOCKED} || ![is_strip_cell $inst]} continue
        $inst setPlacementStatus LOCKED
        dict set ::strip_masters [$inst getName] [[$inst getMaster] getName]
    }
    puts "strip cells held: [dict size $::strip_masters]"
}

# A strip cell that a repair resized keeps its new size only where it fits in place: one that now overlaps another
# cell or the end of its row goes back to its size, since legalization may not move it, and so does one taken down
# in drive (a repair took SRAM pin drivers from buf_8 to buf_2). A tie cell counts with its one-site padding: in
# run 28 a write register grown to sdfxtp_4 abutted a tie cell that feeds an SRAM pin, both held, and legalization
# stopped on the padding (DPL-0011).
proc settle_strip_cells {} {
    set block [ord::get_db_block]
    set resized {}
    dict for {name master} $::strip_masters {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
            lappend resized $inst
        }
    }
    if {![llength $resized]} {
        return
    }
    set rows {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} continue
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set reverted 0
    foreach inst $resized {
        set box [$inst getBBox]
        set overlap 1
        if {[dict exists $row_spans [$box yMin]]} {
            foreach span [dict get $row_spans [$box yMin]] {
                if {[lindex $span 0] <= [$box xMin] && [$box xMax] <= [lindex $span 1]} {
                    set overlap 0
                }
            }
        }
        if {!$overlap && [dict exists $rows [$box yMin]]} {
            foreach entry [dict get $rows [$box yMin]] {
                lassign $entry x0 x1 other
                if {[[$other getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
                    set x0 [expr {$x0 - $site}]
                    set x1 [expr {$x1 + $site}]
                }
                if {$other ne $inst && $x0 < [$box xMax] && $x1 > [$box xMin]} {
                    set overlap 1
                    break
                }
            }
        }
        set old_drive [regexp -inline {\d+$} [dict get $::strip_masters [$inst getName]]]
        set new_drive [regexp -inline {\d+$} [[$inst getMaster] getName]]
        if {$old_drive ne "" && $new_drive ne "" && $new_drive < $old_drive} {
            set overlap 1
        }
        if {$overlap} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $::strip_masters [$inst getName]]]
            incr reverted
        }
    }
    puts "strip cells resized: [llength $resized], [expr {[llength $resized] - $reverted}] in place, $reverted back"
}

# Routed wire of each clock trunk below met3
# A trunk is a clock net of at least trunk_length um of wire whose loads are all clock-tree cells (buffers, gates,
# muxes) and diodes. A trunk with more wire on met1 and met2 than pin_access um per pin is returned with that wire,
# by net name, so that a stage can stop on a trunk that has left the clock layers.
proc trunk_low_wire {{pin_access 10.0} {trunk_length 100.0}} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set over {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        set pins 0
        set trunk 1
        foreach iterm [$net getITerms] {
            incr pins
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                set trunk 0
                break
            }
        }
        if {!$trunk || $pins < 2} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set low 0
        set total 0
        set last ""
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                            $odb::dbWireDecoder_VWIRE]} {
                set last ""
            } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set point [$decoder getPoint]
                if {$last ne ""} {
                    set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                    incr total $length
                    if {[[$decoder getLayer] getName] in {met1 met2}} {
                        incr low $length
                    }
                }
                set last [lrange $point 0 1]
            } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
                set last ""
            }
        }
        if {$total < $trunk_length * $dbu} continue
        if {double($low) / $dbu > $pin_access * $pins} {
            dict set over [$net getName] [format %.1f [expr {double($low) / $dbu}]]
        }
    }
    return $over
}

# The flow runs at the slow corner in functional mode, as sign-off's main mode
proc read_constraints {} {
    set ::env(SIGNOFF_MODE) func
    set ::env(SIGNOFF_CORNER) ss_100C_1v60
    set ::env(SIGNOFF_ROLE) slow
    read_sdc $::env(SDC_FUNC)
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}

# Unconstrained endpoints, unclocked registers and loops stop the flow
proc require_constrained {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
        error "check_setup found unconstrained or unclocked timing"
    }
    set unconstrained [find_timing_paths -unconstrained -group_path_count 20 -endpoint_path_count 1]
    set count 0
    foreach path $unconstrained {
        if {[$path is_unconstrained]} {
            puts "unconstrained: [get_full_name [get_property $path endpoint]]"
            incr count
        }
    }
    if {$count} {
        error "$count unconstrained endpoints"
    }
}

# Every supply pin of every instance on VPWR or VGND
proc require_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VPWR VGND}} {
                puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins unconnected"
    }
}

# Worst and total negative setup slack of each clock, from every endpoint's worst path
proc report_clock_slack {file} {
    set worst {}
    set total {}
    set count {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock [get_property $path endpoint_clock]
        set name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
        dict incr count $name
        if {$slack < 0} {
            dict set total $name [expr {([dict exists $total $name] ? [dict get $total $name] : 0.0) + $slack}]
        }
    }
    set handle [open $file w]
    puts $handle [format "%-10s %10s %10s %9s" clock wns_ns tns_ns endpoints]
    foreach name [lsort [dict keys $worst]] {
        set negative [expr {[dict exists $total $name] ? [dict get $total $name] : 0.0}]
        set line [format "%-10s %10.3f %10.3f %9d" $name [dict get $worst $name] $negative [dict get $count $name]]
        puts $handle $line
        puts "slack $line"
    }
    close $handle
}

# A path between two clocks must end on a set_max_delay, so that no crossing escapes its bound
proc require_crossings_bounded {} {
    set loose 0
    foreach from [all_clocks] {
        foreach to [all_clocks] {
            if {$from eq $to} continue
            foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 100000 -endpoint_path_count 4] {
                if {![$path is_path_delay]} {
                    puts "unbounded crossing [get_name $from] -> [get_name $to]: [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
                    incr loose
                }
            }
        }
    }
    if {$loose} {
        error "$loose crossing paths without a set_max_delay"
    }
}
