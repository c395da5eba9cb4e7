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
extract $::env(PREVIOUS_DB) ${mode}_before

# Slack before
# Each mode keeps its own case analysis. With scan_en left free in func mode, the scan enable tree counted as a
# 12 ns functional path, and the repair crashed on it (signal 11).
report_clock_slack [file join $stage_dir slack_before.txt]
report_worst_slack -min -digits 3 >> [file join $stage_dir slack_before.txt]
report_checks -path_delay min -group_path_count 3 -digits 3 > [file join $stage_dir hold_paths_before.txt]

# Cells as they stand, to find what the repair moves, resizes or adds
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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
global_route -start_incremental
set small_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
set_dont_use $small_buffers
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -match_cell_footprint
unset_dont_use $small_buffers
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

# Legalize only what changed: every cell that the repair left alone is locked during detailed placement
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco: [llength $changed] cells added or changed"

# Cells that the antenna repair after detailed routing placed inside a tie cell's padding are moved too, with their
# nets (a diode abutting conb_1 breaks npc.2)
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
            if {[[$tie getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && [$other getPlacementStatus] eq "LOCKED"} {
                $other setPlacementStatus PLACED
                lappend changed $other
                puts "eco: [$other getName] moves out of the padding of [$tie getName]"
            }
        }
    }
}

if {[llength $changed]} {
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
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
    set rounds 0
    while {[check_antennas] && $rounds < 2} {
        incr rounds
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion
        detailed_route -output_drc [file join $stage_dir drc.rpt] -verbose 1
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

# Slack after, on a fresh extraction of the written database
write_db [file join $stage_dir $top.odb]
extract [file join $stage_dir $top.odb] ${mode}_after
report_clock_slack [file join $stage_dir slack.txt]
report_worst_slack -min -digits 3 >> [file join $stage_dir slack.txt]
report_tns -min -digits 3 >> [file join $stage_dir slack.txt]
report_checks -path_delay max -group_path_count 3 -digits 3 > [file join $stage_dir setup_paths.txt]
report_checks -path_delay min -group_path_count 3 -digits 3 > [file join $stage_dir hold_paths.txt]
report_check_types -max_slew -max_capacitance -violators > [file join $stage_dir electrical.txt]
