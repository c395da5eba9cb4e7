# ECO rounds: the procedures that the ECO stages share (extraction, cell snapshots, the incremental route)
# Sourced after load.tcl, with script_dir, block and the strip cells held.

# Parasitics
# The kit's extraction rules for max and min RC, for the slow and the fast corner, as sign-off reads them, each
# database extracted in a session of its own
proc extract {db name} {
    set ::env(EXTRACT_DB) $db
    set ::env(EXTRACT_NAME) $name
    exec openroad -no_splash -exit [file join $::script_dir extract.tcl] \
        > [file join $::stage_dir extract_$name.log] 2>@ stderr
    foreach corner {slow fast} {
        read_spef -corner $corner [file join $::stage_dir ${name}_$corner.spef]
    }
}

# Cells as they stand, to find what the repair moves, resizes or adds
proc cell_snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Nets with a gate pin over an antenna ratio in a check_antennas report
proc antenna_nets {report} {
    set nets {}
    set net ""
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*Net:\s+(\S+)} $line - name]} {
            set net $name
        } elseif {$net ne "" && [string match "*VIOLATED*" $line]} {
            dict set nets $net 1
        }
    }
    close $handle
    return [dict keys $nets]
}

# Locked cells that abut a tie cell, inside the padding that the stages give conb_1 (a diode that the antenna repair
# after detailed routing put there breaks npc.2), are set free for detailed placement; returns them
proc free_tie_padding {} {
    global block
    set freed {}
    set rows {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        for {set i 0} {$i < [llength $cells] - 1} {incr i} {
            lassign [lindex $cells $i] - left_end left
            lassign [lindex $cells [expr {$i + 1}]] right_start - right
            if {$right_start - $left_end >= $site} continue
            foreach {tie other} [list $left $right $right $left] {
                if {[[$tie getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && [$other getPlacementStatus] eq "LOCKED"
                    && ![dict exists $::strip_masters [$other getName]]} {
                    $other setPlacementStatus PLACED
                    lappend freed $other
                    puts "eco: [$other getName] moves out of the padding of [$tie getName]"
                }
            }
        }
    }
    return $freed
}

# Every gate input on such a net gets a buf_8 of its own beside it, on a net of its own. The long wires then end on
# buffer inputs, whose gate area is 4.7 times a clock gate's SCE. A buffer for the one pin over only moves the long
# run to the next pin along the net, as it did in a trial on run 24's routed layout.
proc buffer_antenna_nets {nets} {
    global block
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    set index 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {"\\" ""} $name]]
        }
        if {$net eq "NULL"} {
            error "eco: antenna net $name is not in the database"
        }
        # Clock nets are left to the stage's error
        if {[$net getSigType] eq "CLOCK"} {
            puts "eco: antenna net [$net getName] is a clock net and gets no buffers"
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"
                && [[$iterm getMTerm] getName] ne "DIODE" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                lappend sinks $iterm
            }
        }
        foreach iterm $sinks {
            while {[$block findInst antenna_buffer_$index] ne "NULL" || [$block findNet antenna_net_$index] ne "NULL"} {
                incr index
            }
            set buffer [odb::dbInst_create $block $master antenna_buffer_$index]
            set local [odb::dbNet_create $block antenna_net_$index]
            $iterm disconnect
            $iterm connect $local
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $local
            $buffer setLocation {*}[[$iterm getInst] getLocation]
            $buffer setPlacementStatus PLACED
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "eco: [llength $sinks] antenna buffers on [$net getName]"
    }
    # A diode of the rounds before, inside a tie cell's padding, moves too and its net is routed again
    set freed [free_tie_padding]
    detailed_placement
    foreach inst $freed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    if {[catch {check_placement -verbose} message]} {
        error "placement is not legal after the antenna buffers: $message"
    }
    global_route -end_incremental
}

# Legalize, route and repair the antennas of what changed since the snapshot in before
proc route_changes {before} {
    global block stage_dir
    settle_strip_cells
    # Legalize only what changed: every cell that the repair left alone is locked during detailed placement
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "eco: [llength $changed] cells added or changed"

    # Cells that the antenna repair after detailed routing placed inside a tie cell's padding are moved too, with their
    # nets (a diode abutting conb_1 breaks npc.2)
    lappend changed {*}[free_tie_padding]

    if {[llength $changed]} {
        detailed_placement
        foreach inst $locked {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
        if {[catch {check_placement -verbose} message]} {
            error "placement is not legal after the ECO: $message"
        }

        # Nets on a changed cell lose their wires and are routed again
        set nets {}
        foreach inst $changed {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                dict set nets [$net getName] $net
            }
        }
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "eco: [dict size $nets] nets rerouted"
        global_route -end_incremental -congestion_report_file [file join $stage_dir congestion.rpt]

        # Detailed route
        # The router can stop on a pin of an untouched net that has no access point left between the routed wires
        # around it (DRT-1231). Every net of the cells within 5 um of that pin's cell then loses its wires, and the
        # route runs again.
        set attempt 0
        while {[catch {detailed_route -output_drc [file join $stage_dir drc.rpt] -verbose 1} message]} {
            incr attempt
            set pins {}
            set handle [open [file join $stage_dir [file tail $stage_dir].log]]
            while {[gets $handle line] >= 0} {
                if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line - pin]} {
                    lappend pins $pin
                }
            }
            close $handle
            if {$attempt > 5 || ![llength $pins]} {
                error "detailed route failed: $message"
            }
            set reach [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
            foreach pin [lsort -unique $pins] {
                set iterm [$block findITerm $pin]
                if {$iterm eq "NULL"} {
                    error "detailed route failed on $pin, which is not in the database"
                }
                set box [[$iterm getInst] getBBox]
                set cleared {}
                foreach inst [$block getInsts] {
                    set other [$inst getBBox]
                    if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach} continue
                    if {[$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} continue
                    foreach term [$inst getITerms] {
                        set net [$term getNet]
                        if {$net eq "NULL" || [$net isSpecial] || [dict exists $cleared [$net getName]]} continue
                        set wire [$net getWire]
                        if {$wire ne "NULL"} {
                            odb::dbWire_destroy $wire
                        }
                        dict set cleared [$net getName] 1
                    }
                }
                puts "eco: [dict size $cleared] nets around $pin rerouted for its access point"
            }
        }
        if {![design_is_routed]} {
            error "nets left unrouted after the ECO"
        }

        # Antennas on the rerouted nets
        # Two rounds of the router's diodes, then two rounds of antenna buffers on each net still over, and the stage
        # fails on a net still over: run 17's shift round stopped after two rounds with one net left (north_data[0],
        # met2 ratio 957 against 400), which sign-off then found. In run 24 the diodes left clock-gate SCE pins over
        # on met1 round after round, since the router joined them to the long met1 runs of those nets through met2.
        set rounds 0
        set report [file join $stage_dir antenna.txt]
        while {[set antenna_nets [check_antennas -report_file $report]] && $rounds < 4} {
            incr rounds
            if {$rounds <= 2} {
                repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion
            } else {
                buffer_antenna_nets [antenna_nets $report]
            }
            detailed_route -output_drc [file join $stage_dir drc.rpt] -verbose 1
        }
        if {$antenna_nets} {
            error "eco: $antenna_nets antenna nets left after $rounds rounds of repair"
        }
        set markers 0
        set handle [open [file join $stage_dir drc.rpt]]
        while {[gets $handle line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr markers
            }
        }
        close $handle
        puts "eco: $markers router markers left"
        if {$markers} {
            error "the incremental route left $markers router markers (see drc.rpt)"
        }
        global_connect
        require_supplies
    }
}
