# Plain SDC read alone with the netlist view, against its source SDC
set mode $::env(VIEW_MODE)
set plain $::env(VIEW_PLAIN_SDC)

proc fail {message} {
    puts "FAIL plain sdc: $message"
    exit 1
}

foreach {path what} [list $::env(VIEW_LIBERTY) "slow library" $::env(SRAM_LIB) "SRAM library" \
                         $::env(VIEW_NETLIST) netlist $plain "SDC" $::env(VIEW_REFERENCE) "written source constraints"] {
    if {![file readable $path]} {
        fail "$what: cannot read $path"
    }
}
read_liberty $::env(VIEW_LIBERTY)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

# Warnings while the file is read, an unknown object among them. The source's own SRAM derate of 2.1 draws the one
# warning that stands.
sta::redirect_string_begin
set failed [catch {read_sdc $plain} message]
set report [sta::redirect_string_end]
if {$failed} {
    fail "error in $plain: $message"
}
foreach line [split $report \n] {
    if {[regexp {^(Warning|Error)} $line] && ![string match "*derating factor greater than 2.0*" $line]} {
        puts $line
        fail "warning while reading $plain"
    }
}

write_sdc -no_timestamp $::env(VIEW_REREAD)

proc written {path} {
    set handle [open $path]
    set lines [lsort [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*(#|$)}]]
    close $handle
    return $lines
}
set source [written $::env(VIEW_REFERENCE)]
set reread [written $::env(VIEW_REREAD)]

# Counts by command, then every line
set kinds {create_clock set_input_delay set_output_delay set_false_path set_max_delay set_min_delay
    set_multicycle_path set_case_analysis set_clock_groups set_disable_timing}
set counts {}
foreach kind $kinds {
    set expected [llength [lsearch -all -regexp $source "^$kind "]]
    set found [llength [lsearch -all -regexp $reread "^$kind "]]
    if {$found != $expected} {
        fail "$found $kind against $expected"
    }
    if {$expected} {
        lappend counts "$expected $kind"
    }
}
if {$source ne $reread} {
    set differences 0
    foreach line $reread {
        if {$line ni $source} {
            if {[incr differences] <= 5} { puts "only in the plain SDC: $line" }
        }
    }
    foreach line $source {
        if {$line ni $reread} {
            if {[incr differences] <= 10} { puts "only from the source: $line" }
        }
    }
    fail "$plain gives $differences lines that its source does not"
}
puts "plain sdc: read back $mode alone, as its source: [join $counts {, }]"
