# Coltsfoot-CMP scan shift mode

set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
}

# A query that finds nothing stops the read, so that no constraint silently drops out
proc matched {objects what} {
    if {![llength $objects]} {
        error "constraint on $what matches nothing"
    }
    return $objects
}

# D pins of the flops that sync_2ff and reset_sync name stage1 (one bit) or stage1[k]
proc synchronizer_inputs {} {
    set pins {}
    foreach cell [get_cells -quiet *.stage1*] {
        if {![regexp {\.stage1(\[\d+\])?(\$[^.]*)?$} [get_full_name $cell]]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                lappend pins $pin
            }
        }
    }
    return [matched $pins "synchronizer first stages"]
}

# Registers of one clock inside one instance of the RTL hierarchy
proc registers_of {clock instance} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        if {[string first $instance. [get_full_name $cell]] == 0} {
            lappend found $cell
        }
    }
    return [matched $found "$clock registers in $instance"]
}

set lanes {0 1 2 3}

# Test clocks, driven in phase from one 25 MHz tester source
foreach name {scan_clk_core scan_clk_rx scan_clk_fab} {
    create_clock -name $name -period 40.0 [get_ports $name]
    set_clock_uncertainty -setup 0.6 [get_clocks $name]
    set_clock_uncertainty -hold 0.05 [get_clocks $name]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Root clock muxes: every functional clock reaches its tree through one clock_mux at its port
set clock_muxes [matched [get_cells -quiet {u_core_clock_mux.mux u_fab_clock_mux.mux g_lane_clock*.u_lane_clock_mux.mux}] \
                     "root clock muxes"]
if {[llength $clock_muxes] != 6} {
    error "expected six root clock muxes, found [llength $clock_muxes]"
}

# Mode
# test_mode high selects the test clock at each root mux (u_core_clock_mux, u_fab_clock_mux,
# g_lane_clock[k].u_lane_clock_mux) and lets every reset port past its reset_sync
set_case_analysis 1 [get_ports test_mode]
# scan_en high: every scan flop takes SCD and every clock gate is forced open
set_case_analysis 1 [get_ports scan_en]
# Drivers and loads
set clock_ports [get_ports {clk_core scan_clk_core rxclk* scan_clk_rx clk_fab scan_clk_fab}]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports $port] < 0} {
        set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $port
    }
}
set_load 0.015 [all_outputs]

# The SRAM's own 0.04 ns limit on address and mask pins is met by no cell at ss, so this limit holds them instead
set_max_transition 0.75 [current_design]

# Every pin of the clock trees: the sign-off's 150 ps at a clock pin at tt, carried to ss by the clock cells' largest
# ss/tt transition ratio (1.91). OpenSTA applies a -clock_path limit to ideal clocks only, so the propagated trees
# are measured against it by the own clock slew check on the routed layout.
set_max_transition -clock_path 0.30 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only. At ss its arcs are taken 2.1 times slower, the top of the cells' ss/tt ratio,
# and at the other corners 10% either way.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram
if {$role eq "slow"} {
    set_timing_derate -late -cell_delay 2.1 $sram
    set_timing_derate -late -cell_check 2.1 $sram
} else {
    set_timing_derate -late -cell_delay 1.10 $sram
}

# Port budgets, 30% of the shift period both ways, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

proc budget {clock inputs outputs} {
    set clock [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max 12.0 $inputs
        set_input_delay {*}$clock -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max 12.0 $outputs
        set_output_delay {*}$clock -min 0.0 $outputs
    }
}

# West: lanes and their resets
budget scan_clk_rx [get_ports {rx*_data* rx*_ctrl* rx*_valid rst_rx*_n}] {}

# North and east
budget scan_clk_core [get_ports {lt_data* lt_header* lt_first lt_valid tx_ready rst_core_n scan_en test_mode}] \
    [get_ports {lt_ready tx_data* tx_header* tx_first tx_valid tx_credit tx_credit_init tx_credit_peer* tx_credit_restart*}]

# South: AHB-Lite and the fabric reset
budget scan_clk_fab [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready rst_fab_n}] \
    [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp ahb_irq}]

# Scan chains: 0 to 10 on the core clock, 11 to 14 on the lane clocks, 15 on the fabric clock
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 11 ? "scan_clk_core" : ($chain < 15 ? "scan_clk_rx" : "scan_clk_fab")}]
    budget $clock [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}

# Resets are timed as inputs here: test_mode takes each port straight to its flops, and the tester holds them.

# Crossings
# The functional crossings carry no data in shift, since every flop takes SCD, but their D paths still exist
# between the three test clock trees. They keep the functional bound and no hold check, so that no hold repair
# lands on a Gray pointer; none is cut.
# First stages of the two-flop synchronizers: Gray pointers both ways, lane status, the fab/core request and
# acknowledge and the resets carried into other domains. The reset_sync flops are also called stage1; their D is
# tied high, so they add no path. Other registers whose names start with stage1 (the framer's) are left out. Only register-launched paths are bounded: with the reset bypass open a reset
# port reaches some first stages directly, and it stays an ordinary shift-mode input.
set first_stages [synchronizer_inputs]
set_max_delay 6.0 -ignore_clock_latency -from [all_registers] -to $first_stages
# no hold check into a synchronizer
set_false_path -hold -from [all_registers] -to $first_stages

# Elastic buffer words: the lane-clock registers are read through the read mux in clk_core, qualified by the
# synchronized write pointer, so they are stable whenever the core uses them.
foreach lane $lanes {
    set words [registers_of scan_clk_rx "g_lane\[$lane\].u_elastic_buffer"]
    set_max_delay 6.0 -ignore_clock_latency -from $words -to [get_clocks scan_clk_core]
    # no hold check on words held stable by the pointer protocol
    set_false_path -hold -from $words -to [get_clocks scan_clk_core]
}

# Fab/core handshake data: held in flops without reset while the four-phase request and acknowledge settle
set configuration [registers_of scan_clk_fab u_register_file]
set_max_delay 6.0 -ignore_clock_latency -from $configuration -to [get_clocks scan_clk_core]
# no hold check on data held across the handshake
set_false_path -hold -from $configuration -to [get_clocks scan_clk_core]
set status [registers_of scan_clk_core u_register_file]
set_max_delay 6.0 -ignore_clock_latency -from $status -to [get_clocks scan_clk_fab]
# no hold check on data held across the handshake
set_false_path -hold -from $status -to [get_clocks scan_clk_fab]
