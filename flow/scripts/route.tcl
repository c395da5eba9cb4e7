# Routing: global route, repair on its parasitics, antenna repair, detailed route
source [file join [file dirname [info script]] load.tcl]
set script_dir [file dirname [info script]]
source [file join $script_dir eco_route.tcl]

# Both corners; the SRAM has a typical view only, which stands for both
read_db $::env(PREVIOUS_DB)
set block [ord::get_db_block]
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB_RUN)
read_liberty -corner fast $::env(LIB_FAST)
read_liberty -corner fast $::env(SRAM_LIB_RUN)
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}

# Layers
# Signals stay on met1 to met4, and met5 carries only the supply straps. The capacity adjustments are lower
# than the placement estimate's (0.6 to 0.15), at values with which flat sky130 blocks with SRAMs have routed.
set_routing_layers -signal met1-met4 -clock met3-met4
foreach layer {met1 met2 met3 met4} adjustment $::env(ROUTE_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# conb_1 beside some cells breaks npc.2, so it keeps one site clear on each side in every legalization here
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
hold_strip_cells

# Clock trunks at the default rule
# Trunks routed at double width and then repaired for antennas without their rule (which the repair's reroute
# needs, GRT-0183) came out of the incremental routes in pieces: ten trunk and feed nets were open in the first
# signed-off layout (run 11). They are routed at the default width from the start.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Global route
# More gcells over capacity than ROUTE_CONGESTED_GCELLS stop the stage before detailed routing.
# After the tree of commit 8884f3d, two gcells of the register strip above the north-east SRAM stayed over
# capacity after 100 iterations, until the tree stage cleared the SRAMs' pin edges of cells that don't belong there.
# The router writes its congestion report only when some gcell is over.
file delete [file join $stage_dir congestion.rpt]
global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file [file join $stage_dir congestion.rpt]
set congested 0
if {[file exists [file join $stage_dir congestion.rpt]]} {
    set handle [open [file join $stage_dir congestion.rpt]]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr congested
        }
    }
    close $handle
}
puts "global route: $congested gcells over capacity"
if {$congested > $::env(ROUTE_CONGESTED_GCELLS)} {
    error "global route left $congested gcells over capacity (at most $::env(ROUTE_CONGESTED_GCELLS))"
}

# Antennas
# The SRAM inputs carry a gate area in the run-time LEF, so nets into them are repaired too. A round's reroute
# can go over capacity in the hot spots (GRT-0232), so it may leave overflow there for the detailed router.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin 30 -allow_congestion
if {[catch {check_placement -verbose} message]} {
    error "placement is not legal after antenna repair: $message"
}
check_antennas -report_file [file join $stage_dir antenna_global.txt]

# Timing at ss on global-route parasitics, for the record
# Repair waits for the ECO stage on extracted parasitics: the resizer's incremental reroute here stopped on the
# crowded gcells along the north SRAM row's pin edge (GRT-0232), where global routing needs 30 minutes to clear.
estimate_parasitics -global_routing
report_clock_slack [file join $stage_dir slack_global.txt]
report_worst_slack -min -digits 3 >> [file join $stage_dir slack_global.txt]

# Detailed route
set route_arguments [list -output_drc [file join $stage_dir drc.rpt] -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_arguments
if {![design_is_routed]} {
    error "nets left unrouted"
}
global_connect
require_supplies
write_db [file join $stage_dir $top.routed.odb]
set trunks_low [trunk_low_wire]

# Antennas left after detailed routing
# Each round adds diodes and jumpers and routes again incrementally. A diode raises the limit by 400 for each um2 of
# its diffusion (0.43 um2), so a net far over its limit is buffered instead, in up to two more rounds: each gate
# input on it gets a buf_8 of its own beside it.
set report [file join $stage_dir antenna_routed.txt]
set antenna_nets [check_antennas -report_file $report]
set rounds 0
while {$antenna_nets && $rounds < $::env(ANTENNA_ROUTED_ROUNDS) + 2} {
    incr rounds
    if {$rounds <= $::env(ANTENNA_ROUTED_ROUNDS)} {
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion
    } else {
        buffer_antenna_nets [antenna_nets $report]
    }
    detailed_route {*}$route_arguments
    set report [file join $stage_dir antenna.txt]
    set antenna_nets [check_antennas -report_file $report]
    puts "antenna round $rounds: $antenna_nets nets"
}
if {![design_is_routed]} {
    error "nets left unrouted after antenna repair"
}
global_connect
require_supplies
write_db [file join $stage_dir $top.odb]

# Summary: router markers, antenna nets and slack on global-route parasitics
set markers 0
if {[file exists [file join $stage_dir drc.rpt]]} {
    set handle [open [file join $stage_dir drc.rpt]]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $handle
}
set handle [open [file join $stage_dir summary.txt] w]
puts $handle "congested gcells    $congested after global route"
puts $handle "router markers      $markers"
puts $handle "antenna nets        $antenna_nets (after $rounds rounds of repair on the routed wires)"
puts $handle "trunks below met3   [dict size $trunks_low] after detailed routing, [dict size [trunk_low_wire]] at the end"
close $handle

# Trunks below met3
# Global routing puts some trunk segments on met1 and met2 although the clock nets are held to met3 and met4: in
# run 17 eleven trunks came out of the first detailed route with 64 to 1,299 um there, along the east channel
# beside reorder bank 3 and the centre gap, where half the gcells had met3 and met4 in full use. The list is kept
# for the record; the stage does not stop on it, since every run so far would stop here.
set handle [open [file join $stage_dir trunks.txt] w]
dict for {name length} [trunk_low_wire] {
    puts $handle [format "%-50s %8.1f um on met1 and met2" $name $length]
}
close $handle
