# gatesyn tools/synth.tcl TOP NETLIST REPORT_DIR SDC BLACKBOXES FILES...
lassign $argv top netlist out sdc blackboxes
set sources [lrange $argv 5 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# libraries
# The slow corner sets the time unit, so the RVT combinational library is read first.
foreach vt {R L SL} {
  foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

# cells left to the layout
# DFFHQx4 has no scan twin, and the SDF and ICG cells are placed by the flow and the RTL only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# design
set box_options {}
foreach box $blackboxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$sources

# Registers keep their RTL names and polarity so that sign-off can pair them
# with the RTL, and the clock gate wrappers stay as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_thread_count 4

read_sdc -read_dir /opt/signoff $sdc
synthesize -effort high -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $netlist
