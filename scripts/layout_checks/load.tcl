# Routed layout, one mode at one corner, with its extracted parasitics

set_thread_count 4

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc need_file {path what} {
    if {![file readable $path]} {
        fail "$what: cannot read $path"
    }
}

# A net named like an instance makes the SPEF ambiguous, since the reader takes NAME:N as a pin of instance NAME.
# Such nets take the suffix _net in every session that reads or writes parasitics, and in the simulated netlist.
proc rename_clashing_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            $net rename ${name}_net
            incr renamed
        }
    }
    return $renamed
}

# Design, cells and parasitics of one corner (ss, tt or ff), and the constraints of one mode (func or shift)
proc load_layout {mode corner} {
    need_file $::env(CHECK_DB) database
    read_db $::env(CHECK_DB)
    rename_clashing_nets

    set role [dict get {ss slow tt typical ff fast} $corner]
    set library [dict get [list ss $::env(LIB_SLOW) tt $::env(LIB_TYPICAL) ff $::env(LIB_FAST)] $corner]
    need_file $library "$corner library"
    need_file $::env(SRAM_LIB) "SRAM library"
    read_liberty $library
    read_liberty $::env(SRAM_LIB)

    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_ROLE) $role
    set ::clock_tree_built 1
    set sdc [file join $::env(CHECK_SDC_DIR) $mode.sdc]
    need_file $sdc "$mode constraints"
    read_sdc $sdc

    set spef [file join $::env(CHECK_SPEF_DIR) $corner.spef]
    need_file $spef "$corner parasitics"
    read_spef $spef
    require_annotated
}

# A driver without parasitics fails when its net has loads, since the SPEF then misses part of the database. Tie
# outputs and macro pins that drive nothing have no wire.
proc require_annotated {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
        fail "parasitics: no annotation report"
    }
    set missing {}
    foreach line [lrange [split $report \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        if {[llength [get_pins -quiet $name]]} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            fail "parasitics: unannotated driver $name not found"
        }
        if {[llength $net] != 1 || $net eq "NULL"} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        fail "parasitics: [llength $missing] driven nets without parasitics, first [lindex $missing 0]"
    }
    puts "parasitics: $count drivers unannotated, none with a load"
}
