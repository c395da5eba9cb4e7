# Netlists of the final layout, with and without supply pins
source [file join [file dirname [info script]] .. layout_checks load.tcl]

need_file $::env(VIEW_DB) database
read_db $::env(VIEW_DB)

# Nets named like an instance take the same suffix as in the parasitics, so that netlist and SPEF agree
puts "netlist: [rename_clashing_nets] nets named like an instance renamed"

write_verilog -remove_cells $::env(FILL_CELLS) $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(VIEW_PG_NETLIST)
puts "netlist: $::env(VIEW_NETLIST) and $::env(VIEW_PG_NETLIST) written"
