# Coltsfoot-CMP functional mode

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

# clk_core
create_clock -name clk_core -period 12.345 [get_ports clk_core]
set_clock_uncertainty -setup 0.35 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# rxclk0 to rxclk3, at the fast end of +/-300 ppm
foreach lane $lanes {
    create_clock -name rxclk$lane -period 15.995 [get_ports rxclk$lane]
    set_clock_uncertainty -setup 0.45 [get_clocks rxclk$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks rxclk$lane]
}

# clk_fab
create_clock -name clk_fab -period 20.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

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
# test_mode low selects the functional clock at each root mux (u_core_clock_mux, u_fab_clock_mux,
# g_lane_clock[k].u_lane_clock_mux) and the synchronized output of every reset_sync
set_case_analysis 0 [get_ports test_mode]
# scan_en low: every scan flop takes D and every clock gate follows its functional enable
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# West: lanes
foreach lane $lanes {
    set inputs [get_ports [list rx${lane}_data* rx${lane}_ctrl* rx${lane}_valid]]
    set clock [at_mean_arrival rxclk$lane]
    set_input_delay {*}$clock -max 7.0 $inputs
    set_input_delay {*}$clock -min 0.0 $inputs
}

# North: local tiles
set clock [at_mean_arrival clk_core]
set inputs [get_ports {lt_data* lt_header* lt_first lt_valid}]
set_input_delay {*}$clock -max 5.5 $inputs
set_input_delay {*}$clock -min 0.0 $inputs
set_output_delay {*}$clock -max 5.5 [get_ports lt_ready]
set_output_delay {*}$clock -min 0.0 [get_ports lt_ready]

# East: output stream and credit return
set outputs [get_ports {tx_data* tx_header* tx_first tx_valid tx_credit tx_credit_init tx_credit_peer* tx_credit_restart*}]
set_output_delay {*}$clock -max 6.2 $outputs
set_output_delay {*}$clock -min 0.0 $outputs
set_input_delay {*}$clock -max 6.2 [get_ports tx_ready]
set_input_delay {*}$clock -min 0.0 [get_ports tx_ready]

# South: AHB-Lite
set clock [at_mean_arrival clk_fab]
set inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp ahb_irq}]
set_input_delay {*}$clock -max 9.0 $inputs
set_input_delay {*}$clock -min 0.0 $inputs
set_output_delay {*}$clock -max 9.0 $outputs
set_output_delay {*}$clock -min 0.0 $outputs

# Test ports, 30% of the period of the domain that each scan chain runs in: chains 0 to 10 on clk_core,
# 11 to 14 on rxclk0 to rxclk3, 15 on clk_fab
set clock [at_mean_arrival clk_core]
set_input_delay {*}$clock -max 3.71 [get_ports {scan_en test_mode}]
set_input_delay {*}$clock -min 0.0 [get_ports {scan_en test_mode}]
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 11} {
        set name clk_core
        set budget 3.71
    } elseif {$chain < 15} {
        set name rxclk[expr {$chain - 11}]
        set budget 4.80
    } else {
        set name clk_fab
        set budget 6.0
    }
    set clock [at_mean_arrival $name]
    set_input_delay {*}$clock -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Resets
# Each reset port is asserted asynchronously and released by the reset_sync of its own domain, so its path to
# those flops is bounded like a crossing and has no hold check.
set resets [get_ports {rst_core_n rst_rx*_n rst_fab_n}]
set_max_delay 6.0 -ignore_clock_latency -from $resets
# no hold check on an asynchronous assertion
set_false_path -hold -from $resets

# Crossings
# Every crossing is bounded at 6.0 ns without clock latency and has no hold check; none is cut.
# First stages of the two-flop synchronizers: Gray pointers both ways, lane status, the fab/core request and
# acknowledge and the resets carried into other domains. The reset_sync flops are also called stage1; their D is
# tied high, so they add no path. Other registers whose names start with stage1 (the framer's) are left out.
set first_stages [synchronizer_inputs]
set_max_delay 6.0 -ignore_clock_latency -to $first_stages
# no hold check into a synchronizer
set_false_path -hold -to $first_stages

# Elastic buffer words: the lane-clock registers are read through the read mux in clk_core, qualified by the
# synchronized write pointer, so they are stable whenever the core uses them.
foreach lane $lanes {
    set words [registers_of rxclk$lane "g_lane\[$lane\].u_elastic_buffer"]
    set_max_delay 6.0 -ignore_clock_latency -from $words -to [get_clocks clk_core]
    # no hold check on words held stable by the pointer protocol
    set_false_path -hold -from $words -to [get_clocks clk_core]
}

# Fab/core handshake data: held in flops without reset while the four-phase request and acknowledge settle
set configuration [registers_of clk_fab u_register_file]
set_max_delay 6.0 -ignore_clock_latency -from $configuration -to [get_clocks clk_core]
# no hold check on data held across the handshake
set_false_path -hold -from $configuration -to [get_clocks clk_core]
set status [registers_of clk_core u_register_file]
set_max_delay 6.0 -ignore_clock_latency -from $status -to [get_clocks clk_fab]
# no hold check on data held across the handshake
set_false_path -hold -from $status -to [get_clocks clk_fab]
