# Timing model of the routed top at one corner, then the slack of every data
# port on the routed block itself at that corner.
# Needs HANDOFF_DB, HANDOFF_LIBS, HANDOFF_SPEF, HANDOFF_SDC, HANDOFF_CORNER
# and HANDOFF_OUT.
source [file dirname [info script]]/port_clocks.tcl
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# constraints without driving cells, as for the partition's views
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set name [[ord::get_db_block] getName]
set corner $::env(HANDOFF_CORNER)
write_timing_model -library_name ${name}_$corner $::env(HANDOFF_OUT)/${name}_$corner.lib

# the clocks as read, for the model's own session
set clocks [open $::env(HANDOFF_OUT)/${name}_${corner}_clocks.tcl w]
foreach clock [all_clocks] {
  puts $clocks "create_clock -name [get_name $clock] -period [get_property $clock period] \[get_ports [get_name $clock]\]"
}
close $clocks

set ports [port_clocks]
constrain_ports $ports
port_slacks $ports $::env(HANDOFF_OUT)/${name}_${corner}_block_ports.tsv
