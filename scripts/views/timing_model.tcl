# Liberty timing model of the final layout in one mode at one corner, from its extracted parasitics
source [file join [file dirname [info script]] .. layout_checks load.tcl]
set_thread_count $::env(VIEW_THREADS)

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set top $::env(VIEW_TOP)

need_file $::env(VIEW_DB) database
read_db $::env(VIEW_DB)
rename_clashing_nets

need_file $::env(VIEW_LIBERTY) "$corner library"
need_file $::env(SRAM_LIB) "SRAM library"
read_liberty $::env(VIEW_LIBERTY)
read_liberty $::env(SRAM_LIB)

need_file $::env(VIEW_SPEF) "$corner parasitics"
read_spef $::env(VIEW_SPEF)
require_annotated

# The SDC reads its mode and the corner's role (SIGNOFF_ROLE) from the environment
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
need_file $::env(VIEW_SDC) "$mode constraints"
read_sdc $::env(VIEW_SDC)

set model $::env(VIEW_MODEL)
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $model

# write_timing_model gives the supply ports as plain inputs: they become supply pins at the corner's voltage
set handle [open $model]
set text [read $handle]
close $handle
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    fail "timing model: no nominal voltage in $model"
}
set supplies {}
set signals 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        incr signals
        continue
    }
    set name [$bterm getName]
    set kind [dict get {POWER primary_power GROUND primary_ground} $type]
    set pin "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $kind;\n    \}"
    if {[regsub "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : 0.0000;\\s*\\}" $text $pin text] != 1} {
        fail "timing model: supply $name is not one plain input of $model"
    }
    lappend supplies "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : "0.0"}]);"
}
regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n[join $supplies \n]" text
# The timing groups of each pin in a fixed order, so that a model built again from one database equals its copy
source [file join [file dirname [info script]] sort_liberty.tcl]
set text [sort_liberty $text]
set handle [open $model w]
puts -nonewline $handle $text
close $handle

set arcs [regexp -all -line {^\s*timing\s*\(} $text]
set pins [regexp -all -line {^\s*pin\s*\(} $text]
if {$pins != $signals || !$arcs} {
    fail "timing model: $pins pins for $signals signal ports and $arcs timing groups in $model"
}
puts "timing model: $mode $corner, $pins pins, [llength $supplies] supply pins, $arcs timing groups"
