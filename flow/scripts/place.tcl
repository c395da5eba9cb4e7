# Placement: timing-driven global placement, electrical repair, detailed placement
source [file join [file dirname [info script]] load.tcl]
read_stage $::env(PREVIOUS_DB)
read_constraints
require_constrained

# scan_en and test_mode are left free while the netlist is repaired: under the functional case analysis their nets
# count as constants and get no buffers, and scan_en with nine thousand loads reached a slew of 212 ns
unset_case_analysis [get_ports {scan_en test_mode}]

set_dont_use $::env(DONT_USE_CELLS)
# Delay cells are kept for hold repair after the tree; left free, the resizer takes them as small buffers
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15

# Ports get their own buffers, and the high-fanout nets (scan_en, resets) a buffer tree by gain before placement:
# repair_design on an unbuffered net of thousands of loads made no progress in ten minutes
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -pre_placement

# Channels beside and between the banks
# Placement ignores the floorplan's soft blockages, so those that lie beside or between the banks, where only the
# register strips belong, get hard twins for global placement and repair. Detailed placement crashed with hard
# blockages and fences together, so it sees the same boxes as a fence that holds only the taps inside it. Both are
# gone before the database is written. The north and south channels keep their soft blockages alone, since the
# north input registers and the reorder write registers sit there.
set block [ord::get_db_block]
set macro_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    set beside 1
    foreach span $macro_spans {
        if {[$box xMin] < [lindex $span 1] && [lindex $span 0] < [$box xMax]} {
            set beside 0
        }
    }
    if {$beside} {
        lappend hard_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
puts "hard blockages [llength $hard_blockages] beside and between the banks"

# Global placement
# The target density keeps each unit's cells together rather than spread thin over the whole outline.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Register strips
# Each wrapper's registers form a fence group on the strip region named after it, and move to the point of their
# strip nearest the SRAM pin that they drive or capture, where detailed placement legalizes them. Only group members
# may enter a fence, so the strips stay clear of other cells; the taps in a strip join its group for that reason.
proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]
}

# The macro pin at the end of a pin's net, followed through ungrouped buffers, and the buffers on the way. The
# pre-placement repair put buffers between most write registers and their SRAM pins, and a register left at the far
# end of its strip got long-wire buffers in the channel.
proc macro_path {iterm macro {depth 0}} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 6} {
        return ""
    }
    if {[$iterm isOutputSignal]} {
        set nexts {}
        foreach other [$net getITerms] {
            if {$other eq $iterm || ![$other isInputSignal]} continue
            if {[$other getInst] eq $macro} {
                return [list $other]
            }
            lappend nexts $other
        }
        foreach other $nexts {
            set buffer [$other getInst]
            if {![is_buffer $buffer] || [$buffer getGroup] ne "NULL"} continue
            foreach output [$buffer getITerms] {
                if {![$output isOutputSignal]} continue
                set path [macro_path $output $macro [expr {$depth + 1}]]
                if {$path ne ""} {
                    return [linsert $path 1 $buffer]
                }
            }
        }
    } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set buffer [$driver getInst]
        if {$buffer eq $macro} {
            return [list $driver]
        }
        if {[is_buffer $buffer] && [$buffer getGroup] eq "NULL"} {
            foreach input [$buffer getITerms] {
                if {![$input isInputSignal]} continue
                set path [macro_path $input $macro [expr {$depth + 1}]]
                if {$path ne ""} {
                    return [linsert $path 1 $buffer]
                }
            }
        }
    }
    return ""
}

proc nearest_in_strip {inst boxes {pin NULL}} {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [$box xMin]
    set y [$box yMin]
    if {$pin ne "NULL"} {
        set pin_box [$pin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax] - $width) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax] - $height) / 2}]
    }
    set best {}
    foreach strip $boxes {
        set cx [expr {min(max($x, [$strip xMin]), [$strip xMax] - $width)}]
        set cy [expr {min(max($y, [$strip yMin]), [$strip yMax] - $height)}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $cx $cy]
        }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
}

set groups {}
set surplus {}
foreach region [$block getRegions] {
    set wrapper [$region getName]
    set group [odb::dbGroup_create $region $wrapper]
    set macro [$block findInst $wrapper.macro]
    dict set groups $wrapper macro $macro
    set members 0
    set wrapper_insts {}
    foreach inst [$block getInsts] {
        if {[string first $wrapper. [$inst getName]] != 0 || $inst eq $macro} continue
        $group addInst $inst
        lappend wrapper_insts $inst
        incr members
    }
    set pin_buffers 0
    foreach inst $wrapper_insts {
        set path ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
            set path [macro_path $iterm $macro]
            if {$path ne ""} break
        }
        if {$path eq ""} {
            nearest_in_strip $inst [$region getBoundaries]
            continue
        }
        # A chain of buffers keeps one, next to the pin or to the capturing register, since a buffer that drives
        # another buffer has no place in a channel; an inverter on the chain drives the pin alone
        set pin [lindex $path 0]
        set buffers [lrange $path 1 end]
        set inverters [lmap cell $buffers {expr {[regexp {__(inv|clkinv)_} [[$cell getMaster] getName]] ? $cell : [continue]}}]
        if {[llength $inverters]} {
            set kept $inverters
        } elseif {[$iterm isOutputSignal]} {
            set kept [lrange $buffers end end]
        } else {
            set kept [lrange $buffers 0 0]
        }
        foreach cell $buffers {
            if {$cell ni $kept} {
                lappend surplus [$cell getName]
            }
        }
        foreach cell [concat [list $inst] $kept] {
            if {$cell ne $inst} {
                $group addInst $cell
                incr pin_buffers
            }
            nearest_in_strip $cell [$region getBoundaries] $pin
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
        set box [$inst getBBox]
        foreach strip [$region getBoundaries] {
            if {[$box xMin] < [$strip xMax] && [$box xMax] > [$strip xMin] &&
                [$box yMin] < [$strip yMax] && [$box yMax] > [$strip yMin]} {
                $group addInst $inst
                break
            }
        }
    }
    dict set groups $wrapper group $group
    puts [format "strip %-40s %3d registers, %3d pin buffers" $wrapper $members $pin_buffers]
    if {$members == 0} {
        error "no registers found for the strip of $wrapper"
    }
}

if {[llength $surplus]} {
    remove_buffers {*}[lsort -unique $surplus]
}
puts "pin chain buffers removed [llength [lsort -unique $surplus]]"

# Electrical repair: slew, capacitance, fanout and long wires, at ss
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Buffers that repair left on the wrappers' own nets (scan enable, SRAM pins) join the fence of the wrapper that
# holds most of their loads when they sit within a channel width of its macro.
set joined 0
dict for {wrapper parts} $groups {
    set group [dict get $parts group]
    set macro [dict get $parts macro]
    set macro_box [$macro getBBox]
    set reach [expr {round(60.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        if {[$box xMax] < [$macro_box xMin] - $reach || [$box xMin] > [$macro_box xMax] + $reach ||
            [$box yMax] < [$macro_box yMin] - $reach || [$box yMin] > [$macro_box yMax] + $reach} continue
        set own 1
        set loads 0
        set here 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {$load eq $iterm} continue
                incr loads
                set owner [$load getInst]
                if {$owner eq $macro || [$owner getGroup] eq $group} {
                    incr here
                } elseif {[$owner getGroup] eq "NULL" && ![[$owner getMaster] isBlock]} {
                    set own 0
                }
            }
            if {[llength [[$iterm getNet] getBTerms]]} {
                set own 0
            }
        }
        if {$own && $loads && 2 * $here >= $loads} {
            $group addInst $inst
            nearest_in_strip $inst [[$group getRegion] getBoundaries]
            incr joined
        }
    }
}
puts "strip buffers $joined"

# SRAM pin drivers
# The flow's SRAM view holds the address, data and mask pins to 0.10 ns, which at ss takes a buffer of drive 8 or
# more within 20 um of the pin. Repair met it with buf_1 and buf_2 at the pins, which the strips then moved away
# (288 of 400 pins over on the estimate after stitching). Each such pin gets a buf_8 of its own in the strip, at the
# point nearest the pin: a smaller buffer that drives the pin alone is taken up to buf_8, and any other driver gets
# one inserted in front of the pin.
set pin_driver [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set resized 0
set inserted 0
dict for {wrapper parts} $groups {
    set group [dict get $parts group]
    set macro [dict get $parts macro]
    foreach pin [get_pins -of_objects [get_cells [$macro getName]]] {
        if {![regexp {^(addr0|addr1|din0|wmask0)\[} [get_property $pin lib_pin_name]]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match *conb* [[[$driver getInst] getMaster] getName]]} continue
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {__(buf|clkbuf)_(\d+)$} $master -> - drive] && [llength [$net getITerms]] == 2} {
            if {$drive < 8} {
                $cell swapMaster $pin_driver
                incr resized
            }
        } else {
            set name [$macro getName]_[get_property $pin lib_pin_name]_driver
            set name [string map {[ _ ] _ \\ {} . _} $name]
            set x [[$iterm getBBox] xMin]
            set y [[$iterm getBBox] yMin]
            set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [list $pin] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $name -net_name ${name}_net
            set cell [[[$iterm getNet] getFirstOutput] getInst]
            if {[[$cell getMaster] getName] ne "sky130_fd_sc_hd__buf_8"} {
                error "no pin driver inserted in front of [get_full_name $pin]"
            }
            incr inserted
        }
        if {[$cell getGroup] ne $group} {
            if {[$cell getGroup] ne "NULL"} {
                [$cell getGroup] removeInst $cell
            }
            $group addInst $cell
        }
        nearest_in_strip $cell [[$group getRegion] getBoundaries] $iterm
    }
}
puts "SRAM pin drivers: $resized taken up to buf_8, $inserted inserted"

# Shared trees out of the channels
# Repair leaves the nodes of the scan-enable tree and of the address nets shared by several banks wherever their
# loads pull them, often in the channels above and below the rows, where only the wrapper and the write paths may
# sit. Each such buffer moves to the nearest point of the band or of the row's centre gap, clear of the read-side
# strips, and detailed placement legalizes it there.
proc tree_loads {inst {depth 0}} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getBTerms]]} {
            lappend loads port
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            if {[is_buffer $cell] && $depth < 12} {
                lappend loads {*}[tree_loads $cell [expr {$depth + 1}]]
            } else {
                lappend loads [$cell getName]/[[$load getMTerm] getName]
            }
        }
    }
    return $loads
}

# True when an instance reaches the data input of a wrapper's write register through logic, or through one other
# register and logic, as the north input and reorder write paths do
proc feeds_write {inst {registers 1}} {
    set visited [dict create $inst 1]
    set front [list $inst]
    for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set target [$load getInst]
                    if {[dict exists $visited $target] || [[$target getMaster] isBlock]} continue
                    dict set visited $target 1
                    if {![regexp {^sky130_fd_sc_hd__s?e?df} [[$target getMaster] getName]]} {
                        lappend next $target
                    } elseif {[[$load getMTerm] getName] ne "D"} {
                        continue
                    } elseif {[regexp {\.ram\.write_} [$target getName]]} {
                        return 1
                    } elseif {$registers > 0 && [feeds_write $target [expr {$registers - 1}]]} {
                        return 1
                    }
                }
            }
        }
        set front $next
    }
    return 0
}

# True when an lt_* port reaches the data inputs of an instance through combinational cells and at most one flop,
# as the north input path does
proc from_north_port {inst {registers 1}} {
    set visited [dict create $inst 1]
    set front [list $inst]
    for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
        set next {}
        foreach cell $front {
            set flop [regexp {__(s?df|s?edf)} [[$cell getMaster] getName]]
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                if {$flop && [[$iterm getMTerm] getName] ne "D"} continue
                set net [$iterm getNet]
                foreach bterm [$net getBTerms] {
                    if {[string match lt_* [$bterm getName]]} {
                        return 1
                    }
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set source [$driver getInst]
                if {[dict exists $visited $source] || [[$source getMaster] isBlock]} continue
                dict set visited $source 1
                if {[regexp {__(s?df|s?edf)} [[$source getMaster] getName]]} {
                    if {$registers > 0 && [from_north_port $source [expr {$registers - 1}]]} {
                        return 1
                    }
                } else {
                    lappend next $source
                }
            }
        }
        set front $next
    }
    return 0
}

set dbu_um [[ord::get_db_tech] getDbUnitsPerMicron]
set clearance [expr {round(25.0 * $dbu_um)}]
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set row [expr {[$inst getOrient] eq "MX" ? "top" : "bottom"}]
    dict lappend rows $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set top_row [lsort -integer -index 0 [dict get $rows top]]
set bottom_row [lsort -integer -index 0 [dict get $rows bottom]]
set band_top [lindex $top_row 0 1]
set band_bottom [lindex $bottom_row 0 3]
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master getType] ne "CORE" || [string match *conb* [$master getName]]} continue
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [expr {[$box xMax] - $x}]
    set height [expr {[$box yMax] - $y}]
    if {$y + $height / 2 > $band_top} {
        set row $top_row
        set band_y [expr {$band_top - $clearance - $height}]
    } elseif {$y + $height / 2 < $band_bottom} {
        set row $bottom_row
        set band_y [expr {$band_bottom + $clearance}]
    } else {
        continue
    }
    set gap_left [expr {[lindex $row 1 2] + $clearance}]
    set gap_right [expr {[lindex $row 2 0] - $clearance - $width}]
    if {$x >= $gap_left && $x <= $gap_right} continue

    # Beside and between the banks only the strips belong, and above the local row only the north input path
    set over_macro 0
    foreach macro $row {
        if {$x + $width / 2 >= [lindex $macro 0] && $x + $width / 2 <= [lindex $macro 2]} {
            set over_macro 1
        }
    }
    if {!$over_macro || ($row eq $top_row && ![from_north_port $inst])} {
        # no exemption
    } elseif {[is_buffer $inst]} {
        set loads [lsort -unique [tree_loads $inst]]
        set shared [llength $loads]
        foreach load $loads {
            if {![regexp {/SCE$|address_q.*/D$} $load]} {
                set shared 0
                break
            }
        }
        if {!$shared && [feeds_write $inst]} continue
    } elseif {[feeds_write $inst]} {
        continue
    }
    set gap_x [expr {min(max($x, $gap_left), $gap_right)}]
    if {abs($gap_x - $x) < abs($band_y - $y)} {
        $inst setLocation $gap_x $y
    } else {
        $inst setLocation $x $band_y
    }
    incr moved
}
puts "cells moved out of the channels $moved"

# Detailed placement
set keep_out [odb::dbRegion_create $block channels]
foreach blockage $hard_blockages {
    set box [$blockage getBBox]
    odb::dbBox_create $keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    odb::dbBlockage_destroy $blockage
}
set keep_out_group [odb::dbGroup_create $keep_out channels]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP" || [$inst getGroup] ne "NULL"} continue
    set box [$inst getBBox]
    foreach part [$keep_out getBoundaries] {
        if {[$box xMin] < [$part xMax] && [$box xMax] > [$part xMin] &&
            [$box yMin] < [$part yMax] && [$box yMax] > [$part yMin]} {
            $keep_out_group addInst $inst
            break
        }
    }
}
detailed_placement

# Pin drivers that still give more than 90% of the 0.10 ns limit on the legalized estimate go up to buf_12 and then
# buf_16: after the buf_8 step, 18 of 400 pins were over the limit (up to 0.15 ns) where the strip put the buffer
# a few cells from its pin
set pin_slew_target 0.09
foreach size {sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16} {
    estimate_parasitics -placement
    set upsized 0
    foreach macro [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
        foreach pin [get_pins -of_objects $macro] {
            if {![regexp {^(addr0|addr1|din0|wmask0)\[} [get_property $pin lib_pin_name]]} continue
            if {[get_property $pin slew_max] <= $pin_slew_target} continue
            set net [[sta::sta_to_db_pin $pin] getNet]
            set cell [[$net getFirstOutput] getInst]
            if {![regexp {__buf_(\d+)$} [[$cell getMaster] getName] -> drive] || $drive >= [regexp -inline {\d+$} $size]} continue
            $cell swapMaster [[ord::get_db] findMaster $size]
            incr upsized
        }
    }
    puts "SRAM pin drivers over $pin_slew_target ns taken up to $size: $upsized"
    if {!$upsized} break
    detailed_placement
}

# The fences end with this stage, and the tie cells get their padding in a second pass, since detailed placement
# crashes on padding inside a fence
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $keep_out
# conb_1 beside some cells breaks npc.2, so it keeps one site clear on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    error "placement is not legal: $message"
}

global_connect
require_supplies
foreach net {VPWR VGND} {
    if {![check_power_grid -net $net -error_file [file join $stage_dir $net.errors]]} {
        error "power grid check failed on $net"
    }
}

# The database is kept before the reports, and takes its final name only when every check has passed
set partial [file join $stage_dir $top.partial.odb]
write_db $partial

# Timing at ss, func mode, ideal clocks
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
require_constrained
report_clock_slack [file join $stage_dir slack.txt]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
    > [file join $stage_dir setup_paths.txt]
report_checks -path_delay min -group_path_count 3 -digits 3 > [file join $stage_dir hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $stage_dir electrical.txt]
report_design_area

# Routing estimate
global_route -allow_congestion -verbose -congestion_report_file [file join $stage_dir congestion.rpt]

file rename -force $partial [file join $stage_dir $top.odb]
