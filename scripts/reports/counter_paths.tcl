# worst setup at SS and hold at FF into the event counters' registers, on a
# routed top read with sign-off's parasitics
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(COUNTER_DB)
read_spef -corner slow $::env(COUNTER_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(COUNTER_SPEF_DIR)/FF.spef
set ::clock_tree_built 1
read_sdc $::env(COUNTER_SDC)
set_propagated_clock [all_clocks]

set pins [get_pins -quiet {u_core_ctrl.g_counter\[*\].value\[*\]$_DFF_P_/D}]
if {[llength $pins] != 96} {
  error "counter paths: [llength $pins] counter data pins, not 96"
}
report_checks -to $pins -path_delay max -corner slow -format full -digits 1
report_checks -to $pins -path_delay min -corner fast -format full -digits 1
set setup 1e9
set hold 1e9
foreach pin $pins {
  set setup [expr {min($setup, [get_property $pin slack_max])}]
  set hold [expr {min($hold, [get_property $pin slack_min])}]
}
puts [format "counter paths: setup %.1f ps, hold %.1f ps, whole design setup %.1f ps (SS), hold %.1f ps (FF)" $setup $hold \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
