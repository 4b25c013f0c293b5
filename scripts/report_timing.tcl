# Timing of a saved stage at each corner, in a session of its own per corner.
# Needs REPORT_DB, REPORT_SDC, REPORT_LIBS, REPORT_CORNER, REPORT_OUT and,
# after the clock tree, REPORT_PROPAGATED=1.
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
if {[info exists ::env(REPORT_PROPAGATED)] && $::env(REPORT_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_OUT)
set corner $::env(REPORT_CORNER)
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_$corner.rpt
set summary [open $out/summary_$corner.txt w]
puts $summary "setup_wns [worst_slack -max]"
puts $summary "setup_tns [total_negative_slack -max]"
puts $summary "hold_wns [worst_slack -min]"
puts $summary "hold_tns [total_negative_slack -min]"
close $summary
check_setup -verbose -unconstrained_endpoints > $out/unconstrained_$corner.rpt
