# ECO: abutting cells whose merged npc breaks the 0.27 um npc spacing rule
# The cells' abstracts carry no npc, so the placer abuts cells whose npc shapes, merged, leave a notch under 0.27 um
# (npc.2). The tie cell keeps a site of padding for that reason; run 29's sign-off DRC then found a buf_1 abutting
# an and2_0, with a 0.16 um notch. Each pass here lists the abutting pairs of masters and orientations, has the
# kit's cell layouts judge each pair (npc_pairs.py), and gives one movable cell of every bad pair a site of padding
# on each side, to be legalized and routed again. The stage fails if a bad pair is left after the last pass.
set script_dir [file dirname [info script]]
source [file join $script_dir load.tcl]

read_db $::env(PREVIOUS_DB)
set_routing_layers -signal met1-met4 -clock met3-met4
foreach layer {met1 met2 met3 met4} adjustment $::env(ROUTE_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
hold_strip_cells
set block [ord::get_db_block]
source [file join $script_dir eco_route.tcl]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set passes 3

# Abutting pairs in each row, left to right: instance names and the pair's line for npc_pairs.py
proc abutting_pairs {} {
    set rows {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] eq "UNPLACED"} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set pairs {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        for {set i 0} {$i < [llength $cells] - 1} {incr i} {
            lassign [lindex $cells $i] - left_end left
            lassign [lindex $cells [expr {$i + 1}]] right_start - right
            if {$right_start != $left_end} continue
            set line {}
            foreach inst [list $left $right] {
                set master [$inst getMaster]
                lappend line [$master getName] [$inst getOrient] [format %.3f [expr {double([$master getWidth]) / $::dbu}]]
            }
            lappend line [format %.3f [expr {double([[$left getMaster] getHeight]) / $::dbu}]]
            lappend pairs [list $left $right [join $line]]
        }
    }
    return $pairs
}

# The pairs whose merged npc breaks the rule, judged once for each pair of masters and orientations
proc bad_pairs {pairs name} {
    set kinds {}
    foreach pair $pairs {
        dict set kinds [lindex $pair 2] 1
    }
    set kinds_file [file join $::stage_dir $name.pairs.txt]
    set bad_file [file join $::stage_dir $name.bad.txt]
    set handle [open $kinds_file w]
    puts $handle [join [dict keys $kinds] \n]
    close $handle
    file delete $bad_file
    exec klayout -zz -r [file join $::script_dir npc_pairs.py] -rd gds=$::env(CELL_GDS) -rd pairs=$kinds_file \
        -rd out=$bad_file >@ stdout 2>@ stderr
    if {![file exists $bad_file]} {
        error "eco_npc: npc_pairs.py wrote no $bad_file"
    }
    set bad_kinds {}
    set handle [open $bad_file]
    while {[gets $handle line] >= 0} {
        if {[string trim $line] ne ""} {
            dict set bad_kinds [string trim $line] 1
        }
    }
    close $handle
    puts "eco_npc: [dict size $kinds] kinds of abutting pair, [dict size $bad_kinds] breaking npc.2"
    return [lmap pair $pairs {expr {[dict exists $bad_kinds [lindex $pair 2]] ? $pair : [continue]}}]
}

proc movable {inst} {
    return [expr {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::strip_masters [$inst getName]]
                  && [[$inst getMaster] getType] eq "CORE"}]
}

set summary {}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
for {set pass 1} {1} {incr pass} {
    set bad [bad_pairs [abutting_pairs] pass$pass]
    set line "pass $pass: [llength $bad] abutting pairs break npc.2"
    puts "eco_npc: $line"
    lappend summary $line
    if {![llength $bad]} {
        break
    }
    if {$pass > $passes} {
        foreach pair $bad {
            puts "eco_npc: left [[lindex $pair 0] getName] | [[lindex $pair 1] getName] ([lindex $pair 2])"
        }
        error "eco_npc: [llength $bad] abutting pairs still break npc.2 after $passes passes"
    }

    # The right cell moves where it can, else the left; each gets a site of padding and is shifted a site, so that
    # the repair's legalization places it away from both neighbours
    set before [cell_snapshot]
    global_route -start_incremental
    set moved {}
    foreach pair $bad {
        lassign $pair left right kind
        set inst ""
        foreach candidate [list $right $left] {
            if {[movable $candidate]} {
                set inst $candidate
                break
            }
        }
        if {$inst eq ""} {
            error "eco_npc: neither [$left getName] nor [$right getName] may move ($kind)"
        }
        if {[dict exists $moved [$inst getName]]} continue
        dict set moved [$inst getName] 1
        set_placement_padding -instances [list [$inst getName]] -left 1 -right 1
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$inst eq $right ? $x + $site : $x - $site}] $y
        puts "eco_npc: [$inst getName] ([[$inst getMaster] getName]) moves, beside\
              [[expr {$inst eq $right ? $left : $right}] getName] ($kind)"
    }
    lappend summary "pass $pass: [dict size $moved] cells moved"
    route_changes $before
}

global_connect
require_supplies
write_db [file join $stage_dir $top.odb]
set handle [open [file join $stage_dir summary.txt] w]
puts $handle [join $summary \n]
close $handle
