# Floorplan and scan targets on a placed database: CHECK_DB and the flow's settings come from the environment

set database $::env(CHECK_DB)
if {![file exists $database]} {
    puts "FAIL database: $database not found"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc verdict {ok name detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc first_names {names} {
    return "[join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}]"
}

# Outline
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set ratio [expr {$die_width / $die_height}]
lassign $::env(DIE_SIZE) planned_width planned_height
set as_planned [expr {abs($die_width - $planned_width) < 0.01 && abs($die_height - $planned_height) < 0.01}]
verdict [expr {$ratio >= 1.9 && $ratio <= 2.1 && $as_planned}] outline \
    [format "%.2f x %.2f um, ratio %.3f (1.9 to 2.1), DIE_SIZE %s" $die_width $die_height $ratio \
         [expr {$as_planned ? "agrees" : "is $planned_width x $planned_height"}]]

# Utilization of cells and macros over the core
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / (($core_right - $core_left) * ($core_top - $core_bottom))}]
verdict [expr {$utilization >= 35.0 && $utilization <= 55.0}] utilization \
    [format "%.1f%% against the planned 45%% (35 to 55%%)" $utilization]

# SRAMs by store and bank
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {\[(\d+)\][^\[]*$} $name -> bank]} {
        set bank ?
    }
    if {[string match $::env(SRAM_LOCAL_PATTERN) $name]} {
        dict lappend macros L$bank $inst
    } elseif {[string match $::env(SRAM_PEER_PATTERN) $name]} {
        dict lappend macros R$bank $inst
    } else {
        dict lappend macros ?$bank $inst
    }
}
set expected {L0 L1 L2 L3 R0 R1 R2 R3}
set wrong {}
dict for {key insts} $macros {
    if {$key ni $expected || [llength $insts] != 1} {
        lappend wrong "$key ([llength $insts])"
    }
}
foreach key $expected {
    if {![dict exists $macros $key]} {
        lappend wrong "$key missing"
    }
}
verdict [expr {[llength $wrong] == 0}] "sram set" \
    [expr {[llength $wrong] ? "[join $wrong {, }]" : "L0 to L3 and R0 to R3, one macro each"}]
if {[llength $wrong]} {
    puts "floorplan check: stopped, the remaining checks need all eight SRAMs"
    exit 1
}

# Orientation, row grid and placement status of each SRAM
# Band edges sit just above a multiple of 6.9 um (0.6 um for the tile-store row, 0.5 um for the reorder row), so that
# each macro's obstruction ends below the global router's cell edge.
set boxes {}
foreach key $expected {
    set inst [dict get $macros $key]
    set orient [expr {[string index $key 0] eq "L" ? "MX" : "R0"}]
    set grid_offset [expr {[string index $key 0] eq "L" ? 0.6 : 0.5}]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    dict set boxes $key [list $x0 $y0 $x1 $y1]
    set offset [expr {fmod($y1 - $die_bottom - $grid_offset, 6.9)}]
    set offset [expr {min($offset, 6.9 - $offset)}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    verdict [expr {[$inst getOrient] eq $orient && $offset <= 0.05 && $fixed}] "sram $key" \
        [format "%s (planned %s) at (%.2f, %.2f), top edge %.2f um, %.3f um off the 6.9 um grid, %s, %s" \
             [$inst getOrient] $orient $x0 $y0 $y1 $offset [string tolower [$inst getPlacementStatus]] [$inst getName]]
}

# Rows, pairs and centre gap
set centre_x [expr {($die_left + $die_right) / 2}]
set centre_y [expr {($die_bottom + $die_top) / 2}]
set problems {}
foreach row {L R} {
    lassign [dict get $boxes ${row}0] - row_bottom - row_top
    foreach bank {1 2 3} {
        lassign [dict get $boxes $row$bank] - y0 - y1
        if {abs($y0 - $row_bottom) > 0.01} {
            lappend problems "$row$bank is out of its row"
        }
    }
    if {$row eq "L" && $row_bottom <= $centre_y || $row eq "R" && $row_top >= $centre_y} {
        lappend problems "row $row is on the wrong half"
    }
    set edges {}
    foreach bank {0 1 2 3} {
        lassign [dict get $boxes $row$bank] x0 - x1 -
        lappend edges $x0 $x1
    }
    lassign $edges a0 a1 b0 b1 c0 c1 d0 d1
    if {!($a1 <= $b0 && $b1 < $centre_x && $centre_x < $c0 && $c1 <= $d0)} {
        lappend problems "row $row is not ordered bank 0, 1 west of the centre and 2, 3 east of it"
    }
    set gap($row) [expr {$c0 - $b1}]
    if {abs(($b1 + $c0) / 2 - $centre_x) > 10.0} {
        lappend problems [format "centre gap of row %s is %.1f um off the centre" $row [expr {($b1 + $c0) / 2 - $centre_x}]]
    }
}
lassign [dict get $boxes R0] - - - band_bottom
lassign [dict get $boxes L0] - band_top - -
verdict [expr {[llength $problems] == 0}] "sram rows" [expr {[llength $problems] ? [join $problems {; }] : \
    [format "L on top, R at the bottom, even pair west, odd pair east, centre gaps %.1f and %.1f um, band %.1f um" \
         $gap(L) $gap(R) [expr {$band_top - $band_bottom}]]}]

# Channels
# Each entry: name, area, the part of it beyond the 20 um register strips, the SRAMs that it serves, and its
# width in um. A macro placed flush with the core edge has no channel on that side.
set channels {}
set strip 20.0
foreach row {L R} {
    lassign [dict get $boxes ${row}0] a0 row_bottom a1 row_top
    lassign [dict get $boxes ${row}1] b0 - b1 -
    lassign [dict get $boxes ${row}2] c0 - c1 -
    lassign [dict get $boxes ${row}3] d0 - d1 -
    set low [expr {$row eq "L" ? $row_bottom : $core_bottom}]
    set high [expr {$row eq "L" ? $core_top : $row_top}]
    if {$a0 - $core_left > 1.0} {
        lappend channels "$row west" [list $core_left $low $a0 $high] \
            [list $core_left $low [expr {$a0 - $strip}] $high] ${row}0 [expr {$a0 - $die_left}]
    }
    lappend channels "${row}0-${row}1" [list $a1 $low $b0 $high] \
        [list [expr {$a1 + $strip}] $low [expr {$b0 - $strip}] $high] [list ${row}0 ${row}1] [expr {$b0 - $a1}]
    lappend channels "${row}2-${row}3" [list $c1 $low $d0 $high] \
        [list [expr {$c1 + $strip}] $low [expr {$d0 - $strip}] $high] [list ${row}2 ${row}3] [expr {$d0 - $c1}]
    if {$core_right - $d1 > 1.0} {
        lappend channels "$row east" [list $d1 $low $core_right $high] \
            [list [expr {$d1 + $strip}] $low $core_right $high] ${row}3 [expr {$die_right - $d1}]
    }
    foreach bank {0 1 2 3} {
        lassign [dict get $boxes $row$bank] x0 y0 x1 y1
        if {$row eq "L" && $core_top - $y1 > 1.0} {
            lappend channels "L$bank north" [list $x0 $y1 $x1 $core_top] \
                [list $x0 [expr {$y1 + $strip}] $x1 $core_top] L$bank [expr {$die_top - $y1}]
        } elseif {$row eq "R" && $y0 - $core_bottom > 1.0} {
            lappend channels "R$bank south" [list $x0 $core_bottom $x1 $y0] \
                [list $x0 $core_bottom $x1 [expr {$y0 - $strip}]] R$bank [expr {$y0 - $die_bottom}]
        }
    }
}
set narrow {}
set narrowest {}
foreach {name area outer owners width} $channels {
    if {$width < 55.0} {
        lappend narrow [format "%s %.1f um" $name $width]
    }
    if {$narrowest eq "" || $width < [lindex $narrowest 1]} {
        set narrowest [list $name $width]
    }
}
verdict [expr {[llength $narrow] == 0}] "channel widths" [expr {[llength $narrow] ? "under 55 um: [join $narrow {, }]" : \
    [format "%d channels, narrowest %.1f um (%s), at least 55 um" [expr {[llength $channels] / 5}] \
         [lindex $narrowest 1] [lindex $narrowest 0]]}]

# Register strips
# Each wrapper's region holds strips 15 to 20 um wide, each lying along an edge of its own SRAM.
set strips {}
set problems {}
foreach region [$block getRegions] {
    set key ""
    dict for {candidate inst} $macros {
        if {[$region getName] eq [string range [$inst getName] 0 end-[string length .macro]]} {
            set key $candidate
        }
    }
    if {$key eq ""} continue
    lassign [dict get $boxes $key] x0 y0 x1 y1
    foreach strip [$region getBoundaries] {
        lassign [box_um $strip] u0 v0 u1 v1
        dict lappend strips $key [list $u0 $v0 $u1 $v1]
        set along_x [expr {(abs($v1 - $y0) < 0.01 || abs($v0 - $y1) < 0.01) && $u0 >= $x0 - 0.01 && $u1 <= $x1 + 0.01}]
        set along_y [expr {(abs($u1 - $x0) < 0.01 || abs($u0 - $x1) < 0.01) && $v0 >= $y0 - 0.01 && $v1 <= $y1 + 0.01}]
        set depth [expr {$along_x ? $v1 - $v0 : $u1 - $u0}]
        if {!($along_x || $along_y)} {
            lappend problems [format "%s strip (%.1f, %.1f) is not along an edge of its SRAM" $key $u0 $v0]
        } elseif {$depth < 14.99 || $depth > 20.01} {
            lappend problems [format "%s strip (%.1f, %.1f) is %.2f um wide" $key $u0 $v0 $depth]
        }
    }
}
foreach key $expected {
    if {![dict exists $strips $key]} {
        lappend problems "$key has no strip region"
    }
}
verdict [expr {[llength $problems] == 0}] "register strips" [expr {[llength $problems] ? [first_names $problems] : \
    [format "%d strips, each 15 to 20 um wide along an edge of its SRAM" \
         [tcl::mathop::+ {*}[lmap {key list} $strips {llength $list}]]]}]

# Soft blockages over the channels, apart from the strips
# The channels are sampled on a 2 um grid, and a point that neither a soft blockage nor a strip covers is bare.
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [box_um [$blockage getBBox]]
    }
}
set covers $soft
dict for {key list} $strips {
    lappend covers {*}$list
}
set bare {}
set least {}
foreach {name area outer owners width} $channels {
    lassign $area x0 y0 x1 y1
    set near {}
    foreach cover $covers {
        lassign $cover u0 v0 u1 v1
        if {$u0 < $x1 && $x0 < $u1 && $v0 < $y1 && $y0 < $v1} {
            lappend near $cover
        }
    }
    set points 0
    set open 0
    for {set x [expr {$x0 + 1.0}]} {$x < $x1} {set x [expr {$x + 2.0}]} {
        for {set y [expr {$y0 + 1.0}]} {$y < $y1} {set y [expr {$y + 2.0}]} {
            incr points
            set hit 0
            foreach cover $near {
                lassign $cover u0 v0 u1 v1
                if {$x >= $u0 && $x <= $u1 && $y >= $v0 && $y <= $v1} {
                    set hit 1
                    break
                }
            }
            if {!$hit} {
                incr open
            }
        }
    }
    set share [expr {100.0 * ($points - $open) / max($points, 1)}]
    if {$share < 99.0} {
        lappend bare [format "%s %.0f%%" $name $share]
    }
    if {$least eq "" || $share < [lindex $least 1]} {
        set least [list $name $share]
    }
}
verdict [expr {[llength $bare] == 0}] "channel blockages" [expr {[llength $bare] ? \
    "not covered by soft blockages or strips: [join $bare {, }]" : \
    [format "%d soft blockages and the strips cover every channel (least %.0f%%, %s)" \
         [llength $soft] [lindex $least 1] [lindex $least 0]]}]

# Cells in the channels
# A channel holds taps, ties and, within 20 um of its SRAMs, their wrapper cells, the drivers of their pins and
# buffer trees that end only at wrapper cells (scan enable, long wires to the wrapper registers). The north channel above local bank k may also hold the north input path
# to that bank's write port (the lt_* port buffers, the north input registers and the logic between them and the
# wrapper), and the south channel the reorder write path to any reorder bank's write port. The channels beside
# and between the banks hold nothing else.
set flop_pattern {^sky130_fd_sc_hd__s?e?df}
set wrapper {}
set macro_key {}
foreach key $expected {
    set name [[dict get $macros $key] getName]
    dict set wrapper $key [string range $name 0 [string last . $name]]
    dict set macro_key [dict get $macros $key] $key
}

proc is_flop {inst} {
    return [regexp $::flop_pattern [[$inst getMaster] getName]]
}

# SRAM whose wrapper holds an instance, or ""
proc wrapper_of {inst} {
    if {[dict exists $::macro_key $inst]} {
        return [dict get $::macro_key $inst]
    }
    dict for {key prefix} $::wrapper {
        if {[string first $prefix [$inst getName]] == 0} {
            return $key
        }
    }
    return ""
}

# Flops whose D input an instance reaches through combinational cells alone
proc reached_flops {inst} {
    if {[info exists ::reached($inst)]} {
        return $::reached($inst)
    }
    set found {}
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
                    if {[dict exists $visited $target]} continue
                    dict set visited $target 1
                    if {[is_flop $target]} {
                        if {[[$load getMTerm] getName] eq "D"} {
                            lappend found $target
                        }
                    } elseif {![[$target getMaster] isBlock]} {
                        lappend next $target
                    }
                }
            }
        }
        set front $next
    }
    set ::reached($inst) $found
    return $found
}

# Write registers of the wrappers that an instance feeds, directly or through one register of its own
proc fed_write_ports {inst} {
    set keys {}
    set flops [reached_flops $inst]
    foreach flop $flops {
        set key [wrapper_of $flop]
        if {$key ne "" && [string match write_* [string range [$flop getName] [string length [dict get $::wrapper $key]] end]]} {
            dict set keys $key 1
        } elseif {$key eq "" && $flop ne $inst} {
            foreach further [reached_flops $flop] {
                set key [wrapper_of $further]
                if {$key ne "" && [string match write_* [string range [$further getName] [string length [dict get $::wrapper $key]] end]]} {
                    dict set keys $key 1
                }
            }
        }
    }
    return [dict keys $keys]
}

# True when an lt_* port reaches the data inputs of an instance through combinational cells and at most one flop
proc from_north_port {inst {registers 1}} {
    set visited [dict create $inst 1]
    set front [list $inst]
    for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[is_flop $cell] && [[$iterm getMTerm] getName] ne "D"} continue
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
                if {[is_flop $source]} {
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

# Distance in um from an instance to an SRAM's box
proc distance_to {inst key} {
    lassign [dict get $::boxes $key] x0 y0 x1 y1
    lassign [box_um [$inst getBBox]] u0 v0 u1 v1
    return [expr {hypot(max(0.0, max($x0 - $u1, $u0 - $x1)), max(0.0, max($y0 - $v1, $v0 - $y1)))}]
}

# True for a buffer whose loads are all wrapper cells, SRAMs or such buffers, as a buffer tree on a wrapper's scan
# enable or a long wire to its registers is; antenna diodes on its nets aside
proc wrapper_buffer {inst {depth 0}} {
    if {$depth > 6 || ![regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} {
        return 0
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getBTerms]]} {
            return 0
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set target [$load getInst]
            # An antenna diode is no load of the tree: the antenna repair hangs them on nets into the SRAMs
            if {[[$target getMaster] getType] eq "CORE_ANTENNACELL"} continue
            incr loads
            if {[wrapper_of $target] eq "" && ![wrapper_buffer $target [expr {$depth + 1}]]} {
                return 0
            }
        }
    }
    return [expr {$loads > 0}]
}

# Why an instance may sit in a channel, or ""
# On the final database (one with fill), fill, antenna diodes, clock-tree cells and the buffers of the repairs
# after placement go where their nets need them, so they are counted apart and not judged.
set final_database 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        set final_database 1
        break
    }
}

proc later_cell {inst} {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return [regexp {^(load_slew|wire|hold|rebuffer|split|eco_)} [$inst getName]]
}

proc channel_role {inst name owners} {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [string match *conb* [$master getName]]} {
        return tie
    }
    foreach owner $owners {
        if {[distance_to $inst $owner] > 20.0} continue
        if {[wrapper_of $inst] eq $owner} {
            return wrapper
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [$load getInst] eq [dict get $::macros $owner]} {
                    return "pin buffer"
                }
            }
        }
        if {[wrapper_buffer $inst]} {
            return wrapper
        }
    }
    if {[regexp {^L(\d) north$} $name -> bank]} {
        if {"L$bank" in [fed_write_ports $inst] && [from_north_port $inst]} {
            return north
        }
    } elseif {[regexp {^R\d south$} $name]} {
        if {[llength [lsearch -all -inline -glob [fed_write_ports $inst] R*]]} {
            return south
        }
    }
    if {$::final_database && [later_cell $inst]} {
        return later
    }
    return ""
}

set strays {}
set unplaced {}
set roles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y > $band_bottom && $y < $band_top} continue
    foreach {name area outer owners width} $channels {
        lassign $area x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set role [channel_role $inst $name $owners]
        if {$role eq ""} {
            lappend strays "[$inst getName] ($name)"
        } else {
            dict incr roles $role
        }
    }
}
if {[llength $unplaced]} {
    verdict 0 "channel cells" "[llength $unplaced] cells not placed, so the channels cannot be judged"
} else {
    set counts [join [lmap role {tie wrapper "pin buffer" north south later} {
        format "%d %s" [expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}] \
            [dict get {tie "taps and ties" wrapper "wrapper cells" "pin buffer" "SRAM pin drivers"
                north "north input path cells" south "reorder write path cells"
                later "fill, diode, clock-tree and later repair cells"} $role]
    }] {, }]
    verdict [expr {[llength $strays] == 0}] "channel cells" [expr {[llength $strays] ? \
        "[llength $strays] other cells in the channels: [first_names $strays]" : "only $counts"}]
}

# Wrapper registers beside their SRAM
set far {}
set per_wrapper {}
set unplaced_registers 0
set registers 0
set farthest 0.0
foreach inst [$block getInsts] {
    if {![regexp $flop_pattern [[$inst getMaster] getName]]} continue
    foreach key $expected {
        if {[string first [dict get $wrapper $key] [$inst getName]] != 0} continue
        incr registers
        dict incr per_wrapper $key
        if {![$inst isPlaced]} {
            incr unplaced_registers
            continue
        }
        lassign [dict get $boxes $key] x0 y0 x1 y1
        lassign [box_um [$inst getBBox]] u0 v0 u1 v1
        set distance [expr {hypot(max(0.0, max($x0 - $u1, $u0 - $x1)), max(0.0, max($y0 - $v1, $v0 - $y1)))}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > 20.0} {
            lappend far [list [$inst getName] $distance]
        }
    }
}
set missing [lmap key $expected {if {[dict exists $per_wrapper $key]} continue; set key}]
if {[llength $missing]} {
    verdict 0 "wrapper registers" "no registers found for [join $missing {, }]"
} elseif {$unplaced_registers} {
    verdict 0 "wrapper registers" "$unplaced_registers of $registers not placed"
} else {
    verdict [expr {[llength $far] == 0}] "wrapper registers" [expr {[llength $far] ? \
        "[llength $far] of $registers farther than 20 um from their SRAM: [first_names [lmap entry [lsort -real -decreasing -index 1 $far] {format "%s %.1f um" {*}$entry}]]" : \
        [format "%d registers, farthest %.1f um from its SRAM (20 um)" $registers $farthest]}]
}

# Pins
# Each port's side by name; the counts are those of the floorplan's pin table.
proc side_of {name} {
    switch -regexp -- $name {
        {^(rx\d_|rxclk\d$|rst_rx\d_n$|scan_clk_rx$)} { return west }
        {^tx_} { return east }
        {^(lt_|clk_core$|scan_clk_core$|rst_core_n$)} { return north }
        {^(ahb_|clk_fab$|scan_clk_fab$|rst_fab_n$|scan_(en|in|out)|test_mode$)} { return south }
    }
    return none
}

set pin_counts {west 157 north 166 east 169 south 124}
set max_level [[$tech findLayer met4] getRoutingLevel]
set pins {}
set high_pins {}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [side_of $name]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        lappend shapes {*}[$bpin getBoxes]
    }
    if {![llength $shapes]} {
        lappend misplaced "$name has no pin"
        continue
    }
    set shape [lindex $shapes 0]
    foreach shape_box $shapes {
        if {[[$shape_box getTechLayer] getRoutingLevel] > $max_level} {
            lappend high_pins "$name on [[$shape_box getTechLayer] getName]"
        }
    }
    lassign [box_um $shape] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$x0 <= $die_left} {
        set edge west
    } elseif {$x1 >= $die_right} {
        set edge east
    } elseif {$y1 >= $die_top} {
        set edge north
    } elseif {$y0 <= $die_bottom} {
        set edge south
    } else {
        set edge inside
    }
    if {$edge ne $side} {
        lappend misplaced "$name on $edge (planned $side)"
        continue
    }
    dict lappend pins $side [list $name $x $y]
}

# West: the band, lanes stacked with lane 0 at the top
set problems {}
set lane_low {}
set lane_high {}
foreach pin [dict get $pins west] {
    lassign $pin name x y
    if {$y < $band_bottom || $y > $band_top} {
        lappend problems "$name outside the band"
    }
    if {[regexp {^(?:rx|rxclk|rst_rx)(\d)} $name -> lane]} {
        dict set lane_low $lane [expr {[dict exists $lane_low $lane] ? min([dict get $lane_low $lane], $y) : $y}]
        dict set lane_high $lane [expr {[dict exists $lane_high $lane] ? max([dict get $lane_high $lane], $y) : $y}]
    }
}
foreach lane {0 1 2} {
    set next [expr {$lane + 1}]
    if {![dict exists $lane_low $lane] || ![dict exists $lane_high $next] ||
        [dict get $lane_low $lane] <= [dict get $lane_high $next]} {
        lappend problems "lane $lane is not above lane $next"
    }
}
lappend problems {*}[lsearch -all -inline -glob $misplaced "*planned west*"]
set count [llength [dict get $pins west]]
if {$count != [dict get $pin_counts west]} {
    lappend problems "$count pins, planned [dict get $pin_counts west]"
}
verdict [expr {[llength $problems] == 0}] "pins west" [expr {[llength $problems] ? [first_names $problems] : \
    [format "%d pins in the band (y %.1f to %.1f um), lanes 0 to 3 from the top" $count $band_bottom $band_top]}]

# East: the band
set problems [lsearch -all -inline -glob $misplaced "*planned east*"]
foreach pin [dict get $pins east] {
    lassign $pin name x y
    if {$y < $band_bottom || $y > $band_top} {
        lappend problems "$name outside the band"
    }
}
set count [llength [dict get $pins east]]
if {$count != [dict get $pin_counts east]} {
    lappend problems "$count pins, planned [dict get $pin_counts east]"
}
verdict [expr {[llength $problems] == 0}] "pins east" [expr {[llength $problems] ? [first_names $problems] : \
    "$count pins in the band"}]

# North: clk_core at the centre, lt_data word k above local bank k
set problems [lsearch -all -inline -glob $misplaced "*planned north*"]
set clock_offset ""
foreach pin [dict get $pins north] {
    lassign $pin name x y
    if {$name eq "clk_core"} {
        set clock_offset [expr {$x - $centre_x}]
        if {abs($clock_offset) > 50.0} {
            lappend problems [format "clk_core %.1f um from the centre" $clock_offset]
        }
    }
    if {[regexp {^lt_data\[(\d+)\]$} $name -> bit]} {
        lassign [dict get $boxes L[expr {$bit / 32}]] x0 - x1 -
        if {$x < $x0 || $x > $x1} {
            lappend problems "$name not above L[expr {$bit / 32}]"
        }
    }
}
if {$clock_offset eq ""} {
    lappend problems "no clk_core pin"
}
set count [llength [dict get $pins north]]
if {$count != [dict get $pin_counts north]} {
    lappend problems "$count pins, planned [dict get $pin_counts north]"
}
verdict [expr {[llength $problems] == 0}] "pins north" [expr {[llength $problems] ? [first_names $problems] : \
    [format "%d pins, clk_core %.1f um from the centre, lt_data above its local banks" $count $clock_offset]}]

# South: the bottom centre gap
set problems [lsearch -all -inline -glob $misplaced "*planned south*"]
lassign [dict get $boxes R1] - - gap_left -
lassign [dict get $boxes R2] gap_right - - -
foreach pin [dict get $pins south] {
    lassign $pin name x y
    if {$x < $gap_left || $x > $gap_right} {
        lappend problems "$name outside the centre gap"
    }
}
set count [llength [dict get $pins south]]
if {$count != [dict get $pin_counts south]} {
    lappend problems "$count pins, planned [dict get $pin_counts south]"
}
verdict [expr {[llength $problems] == 0}] "pins south" [expr {[llength $problems] ? [first_names $problems] : \
    [format "%d pins in the bottom centre gap (x %.1f to %.1f um)" $count $gap_left $gap_right]}]

set unplanned [lsearch -all -inline -glob $misplaced "*planned none*"]
verdict [expr {[llength $unplanned] == 0}] "pin plan" [expr {[llength $unplanned] ? \
    "ports with no planned side: [first_names $unplanned]" : "every port has a planned side"}]

# Routing layers
# The flow's set_routing_layers is kept in the database, which is where the router will read it.
set min_level [$block getMinRoutingLayer]
set top_level [$block getMaxRoutingLayer]
if {$top_level < 1} {
    verdict 0 "routing layers" "the database holds no routing layer setting"
} else {
    set lowest [[$tech findRoutingLayer $min_level] getName]
    set highest [[$tech findRoutingLayer $top_level] getName]
    verdict [expr {$lowest eq "met1" && $highest eq "met4"}] "routing layers" "signal routing on $lowest to $highest (met1 to met4)"
}
verdict [expr {[llength $high_pins] == 0}] "pin layers" [expr {[llength $high_pins] ? [first_names $high_pins] : \
    "no pin above met4"}]

# Scan flops and their enable
# SCE must reach the scan_en port through buffers alone.
proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)} [[$inst getMaster] getName]]
}

proc source_port {net clock} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer $inst] || $clock && [string match *clkinv* $master]} {
            set input A
        } elseif {$clock && [string match *sdlclkp* $master]} {
            set input CLK
        } elseif {$clock && [string match *mux2* $master]} {
            set input A0
        } else {
            return ""
        }
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

set plain {}
set scan_flops {}
set latches {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s(e)?df} $master]} {
        lappend scan_flops $inst
    } elseif {[regexp $flop_pattern $master]} {
        lappend plain [$inst getName]
    } elseif {[regexp {^sky130_fd_sc_hd__dl[xr]} $master]} {
        lappend latches [$inst getName]
    }
}
verdict [expr {[llength $scan_flops] > 0 && [llength $plain] == 0 && [llength $latches] == 0}] "scan flops" \
    [expr {[llength $plain] + [llength $latches] ? \
        "[llength $plain] plain flops and [llength $latches] latches: [first_names [concat $plain $latches]]" : \
        "[llength $scan_flops] flops, every one sky130_fd_sc_hd__sdf*"}]

set enable_ok {}
set off_enable {}
foreach inst $scan_flops {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL"} {
        lappend off_enable "[$inst getName] (open)"
        continue
    }
    set key [$net getName]
    if {![dict exists $enable_ok $key]} {
        dict set enable_ok $key [expr {[source_port $net 0] eq "scan_en"}]
    }
    if {![dict get $enable_ok $key]} {
        lappend off_enable [$inst getName]
    }
}
verdict [expr {[llength $off_enable] == 0}] "scan enable" [expr {[llength $off_enable] ? \
    "[llength $off_enable] SCE pins not on scan_en: [first_names $off_enable]" : \
    "every SCE pin on scan_en or its buffers ([dict size $enable_ok] nets)"}]

# Scan chains
# Until the chains are stitched each flop's SCD holds its own Q, which repair may since have buffered. A database
# where every SCD still does so is not stitched yet, which is a note unless CHECK_STITCHED asks for chains; one
# where only some do is broken.
proc driving_inst {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set holding {}
foreach inst $scan_flops {
    if {[driving_inst [[$inst findITerm SCD] getNet]] eq $inst} {
        lappend holding [$inst getName]
    }
}
set chain_count [expr {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne "" ? $::env(SCAN_CHAINS) : 16}]
set required [expr {[info exists ::env(CHECK_STITCHED)] && $::env(CHECK_STITCHED) eq "1"}]
if {[llength $holding] == [llength $scan_flops]} {
    if {$required} {
        verdict 0 "scan chains" "not stitched: every SCD holds its own Q"
    } else {
        puts "NOTE scan chains: not stitched yet, every one of [llength $scan_flops] SCD pins holds its own Q"
    }
} else {
    # Scan inputs and scan_out ports that a net reaches through buffers
    proc scan_loads {net} {
        set found {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
                lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        return $found
    }

    set problems {}
    if {[llength $holding]} {
        lappend problems "stitched in part, [llength $holding] of [llength $scan_flops] flops still hold their own Q"
    }
    set chained 0
    set domains {}
    set on_chain {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend problems "no scan_in\[$chain\]"
            continue
        }
        set loads [scan_loads [$port getNet]]
        set last ""
        set clocks {}
        while {[llength $loads] == 1 && ![string match scan_out* [lindex $loads 0]] &&
               ![dict exists $on_chain [lindex $loads 0]]} {
            set last [lindex $loads 0]
            dict set on_chain $last $chain
            incr chained
            set clock_pin [$last findITerm CLK]
            if {$clock_pin eq "NULL"} {
                set clock_pin [$last findITerm CLK_N]
            }
            set clock_net [$clock_pin getNet]
            set clock_key [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
            if {![dict exists $domains $clock_key]} {
                dict set domains $clock_key [expr {$clock_net eq "NULL" ? "" : [source_port $clock_net 1]}]
            }
            dict set clocks [dict get $domains $clock_key] 1
            set loads [scan_loads [[$last findITerm Q] getNet]]
        }
        set from [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]
        if {[llength $loads] == 1 && [dict exists $on_chain [lindex $loads 0]]} {
            lappend problems "chain $chain loops back after $from"
        } elseif {$loads ne [list "scan_out\[$chain\]"]} {
            lappend problems "chain $chain breaks after $from"
        } elseif {[dict size $clocks] != 1 || [dict keys $clocks] eq ""} {
            lappend problems "chain $chain spans clocks [join [lmap clock [dict keys $clocks] {expr {$clock eq "" ? "unknown" : $clock}}] {, }]"
        } elseif {[string match *stage1* [$last getName]]} {
            lappend problems "chain $chain ends on [$last getName]"
        }
    }
    for {set chain $chain_count} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        lappend problems "scan_in\[$chain\] beyond SCAN_CHAINS $chain_count"
    }
    if {$chained != [llength $scan_flops]} {
        lappend problems "$chained of [llength $scan_flops] flops on a chain"
    }
    verdict [expr {[llength $problems] == 0}] "scan chains" [expr {[llength $problems] ? [first_names $problems] : \
        "$chain_count chains, $chained flops, each chain in one clock domain, none ending on a synchronizer's first stage"}]
}

puts "floorplan check: [expr {$failures ? "$failures failed" : "passed"}] on $database"
exit [expr {$failures ? 1 : 0}]
