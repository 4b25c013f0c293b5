# One corner's timing view of the partition, and its abstract LEF. Needs
# VIEW_DB, VIEW_SDC, VIEW_LIBS, VIEW_CORNER and VIEW_DIR.
# The constraints are read without driving cells, which the timing model
# would otherwise add to every arc from the clock port.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) $::env(VIEW_DIR)/${name}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
