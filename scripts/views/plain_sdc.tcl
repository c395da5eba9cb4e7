# Plain SDC of one mode for chip integration
source [file join [file dirname [info script]] .. layout_checks load.tcl]
set_thread_count $::env(VIEW_THREADS)

set mode $::env(VIEW_MODE)
set top $::env(VIEW_TOP)
set source_sdc [file normalize $::env(VIEW_SOURCE_SDC)]

need_file $::env(VIEW_DB) database
read_db $::env(VIEW_DB)
rename_clashing_nets
need_file $::env(VIEW_LIBERTY) "slow library"
need_file $::env(SRAM_LIB) "SRAM library"
read_liberty $::env(VIEW_LIBERTY)
read_liberty $::env(SRAM_LIB)
need_file $::env(VIEW_SPEF) "max RC parasitics"
read_spef $::env(VIEW_SPEF)
require_annotated

# Constraint commands, each recorded with the line of the source SDC that issued it. The mode's SDC then runs on the
# final layout, and every constraint that it sets is written out with its objects by name, its port budgets against
# the reference pins chosen here, and the comment that stands over it in the source, so that the file needs no procs
# and no other file.
set constraint_commands {
    create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_sense set_sense set_case_analysis set_logic_zero
    set_logic_one set_disable_timing set_driving_cell set_input_transition set_load set_max_transition
    set_max_capacitance set_max_fanout set_timing_derate set_input_delay set_output_delay set_max_delay
    set_min_delay set_false_path set_multicycle_path group_path set_data_check set_min_pulse_width
    set_ideal_network set_operating_conditions set_wire_load_model
}
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
    set_disable_timing set_clock_groups set_logic_zero set_logic_one set_sense set_clock_sense}
set records {}

# The innermost frame in the source SDC outside the SDC's own procs. Note that in openroad every frame names the
# proc include_file, which runs the script.
set handle [open $source_sdc]
set source_text [read $handle]
close $handle
set sdc_procs {}
foreach {match name} [regexp -all -inline -line {^\s*proc\s+(\S+)} $source_text] {
    lappend sdc_procs ::[string trimleft $name :]
}

proc source_line {} {
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {![dict exists $frame file] || [dict get $frame file] ne $::source_sdc} continue
        if {[dict exists $frame proc] && [dict get $frame proc] in $::sdc_procs} continue
        return [dict get $frame line]
    }
    return 0
}

foreach command $constraint_commands {
    if {[info commands ::$command] eq ""} continue
    set origin [namespace origin ::$command]
    rename ::$command {}
    # OpenSTA reads the first word of every frame's command as a list, so the call avoids {*}
    proc ::$command {args} [string map [list COMMAND $command ORIGIN $origin] {
        set result [uplevel 1 [linsert $args 0 ORIGIN]]
        lappend ::records [list COMMAND [lmap word $args {plain_word $word}] [source_line]]
        return $result
    }]
}

# Objects by name: one query for each kind of object in a list, one name a line in long lists
proc plain_word {word} {
    if {![string match _*_p_* $word] || [catch {llength $word}] || ![llength $word]} {
        return [list $word]
    }
    set groups {}
    foreach object $word {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> kind]} {
            return [list $word]
        }
        dict lappend groups $kind [expr {$kind eq "Clock" ? [get_name $object] : [get_full_name $object]}]
    }
    set queries {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks LibertyCell get_lib_cells
        LibertyPort get_lib_pins}
    set parts {}
    dict for {kind names} $groups {
        if {![dict exists $queries $kind]} {
            error "no query for objects of kind $kind"
        }
        set query [dict get $queries $kind]
        if {[llength $names] <= 4} {
            lappend parts "\[$query {[join $names]}\]"
        } else {
            lappend parts "\[$query {\\\n        [join $names " \\\n        "] \\\n    }\]"
        }
    }
    if {[llength $parts] == 1} {
        return [lindex $parts 0]
    }
    return "\[concat [join $parts]\]"
}

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) ss_100C_1v60
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
need_file $source_sdc "$mode constraints"
uplevel #0 [list source $source_sdc]
foreach command $constraint_commands {
    if {[info procs ::$command] ne ""} {
        rename ::$command {}
    }
}
write_sdc -no_timestamp $::env(VIEW_REFERENCE)

# The comment of a constraint: the comment over the run of constraints that it belongs to, or else the nearest
# comment above, within its paragraph, that heads a group of statements rather than one other constraint
set source_lines [split $source_text \n]

proc is_comment {text} {
    string match #* [string trim $text]
}

proc first_word {text} {
    set word ""
    regexp {^\s*(\S+)} $text -> word
    return $word
}

proc comment_block {index} {
    set block {}
    while {$index >= 0 && [is_comment [lindex $::source_lines $index]]} {
        set block [linsert $block 0 [string trim [lindex $::source_lines $index]]]
        incr index -1
    }
    return $block
}

proc comment_of {line} {
    set index [expr {$line - 2}]
    set run 1
    while {$index >= 0} {
        set text [lindex $::source_lines $index]
        if {[string trim $text] eq ""} {
            return {}
        }
        if {[is_comment $text]} {
            set block [comment_block $index]
            if {$run || [first_word [lindex $::source_lines [expr {$index + 1}]]] ni $::constraint_commands} {
                return $block
            }
            set run 0
            incr index -[llength $block]
            continue
        }
        if {[first_word $text] ni $::constraint_commands} {
            set run 0
        }
        incr index -1
    }
    return {}
}

# Written in the order of the source, with each comment once over the constraints that follow it
set text "# Coltsfoot-CMP $mode mode, plain SDC for chip integration\n"
append text "# Generated by scripts/views/plain_sdc.tcl from constraints/$mode.sdc on the final layout at ss_100C_1v60\n"
append text "# with max-RC parasitics; do not edit. Times in ns, capacitances in pF. Port delays count from the register\n"
append text "# clock pin that the source chose at ss as nearest the clock's mean arrival. The SRAM derates are those of\n"
append text "# the slow corner.\n"
set previous {}
set exceptions 0
foreach record $records {
    lassign $record command words line
    if {$line == 0} {
        fail "plain sdc: $command was not issued from $source_sdc"
    }
    set block [comment_of $line]
    if {$command in $exception_commands} {
        incr exceptions
        if {![llength $block]} {
            fail "plain sdc: $command at line $line of $source_sdc has no written reason"
        }
    }
    if {[llength $block] && $block ne $previous} {
        append text "\n[join $block \n]\n"
    } elseif {![llength $block] && [llength $previous]} {
        append text "\n"
    }
    set previous $block
    if {$command in {set_max_transition set_max_capacitance set_max_fanout} && [lindex $words end] eq $top} {
        lset words end {[current_design]}
    }
    append text "$command [join $words]\n"
}

set handle [open $::env(VIEW_PLAIN_SDC) w]
puts -nonewline $handle $text
close $handle
puts "plain sdc: written $::env(VIEW_PLAIN_SDC), [llength $records] constraints, $exceptions exceptions and case analyses with their reasons"
