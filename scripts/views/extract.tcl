# Parasitics of the final layout at max, nominal and min RC, from the kit's OpenRCX rules
source [file join [file dirname [info script]] .. layout_checks load.tcl]
set_thread_count $::env(VIEW_THREADS)

need_file $::env(VIEW_DB) database
read_db $::env(VIEW_DB)
puts "extract: [rename_clashing_nets] nets named like an instance renamed"

foreach rc {max nom min} {
    set rules $::env(VIEW_RCX_RULES).$rc.calibre
    need_file $rules "$rc extraction rules"
    extract_parasitics -ext_model_file $rules
    set spef [file join $::env(VIEW_SPEF_DIR) $::env(VIEW_TOP).$rc.spef]
    write_spef $spef
    puts "extract: $rc RC from [file tail $rules] to $spef"
}
