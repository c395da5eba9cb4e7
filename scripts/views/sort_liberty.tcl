# Timing groups of a Liberty file in one fixed order
# write_timing_model writes the timing groups of a pin in an order that changes from one session to the next: on
# one database, the shift models at ss and ff listed rst_core_n's checks against scan_clk_rx, scan_clk_core and
# scan_clk_fab in two orders. The hand-off models are compared with their committed copies group by group, so the
# groups of each pin are sorted by their text. Nothing else moves.
# Standalone: tclsh sort_liberty.tcl FILE rewrites FILE in place.

proc liberty_tree {text} {
    set stack [list [list "" {} ""]]
    set number 0
    foreach line [split $text \n] {
        incr number
        set trimmed [string trim $line]
        set opens [regexp -all {\{} $line]
        set closes [regexp -all {\}} $line]
        if {$opens + $closes > 1 || ($opens && [string index $trimmed end] ne "\{")
            || ($closes && $trimmed ne "\}")} {
            error "sort_liberty: line $number is not one group opening or closing alone: $trimmed"
        }
        if {$opens} {
            lappend stack [list $line {} ""]
        } elseif {$closes} {
            if {[llength $stack] < 2} {
                error "sort_liberty: line $number closes a group that was not opened"
            }
            set node [lindex $stack end]
            lset node 2 $line
            set stack [lrange $stack 0 end-1]
            set parent [lindex $stack end]
            lset parent 1 [concat [lindex $parent 1] [list [list G $node]]]
            lset stack end $parent
        } else {
            set parent [lindex $stack end]
            lset parent 1 [concat [lindex $parent 1] [list [list L $line]]]
            lset stack end $parent
        }
    }
    if {[llength $stack] != 1} {
        error "sort_liberty: [expr {[llength $stack] - 1}] groups left open at the end"
    }
    return [lindex $stack 0]
}

proc liberty_text {node} {
    lassign $node header items closer
    set out {}
    if {$header ne ""} {
        lappend out $header
    }
    set texts {}
    set timing {}
    foreach item $items {
        lassign $item kind value
        if {$kind eq "L"} {
            lappend texts $value
        } else {
            lappend texts [liberty_text $value]
            if {[regexp {^\s*timing\s*\(\s*\)\s*\{$} [lindex $value 0]]} {
                lappend timing [expr {[llength $texts] - 1}]
            }
        }
    }
    set sorted [lsort [lmap index $timing {lindex $texts $index}]]
    foreach index $timing text $sorted {
        lset texts $index $text
    }
    lappend out {*}$texts
    if {$header ne ""} {
        lappend out $closer
    }
    return [join $out \n]
}

proc sort_liberty {text} {
    return [liberty_text [liberty_tree $text]]
}

if {[info exists argv0] && [file tail $argv0] eq "sort_liberty.tcl"} {
    set file [lindex $argv 0]
    set handle [open $file]
    set text [read $handle]
    close $handle
    set handle [open $file w]
    puts -nonewline $handle [sort_liberty $text]
    close $handle
}
