# Parasitics of the routed layout: max RC for the slow corner, min RC for the fast one, nominal for the typical one
source [file join [file dirname [info script]] load.tcl]

need_file $::env(CHECK_DB) database
read_db $::env(CHECK_DB)
puts "extract: [rename_clashing_nets] nets named like an instance renamed"

# The flow's sky130hd platform has a nominal rules file only (rcx_patterns.rules). The kit ships OpenRCX rules for
# min, nom and max RC, and the corners take those.
foreach {corner rules} [list ss $::env(EXTRACT_RULES_MAX) ff $::env(EXTRACT_RULES_MIN) tt $::env(EXTRACT_RULES_NOM)] {
    need_file $rules "$corner extraction rules"
    extract_parasitics -ext_model_file $rules
    set spef [file join $::env(CHECK_SPEF_DIR) $corner.spef]
    write_spef $spef
    puts "extract: $corner from [file tail $rules] to $spef"
}
