# Floorplan: outline, SRAM rows, register strips, channel blockages, pins and taps
source [file join [file dirname [info script]] load.tcl]
read_stage $::env(PREVIOUS_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.46
set row_height 2.72

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap {value pitch {offset 0.0}} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Outline
lassign $::env(DIE_SIZE) die_width die_height
set margin_x [expr {4 * $row_height}]
set margin_y [expr {4 * $row_height}]
set margin_x [snap $margin_x $site_width]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_tracks
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# SRAM rows
# Local banks L0 to L3 along the top, mirrored so that the write port faces the north edge and the read port the
# band; reorder banks R0 to R3 along the bottom, upright, write port to the south edge. Each row holds an even
# pair and an odd pair with a 60 um channel around and between the banks, and the centre gap between the pairs.
set channel 60.0
set sram_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

proc bank_of {name} {
    if {![regexp {\[(\d+)\][^\[]*$} [string map {\\ {}} $name] -> bank]} {
        error "no bank index in SRAM instance $name"
    }
    return $bank
}

set banks {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $::env(SRAM_LOCAL_PATTERN) $name]} {
        set store local
    } elseif {[string match $::env(SRAM_PEER_PATTERN) $name]} {
        set store peer
    } else {
        error "SRAM $name belongs to neither store"
    }
    set key $store,[bank_of $name]
    if {[dict exists $banks $key]} {
        error "two SRAMs for $key"
    }
    dict set banks $key $inst
}
if {[dict size $banks] != 8} {
    error "expected 8 SRAMs, found [dict size $banks]"
}

# Left edges from the die edges: even pair from the west, odd pair from the east, on the site grid
set left(0) [expr {$channel}]
set left(1) [expr {$left(0) + $sram_width + $channel}]
set left(3) [expr {$die_width - $channel - $sram_width}]
set left(2) [expr {$left(3) - $channel - $sram_width}]
foreach bank {0 1 2 3} {
    set left($bank) [snap $left($bank) $site_width $core_left]
}

# Band edges just above a multiple of 6.9 um (the GCell grid), 60 um or more from the die edge
# The macro's obstruction reaches 0.62 um inside each edge, so an edge more than 0.62 um above a grid line puts
# obstruction into the GCell row beyond it and closes that row's vertical exits. At 0.8 um the reorder row shut its
# read-port strips, and the tile-store row left its pin row 1 or 2 vertical tracks a GCell, with 7 GCells over
# capacity and 13 SRAM input nets detoured by up to 1.2 mm (run 27). The pins of the tile-store row reach 0.46 um
# below its edge at 0.6 um, so they stay in the free row.
set grid 6.9
set top_edge(local) [expr {floor(($die_height - $channel - 0.6) / $grid) * $grid + 0.6}]
set top_edge(peer) [expr {ceil(($channel + $sram_height - 0.5) / $grid) * $grid + 0.5}]

# A macro within 14 um of the core edge goes flush with it, since a shorter row gets no tap
proc flush {low high low_limit high_limit size} {
    if {$low - $low_limit < 14.0} {
        return $low_limit
    }
    if {$high_limit - $high < 14.0} {
        return [expr {$high_limit - $size}]
    }
    return $low
}

set sram_boxes {}
foreach store {local peer} orient {MX R0} {
    foreach bank {0 1 2 3} {
        set inst [dict get $banks $store,$bank]
        set x [flush $left($bank) [expr {$left($bank) + $sram_width}] $core_left $core_right $sram_width]
        set y [expr {$top_edge($store) - $sram_height}]
        set y [flush $y $top_edge($store) $core_bottom $core_top $sram_height]
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        dict set sram_boxes $store,$bank [list $x $y [expr {$x + $sram_width}] [expr {$y + $sram_height}]]
        puts [format "sram %-6s bank %d  %-40s %s at (%.2f, %.2f)" $store $bank [$inst getName] $orient $x $y]
    }
}

# Legal macros: inside the core, on the manufacturing grid, no overlap
set grid_dbu [expr {round([$tech getManufacturingGrid])}]
dict for {key box} $sram_boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_left || $y0 < $core_bottom || $x1 > $core_right || $y1 > $core_top} {
        error "SRAM $key outside the core"
    }
    if {[dbu $x0] % $grid_dbu || [dbu $y0] % $grid_dbu} {
        error "SRAM $key off the manufacturing grid"
    }
    dict for {other box2} $sram_boxes {
        if {$other eq $key} continue
        lassign $box2 u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            error "SRAMs $key and $other overlap"
        }
    }
}

# Rows and taps around the macros
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 1.0 -halo_width_y 1.0 \
    -row_min_width 14.0

# Register strips
# Each wrapper's registers sit in strips along the macro edges that carry its pins, 15 to 20 um wide, so that
# every address, data and enable pin has its register within 20 um.
set strip [expr {7 * $row_height}]
set reach 10.0
set strip_boxes {}
dict for {key inst} $banks {
    lassign [dict get $sram_boxes $key] x0 y0 x1 y1
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[string match clk* [[$iterm getMTerm] getName]]} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[string match *conb* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} continue
        set pin [$iterm getBBox]
        set px [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
        set py [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        if {abs($py - $y0) < 1.5} {
            dict lappend sides south $px
        } elseif {abs($py - $y1) < 1.5} {
            dict lappend sides north $px
        } elseif {abs($px - $x0) < 1.5} {
            dict lappend sides west $py
        } elseif {abs($px - $x1) < 1.5} {
            dict lappend sides east $py
        }
    }
    set boxes {}
    dict for {side positions} $sides {
        set low [expr {max([tcl::mathfunc::min {*}$positions] - $reach, [expr {$side in {north south} ? $x0 : $y0}])}]
        set high [expr {min([tcl::mathfunc::max {*}$positions] + $reach, [expr {$side in {north south} ? $x1 : $y1}])}]
        switch $side {
            south { lappend boxes [list $low [expr {$y0 - $strip}] $high $y0] }
            north { lappend boxes [list $low $y1 $high [expr {$y1 + $strip}]] }
            west  { lappend boxes [list [expr {$x0 - $strip}] $low $x0 $high] }
            east  { lappend boxes [list $x1 $low [expr {$x1 + $strip}] $high] }
        }
    }
    dict set strip_boxes $key $boxes

    # The region is named after the wrapper; its registers join it after global placement, which mishandles
    # regions (it averages their overflow with the main one and starts timing-driven repair on a blob)
    set wrapper [string range [$inst getName] 0 end-[string length .macro]]
    set region [odb::dbRegion_create $block $wrapper]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign $box b0 b1 b2 b3
        odb::dbBox_create $region [dbu $b0] [dbu $b1] [dbu $b2] [dbu $b3]
    }
    puts [format "strip %-8s sides %s" $key [dict keys $sides]]
}

# Channel blockages
# Soft blockages cover every part of the channels around the banks that no register strip takes, so that the
# router has them; the centre gaps and the band stay open. Placement ignores soft blockages, so the placement
# stage holds the channels beside and between the banks with hard copies of these.
proc blockage {x0 y0 x1 y1} {
    if {$x1 - $x0 < 1.0 || $y1 - $y0 < 1.0} return
    set blockage [odb::dbBlockage_create $::block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setSoft
}

# The parts of a box outside a list of boxes
proc uncovered {box holes} {
    lassign $box x0 y0 x1 y1
    foreach hole $holes {
        lassign $hole u0 v0 u1 v1
        if {$u0 >= $x1 || $u1 <= $x0 || $v0 >= $y1 || $v1 <= $y0} continue
        set rest [lrange $holes 1 end]
        set pieces {}
        lappend pieces [list $x0 $y0 $x1 [expr {max($y0, $v0)}]]
        lappend pieces [list $x0 [expr {min($y1, $v1)}] $x1 $y1]
        lappend pieces [list $x0 [expr {max($y0, $v0)}] [expr {max($x0, $u0)}] [expr {min($y1, $v1)}]]
        lappend pieces [list [expr {min($x1, $u1)}] [expr {max($y0, $v0)}] $x1 [expr {min($y1, $v1)}]]
        set result {}
        foreach piece $pieces {
            lassign $piece p0 q0 p1 q1
            if {$p1 - $p0 > 0.01 && $q1 - $q0 > 0.01} {
                lappend result {*}[uncovered $piece $holes]
            }
        }
        return $result
    }
    return [list $box]
}

set strips_all {}
dict for {key boxes} $strip_boxes {
    lappend strips_all {*}$boxes
}
set channels {}
foreach store {local peer} {
    lassign [dict get $sram_boxes $store,0] - row_bottom - row_top
    if {$store eq "local"} {
        set low $row_bottom
        set high $core_top
    } else {
        set low $core_bottom
        set high $row_top
    }
    set edges {}
    foreach bank {0 1 2 3} {
        lassign [dict get $sram_boxes $store,$bank] x0 y0 x1 y1
        lappend edges $x0 $x1
        if {$store eq "local"} {
            lappend channels [list $x0 $y1 $x1 $core_top]
        } else {
            lappend channels [list $x0 $core_bottom $x1 $y0]
        }
    }
    lassign $edges a0 a1 b0 b1 c0 c1 d0 d1
    lappend channels [list $core_left $low $a0 $high] [list $a1 $low $b0 $high] \
        [list $c1 $low $d0 $high] [list $d1 $low $core_right $high]
}
foreach channel $channels {
    foreach piece [uncovered $channel $strips_all] {
        blockage {*}$piece
    }
}
puts "blockages [llength [$block getBlockages]] soft, over [llength $channels] channels"

# Pins
# West: the four lanes stacked over the band, lane 0 at the top, each lane's clock in the middle of its group and
# scan_clk_rx between lanes 1 and 2. North: lt_data word k above local bank k, bit by bit over its din0 pins;
# the clocks, reset and the rest of the north port in the top centre gap. East: the tx port over the band.
# South: AHB-Lite, fabric clocks and reset, and the test pins in the bottom centre gap.
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] $bterm
}

proc ports_matching {pattern} {
    set found {}
    foreach name [dict keys $::ports] {
        if {[regexp "^$pattern$" $name]} {
            lappend found $name
        }
    }
    return [lsort -dictionary $found]
}

proc bus {name} {
    return [ports_matching "$name\\\[\\d+\\\]"]
}

set placed {}
proc pin_at {name layer x y} {
    if {![dict exists $::ports $name]} {
        error "no port $name"
    }
    if {[dict exists $::placed $name]} {
        error "port $name placed twice"
    }
    if {$layer eq "met2"} {
        set x [snap $x 0.46 0.23]
        set size {0.28 1.0}
    } else {
        set y [snap $y 0.68 0.34]
        set size {1.0 0.30}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    dict set ::placed $name [list $x $y]
}

# Spread pins evenly over a segment of one edge, in the order given
proc spread {names edge low high} {
    set count [llength $names]
    if {$count == 0} return
    set pitch [expr {($high - $low) / $count}]
    puts [format "pins %-5s %3d at a pitch of %.2f um" $edge $count $pitch]
    if {$pitch < 2.0} {
        error "pins on the $edge edge too close"
    }
    set position [expr {$low + $pitch / 2}]
    foreach name $names {
        switch $edge {
            west  { pin_at $name met3 0 $position }
            east  { pin_at $name met3 $::die_width $position }
            north { pin_at $name met2 $position $::die_height }
            south { pin_at $name met2 $position 0 }
        }
        set position [expr {$position + $pitch}]
    }
}

lassign [dict get $sram_boxes peer,0] - - - band_bottom
lassign [dict get $sram_boxes local,0] - band_top - -
set lane_height [expr {($band_top - $band_bottom) / 4}]
foreach lane {0 1 2 3} {
    set high [expr {$band_top - $lane * $lane_height}]
    set low [expr {$high - $lane_height}]
    set data [bus rx${lane}_data]
    set group [concat [lrange $data 16 end] [bus rx${lane}_ctrl] [list rst_rx${lane}_n rxclk$lane rx${lane}_valid] \
                   [lrange $data 0 15]]
    if {$lane == 1} {
        set low [expr {$low + 4.0}]
        pin_at scan_clk_rx met3 0 [expr {$low - 2.0}]
    } elseif {$lane == 2} {
        set high [expr {$high - 4.0}]
    }
    spread [lreverse $group] west $low $high
}

foreach bank {0 1 2 3} {
    set inst [dict get $banks local,$bank]
    for {set bit 0} {$bit < 32} {incr bit} {
        set pin [[$inst findITerm "din0\[$bit\]"] getBBox]
        pin_at "lt_data\[[expr {32 * $bank + $bit}]\]" met2 [um [expr {([$pin xMin] + [$pin xMax]) / 2}]] $die_height
    }
}
lassign [dict get $sram_boxes local,1] - - gap_left -
lassign [dict get $sram_boxes local,2] gap_right - - -
set centre [expr {$die_width / 2}]
pin_at clk_core met2 $centre $die_height
pin_at scan_clk_core met2 [expr {$centre - 4.6}] $die_height
pin_at rst_core_n met2 [expr {$centre + 4.6}] $die_height
set header [bus lt_header]
spread [concat [lrange $header 0 15] lt_first lt_valid] north [expr {$gap_left + 10}] [expr {$centre - 10}]
spread [concat lt_ready [lrange $header 16 end]] north [expr {$centre + 10}] [expr {$gap_right - 10}]

set east [concat [bus tx_header] tx_first tx_valid tx_ready tx_credit tx_credit_init [bus tx_credit_peer] \
    [bus tx_credit_restart] [bus tx_data]]
spread [lreverse $east] east $band_bottom $band_top

pin_at clk_fab met2 $centre 0
pin_at scan_clk_fab met2 [expr {$centre - 4.6}] 0
pin_at rst_fab_n met2 [expr {$centre + 4.6}] 0
set south_west [concat [bus ahb_haddr] [bus ahb_htrans] [bus ahb_hsize] ahb_hsel ahb_hwrite ahb_hready \
                    [bus ahb_hwdata] scan_en test_mode [lrange [bus scan_in] 0 7]]
set south_east [concat [lrange [bus scan_in] 8 end] [bus scan_out] ahb_hreadyout ahb_hresp ahb_irq [bus ahb_hrdata]]
spread $south_west south $gap_left [expr {$centre - 7.0}]
spread $south_east south [expr {$centre + 7.0}] $gap_right

if {[dict size $placed] != [dict size $ports]} {
    foreach name [dict keys $ports] {
        if {![dict exists $placed $name]} {
            puts "unplaced port $name"
        }
    }
    error "[expr {[dict size $ports] - [dict size $placed]}] ports without a place"
}

# Tie cells, one for each load, placed later beside it
repair_tie_fanout -separation 0.5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 0.5 sky130_fd_sc_hd__conb_1/HI

report_design_area
write_db [file join $stage_dir $top.odb]
