set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set ::env(SIGNOFF_MODE) $mode

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# the partition's netlist first, so that the top links to it and not to a view
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tl1_top

# port budgets count from the mean arrival of the built tree, which the SDC
# reads only once the parasitics and propagated clocks are in place
read_spef $::env(FLAT_TOP_SPEF)
foreach instance [get_cells -filter "ref_name == tl1_bank_group" *] {
  read_spef -path [get_full_name $instance] $::env(FLAT_PARTITION_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
puts [format "flat %s %s setup %.1f hold %.1f" $mode $corner $setup $hold]
